# Abstract and netlists of the final layout

set odb_file $::env(VIEWS_ODB)
set lef_file $::env(VIEWS_LEF)
set netlist_file $::env(VIEWS_NETLIST)
set pg_netlist_file $::env(VIEWS_PG_NETLIST)

puts "views_abstract: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

# Check that the supply pins are TopMetal1 straps
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 965 "No supply pin $net_name in $odb_file."
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {[dict keys $layers] ne "TopMetal1"} {
    utl::error FLW 966 "Supply pin $net_name has shapes on [dict keys $layers], not on TopMetal1 alone."
  }
  puts "views_abstract: $net_name has [dict get $layers TopMetal1] shapes on TopMetal1"
}

# Find the keep-outs, obstructed on every routing layer
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} {
    continue
  }
  set box [$obstruction getBBox]
  dict lappend obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set keep_outs {}
dict for {box layers} $obstructed {
  if {[llength [lsort -unique $layers]] == [llength $routing_layers]} {
    lappend keep_outs $box
    puts "views_abstract: keep-out [lmap value $box {expr {$value / double($dbu)}}] um"
  }
}

# Check that no pin reaches into a keep-out
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          utl::error FLW 967 "Pin [$bterm getName] reaches into the keep-out at $keep_out."
        }
      }
    }
  }
}

# Drop the keep-outs' obstructions from this session's copy only. They
# keep the block's own router out, but left in, they would make TopMetal2,
# where the block draws nothing, an occupied layer of the abstract.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $keep_outs} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Block each layer that holds any shape as a whole. With every shape as an
# obstruction of its own the abstract took 106 MB.
set whole_lef [file rootname $lef_file].whole.lef
write_abstract_lef -bloat_occupied_layers $whole_lef

# Split the die less the keep-outs into rectangles, band by band
set cuts [list $die_y0 $die_y1]
foreach keep_out $keep_outs {
  lappend cuts [lindex $keep_out 1] [lindex $keep_out 3]
}
set cuts [lsort -integer -unique $cuts]
set rectangles {}
foreach band_y0 [lrange $cuts 0 end-1] band_y1 [lrange $cuts 1 end] {
  set free [list [list $die_x0 $die_x1]]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$y0 >= $band_y1 || $y1 <= $band_y0} {
      continue
    }
    set remaining {}
    foreach span $free {
      lassign $span a b
      if {$x0 > $a} { lappend remaining [list $a [expr {min($b, $x0)}]] }
      if {$x1 < $b} { lappend remaining [list [expr {max($a, $x1)}] $b] }
    }
    set free $remaining
  }
  foreach span $free {
    lassign $span a b
    if {$b > $a} {
      lappend rectangles [format "     RECT  %g %g %g %g ;" [expr {$a / double($dbu)}] \
        [expr {$band_y0 / double($dbu)}] [expr {$b / double($dbu)}] [expr {$band_y1 / double($dbu)}]]
    }
  }
}

# Replace each whole-die obstruction by those rectangles
set whole_rect [format "RECT  %g %g %g %g ;" [expr {$die_x0 / double($dbu)}] [expr {$die_y0 / double($dbu)}] \
  [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]]
set channel [open $whole_lef]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set in_obstructions 0
set obstruction_layers {}
set output {}
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [string trim $line] eq "END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend obstruction_layers $layer
  } elseif {$in_obstructions && [string trim $line] eq $whole_rect} {
    lappend output {*}$rectangles
    continue
  }
  lappend output $line
}
if {![llength $obstruction_layers]} {
  utl::error FLW 968 "The abstract of $odb_file has no obstruction."
}
if {"TopMetal2" in $obstruction_layers} {
  utl::error FLW 969 "The abstract blocks TopMetal2, where the block draws nothing."
}
set channel [open $lef_file w]
puts $channel [join $output "\n"]
close $channel
file delete $whole_lef
puts "views_abstract: wrote $lef_file, obstructions on $obstruction_layers, [llength $rectangles] rectangles a layer"

# Leave out fill, taps and antenna cells, as the flow's netlist does
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins || [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}

# Write the netlists with and without supply pins
write_verilog -remove_cells $physical_only $netlist_file
write_verilog -include_pwr_gnd -remove_cells $physical_only $pg_netlist_file
puts "views_abstract: wrote $netlist_file and $pg_netlist_file"
