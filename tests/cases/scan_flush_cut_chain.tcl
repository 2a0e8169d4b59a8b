# Scan chain cut for the flush test

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Pick the first scan flop, by name, whose scan input comes from another scan flop
set victim NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set victim $inst
      break
    }
  }
  if {$victim ne "NULL"} {
    break
  }
}
if {$victim eq "NULL"} {
  puts "scan_flush_cut_chain: no flop to cut"
  exit 1
}

# Leave its scan input on a net that nothing drives
set scan_input [$victim findITerm SCD]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block cut_scan_input]
write_db $::env(BAD_ODB)
puts "scan_flush_cut_chain: cut the scan input of [$victim getName], wrote $::env(BAD_ODB)"
exit 0
