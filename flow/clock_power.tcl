# Clock network power of a saved stage

set odb_file $::env(STAGE_ODB)
set activity_file $::env(POWER_ACTIVITY)
set table_file $::env(POWER_TABLE)

# Read the typical corner, where sign-off computes power
source [file join [file dirname [info script]] read_corner.tcl]
read_corner_views typ_1p20V_25C $odb_file
set ::layer_rc_corner typ
source [file join [file dirname [info script]] layer_rc.tcl]
set ::clock_tree_built 1
read_sdc constraints/proustite_cpe_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Annotate the workload's activity on every pin that this netlist shares
# with the simulated one. The tree's own buffers get the activity that the
# tool propagates from the clocks and the gates' enables.
namespace eval ::so {}
source $activity_file
set annotated 0
set missing 0
foreach name [array names ::so::activity] {
  lassign $::so::activity($name) density duty
  set pin ""
  if {[regexp {^(.*)\.([^.]+)$} $name -> inst_name pin_name]} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
    if {$pin eq "NULL"} {
      set pin ""
    }
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [string match *clk $name]} {
      incr missing
      continue
    }
    set_power_activity -input_ports $pin -density [expr {$density * 1e-9}] -duty $duty
  } else {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  incr annotated
}
puts "clock_power: $annotated pins annotated from the workload, $missing not in this netlist ($parasitics)"

# Sort the clock network's cells by level
proc clock_level {name cell} {
  foreach {pattern level} {
    clk_root* trunk clk_trunk* trunk clk_split* trunk clk_s1* trunk clk_s2* trunk
    clk_west* trunk clk_balance* balance eco_clock_balance* balance clk_sram* sram clk_sink* sink
    clkload* dummy clkbuf_leaf_* leaf clkbuf_* tree
  } {
    if {[string match $pattern $name]} {
      return $level
    }
  }
  if {[string match sg13g2_slgcp_* $cell]} {
    return gate
  }
  return ""
}

set levels {trunk gate balance tree leaf dummy sink sram}
foreach level $levels {
  set power($level) 0.0
  set count($level) 0
}
set sizes [dict create]
set table [open $table_file w]
puts $table "instance\tcell\tlevel\ttotal_w"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {^sg13g2_(buf_|slgcp_|inv_|dly)} $cell]} {
    continue
  }
  set name [get_full_name $inst]
  set level [clock_level $name $cell]
  if {$level eq ""} {
    continue
  }
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set power($level) [expr {$power($level) + $total}]
  incr count($level)
  dict incr sizes $cell
  puts $table "$name\t$cell\t$level\t$total"
}
close $table

# Report each level and the cells by size
set sum 0.0
set cells 0
foreach level $levels {
  puts [format "clock_power: %-8s %5d cells %7.3f mW" $level $count($level) [expr {$power($level) * 1e3}]]
  set sum [expr {$sum + $power($level)}]
  incr cells $count($level)
}
puts [format "clock_power: network  %5d cells %7.3f mW" $cells [expr {$sum * 1e3}]]
foreach cell [lsort [dict keys $sizes]] {
  puts [format "clock_power: %-16s %5d" $cell [dict get $sizes $cell]]
}
report_power
