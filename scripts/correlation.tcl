# Endpoint slack and clock branch means of one stage

set parasitics $::env(CORRELATION_PARASITICS)

# Read the slow and fast views and the stage's database
source flow/read_views.tcl
read_db $::env(CORRELATION_ODB)

# Set the wire parasitics of the flow that built the stage: the platform's
# with clock wires on Metal4 and Metal5, or the fitted ones
if {$::env(CORRELATION_RC) eq "platform"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {Metal4 Metal5}
} else {
  source flow/layer_rc.tcl
}

# Read the functional SDC, with propagated clocks once the tree exists
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_root* [$inst getName]]} {
    set tree_built 1
  }
}
set ::clock_tree_built $tree_built
read_sdc constraints/proustite_cpe_func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$parasitics eq "spef"} {
  read_spef -corner slow $::env(CORRELATION_SPEF_SLOW)
  read_spef -corner fast $::env(CORRELATION_SPEF_FAST)
} elseif {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    source $::env(FASTROUTE_TCL)
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    global_route
  }
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  puts "correlation: FAIL, unknown parasitics $parasitics"
  exit 1
}
puts "correlation: [file tail $::env(CORRELATION_ODB)], $parasitics, $::env(CORRELATION_RC) RC"

# Write setup slack at slow and hold slack at fast for every endpoint
set out [open $::env(CORRELATION_CSV) w]
puts $out "kind,name,value"
set count 0
foreach kind {setup hold} delay {max min} corner {slow fast} {
  foreach end [sta::find_timing_paths -path_delay $delay -scenes $corner -slack_max 2.0 \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $out [format "%s,%s,%.4f" $kind [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
    incr count
  }
}

# Write the mean clock arrival of each branch at slow
source flow/clock_branches.tcl
foreach branch [expr {$tree_built ? [clock_branches] : {}}] {
  lassign $branch root sinks macro_only
  puts $out [format "branch,%s,%.4f" [get_full_name $root] [mean_arrival $sinks]]
}
close $out
puts "correlation: wrote $count endpoints and the branches to $::env(CORRELATION_CSV)"
