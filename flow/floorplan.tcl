# Macro rows, risers and keep-out

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the one macro of a master whose instance name matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

set capture RM_IHPSG13_1P_1024x32_c2_bm_bist
set twoport RM_IHPSG13_2P_1024x32_c2_bm_bist
set octant RM_IHPSG13_1P_512x32_c2_bm_bist

# Row table: bottom of the row, orientation, macros west to east with x.
# Rows facing spine S2 from above are R0 and from below MX, and likewise
# for S1, so every pin edge faces a spine. Rows 2 and 3 stand 40 um apart.
# A2 and T0 end on the east riser. C3, A2 and a 60 um gap exceed the
# 1,162 um between the risers by 0.13 um, so their west gaps are 59.87 um.
set row_height 385.37
set row1 30.0
set row2 755.0
set row3 [expr {$row2 + $row_height + 40.0}]
set row4 1905.0
set rows [list \
  [list $row4 R0 [list \
    $capture *capture_bank0* 30.0 \
    $capture *capture_bank1* 506.64 \
    $twoport *accum_bank0* 983.28 \
    $twoport *accum_bank1* 1728.77]] \
  [list $row3 MX [list \
    $capture *capture_bank2* 30.0 \
    $capture *capture_bank3* 547.0 \
    $twoport *accum_bank2* 1023.51 \
    $twoport *accum_bank3* 1809.0]] \
  [list $row2 R0 [list \
    $twoport *work_bank0* 547.0 \
    $octant *octant_table0* 1292.36 \
    $twoport *work_bank1* 1809.0]] \
  [list $row1 MX [list \
    $twoport *work_bank2* 328.0 \
    $octant *octant_table1* 1073.49 \
    $octant *octant_table2* 1550.13 \
    $twoport *work_bank3* 2026.77]]]

# Place each macro with its pin edge on the row's pin edge. A shorter
# macro in an MX row hangs from the row's top, where its pins are.
foreach row $rows {
  lassign $row row_y orient macros
  foreach {master pattern x} $macros {
    set inst [find_macro $master $pattern]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$orient eq "MX"} {
      set y [expr {$row_y + $row_height - $height}]
    } else {
      set y $row_y
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "Placed [$inst getName] at ($x, [format %.2f $y]) $orient"
  }
}

# Check that no macro was left for the macro placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 912 "Macro [$inst getName] is not in the row table."
  }
}

# Block the risers for cells across rows 2 and 3
set riser_bottom $row2
set riser_top [expr {$row3 + $row_height}]
foreach {x0 x1} {447.0 547.0 1709.0 1809.0} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($riser_bottom * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($riser_top * $dbu)}]]
  puts "Riser blockage x $x0 to $x1, y $riser_bottom to [format %.2f $riser_top]"
}

# Keep cells out of the 40 um gap between rows 2 and 3. Registers placed
# there were clocked from S1 across a macro row, and their leaf slew broke
# the clock-pin limit. This blockage and the two below are soft: they keep
# the global placer out, while repair buffers on wires across them can
# still be legalized where they stand, 400 um from the nearest free row.
set gap_bottom [expr {$row2 + $row_height}]
set blockage [odb::dbBlockage_create $block [expr {round([lindex [ord::get_die_area] 0] * $dbu)}] \
  [expr {round($gap_bottom * $dbu)}] [expr {round([lindex [ord::get_die_area] 2] * $dbu)}] \
  [expr {round($row3 * $dbu)}]]
$blockage setSoft
puts "Gap blockage y [format %.2f $gap_bottom] to [format %.2f $row3]"

# Block the pockets that the shorter macros of rows 2 and 3 leave on the
# gap's side. Enclosed by macros, the gap and a riser, they face no spine,
# and a cell placed above octant table 0 met its driver in S1 with 3.9 ns
# of slew.
foreach row [list [list $row2 R0] [list $row3 MX]] {
  lassign $row row_y orient
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box getDY] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    if {$height >= $row_height - 0.01 || $y0 < $row_y - 0.01 || $y0 > $row_y + $row_height} {
      continue
    }
    if {$orient eq "R0"} {
      set pocket [list [$box xMin] [$box yMax] [$box xMax] [expr {round(($row_y + $row_height) * $dbu)}]]
    } else {
      set pocket [list [$box xMin] [expr {round($row_y * $dbu)}] [$box xMax] [$box yMin]]
    }
    [odb::dbBlockage_create $block {*}$pocket] setSoft
    puts "Pocket blockage beside [$inst getName]"
  }
}

# Block the 60 um channels between neighbouring macros of rows 2 and 3.
# They open to a spine at one end only, and cells deep inside them drove
# wires of up to 560 um across the rows (384 fF on one flop output).
foreach row_y [list $row2 $row3] {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    if {$y0 >= $row_y - 0.01 && $y0 <= $row_y + $row_height} {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set left [lindex $boxes [expr {$index - 1}] 1]
    set right [lindex $boxes $index 0]
    if {$right - $left > 0 && $right - $left < 100 * $dbu} {
      set blockage [odb::dbBlockage_create $block $left [expr {round($row_y * $dbu)}] $right \
        [expr {round(($row_y + $row_height) * $dbu)}]]
      $blockage setSoft
      puts [format "Channel blockage x %.2f to %.2f in the row at y %.2f" \
        [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $row_y]
    }
  }
}

# Keep the north-east corner free of cells and of wires on every layer.
# It is one eighth of the die's width by one fifth of its height.
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set keepout_x [expr {$die_x1 - ($die_x1 - $die_x0) / 8.0}]
set keepout_y [expr {$die_y1 - ($die_y1 - $die_y0) / 5.0}]
set keepout [list \
  [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
  [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}
puts "Keep-out x $keepout_x to $die_x1, y $keepout_y to $die_y1"
