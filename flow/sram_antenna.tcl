# Antenna diodes at the SRAM inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

# A tie cell within 60 um of the pin is left alone. Its drain protects the
# net like a diode, and even if only a higher metal joins it, twice that
# length of wire against the pin's gate area of 0.2 um2 stays below the
# ratio of 200. The same distance bounds every diode once legalized.
set protect_distance [expr {60 * $dbu}]
set tie_masters {sg13g2_tiehi sg13g2_tielo}

# Collect the SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  utl::error FLW 951 "No SRAM instance found."
}

# Add a diode just outside the pin edge, for the placer to legalize
set count 0
set added {}
foreach macro $macros {
  set macro_box [$macro getBBox]
  set macro_added 0
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 952 "[$macro getName]/[$mterm getName] is not connected."
    }

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Skip pins whose tie cell stands close
    set tied 0
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] eq "OUTPUT"
          && [[[$driver getInst] getMaster] getName] in $tie_masters} {
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $protect_distance} {
          set tied 1
        }
      }
    }
    if {$tied} {
      continue
    }

    # Find the macro edge nearest to the pin
    set edges [list \
      [expr {$pin_y - [$macro_box yMin]}] bottom \
      [expr {[$macro_box yMax] - $pin_y}] top \
      [expr {$pin_x - [$macro_box xMin]}] left \
      [expr {[$macro_box xMax] - $pin_x}] right]
    set edge [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
    switch $edge {
      bottom {
        set x [expr {$pin_x - $diode_width / 2}]
        set y [expr {[$macro_box yMin] - $diode_height}]
      }
      top {
        set x [expr {$pin_x - $diode_width / 2}]
        set y [$macro_box yMax]
      }
      left {
        set x [expr {[$macro_box xMin] - $diode_width}]
        set y [expr {$pin_y - $diode_height / 2}]
      }
      right {
        set x [$macro_box xMax]
        set y [expr {$pin_y - $diode_height / 2}]
      }
    }

    # Create the diode on the pin's net
    set diode [odb::dbInst_create $block $diode_master sram_antenna_$count]
    [$diode findITerm A] connect $net
    $diode setOrigin $x $y
    $diode setPlacementStatus PLACED
    incr count
    incr macro_added
  }
  lappend added [$macro getName] $macro_added
}

# Legalize the diodes alone. The other cells are locked meanwhile, since
# the placer otherwise shifts them to make room.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_antenna_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Connect the supplies of the diodes
global_connect

# Check that every input has a diode or a tie close by
set worst [dict create diode 0 tie 0]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest {}
    foreach other [[$iterm getNet] getITerms] {
      set master [[$other getInst] getMaster]
      if {$master eq $diode_master} {
        set kind diode
      } elseif {[$master getName] in $tie_masters && [[$other getMTerm] getIoType] eq "OUTPUT"} {
        set kind tie
      } else {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $pin_x) + abs($other_y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $kind]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] > $protect_distance} {
      utl::error FLW 953 "[$macro getName]/[$mterm getName] has no diode or tie within\
        [expr {$protect_distance / $dbu}] um."
    }
    lassign $nearest distance kind
    if {$distance > [dict get $worst $kind]} {
      dict set worst $kind $distance
    }
  }
}

# Report the diodes
foreach {name macro_added} $added {
  puts "SRAM antenna: $macro_added diodes at $name"
}
puts "SRAM antenna: $count diodes in all"
puts [format "SRAM antenna: farthest diode %.2f um, farthest tie %.2f um from its pin" \
  [expr {double([dict get $worst diode]) / $dbu}] [expr {double([dict get $worst tie]) / $dbu}]]
