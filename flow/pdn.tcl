# Power grid

# Connect supplies, the SRAM array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the core edge and the row height
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Draw the rails, with the block pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Centre every Metal5 strap between two rails, 1.5 rows above the core
# edge, and keep the pair pitch a whole number of rows. A rail's via stack
# lands on Metal5 with a pad 0.62 um tall, and pdngen leaves the stack out
# where a strap edge comes within about 0.15 um of that pad. Off the centre
# that happens at every TopMetal1 crossing of some rail, which is then left
# with no via, and the channel repair fails (PDN-0179). The pair pitch must
# also stay below the 47 um band of short VDD! pins at an SRAM's pin edge.
set metal5_width 1.6
set metal5_spacing [expr {$row_height - $metal5_width}]
set metal5_pitch [expr {10 * $row_height}]
set metal5_offset [expr {1.5 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_pitch -offset $metal5_offset -starts_with POWER

# Run TopMetal1 north to south over the whole core, at the pitch that the
# static drop sets
set top_width 4.0
set top_spacing 4.0
set top_pitch 50.0
set top_offset 20.0
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -extend_to_boundary

# Find the row pieces between macros whose rails cross the middle of no
# TopMetal1 strap of one net or the other. pdngen's channel repair cannot
# place its TopMetal1 straps where Metal5 straps cross the channel, so
# such a channel gets a pair of its own here, in the rows that it serves.
set pair_width [expr {2 * $top_width + $top_spacing}]
set first_centre [expr {$core_x + $top_offset}]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set served 1
  foreach centre [list $first_centre [expr {$first_centre + $top_width + $top_spacing}]] {
    set next [expr {$centre + ceil(($x0 - $centre) / $top_pitch) * $top_pitch}]
    if {$next > $x1} {
      set served 0
    }
  }
  if {!$served} {
    lappend pieces [list $x0 $x1]
  }
}

# Merge pieces that overlap, keeping the width that all of them share
set channels {}
foreach piece [lsort -real -index 0 $pieces] {
  lassign $piece x0 x1
  if {[llength $channels] > 0} {
    lassign [lindex $channels end] start end shared_start shared_end
    if {$x0 < $end} {
      set channels [lreplace $channels end end [list $start [expr {max($end, $x1)}] \
        [expr {max($shared_start, $x0)}] [expr {min($shared_end, $x1)}]]]
      continue
    }
  }
  lappend channels [list $x0 $x1 $x0 $x1]
}

# Add one pair to each channel: centred, else at either end, wherever it
# keeps the strap spacing to the regular pairs
set first_left [expr {$first_centre - $top_width / 2.0}]
foreach channel $channels {
  lassign $channel start end shared_start shared_end
  set placed ""
  foreach left [list [expr {($shared_start + $shared_end - $pair_width) / 2.0}] \
      $shared_start [expr {$shared_end - $pair_width}]] {
    if {$left < $shared_start || $left + $pair_width > $shared_end} {
      continue
    }
    set regular [expr {$first_left + floor(($left - $first_left) / $top_pitch) * $top_pitch}]
    set clear 1
    foreach neighbour [list $regular [expr {$regular + $top_pitch}]] {
      if {$left < $neighbour + $pair_width + $top_spacing &&
          $neighbour < $left + $pair_width + $top_spacing} {
        set clear 0
      }
    }
    if {$clear} {
      set placed $left
      break
    }
  }
  if {$placed eq ""} {
    utl::error FLW 931 "No room for a TopMetal1 pair in the channel x [format %.2f $start] to [format %.2f $end]."
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset [expr {$placed + $top_width / 2.0 - $core_x}] -number_of_straps 1 \
    -extend_to_boundary
  puts "Channel x [format %.2f $start] to [format %.2f $end]: TopMetal1 pair from x [format %.2f $placed]"
}

# Stack vias from the rails and from Metal5 up to TopMetal1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join each SRAM's Metal4 supply pins to the Metal5 straps above them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
