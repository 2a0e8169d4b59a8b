# Placed timing report

set reports $::env(FLOW_REPORTS)

# Read the slow and fast views and the placed database
source flow/read_views.tcl
read_db $::env(FLOW_RESULTS)/$::env(PLACED_ODB)
read_sdc constraints/proustite_cpe_func.sdc
source flow/layer_rc.tcl
estimate_parasitics -placement

# Report slack at the slow corner for setup, at both for hold
set setup_wns [expr {[sta::worst_slack_scene slow max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]
set hold_slow [expr {[sta::worst_slack_scene slow min] * 1e9}]
set hold_fast [expr {[sta::worst_slack_scene fast min] * 1e9}]
puts [format "place_report: setup WNS %.3f ns, TNS %.1f ns (slow); hold WNS %.3f ns (slow), %.3f ns (fast)" \
  $setup_wns $setup_tns $hold_slow $hold_fast]

# Save the ten worst setup paths of each group at the slow corner, worst first
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/place_worst_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end > $reports/place_worst_endpoints.txt
puts "place_report: wrote $reports/place_worst_paths.txt"

# Save a picture of the placed block
# Hide the supply nets so that the cells show between the macros
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
puts "place_report: wrote $reports/place.png"
