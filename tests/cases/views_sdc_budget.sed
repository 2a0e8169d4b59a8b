# Sample valid input given a 2 ns budget
s/^set_input_delay [0-9.]* \(.* -max .*\[get_ports {smp_valid}\]\)$/set_input_delay 2.0000 \1/
