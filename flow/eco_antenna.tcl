# Antenna repair by buffering, in the timing ECO
#
# A diode does not mend a long wire on a low layer that reaches its gate
# without a diffusion on the same layer. On the build of commit 1628aa5
# the route stage left capture_read_data3[4] with 696 um of Metal2 from
# the scan input of capture_read_data3[0] to a multiplexer 700 um south,
# joined to the flop's output only on Metal3, at a cumulative ratio of 619
# against 200. Its five rounds of repair each added a diode, and the router
# joined every diode to the Metal3 side. Here a buffer beside the driver
# takes each such net's loads over 100 um away, diodes included, so the
# long wire starts at the buffer's own output. The repair had put two of
# the nine diodes beside the far multiplexer, and the net kept its long
# Metal2 to them while they stayed on it.

set antenna_reach 100.0
set antenna_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc antenna_spot {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($::antenna_dbu)}] [expr {$y / double($::antenna_dbu)}]]
}

# Check the detailed wires
set antenna_report $::env(REPORTS_DIR)/6_eco_antennas_start.log
set antenna_count [check_antennas -report_file $antenna_report]
puts "eco_antenna: $antenna_count antenna violations on the routed layout"

# Read the violating nets from the report
set antenna_nets {}
set channel [open $antenna_report]
foreach line [split [read $channel] \n] {
  if {[regexp {^Net: (\S+)$} $line -> name]} {
    set net_name $name
  } elseif {[string match *VIOLATED* $line] && $net_name ni $antenna_nets} {
    lappend antenna_nets $net_name
  }
}
close $channel
if {$antenna_count > 0 && ![llength $antenna_nets]} {
  error "eco_antenna: $antenna_count violations, but no violating net read from $antenna_report"
}

# Buffer the far loads of each net, the clock tree aside
set antenna_clock_nets {}
foreach clock_net [sta::find_all_clk_nets] {
  dict set antenna_clock_nets [$clock_net getName] 1
}
set antenna_buffered 0
foreach name $antenna_nets {
  if {[dict exists $antenna_clock_nets $name]} {
    puts "eco_antenna: left $name, a clock net"
    continue
  }
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
    puts "eco_antenna: left $name, not driven by one cell pin"
    continue
  }
  set driver [lindex $drivers 0]
  lassign [antenna_spot $driver] x y
  set far {}
  set far_gates 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [antenna_spot $load] load_x load_y
    set reach [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$reach <= $antenna_reach} {
      continue
    }
    lappend far $load
    if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
      incr far_gates
    }
    puts [format "eco_antenna: %s takes %s, %.0f um from %s" $name [get_full_name $load] $reach \
      [get_full_name $driver]]
  }
  if {!$far_gates} {
    puts "eco_antenna: left $name, no load over $antenna_reach um away"
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far -location [list $x $y] \
    -buffer_name eco_antenna -net_name eco_antenna_net
  incr antenna_buffered
}
puts "eco_antenna: $antenna_buffered of [llength $antenna_nets] violating nets buffered"
