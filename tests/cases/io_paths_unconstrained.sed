# Outputs of the main clock left without an output delay
/^set_output_delay {\*}\$main_clock /d
