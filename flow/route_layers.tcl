# Global routing layers

# Apply the layer adjustments of the floorplan again, since this stage
# starts from a fresh session
source $::env(FASTROUTE_TCL)

# Route the clock nets on Metal4 and Metal5, where the tree was timed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Protect the SRAM inputs with diodes before the wires exist
source [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)]/sram_antenna.tcl
