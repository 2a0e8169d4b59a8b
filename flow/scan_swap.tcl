# Scan flop replacement

# Replace every flop by its scan twin before the power grid is built,
# since scan_replace crashes on IHP once the grid exists. odb cannot swap
# masters with different pins, so each flop is rebuilt under its own name
# with its connections. SCE and SCD stay open until the chains are stitched
# after global placement.
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
}

puts "Scan: replaced $swapped flops by their scan twins"

# Report the sequential cells that stay without a scan twin
set untouched {}
foreach inst [all_registers -cells] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock] && ![string match sg13g2_sdf* [$master getName]]} {
    dict incr untouched [$master getName]
  }
}
dict for {name count} $untouched {
  puts "Scan: $count sequential cells of $name have no scan twin"
}
if {![dict size $untouched]} {
  puts "Scan: no register is left without a scan twin"
}

# Report the clock gates, whose latches stay out of the chains
set gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "Scan: $gates clock gate cells hold a latch and stay off the chains"
