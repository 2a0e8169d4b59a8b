# Lane power registers in S1

# Hold each accumulator lane's power registers in S1, and the registers
# that carry the word on (power_moved) in S2, below the lane's bank, while
# the timing-driven placer runs. Left free, it put lane 0's power register,
# and with it the adder tree of the squares, in S2, so the path from the
# magnitudes crossed row 2 around the east riser inside its one cycle
# (0.025 ns of setup slack at sign-off). Holding only the power register,
# it pulled power_moved into S1 beside it, and the shifter took the
# crossing instead. The placement
# starts with every cell at the core's origin, so the lanes' other
# registers can't give the place. flow/scan_stitch.tcl releases them after
# global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find S1 between the work banks of rows 1 and 2, and S2 between the
# accumulator banks of rows 3 and 4
set s1_bottom 0
set s1_top [expr {1 << 30}]
set s2_bottom 0
set s2_top [expr {1 << 30}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *work_bank2* $name] || [string match *work_bank3* $name]} {
    set s1_bottom [expr {max($s1_bottom, [$box yMax])}]
  } elseif {[string match *work_bank0* $name] || [string match *work_bank1* $name]} {
    set s1_top [expr {min($s1_top, [$box yMin])}]
  } elseif {[string match *accum_bank2* $name] || [string match *accum_bank3* $name]} {
    set s2_bottom [expr {max($s2_bottom, [$box yMax])}]
  } elseif {[string match *accum_bank0* $name] || [string match *accum_bank1* $name]} {
    set s2_top [expr {min($s2_top, [$box yMin])}]
  }
}
if {$s1_bottom == 0 || $s1_top <= $s1_bottom || $s2_bottom == 0 || $s2_top <= $s2_bottom} {
  utl::error FLW 931 "S1 and S2 not found between the banks."
}

# Find each lane's power registers and bank
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && [regexp {^u_accumulator\.u_lane(\d)\.power(_moved)?\\?\[} $name -> lane moved]} {
    dict lappend powers "$lane$moved" $inst
  } elseif {[[$inst getMaster] isBlock] && [regexp {accum_bank(\d)} $name -> lane]} {
    dict set banks $lane $inst
  }
}
if {![info exists powers] || [dict size $powers] != 8 || [dict size $banks] != 4} {
  utl::error FLW 932 "Expected the power and power_moved registers and banks of four lanes."
}

# Place each group in a block of rows at the middle of its lane's bank,
# lanes 0 and 1 just above the middle of the spine and lanes 2 and 3,
# whose banks stand at the same x, just below it, and lock them. Blocks at
# the edge of S1 crowded the octant tables' pins, and their diodes were
# legalized 70 um away.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set columns 5
dict for {group registers} $powers {
  set lane [string index $group 0]
  set box [[dict get $banks $lane] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [[[lindex $registers 0] getMaster] getWidth]
  set rows [expr {([llength $registers] + $columns - 1) / $columns}]
  if {[string match *_moved $group]} {
    set middle [expr {($s2_bottom + $s2_top) / 2}]
  } else {
    set middle [expr {($s1_bottom + $s1_top) / 2}]
  }
  if {$lane < 2} {
    set y [expr {$middle + 2 * $row_height}]
  } else {
    set y [expr {$middle - ($rows + 2) * $row_height}]
  }
  set y [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]
  set x0 [expr {$x - $columns * ($width + $dbu) / 2}]
  set index 0
  foreach inst $registers {
    $inst setLocation [expr {$x0 + ($index % $columns) * ($width + $dbu)}] \
      [expr {$y + ($index / $columns) * $row_height}]
    $inst setPlacementStatus LOCKED
    incr index
  }
  puts [format "lane_anchor: lane %s, %d registers of power%s held at (%.0f, %.0f)" $lane [llength $registers] \
    [string range $group 1 end] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
