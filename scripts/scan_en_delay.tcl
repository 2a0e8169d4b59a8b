# Settling time of scan_en

set corner $::env(SCAN_EN_CORNER)
set odb_file $::env(SCAN_EN_ODB)
set spef_file $::env(SCAN_EN_SPEF)

source [file join [file dirname [info script]] .. flow read_corner.tcl]
puts "scan_en_delay: $corner, $odb_file, $spef_file"
read_corner_views $corner $odb_file
read_spef $spef_file

# Time scan_en from an edge of each clock at the shift period
# With no latency of its own, a load's setup slack is the period less the
# time that scan_en needs before the next edge at the block's clock pin.
set period 40.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_case_analysis 1 [get_ports scan_mode]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_input_delay 0.0 -clock ring_clk -add_delay [get_ports scan_en]
set scan_outputs [get_ports scan_out*]
set_output_delay 0.0 -clock clk $scan_outputs
set_output_delay 0.0 -clock ring_clk -add_delay $scan_outputs

# Find the load that needs scan_en longest
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set registers 0
set outputs 0
set register_need -1.0
set output_need -1.0
foreach path $paths {
  set pin [get_property $path endpoint]
  set need [expr {$period - [get_property $path slack]}]
  if {[get_property $pin is_port]} {
    incr outputs
    if {$need > $output_need} {
      set output_need $need
    }
  } else {
    incr registers
    if {$need > $register_need} {
      set register_need $need
      set register_pin [get_full_name $pin]
    }
  }
}
puts "scan_en_delay: $registers register loads, $outputs scan outputs"
if {$registers == 0 || $outputs == 0} {
  puts "scan_en_delay: FAIL, scan_en reaches no register or no scan output"
  exit 1
}
puts [format "scan_en_delay: registers need scan_en %.3f ns before a clock edge (worst at %s)" \
  $register_need $register_pin]
puts [format "scan_en_delay: scan_out follows scan_en within %.3f ns" $output_need]
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -group_path_count 1
puts "scan_en_delay: PASS"
