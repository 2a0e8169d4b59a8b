# Clock tree latency, skew and slew at one corner and mode

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set odb_file $::env(CHECK_ODB)
set spef_file $::env(CHECK_SPEF)
set out_file $::env(CHECK_OUT)
set sdc_file constraints/proustite_cpe_$mode.sdc

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set clock_ports {clk ring_clk}

foreach path [list $odb_file $sdc_file] {
  if {![file exists $path]} {
    puts "clock_report: FAIL, missing $path"
    exit 1
  }
}

# Read this corner's views, the database and the mode's constraints
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach sram $srams {
  read_liberty $sram_lib/${sram}_[dict get $sram_corners $corner].lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Use extracted parasitics where the flow wrote them
if {$spef_file ne "" && [file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  set ::layer_rc_corner $corner
  source flow/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: $mode at $corner, parasitics $parasitics"

# Find the slew limit that the SDC puts on clock paths
set clock_path_limits {}
set sdc_handle [open $sdc_file]
foreach line [split [read $sdc_handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
    lappend clock_path_limits [string trim $arguments]
  }
}
close $sdc_handle
if {[llength $clock_path_limits]} {
  set limit_source "SDC set_max_transition [join $clock_path_limits {; }]"
} else {
  set limit_source "Liberty max_transition, since the SDC sets no set_max_transition -clock_path"
}

# Trace each clock tree forward from its port
set block [ord::get_db_block]

proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set results [open $out_file w]
set failures 0
foreach port_name $clock_ports {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock_report: FAIL, no net on port $port_name"
    exit 1
  }
  set nets [list [$bterm getNet]]
  set tree_nets {}
  set sinks {}
  set cells 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $tree_nets [$net getName]]} {
      continue
    }
    dict set tree_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_clock_cell $inst] && $pin in {A CLK}} {
        set next [clock_output $inst]
        if {$next ne "NULL"} {
          lappend nets $next
          incr cells
        }
      } else {
        lappend sinks "[$inst getName]/$pin"
      }
    }
  }
  puts "clock_report: $port_name tree has [dict size $tree_nets] nets, $cells buffers, inverters and gates, [llength $sinks] sinks"
  if {[llength $sinks] == 0} {
    puts "clock_report: FAIL, the $port_name tree reaches no sink"
    exit 1
  }

  # Insertion delay at every sink, late arrival of the rising edge
  set arrivals {}
  foreach sink $sinks {
    set pin [get_pins -quiet $sink]
    if {$pin eq ""} {
      puts "clock_report: FAIL, STA does not know the sink $sink"
      exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_report: sink $sink has no arrival ($arrival), left out"
      continue
    }
    dict set arrivals $sink $arrival
  }
  if {[dict size $arrivals] == 0} {
    puts "clock_report: FAIL, no sink of $port_name has an arrival"
    exit 1
  }
  set values [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest_sink ""
  dict for {sink arrival} $arrivals {
    if {$arrival == $latest} {
      set latest_sink $sink
    }
  }
  puts $results "insertion\t$port_name\t$earliest\t$latest\t[dict size $arrivals]\t$latest_sink"
  puts [format "clock_report: %s insertion %.3f to %.3f ns over %d sinks, latest at %s" \
    $port_name $earliest $latest [dict size $arrivals] $latest_sink]

  # Slew at every pin of every net of the tree
  set pins 0
  set worst_slack 1e9
  set worst_line ""
  foreach net_name [dict keys $tree_nets] {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
      puts "clock_report: FAIL, STA does not know the net $net_name"
      exit 1
    }
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -max_count 100000 -digits 4 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} [string trim $line] -> pin limit slew slack]} {
        puts "clock_report: FAIL, unparsed slew line on $net_name: $line"
        exit 1
      }
      incr pins
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_line "$pin slew $slew limit $limit"
      }
      if {$slack < 0} {
        puts $results "slew_over\t$port_name\t$pin\t$slew\t$limit"
      }
    }
  }
  if {$pins == 0} {
    puts "clock_report: FAIL, no slew was reported on the $port_name tree"
    exit 1
  }
  puts $results "slew\t$port_name\t$pins\t$worst_slack\t$worst_line"
  puts [format "clock_report: %s slew at %d pins, worst slack %.4f ns at %s" $port_name $pins $worst_slack $worst_line]
}

# Skew among the registers on port paths
proc register_clock_pin {pin} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  return [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock"] 0]
}

set data_inputs [get_ports {smp_valid smp_i[*] smp_q[*] spec_ready ring_in_data[*] ring_in_strobe}]
set data_outputs [get_ports {est_valid est_data[*] spec_valid spec_power[*] spec_bin[*] ring_out_data[*] ring_out_strobe}]
if {$mode eq "shift"} {
  set data_inputs [concat $data_inputs [get_ports {scan_in[*]}]]
  set data_outputs [concat $data_outputs [get_ports {scan_out[*]}]]
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set clock_pin [register_clock_pin [get_property $path_end endpoint]]
  if {$clock_pin ne ""} {
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set clock_pin [register_clock_pin [get_property $path_end startpoint]]
  if {$clock_pin ne ""} {
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
set by_clock {}
dict for {name pin} $port_registers {
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![string is double -strict $arrival] || [llength $clocks] != 1} {
    continue
  }
  dict lappend by_clock [get_name [lindex $clocks 0]] $arrival
}
foreach clock_name $clock_ports {
  if {![dict exists $by_clock $clock_name]} {
    puts "clock_report: FAIL, no port register found on $clock_name"
    exit 1
  }
  set values [dict get $by_clock $clock_name]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set deviation 0.0
  foreach value $values {
    set deviation [expr {max($deviation, abs($value - $mean))}]
  }
  puts $results "port_skew\t$clock_name\t[llength $values]\t$mean\t$spread\t$deviation"
  puts [format "clock_report: %s port registers %d, mean arrival %.3f ns, spread %.3f ns, %.3f ns from the mean at most" \
    $clock_name [llength $values] $mean $spread $deviation]
}

puts $results "limits\t$limit_source"
puts $results "parasitics\t$parasitics"
close $results
puts "clock_report: wrote $out_file"
exit 0
