# Rows around macros

# Cut the rows 10 um clear of every macro. The gap keeps cells off the
# SRAM pin edges and leaves room for their pin access.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# Trim the rows at the keep-out, found as the blockage in the north-east corner
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  utl::error FLW 921 "No keep-out blockage in the north-east corner."
}
# Stay 1 um clear, since a cell's n-well reaches past its outline
set clearance [expr {[$block getDbUnitsPerMicron] * 1}]
set keepout_x [expr {[$keepout xMin] - $clearance}]
set keepout_y [expr {[$keepout yMin] - $clearance}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
  incr trimmed
}
puts "Trimmed $trimmed rows at the keep-out"
