# Clock branch balance on sign-off's parasitics, in the timing ECO
#
# cts_balance.tcl balances the branches of clk on the placement's wire
# estimates. Sign-off's parasitics of run G's routed base variant put the
# branch means 1.95 to 2.95 ns apart at the slow corner: the estimate had
# read the trunk to the peak search 0.6 ns slow and the butterfly's branch
# 0.2 ns fast. Here each branch's chain of balance buffers is shortened or
# lengthened until its mean meets one target, the lowest that every
# register branch reaches by dropping buffers. Branches that clock only
# SRAMs keep their lead on the registers.
#
# The chain buffers stand at their root, so adding or dropping one changes
# only short nets. The reroute after the repair gives the trunk wires back
# much as they were.

source [file join [file dirname [info script]] clock_branches.tcl]
set ::balance_tag eco_clock_balance
set balance_cell sg13g2_buf_2
set balance_tolerance 0.05
set balance_lead [expr {[info exists ::env(CTS_SRAM_LEAD)] ? $::env(CTS_SRAM_LEAD) : 0.3}]

# The loads of a net, antenna diodes aside
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match sg13g2_antenna* [pin_cell $pin]]} {
      lappend loads $pin
    }
  }
  return $loads
}

# The balance buffers right in front of a root, nearest first
proc balance_chain {root} {
  set chain {}
  set pin $root
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength [net_loads $net]] != 1 || [llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match clk_balance* [get_full_name $cell]]} {
      break
    }
    lappend chain $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $chain
}

proc balance_measure {branches} {
  set measured {}
  foreach branch $branches {
    lassign $branch root sinks macro_only
    set chain [balance_chain $root]
    set span 0.0
    if {[llength $chain]} {
      set head [get_pins -of_objects [lindex $chain end] -filter "direction == input"]
      set span [expr {[get_property $root arrival_max_rise] - [get_property $head arrival_max_rise]}]
    }
    lappend measured [list $root $sinks $macro_only $chain [mean_arrival $sinks] $span]
  }
  return $measured
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set branches [clock_branches]
set measured [balance_measure $branches]

# The delay of one chain buffer, and the target
set spans 0.0
set links 0
set target 0.0
foreach entry $measured {
  lassign $entry root sinks macro_only chain mean span
  set spans [expr {$spans + $span}]
  incr links [llength $chain]
  if {!$macro_only} {
    set target [expr {max($target, $mean - $span)}]
  }
}
if {$links == 0} {
  error "eco_clock_balance: no balance buffers found in front of any branch"
}
set unit [expr {$spans / $links}]
puts [format "eco_clock_balance: %d branches, %d chain buffers of %.3f ns each" \
  [llength $measured] $links $unit]
branch_report before $branches $target $balance_lead

set added 0
set dropped {}
foreach entry $measured {
  lassign $entry root sinks macro_only chain mean span
  set goal [expr {$macro_only ? $target - $balance_lead : $target}]
  if {abs($goal - $mean) <= $balance_tolerance} {
    continue
  }
  set count [expr {int(round(($goal - $mean) / $unit))}]
  if {$count < 0} {
    set count [expr {min(-$count, [llength $chain])}]
    foreach cell [lrange $chain 0 [expr {$count - 1}]] {
      lappend dropped [get_full_name $cell]
    }
    continue
  }
  set location [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation]
  set spot [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  for {set n 0} {$n < $count} {incr n} {
    set buffer [insert_buffer -buffer_cell $balance_cell -load_pins $root \
      -location $spot -buffer_name clk_balance_eco -net_name clk_balance_eco_net]
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
    incr added
  }
}
# remove_buffers with no names would strip every buffer, the tree's too
if {[llength $dropped]} {
  remove_buffers {*}$dropped
}
puts "eco_clock_balance: added $added and dropped [llength $dropped] balance buffers"
branch_report after $branches $target $balance_lead

# Register clock pins at the end of a long wire. The tree builder hangs a
# few registers on the nets between its levels: on run G a buffer of the
# S2 east tap drove u_accumulator.read_pending[2] 860 um away, whose clock
# pin slew read 296.6 ps at the typical corner against sign-off's 150.
# Such a pin gets a buffer of its own beside it. Leaf slews at the slow
# corner stay under 60 ps, so 150 ps there marks the long wires only.
set sink_slew 0.15
set sink_buffered 0
set clock_sinks {}
foreach entry [balance_measure [clock_branches]] {
  foreach sink [lindex $entry 1] {
    if {![string match RM_IHPSG13_* [pin_cell $sink]] && [get_property $sink slew_max] > $sink_slew} {
      lappend clock_sinks [list [get_full_name $sink] [get_property $sink slew_max]]
    }
  }
}
foreach entry $clock_sinks {
  lassign $entry name slew
  set pin [sta::find_pin $name]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set spot [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  puts [format "eco_clock_balance: buffer for %s, clock slew %.3f ns" $name $slew]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $spot \
    -buffer_name clk_sink_eco -net_name clk_sink_eco_net]
  [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
  incr sink_buffered
}
puts "eco_clock_balance: $sink_buffered register clock pins got a buffer of their own"
