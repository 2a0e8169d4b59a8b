# Bad floorplan database

# Plant one fault of each kind that the floorplan check must find, in a
# copy of the placed database
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move working bank W0 onto the west riser
foreach inst [$block getInsts] {
  if {[string match *work_bank0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round(460.0 * $dbu)}] [expr {round(755.0 * $dbu)}]
    puts "bad_floorplan: moved [$inst getName] onto the west riser"
  }
}

# Turn octant table T1 to R0 in its MX row
foreach inst [$block getInsts] {
  if {[string match *octant_table1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "bad_floorplan: turned [$inst getName] to R0"
  }
}

# Move a sample pin to the east edge
set bterm [$block findBTerm {smp_i[3]}]
set bpin [lindex [$bterm getBPins] 0]
set box [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 1000}] [$box yMin] [$die xMax] [$box yMax]
$bpin setPlacementStatus FIRM
puts "bad_floorplan: moved smp_i\[3\] to the east edge"

# Drop the keep-out's TopMetal2 routing blockage
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
    odb::dbObstruction_destroy $obstruction
    puts "bad_floorplan: removed the TopMetal2 blockage of the keep-out"
  }
}

# Break scan chain 3 after its first flop
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
if {[info exists first]} {
  [$first findITerm Q] disconnect
  puts "bad_floorplan: opened scan chain 3 after [$first getName]"
}

# Open the gate at the end of scan chain 5 from scan_mode instead of scan_en
set gate [$block findInst scan_out_gate5]
set mode [$block findBTerm scan_mode]
if {$gate ne "NULL" && [$mode getNet] ne "NULL"} {
  [$gate findITerm B] disconnect
  [$gate findITerm B] connect [$mode getNet]
  puts "bad_floorplan: put scan_out_gate5/B on scan_mode"
}

write_db $::env(BAD_ODB)
