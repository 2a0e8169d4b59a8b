# Bad ECO revision pins

# Plant two pin faults that the floorplan check's ECO revision mode must
# find, in a copy of a database whose sample pins are on the north edge
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

proc pin_shape {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc set_pin_shape {name shape} {
  set bterm [[ord::get_db_block] findBTerm $name]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus FIRM
}

# Swap smp_i[3] and smp_i[4]
set third [pin_shape {smp_i[3]}]
set fourth [pin_shape {smp_i[4]}]
set_pin_shape {smp_i[3]} $fourth
set_pin_shape {smp_i[4]} $third
puts "eco_pins_swapped: swapped smp_i\[3\] and smp_i\[4\]"

# Move est_valid one track north on its edge
lassign [pin_shape est_valid] layer x0 y0 x1 y1
set step [$layer getPitch]
set_pin_shape est_valid [list $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]]
puts "eco_pins_swapped: moved est_valid one track north"

write_db $::env(BAD_ODB)
