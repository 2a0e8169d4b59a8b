# Placed timing report

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist}
set reports $::env(FLOW_REPORTS)

# Read the slow and fast views and the placed database
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(FLOW_RESULTS)/$::env(PLACED_ODB)
read_sdc constraints/proustite_cpe_func.sdc
source $platform/setRC.tcl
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
