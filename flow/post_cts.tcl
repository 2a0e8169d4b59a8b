# Timing repair after the clock tree

# Read the functional SDC again now that the tree exists, so that the port
# budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the branches of clk, then legalize the delay buffers
source [file dirname $::env(POST_CTS_TCL)]/cts_balance.tcl
detailed_placement

# Buffer scan_en and every other net over the kit's fanout limit of 8.
# Case analysis holds scan_en constant in both modes, so the stock repair
# at placement left its 4,652 loads on the port.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 8 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
detailed_placement

# Read the SDC once more, since balancing moved the mean arrival
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, shift paths included, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells
global_connect
