# Timing repair after the clock tree

# Read the functional SDC again now that the tree exists, so that the port
# budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, shift paths included, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
