# Pin moved off the die's edge

read_db $::env(CHECK_ODB)

# Move smp_valid 10 um into the core
set bterm [[ord::get_db_block] findBTerm smp_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
$bpin setPlacementStatus PLACED
write_db $::env(BAD_ODB)
puts "pin_order_off_edge: moved smp_valid 10 um east into $::env(BAD_ODB)"
