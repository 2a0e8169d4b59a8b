# Sample pins to the north edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_layer [$tech findLayer Metal2]
set pin_size {0.2 1.0}
set pin_pitch 10.0
set strip_margin 20.0

# Find the sample pins and order them as the west edge has them, south to
# north, which walking the boundary clockwise turns into west to east
set sample_pins {}
foreach port [get_ports {smp_valid smp_i[*] smp_q[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] != [$die xMin]} {
    utl::error FLW 931 "[$bterm getName] is not on the west edge."
  }
  lappend sample_pins [list [$box yMin] $bterm]
}
if {[llength $sample_pins] != 25} {
  utl::error FLW 932 "Expected 25 sample pins, found [llength $sample_pins]."
}
set sample_pins [lmap entry [lsort -integer -index 0 $sample_pins] {lindex $entry 1}]

# Find the east end of row 4, the macro row nearest the north edge
set row4_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row4_bottom [expr {max($row4_bottom, [[$inst getBBox] yMin])}]
  }
}
set row4_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $row4_bottom} {
    set row4_east [expr {max($row4_east, [[$inst getBBox] xMax])}]
  }
}

# Find the keep-out's west edge from its blockage on the pin layer
set keepout_west [$die xMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $pin_layer && [$box yMax] >= [$die yMax] && [$box xMax] > $row4_east} {
    set keepout_west [expr {min($keepout_west, [$box xMin])}]
  }
}
if {$keepout_west == [$die xMax]} {
  utl::error FLW 933 "No [$pin_layer getName] blockage of the keep-out on the north edge."
}

# Centre the group in the strip, on the layer's tracks, at whole tracks apart
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set step [expr {round($pin_pitch * $dbu / $track_pitch) * $track_pitch}]
set span [expr {([llength $sample_pins] - 1) * $step}]
set start [expr {($row4_east + $keepout_west - $span) / 2}]
set first [lindex $tracks [lsearch -sorted -integer -bisect $tracks $start]]
set last [expr {$first + $span}]
set west_room [expr {($first - $row4_east) / double($dbu)}]
set east_room [expr {($keepout_west - $last) / double($dbu)}]
if {min($west_room, $east_room) < $strip_margin} {
  utl::error FLW 934 [format "The strip x %.2f to %.2f um leaves %.2f and %.2f um beside the pins, less than %.1f." \
    [expr {$row4_east / double($dbu)}] [expr {$keepout_west / double($dbu)}] $west_room $east_room $strip_margin]
}
puts [format "eco_pins: strip x %.2f to %.2f um, pins x %.2f to %.2f um at %.2f um" \
  [expr {$row4_east / double($dbu)}] [expr {$keepout_west / double($dbu)}] \
  [expr {$first / double($dbu)}] [expr {$last / double($dbu)}] [expr {$step / double($dbu)}]]

# Move each pin and drop the wire of its net. The nets are also listed by
# name in ::eco_pin_nets for the reroute, since a net whose port moved
# keeps the same cell pins and so looks unchanged to a comparison of them.
set ::eco_pin_nets {}
set x $first
foreach bterm $sample_pins {
  set name [$bterm getName]
  set old [[lindex [$bterm getBPins] 0] getBBox]
  place_pin -pin_name $name -layer [$pin_layer getName] \
    -location [list [expr {$x / double($dbu)}] [expr {[$die yMax] / double($dbu) - [lindex $pin_size 1] / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
  set new [[lindex [$bterm getBPins] 0] getBBox]
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend ::eco_pin_nets [$net getName]
  puts [format "eco_pins: %-10s from (%.2f, %.2f) to (%.2f, %.2f) on %s, net %s unrouted" $name \
    [expr {[$old xCenter] / double($dbu)}] [expr {[$old yCenter] / double($dbu)}] \
    [expr {[$new xCenter] / double($dbu)}] [expr {[$new yCenter] / double($dbu)}] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] [$net getName]]
  set x [expr {$x + $step}]
}
puts "eco_pins: moved [llength $sample_pins] pins to the north edge"
