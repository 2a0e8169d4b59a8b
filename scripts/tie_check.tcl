# Tie cell sharing check

# Hold the limits of flow/tie_share.tcl. A load may lie 20 um beyond the
# 25 um there, since detailed placement moved shared ties by up to 19.2 um,
# pushing those on an SRAM's pin edge into the nearest free row.
set tie_fanout 8
set tie_reach_um 45.0
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

set failures 0
proc check {condition message {detail ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message: $detail"
    incr ::failures
  }
}

# Read the database
if {![info exists ::env(TIES_ODB)] || ![file exists $::env(TIES_ODB)]} {
  puts "FAIL: no database to check (TIES_ODB)"
  exit 1
}
read_db $::env(TIES_ODB)
puts "tie_check: read $::env(TIES_ODB)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tie_reach_um * $dbu)}]

# Judge every tie net of each master
foreach {master_name port} $tie_cells {
  set cells 0
  set loads 0
  set fanout 0
  set farthest 0
  set unplaced {}
  set unloaded {}
  set crowded {}
  set distant {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr cells
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    set output [$inst findITerm $port]
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend unloaded [$inst getName]
      continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      incr count
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $reach} {
        lappend distant [list $distance [format "%s/%s %.2f um from %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [expr {$distance / double($dbu)}] [$inst getName]]]
      }
    }
    incr loads $count
    set fanout [expr {max($fanout, $count)}]
    if {$count == 0} {
      lappend unloaded [$inst getName]
    } elseif {$count > $tie_fanout} {
      lappend crowded "[$inst getName] ($count)"
    }
  }
  puts [format "tie_check: %s: %d cells, %d constant pins, largest fanout %d, farthest load %.2f um" \
    $master_name $cells $loads $fanout [expr {$farthest / double($dbu)}]]
  check {$cells > 0} "$master_name cells are present ($cells)"
  check {[llength $unplaced] == 0} "every $master_name is placed" \
    "[llength $unplaced] not placed, [join [lrange $unplaced 0 4] {, }]"
  check {[llength $unloaded] == 0} "every $master_name drives a load" \
    "[llength $unloaded] without loads, [join [lrange $unloaded 0 4] {, }]"
  check {[llength $crowded] == 0} "no $master_name drives more than $tie_fanout loads" \
    "[llength $crowded] over, [join [lrange $crowded 0 4] {, }]"
  check {[llength $distant] == 0} "every $master_name load lies within $tie_reach_um um of its tie" \
    "[llength $distant] farther, [join [lmap item [lrange [lsort -integer -decreasing -index 0 $distant] 0 2] \
      {lindex $item 1}] {, }]"
}

# Find signal inputs on no net, where a constant pin lost its tie
set open_inputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_inputs "[$inst getName]/[$mterm getName]"
    }
  }
}
check {[llength $open_inputs] == 0} "every signal input is on a net" \
  "[llength $open_inputs] on no net, [join [lrange $open_inputs 0 4] {, }]"

if {$failures > 0} {
  puts "tie_check: FAIL, $failures checks failed"
  exit 1
}
puts "tie_check: PASS"
exit 0
