# Clock trunk and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Reach the loads that legalization moved away from their tie
source [file dirname $::env(PRE_CTS_TCL)]/tie_reach.tcl

# Tap points in um. The root sits at the clk pin in the south pocket and
# drives a trunk up S1 to the foot of the east riser and up the riser to
# the split point at the gap between rows 2 and 3. S1 and S2 share the
# tree to there, and equal branches run from it down to the centre of S1
# and up to the east of S2. The west of S2, with only the capture banks'
# gate, is reached along the gap and up the west riser.
set pocket {1520 12}
set riser_foot {1759 600}
set split {1700 1160}
set s1_tap {1520 585}
set s2_east_tap {1880 1735}
set west_gap {560 1160}
set s2_west_tap {497 1735}

# Split S1 from S2 halfway between rows 2 and 3, and the west of S2 from
# the east halfway between the risers. Gates are also cloned for the west
# and east halves of S1, split at its tap: the crossbar's gate, with 457
# registers across the whole of S1, had nine levels and a subtree 0.4 ns
# slower than any other, which set the balance target for every branch.
set spine_split 1160
set riser_split 1128

# Clone every clock gate whose sinks lie in more than one region, so that
# each region's registers get a gate of their own beside them. A gate
# whose registers spread across the die gave a subtree with 0.8 ns of
# skew, and a leaf across the rows broke the clock-pin slew limit. The
# clones share the gate's clock, enable and test inputs.
proc clock_region {x y} {
  if {$y < $::cts_spine_split} {
    return [expr {$x < $::cts_s1_split ? "s1_west" : "s1_east"}]
  } elseif {$x < $::cts_riser_split} {
    return s2_west
  }
  return s2_east
}
set ::cts_spine_split $spine_split
set ::cts_riser_split $riser_split
set ::cts_s1_split [lindex $s1_tap 0]
set cloned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_slgcp_* [$master getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend by_region [clock_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
    }
  }
  set largest ""
  dict for {region sinks} $by_region {
    if {$largest eq "" || [llength $sinks] > [llength [dict get $by_region $largest]]} {
      set largest $region
    }
  }
  dict for {region sinks} $by_region {
    if {$region eq $largest} {
      continue
    }
    set name "[$inst getName]_$region"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$region"]
    [$clone findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [$inst getLocation] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts "Clock gate $name takes [llength $sinks] of the sinks of [$inst getName]"
    incr cloned
  }
}
puts "Cloned $cloned clock gates"

# Move every clock gate to the middle of its sinks' bounding box, so that
# its subtree starts in the middle of them. The placer leaves a gate near
# its enable logic, up to 1,900 um from its registers. A point over a macro
# moves to the nearest row beside it, and detailed placement legalizes it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 12}] [expr {[$box yMin] / double($dbu) - 12}] \
      [expr {[$box xMax] / double($dbu) + 12}] [expr {[$box yMax] / double($dbu) + 12}]]
  }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set count 0
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {($y - $y0 < $y1 - $y) ? $y0 : $y1}]
    }
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "Clock gate %s moved from (%.0f, %.0f) to (%.0f, %.0f), %d sinks" [$inst getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] $x $y $count]
}

# Sort the sinks of clk by region
set regions {s1 s2_west s2_east}
foreach region $regions {
  dict set registers $region {}
  dict set gates $region {}
}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set gate [string match sg13g2_slgcp_* [[$inst getMaster] getName]]

  set region [string map {s1_west s1 s1_east s1} [clock_region $x $y]]
  if {$gate} {
    dict lappend gates $region $pin
  } else {
    dict lappend registers $region $pin
  }
}
foreach region $regions {
  puts "Clock region $region: [llength [dict get $registers $region]] registers,\
    [llength [dict get $gates $region]] clock gates"
}

# Insert one trunk buffer that drives the given pins, and return its
# output net. The resizer appends a number from one counter to both names,
# so the net takes a base name of its own to stay apart from every cell
# name. The tree builder skips a net that a resizer buffer drives, so the
# buffer is marked as coming from the netlist.
proc trunk_buffer {net pins point name {cell sg13g2_buf_16}} {
  set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location $point -buffer_name $name -net_name ${name}_net]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType NETLIST
  return [[[$buffer findITerm X] getNet] getName]
}

set s2_west_pins [concat [dict get $registers s2_west] [dict get $gates s2_west]]
set s2_east_pins [concat [dict get $registers s2_east] [dict get $gates s2_east]]
set all_pins [concat [dict get $registers s1] [dict get $gates s1] $s2_west_pins $s2_east_pins]

# Build the shared trunk from the pin to the split point
set net [trunk_buffer clk $all_pins $pocket clk_root]
set net [trunk_buffer $net $all_pins $riser_foot clk_trunk]
set split_net [trunk_buffer $net $all_pins $split clk_split]

# Give each branch its own driver at the split point, so that no branch
# loads another's wire
set s1_pins [concat [dict get $registers s1] [dict get $gates s1]]
set net [trunk_buffer $split_net $s1_pins $split clk_s1_riser]
set tap(s1) [trunk_buffer $net $s1_pins $s1_tap clk_s1]
set net [trunk_buffer $split_net $s2_east_pins $split clk_s2_riser]
set tap(s2_east) [trunk_buffer $net $s2_east_pins $s2_east_tap clk_s2_east]
set net [trunk_buffer $split_net $s2_west_pins $split clk_west_gap]
set net [trunk_buffer $net $s2_west_pins $west_gap clk_west_riser]
set tap(s2_west) [trunk_buffer $net $s2_west_pins $s2_west_tap clk_s2_west]

# Give the registers of each region a tap buffer of their own. The clock
# gates stay on the tap net, so that every branch can be delayed on its
# own once the tree is built.
set point(s1) $s1_tap
set point(s2_west) $s2_west_tap
set point(s2_east) $s2_east_tap
set tree_nets {}
foreach region $regions {
  set pins [dict get $registers $region]
  if {[llength $pins]} {
    lappend tree_nets [trunk_buffer $tap($region) $pins $point($region) clk_${region}_registers]
  }
}

# List every gated net and ring_clk for the tree builder
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets ring_clk

# Hand the nets to the stock step, which reads CTS_ARGS after this hook.
# The list keeps the trunk from being buffered again.
# The buffers are the plan's (specification, section Power): the builder
# otherwise takes the kit's largest buffer at every level.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -tree_buf $::env(CTS_TREE_BUF) -sink_clustering_buffer $::env(CTS_SINK_BUF)]
puts "Clock tree nets: $tree_nets"
