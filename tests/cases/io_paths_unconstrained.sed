# Spectrum outputs left without an output delay
/^set_output_delay .*\[get_ports {\(spec_valid\|spec_power\[[0-9]*\]\|spec_bin\[[0-9]*\]\)}\]$/d
