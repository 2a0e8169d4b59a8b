# Branches of clk, shared by the balancing after the tree (cts_balance.tcl)
# and the balancing on sign-off's parasitics in the timing ECO
# (eco_clock_balance.tcl).
#
# Each branch starts at a clock gate or at a register tap buffer of the
# trunk. Its sinks are the clock pins below it through clock buffers; the
# antenna diodes that the route stage puts on SRAM inputs are no sinks.

proc pin_cell {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc output_net {cell} {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  return [get_nets -quiet -of_objects $pin]
}

# Collect the sinks below a branch root, through clock buffers only
proc branch_sinks {root} {
  set sinks {}
  set nets [list [output_net [get_cells -of_objects $root]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [pin_cell $pin]
      if {[regexp {^sg13g2_buf_} $cell]} {
        lappend nets [output_net [get_cells -of_objects $pin]]
      } elseif {![string match sg13g2_antenna* $cell]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The clock pin of every gate and the input of every register tap buffer
proc branch_roots {} {
  set roots {}
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match sg13g2_slgcp_* $ref]} {
      lappend roots [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^clk_s[12][a-z_]*_registers[0-9]*$} $name]} {
      lappend roots [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
  }
  return $roots
}

# Each branch with sinks, as {root sinks macro_only}: macro_only marks the
# branches that clock only SRAMs
proc clock_branches {} {
  set branches {}
  foreach root [branch_roots] {
    set sinks [branch_sinks $root]
    if {![llength $sinks]} {
      continue
    }
    set macro_only 1
    foreach sink $sinks {
      if {![string match RM_IHPSG13_* [pin_cell $sink]]} {
        set macro_only 0
      }
    }
    lappend branches [list $root $sinks $macro_only]
  }
  return $branches
}

proc branch_report {label branches target lead} {
  puts [format "%s: %s, target %.3f ns, SRAMs %.3f ns earlier" $::balance_tag $label $target $lead]
  foreach branch $branches {
    lassign $branch root sinks macro_only
    set values {}
    foreach sink $sinks {
      lappend values [get_property $sink arrival_max_rise]
    }
    puts [format "%s:   %-45s %5d sinks, root %.3f, mean %.3f, %.3f to %.3f ns%s" $::balance_tag \
      [get_full_name $root] [llength $sinks] [get_property $root arrival_max_rise] [mean_arrival $sinks] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$macro_only ? " (SRAM)" : ""}]]
  }
}
