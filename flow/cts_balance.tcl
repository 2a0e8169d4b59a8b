# Clock branch balancing

# Each branch of clk starts at a clock gate or at a register tap buffer of
# the trunk. The tree builder does not balance branches against each other
# when it is given the nets, so the early branches get a chain of buffers
# in front of their root until their mean arrival meets the latest one.
# Buffers rather than delay cells keep the balance across corners.
set delay_cell sg13g2_buf_2
set tolerance 0.04
set max_rounds 40

# Lead the SRAM clocks on the registers by this much, which takes up part
# of the 0.4 ns hold of the macro inputs and gives the read path more room
set sram_lead [expr {[info exists ::env(CTS_SRAM_LEAD)] ? $::env(CTS_SRAM_LEAD) : 0.3}]

source [file join [file dirname [info script]] clock_branches.tcl]
set ::balance_tag cts_balance

# Every inserted buffer and net below gets a base name of its own. The
# resizer numbers both from one counter, and a cell that shares its name
# with a net stops Yosys from reading the final netlist.

# Drive the clock pins of each SRAM from a buffer of its own at the pins.
# The tree builder shares a leaf between banks on both sides of S1, and the
# slew at their pins then breaks the macros' limit.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach cell [get_cells *] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  set by_net {}
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *_CLK"] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $by_net {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $loads] == [llength $pins]} {
      continue
    }
    lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_sram -net_name clk_sram_net]
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# Split every clock net over the kit's fanout limit of 8, the trunk's tap
# nets included. The tree builder left a few roots wider than its leaves
# (32 loads on the root of the spectrum stream's tree).
proc clock_nets {} {
  set found {}
  set nets [get_nets {clk ring_clk}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[regexp {^sg13g2_(buf_|slgcp_)} [pin_cell $pin]]} {
        set next [output_net [get_cells -of_objects $pin]]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}
set split 0
foreach net [clock_nets] {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend placed [list $pin $x $y]
  }
  set placed [lsort -real -index 1 $placed]
  set groups [expr {([llength $placed] + 7) / 8}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set pins {}
    set x 0.0
    set y 0.0
    foreach entry $group {
      lappend pins [lindex $entry 0]
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set spot [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $spot \
      -buffer_name clk_split -net_name clk_split_net]
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
    incr split
  }
}
puts "cts_balance: split wide clock nets with $split buffers"
estimate_parasitics -placement

set branches [clock_branches]

# Set the target at the latest register branch
proc branch_target {branches} {
  set target 0.0
  foreach branch $branches {
    lassign $branch root sinks macro_only
    if {!$macro_only} {
      set target [expr {max($target, [mean_arrival $sinks])}]
    }
  }
  return $target
}

set target [branch_target $branches]
branch_report before $branches $target $sram_lead

# Add one buffer a round in front of every branch still short of its target
set added 0
for {set round 0} {$round < $max_rounds} {incr round} {
  set short {}
  foreach branch $branches {
    lassign $branch root sinks macro_only
    set goal [expr {$macro_only ? $target - $sram_lead : $target}]
    if {$goal - [mean_arrival $sinks] > $tolerance} {
      lappend short $root
    }
  }
  if {![llength $short]} {
    break
  }
  foreach root $short {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation]
    set spot [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $root \
      -location $spot -buffer_name clk_balance -net_name clk_balance_net]
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
    incr added
  }
  estimate_parasitics -placement
}
puts "cts_balance: added $added buffers in $round rounds"
set target [branch_target $branches]
branch_report after $branches $target $sram_lead

# Give a register clock pin at the end of a long wire a buffer of its own.
# The tree builder hangs a few registers on the nets between its levels,
# and on run K3 five of them read 183 to 238 ps of clock slew at sign-off,
# which the timing ECO then mended late. Leaf slews at the slow corner stay
# under 60 ps, so 150 ps marks the long wires only.
set sink_slew 0.15
set sink_buffered 0
foreach branch [clock_branches] {
  foreach sink [lindex $branch 1] {
    if {[string match RM_IHPSG13_* [pin_cell $sink]] || [get_property $sink slew_max] <= $sink_slew} {
      continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation]
    set spot [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    puts [format "cts_balance: buffer for %s, clock slew %.3f ns" [get_full_name $sink] [get_property $sink slew_max]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sink -location $spot \
      -buffer_name clk_sink -net_name clk_sink_net]
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
    incr sink_buffered
  }
}
puts "cts_balance: $sink_buffered register clock pins got a buffer of their own"
estimate_parasitics -placement
