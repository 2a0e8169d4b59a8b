# Tie cells for loads moved away

# Give a load that detailed placement moved beyond reach of its shared tie
# a tie of its own beside it. Legalization can push a flop out of a narrow
# strip by up to 100 um, far from the tie chosen at global placement. The
# reach is 10 um short of the final layout's 45 um, since legalizing the new
# ties moves their neighbours.
set tie_reach 35.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set output [$inst findITerm $port]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu) <= $tie_reach} {
        continue
      }
      set name tie_reach_$moved
      set tie [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $new_net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $new_net
      puts [format "Tie reach: %s/%s got %s, %.1f um from its shared tie" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu)}]]
      incr moved
    }
  }
}
puts "Tie reach: $moved loads got a tie of their own"
global_connect

# Legalize the new ties, then fix every tie in place. Legalization after the
# tree and the repairs otherwise moved 12 shared ties up to 6 um further
# from their loads, beyond the reach that the final layout is checked to.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set fixed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact {sg13g2_tiehi sg13g2_tielo} [[$inst getMaster] getName]] >= 0} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "Tie reach: $fixed tie cells fixed in place"
