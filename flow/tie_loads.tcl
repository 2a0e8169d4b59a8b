# Tie cells for loads out of reach

# Give each load farther than reach from its tie a tie of its own beside
# it, named after prefix. Returns the number of new ties.
proc reach_ties {reach prefix} {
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
        if {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu) <= $reach} {
          continue
        }
        set name ${prefix}_$moved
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
  return $moved
}
