# Utilization of the core less the keep-out

set odb_file $::env(CHECK_ODB)
set limit_pct [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 52.0}]

if {![file exists $odb_file]} {
  puts "utilization: FAIL, no database at $odb_file"
  exit 1
}
read_db $odb_file
puts "utilization: read $odb_file"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_um2 {rect} {
  return [expr {[um [$rect dx]] * [um [$rect dy]]}]
}

# Read the outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  puts "utilization: FAIL, the database has no core area"
  exit 1
}
puts [format "utilization: die %.2f x %.2f um (%.3f to 1), core (%.2f, %.2f) to (%.2f, %.2f)" \
  [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Find the keep-out, the hard placement blockage in the north-east corner of the die
set keepout NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq "NULL"} {
  puts "utilization: FAIL, no hard placement blockage covers the north-east corner of the core"
  exit 1
}

# Count only the part of the keep-out that lies inside the core
set inside_x0 [expr {max([$keepout xMin], [$core xMin])}]
set inside_y0 [expr {max([$keepout yMin], [$core yMin])}]
set inside_x1 [expr {min([$keepout xMax], [$core xMax])}]
set inside_y1 [expr {min([$keepout yMax], [$core yMax])}]
set keepout_area [expr {[um [expr {max(0, $inside_x1 - $inside_x0)}]] * [um [expr {max(0, $inside_y1 - $inside_y0)}]]}]
puts [format "utilization: keep-out (%.2f, %.2f) to (%.2f, %.2f), %.3f of the die width by %.3f of its height, %.0f um2 inside the core" \
  [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]] \
  [expr {double([$keepout xMax] - [$keepout xMin]) / [$die dx]}] \
  [expr {double([$keepout yMax] - [$keepout yMin]) / [$die dy]}] $keepout_area]

# Sum standard cells and macros, leaving out fill and decap
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} $name]} {
    incr skipped
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [area_um2 $core]
set free_area [expr {$core_area - $keepout_area}]
puts [format "utilization: %d standard cells, %.0f um2; %d macros, %.0f um2; %d fill and decap cells left out" \
  $cell_count $cell_area $macro_count $macro_area $skipped]
puts [format "utilization: core %.0f um2, less the keep-out %.0f um2" $core_area $free_area]

if {$cell_count == 0 || $macro_count == 0} {
  puts "utilization: FAIL, the database holds no standard cells or no macros"
  exit 1
}

set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set whole_core_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.2f%% of the core less the keep-out (%.2f%% of the whole core)" $utilization_pct $whole_core_pct]
if {$utilization_pct > $limit_pct} {
  puts [format "utilization: FAIL, %.2f%% is over %.1f%%" $utilization_pct $limit_pct]
  exit 1
}
puts [format "utilization: PASS, %.2f%% against %.1f%%" $utilization_pct $limit_pct]
exit 0
