# Pin moved off the die's edge

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move smp_valid 10 um into the core, away from the edge it lies on
set bterm [$block findBTerm smp_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {10 * [$block getDbUnitsPerMicron]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set dx 0
set dy 0
if {$x0 <= [$die xMin]} {
  set dx $shift
} elseif {$x1 >= [$die xMax]} {
  set dx -$shift
} elseif {$y0 <= [$die yMin]} {
  set dy $shift
} else {
  set dy -$shift
}
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
$bpin setPlacementStatus PLACED
write_db $::env(BAD_ODB)
puts "pin_order_off_edge: moved smp_valid by ($dx, $dy) database units into $::env(BAD_ODB)"
