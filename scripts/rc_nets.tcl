# Net parasitics and routed lengths per layer

# Write, for every routed signal and clock net, sign-off's extracted wire
# capacitance and resistance beside its wire length on each routing layer
# and its via count on each cut layer. scripts/rc_fit.py fits the flow's
# layer RC to them.
read_db $::env(RC_ODB)
foreach lib [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_spef $::env(RC_SPEF)

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  lappend layers [$layer getName]
}
set out [open $::env(RC_CSV) w]
puts $out "net,type,fanout,wire_cap_ff,wire_res_ohm,[join $layers ,]"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set lengths {}
  set index 0
  foreach length [drt::route_layer_lengths [$db_net getWire]] {
    if {[[lindex [$tech getLayers] $index] getRoutingLevel] > 0} {
      lappend lengths [format %.3f [ord::dbu_to_microns $length]]
    } else {
      lappend lengths $length
    }
    incr index
  }
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set res [rsz::sum_parasitic_network_resist $net]
  puts $out [format "%s,%s,%d,%.4f,%.3f,%s" [get_full_name $net] $type $fanout $cap $res [join $lengths ,]]
  incr count
}
close $out
puts "rc_nets: wrote $count nets to $::env(RC_CSV)"
