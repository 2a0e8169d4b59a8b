# Timing of a saved stage in a fresh session

set mode $::env(MODE)
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail $::env(STAGE_ODB)]]

# Read the slow and fast views and the stage's database
source flow/read_views.tcl
read_db $::env(STAGE_ODB)
source flow/layer_rc.tcl

# Estimate the wires from the global routes where they exist, else from
# placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  set parasitics "global routes"
} else {
  set parasitics "placement"
}

# Read the mode's SDC with the tree built
set ::clock_tree_built 1
read_sdc constraints/proustite_cpe_$mode.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "extracted"} {
  read_spef $::env(SPEF)
} elseif {$parasitics eq "global routes"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report slack for each corner
foreach corner {slow fast} {
  set setup_wns [expr {[sta::worst_slack_scene $corner max] * 1e9}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]
  set hold_wns [expr {[sta::worst_slack_scene $corner min] * 1e9}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]
  puts [format "stage_report: %s %s %s (%s): setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
    $stage $mode $corner $parasitics $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Report the mean clock arrival at the registers
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    puts [format "stage_report: %s %s %s mean %s arrival %.3f ns" $stage $mode $corner $clock \
      [mean_clock_arrival $clock $corner]]
  }
}

# Save the worst paths of each check
set prefix $reports/${stage}_$mode
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 -format full_clock_expanded > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 -format full_clock_expanded > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
puts "stage_report: wrote ${prefix}_setup.txt, _hold.txt and _electrical.txt"
