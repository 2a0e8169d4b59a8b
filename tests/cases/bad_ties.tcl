# Tie faults for the tie check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the ties of a master by name, with their output nets
proc ties_of {master_name port} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [[$inst findITerm $port] getNet] ne "NULL"} {
      lappend ties [list [$inst getName] $inst [[$inst findITerm $port] getNet]]
    }
  }
  return [lsort -index 0 $ties]
}

set high [ties_of sg13g2_tiehi L_HI]
set low [ties_of sg13g2_tielo L_LO]
if {[llength $high] < 2 || [llength $low] < 2} {
  puts "bad_ties: too few ties to plant the faults"
  exit 1
}

# Move the first tie-high cell 500 um towards the middle of the die
lassign [lindex $high 0] moved_name moved
lassign [$moved getLocation] x y
set die [$block getDieArea]
set step [expr {500 * $dbu}]
set x [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? $x + $step : $x - $step}]
$moved setLocation $x $y
puts "bad_ties: moved $moved_name by 500 um"

# Cut one constant pin of the second tie-high cell from its net
lassign [lindex $high 1] cut_name cut cut_net
foreach iterm [$cut_net getITerms] {
  if {[$iterm getInst] ne $cut} {
    $iterm disconnect
    puts "bad_ties: left [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on no net"
    break
  }
}

# Hang the loads of other tie-low cells on the first until it drives 9
lassign [lindex $low 0] crowded_name crowded crowded_net
set count [expr {[llength [$crowded_net getITerms]] - 1}]
foreach entry [lrange $low 1 end] {
  lassign $entry name inst net
  foreach iterm [$net getITerms] {
    if {$count > 8} {
      break
    }
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $crowded_net
      incr count
    }
  }
  if {$count > 8} {
    break
  }
}
if {$count <= 8} {
  puts "bad_ties: could not give $crowded_name more than 8 loads"
  exit 1
}
puts "bad_ties: $crowded_name drives $count loads"

# Add a tie-low cell whose net has no load
set idle [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_ties_idle]
[$idle findITerm L_LO] connect [odb::dbNet_create $block bad_ties_idle_net]
$idle setLocation {*}[[lindex $low 0 1] getLocation]
$idle setPlacementStatus PLACED
puts "bad_ties: added bad_ties_idle without loads"

write_db $::env(BAD_ODB)
puts "bad_ties: wrote $::env(BAD_ODB)"
exit 0
