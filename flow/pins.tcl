# Pin placement

# Expand a list of port names and bus patterns into single bits, lowest
# bit first, in the order given.
proc pin_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    if {![llength $names]} {
      utl::error FLW 901 "Pin group entry $pattern matches no port."
    }
    set sorted [lsort -command compare_bits $names]
    lappend bits {*}$sorted
  }
  return $bits
}

proc compare_bits {a b} {
  regexp {\[(\d+)\]$} $a -> index_a
  regexp {\[(\d+)\]$} $b -> index_b
  if {![info exists index_a] || ![info exists index_b]} {
    return [string compare $a $b]
  }
  return [expr {$index_a - $index_b}]
}

# Place one group along an edge, starting at a coordinate and stepping by
# a pitch. West and east pins use Metal3, south and north pins Metal2.
proc place_group {edge start pitch patterns} {
  set die [ord::get_die_area]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set position $start
  foreach name [pin_bits $patterns] {
    switch $edge {
      west {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list $die_x0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
      }
      east {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $y] -pin_size {1.0 0.2} -force_to_die_boundary
      }
      south {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x $die_y0] -pin_size {0.2 1.0} -force_to_die_boundary
      }
      north {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x $die_y1] -pin_size {0.2 1.0} -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Place samples on the west edge beside spine S2, bit 0 lowest
place_group west 1675.0 5.0 {smp_valid smp_i[*] smp_q[*]}

# Place spectrum and estimate on the east edge, below the keep-out
set next [place_group east 1150.0 5.0 {spec_ready spec_valid spec_bin[*] spec_power[*]}]
place_group east [expr {$next + 40.0}] 5.0 {est_valid est_data[*]}

# Place test, ring, clocks and resets in the south pocket under T1 and T2
set next [place_group south 1290.0 10.0 {scan_in[*] scan_en scan_mode}]
set next [place_group south [expr {$next + 10.0}] 10.0 {ring_in_strobe ring_in_data[*]}]
set next [place_group south [expr {$next + 10.0}] 10.0 {ring_rst_n ring_clk}]
set next [place_group south [expr {$next + 10.0}] 10.0 {clk rst_n}]
set next [place_group south [expr {$next + 10.0}] 10.0 {ring_out_strobe ring_out_data[*]}]
place_group south [expr {$next + 10.0}] 10.0 {scan_out[*]}

# Check that every port has a pin
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "Ports without a pin: $unplaced"
}
