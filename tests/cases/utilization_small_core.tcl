# Outline shrunk for the utilization test

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Keep the lower half of the core, so the same cells and macros fill twice the share
set core [$block getCoreArea]
set half [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / 2}]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] $half
$block setCoreArea $smaller
set shrunk [$block getCoreArea]
if {[$shrunk yMax] != $half} {
  puts "utilization_small_core: the core area did not change"
  exit 1
}
write_db $::env(BAD_ODB)
puts "utilization_small_core: core cut to its lower half, wrote $::env(BAD_ODB)"
exit 0
