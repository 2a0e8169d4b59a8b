# Picture of the ECO revision's sample nets

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

# Drop every other net's wires, in this session only, so that the sample
# nets stand alone over the SRAMs
set kept 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match smp_* $name] || [string match eco_sample_net* $name] || [string match u_capture.pin_* $name]} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$kept == 0} {
  utl::error FLW 995 "No sample net in $::env(STAGE_ODB)."
}
puts "eco_images: $kept sample nets kept"

# Save the block without the supply nets
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "eco_images: wrote $::env(IMAGE_FILE)"
