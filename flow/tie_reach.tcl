# Tie cells for loads moved away

# Give a load that detailed placement moved beyond reach of its shared tie
# a tie of its own beside it. Legalization can push a flop out of a narrow
# strip by up to 100 um, far from the tie chosen at global placement. The
# reach is 10 um short of the final layout's 45 um, since legalizing the new
# ties moves their neighbours.
source [file join [file dirname [info script]] tie_loads.tcl]
set block [ord::get_db_block]
reach_ties 35.0 tie_reach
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
