# Timing ECO on the routed block
#
# Reads sign-off's parasitics of the routed base variant, balances the
# clock branches on them (eco_clock_balance.tcl), repairs loads and slews
# (eco_electrical.tcl), then setup and hold, and reroutes the nets that the
# repair changed (eco_reroute.tcl). Every other wire stays, and with it
# sign-off's parasitics of those nets.
# ECO_DRY_RUN=1 stops before any cell moves, after the repair's estimate.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_tool eco_timing
source [file join [file dirname [info script]] eco_session.tcl]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco_timing: %s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
      $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  }
}

# Read the routed database with sign-off's parasitics
eco_read_routed
set block [ord::get_db_block]
report_slack "before repair"

# Take out the fill, and note every net's pins and every cell. Legalization
# moves only the cells that are new or resized since, the clock buffers
# below included.
remove_fillers
reroute_start

# Balance the clock branches on these parasitics
source [file join [file dirname [info script]] eco_clock_balance.tcl]
step_done "clock balance"
report_slack "after clock balance"

# Keep the repair off the clock tree
set clock_nets [sta::find_all_clk_nets]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
puts "eco_timing: [llength $clock_nets] clock nets are dont_touch"

set pins_before [net_pins]

# Note the endpoints below the hold margin while every net still carries
# sign-off's parasitics, with the nets of their paths and their setup
# slack. The slack is asked for only after the paths are read, because a
# new query frees them.
set hold_paths {}
foreach end [sta::find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1] {
  set nets {}
  foreach path_pin [[$end path] pins] {
    if {![$path_pin is_top_level_port]} {
      lappend nets [[[sta::sta_to_db_pin $path_pin] getNet] getName]
    }
  }
  lappend hold_paths [$end pin] [lsort -unique $nets]
}
set hold_misses {}
foreach {pin nets} $hold_paths {
  dict set hold_misses [get_full_name $pin] [list $pin [get_property $pin slack_max] $nets]
}
puts "eco_timing: [dict size $hold_misses] endpoints below the hold margin"
step_done "preparing"

# Take out the chains of rebuffer cells that timing repair strung along
# side paths. One such chain of 14 single-drive buffers cost 1.4 ns on the
# worst setup path of the base variant. A buffer goes when its input comes
# from another rebuffer cell.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "eco_timing: [llength $chained] rebuffer cells in chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
step_done "chain removal"

# Buffer the far loads of the nets that the route left with an antenna
# violation. The check reads the detailed wires only before the global
# route below, since it then reads global routes in their place.
source [file join [file dirname [info script]] eco_antenna.tcl]
step_done "antenna buffers"

# Route the block globally and let the router follow the repair. Buffer
# removal, above and in the clock balance, comes first. The incremental
# router joins the routes of the two nets that a removal merges at the
# buffer's pin, and it stopped there (GRT-0703) on the balance buffers
# that the clock balance dropped.
reroute_track
step_done "global routing"

# Repair slew and load on sign-off's parasitics. repair_design is not run
# after it: it sees only the new nets as violations, sizes them on
# wire-load models, and on run K3 put a buf_1 on the enable net of the
# crossbar's clock gates that sign-off read at 461 fF and -0.30 ns.
source [file join [file dirname [info script]] eco_electrical.tcl]
step_done "electrical repair"

# Repair setup, then hold with a setup margin that it must not break.
# Buffer removal stays off, because it crashed here in stitchTrees after
# RSZ-0075 on a driver whose net carries sign-off's parasitics.
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
step_done "setup repair"
log_cmd repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
step_done "hold repair"

# Put a delay cell in front of each endpoint whose path the hold repair
# left as it was. The repair estimates every net that it tries, and a long
# net then reads more capacitance than sign-off's (0.16 against 0.11 pF at
# 830 um), so its endpoint seems to pass while it still misses. The cell
# takes about 0.7 ns at the slow corner, so setup needs 1 ns to spare.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cost 1.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins_repaired [net_pins]
set mended 0
dict for {name miss} $hold_misses {
  lassign $miss pin setup nets
  set unchanged 1
  foreach net $nets {
    if {![dict exists $pins_repaired $net] || [dict get $pins_repaired $net] ne [dict get $pins_before $net]} {
      set unchanged 0
    }
  }
  if {!$unchanged} {
    continue
  }
  if {[$pin is_top_level_port] || $setup < $::env(ECO_SETUP_MARGIN) + $delay_cost} {
    puts "eco_timing: left $name, a port or with $setup ns of setup slack"
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold$mended -net_name eco_hold_net$mended
  puts "eco_timing: put $delay_cell in front of $name"
  incr mended
}
puts "eco_timing: $mended endpoints got a delay cell after the hold repair"
report_slack "after repair, new nets estimated"

# A dry run stops here, before any cell moves or wire changes
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "eco_timing: dry run, nothing written"
  exit
}

# Count what the repair changed, and legalize
lassign [count_changes] added resized removed moved
puts "eco_timing: $added cells added, $resized resized, $removed removed"
eco_legalize
step_done "legalization"

# Give each tie load that the legalization took beyond reach a tie of its
# own, as the tree stage does. On the build of commit b9b6ef5 an upsized
# flop of bank_read_address[12] moved to 50.6 um from its tie.
source [file join [file dirname [info script]] tie_loads.tcl]
if {[reach_ties 35.0 eco_tie_reach] > 0} {
  global_connect
  eco_legalize
}
step_done "tie reach"

# Reroute the nets whose pins changed, moved or were swapped. A net that
# buffer removal merged keeps the wires of one side only, and counts as
# changed since it gained the other side's pins.
puts "eco_timing: [llength [reroute_changed]] nets changed"
foreach net $clock_nets {
  $net setDoNotTouch 0
}
lassign [reroute_finish] violations antennas
step_done "rerouting"

name_port_nets
eco_write $violations $antennas
