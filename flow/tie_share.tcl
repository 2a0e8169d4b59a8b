# Shared tie cells

# Share each tie cell among at most 8 loads within 25 um of it. Liberty's
# max_fanout of 8, which the sign-off's electrical check judges, binds a
# tie's output like any other, while the tie has no timing arc and 8 gates
# with their wire stay far below its 300 fF load limit. At 50 um only 280
# more ties would go, for 1.7 times the added wire, and 25 um plus the
# tie's move in legalization (up to 20 um) keeps each SRAM pin within the
# 60 um that flow/sram_antenna.tcl accepts from a tie in place of a diode.
set tie_fanout 8
set tie_distance 25.0
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tie_distance * $dbu)}]

# Count the ties of a master, their loads, the largest fanout and distance
proc tie_census {master_name} {
  set block [ord::get_db_block]
  set cells 0
  set loads 0
  set fanout 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr cells
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [$output getAvgXY] found tie_x tie_y
      set count 0
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} {
          continue
        }
        incr count
        lassign [$iterm getAvgXY] found x y
        set farthest [expr {max($farthest, abs($x - $tie_x) + abs($y - $tie_y))}]
      }
      incr loads $count
      set fanout [expr {max($fanout, $count)}]
    }
  }
  return [list $cells $loads $fanout [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
}

# Check that a group fits around its centroid
proc tie_centroid {points reach} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $points]}]
  set center_y [expr {$sum_y / [llength $points]}]
  foreach point $points {
    lassign $point iterm x y
    if {abs($x - $center_x) + abs($y - $center_y) > $reach} {
      return {}
    }
  }
  return [list $center_x $center_y]
}

foreach {master_name port} $tie_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "No master $master_name."
  }
  lassign [tie_census $master_name] cells loads fanout farthest
  puts [format "Tie share: %s before: %d cells, %d constant pins, largest fanout %d, farthest load %.2f um" \
    $master_name $cells $loads $fanout $farthest]

  # Collect the loads of every tie net and bin them by location
  set old_ties {}
  set points {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    lappend old_ties $inst
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
    }
  }
  set bins [dict create]
  set order {}
  set index 0
  foreach point $points {
    lassign $point iterm x y
    dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" $index
    lappend order [list [expr {$y / $reach}] $x $index]
    incr index
  }

  # Seed the groups in strips, west to east, so each grows from an edge of
  # the loads not yet taken
  set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
  set taken [lrepeat [llength $points] 0]
  set groups {}
  foreach item $order {
    set seed [lindex $item 2]
    if {[lindex $taken $seed]} {
      continue
    }
    lassign [lindex $points $seed] seed_iterm seed_x seed_y
    set bin_x [expr {$seed_x / $reach}]
    set bin_y [expr {$seed_y / $reach}]

    # Add the nearest free loads while the group fits
    set candidates {}
    for {set dx -2} {$dx <= 2} {incr dx} {
      for {set dy -2} {$dy <= 2} {incr dy} {
        set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          if {$other == $seed || [lindex $taken $other]} {
            continue
          }
          lassign [lindex $points $other] iterm x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= 2 * $reach} {
            lappend candidates [list $distance $other]
          }
        }
      }
    }
    set members [list $seed]
    set group [list [lindex $points $seed]]
    set center [list $seed_x $seed_y]
    foreach candidate [lsort -integer -index 0 $candidates] {
      if {[llength $members] >= $tie_fanout} {
        break
      }
      set other [lindex $candidate 1]
      set trial [tie_centroid [concat $group [list [lindex $points $other]]] $reach]
      if {$trial ne ""} {
        lappend members $other
        lappend group [lindex $points $other]
        set center $trial
      }
    }
    foreach member $members {
      lset taken $member 1
    }
    lappend groups [list $center $group]
  }

  # Give each group a new tie at its centroid, for detailed placement to legalize
  set width [$master getWidth]
  set height [$master getHeight]
  set number 0
  foreach entry $groups {
    lassign $entry center group
    while {[$block findInst tie_share_${master_name}_$number] ne "NULL"} {
      incr number
    }
    set name tie_share_${master_name}_$number
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $port] connect $net
    lassign $center x y
    $tie setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $tie setPlacementStatus PLACED
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr number
  }

  # Delete the ties left without loads
  set removed 0
  foreach inst $old_ties {
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }

  lassign [tie_census $master_name] cells loads fanout farthest
  puts [format "Tie share: %s after: %d cells, %d constant pins, largest fanout %d, farthest load %.2f um (%d removed)" \
    $master_name $cells $loads $fanout $farthest $removed]
}

# Connect the supplies of the new ties
global_connect
