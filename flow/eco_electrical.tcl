# Electrical repair on sign-off's parasitics, in the timing ECO
#
# repair_design reads sign-off's parasitics only to find its misses: it
# sizes its fixes on wire-load models (EST-0027). On run G it resized 8
# cells and added 1 buffer, and once the block was rerouted sign-off found
# 16 outputs over their load limit and 7 SRAM inputs over their slew
# limit; the worst output read 301.6 fF before the ECO and 399.5 fF after
# it, against 300. Here the fixes are chosen on the parasitics themselves,
# with room for the reroute:
# - an output that drives over 70% of its load limit, or whose slew at the
#   slow corner is over 2.1 ns: its cell takes the next drive, or a buffer
#   of drive 8 beside it takes its loads where the cell has no stronger
#   variant. The kit's limits grow with the drive, 0.3 pF for each unit
#   of the cell name's drive number. A first cut at 1.5 ns alone (about
#   80% at drive 1) left u_fft.u_crossbar.capture_leg[49] at 236 fF, and the
#   full reroute of the time took it to 387 fF. Now that only changed nets
#   are rerouted, 1.5 ns buffered 55 outputs of run K3 that were in no
#   danger, 2.1 ns (84% of the limit) none;
# - an SRAM input whose slew is over 80% of the macros' limit at the slow
#   corner (0.5952 ns) gets a buffer of its own beside the pin, and the
#   antenna diode beside the pin moves to the buffer's net;
# - an SRAM output over 70% of its load limit (64 fF) gets a buffer beside
#   the pin that takes all its loads. The first cut took only outputs over
#   the limit, and the reroute took another to 74.4 fF.

set electrical_slew 2.1
set electrical_share 0.7
set electrical_unit_load 0.3e-12
set electrical_sram_load 0.064e-12
set electrical_scene [sta::cmd_scene]
set electrical_sram_slew [expr {0.8 * 0.5952}]
set electrical_diode_reach 30.0
set electrical_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc electrical_spot {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($::electrical_dbu)}] [expr {$y / double($::electrical_dbu)}]]
}

# The next stronger variant of a cell, or nothing
proc electrical_stronger {name} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $name -> base drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next <= $drive || "${base}_$next" in $::env(DONT_USE_CELLS)} {
      continue
    }
    set master [[ord::get_db] findMaster ${base}_$next]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

proc electrical_count {label} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set slew 0
  set load 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$section eq "slew"} {
        incr slew
      } else {
        incr load
      }
    }
  }
  puts "eco_electrical: $label: $slew slew and $load load violations"
  return $text
}

set electrical_clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set electrical_clock_nets [$net getName] 1
}
electrical_count "before"

# The load that a pin drives, in farads
proc electrical_load {pin} {
  return [sta::Net_capacitance [get_nets -of_objects $pin] $::electrical_scene max]
}

# SRAM outputs near their load limit
set sram_outputs {}
foreach cell [get_cells *] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[electrical_load $pin] > $electrical_share * $electrical_sram_load} {
      lappend sram_outputs [get_full_name $pin]
    }
  }
}

# Outputs that drive near their load limit. The pins are found first and
# fixed after, by name, since a cell's new master gives it new pins.
set flagged {}
set unread 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[catch {get_property [get_cells -of_objects $pin] ref_name} ref]} {
    if {!$unread} {
      puts "eco_electrical: no cell for output pin [get_full_name $pin]: $ref"
    }
    incr unread
    continue
  }
  if {[string match RM_IHPSG13_* $ref]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || [dict exists $electrical_clock_nets [get_full_name $net]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set drive 1
  regexp {_([0-9]+)$} $ref -> drive
  if {$slew > $electrical_slew || [electrical_load $pin] > $electrical_share * $drive * $electrical_unit_load} {
    lappend flagged [list [get_full_name $pin] $slew]
  }
}
puts "eco_electrical: $unread output pins without a cell"
set upsized 0
set buffered 0
foreach entry $flagged {
  lassign $entry name slew
  set pin [sta::find_pin $name]
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set master [electrical_stronger $ref]
  if {$master ne ""} {
    puts [format "eco_electrical: %s %s to %s, slew %.3f ns, load %.1f fF" [get_full_name $cell] $ref \
      [$master getName] $slew [expr {[electrical_load $pin] * 1e15}]]
    [sta::sta_to_db_inst $cell] swapMaster $master
    incr upsized
    continue
  }
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength [get_ports -quiet -of_objects $net]] || ![llength $loads]} {
    puts "eco_electrical: left $name, a port's net or no loads"
    continue
  }
  puts [format "eco_electrical: buffer for %s (%s), slew %.3f ns" $name $ref $slew]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [electrical_spot $pin] \
    -buffer_name eco_load -net_name eco_load_net
  incr buffered
}

# SRAM inputs near their slew limit
set sram_buffered 0
foreach cell [get_cells *] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [dict exists $electrical_clock_nets [get_full_name $net]]} {
      continue
    }
    if {[get_property $pin slew_max] <= $electrical_sram_slew} {
      continue
    }
    lassign [electrical_spot $pin] x y
    set moved [list $pin]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        lassign [electrical_spot $load] lx ly
        if {abs($lx - $x) + abs($ly - $y) < $electrical_diode_reach} {
          lappend moved $load
        }
      }
    }
    puts [format "eco_electrical: buffer for %s, slew %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $moved -location [list $x $y] \
      -buffer_name eco_sram_in -net_name eco_sram_in_net
    incr sram_buffered
  }
}
foreach name $sram_outputs {
  set pin [sta::find_pin $name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  puts [format "eco_electrical: buffer for %s, load %.1f fF" $name [expr {[electrical_load $pin] * 1e15}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [electrical_spot $pin] \
    -buffer_name eco_sram_out -net_name eco_sram_out_net
  incr sram_buffered
}
puts "eco_electrical: $upsized cells upsized, $buffered output buffers, $sram_buffered SRAM pin buffers"
electrical_count "after, new nets estimated"
