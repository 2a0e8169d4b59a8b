# ECO revision on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
set eco_tool eco_revision
source [file join [file dirname [info script]] eco_session.tcl]

set sample_ports {smp_valid smp_i[*] smp_q[*]}
set spectrum_ports {spec_valid spec_power[*] spec_bin[*]}

# Worst setup and hold slack of the sample inputs and spectrum outputs,
# and of the block
proc report_io_slack {label} {
  foreach corner $::env(CORNERS) {
    set figures {}
    foreach {group from to} [list sample [get_ports $::sample_ports] {} spectrum {} [get_ports $::spectrum_ports]] {
      foreach delay {max min} {
        set args [list -path_delay $delay -scene $corner -group_path_count 1]
        if {[llength $from]} {
          lappend args -from $from
        } else {
          lappend args -to $to
        }
        set paths [find_timing_paths {*}$args]
        set slack [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
        lappend figures "$group [dict get {max setup min hold} $delay] $slack"
      }
    }
    puts [format "eco_revision: %s %s: %s ns; block setup %.3f, hold %.3f ns" $label $corner \
      [join $figures ", "] [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
}

# Read the routed start with sign-off's parasitics and the revision's SDC
set ::CPE_REVISION eco
eco_read_routed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_io_slack "start, pins west"

# Take out the fill and note every net's pins and every cell
remove_fillers
reroute_start

# Move the sample pins north, then route globally and follow the edits
source [file join [file dirname [info script]] eco_pins.tcl]
reroute_track
step_done "pin move and global routing"

# Estimate only the nets that the ECO makes or changes, on their global
# routes. Every other net keeps sign-off's parasitics.
est::set_parasitics_src global_routing

# Let the rest of the ECO's reroute take the moved pins' nets too
rename reroute_changed reroute_changed_pins
proc reroute_changed {} {
  return [lsort -unique [concat [reroute_changed_pins] $::eco_pin_nets]]
}

# Mark every clock net and clock-tree cell dont_touch
set clock_nets [sta::find_all_clk_nets]
set clock_cells {}
foreach net $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "eco_revision: [llength $clock_nets] clock nets and [llength [lsort -unique $clock_cells]] clock-tree cells are dont_touch"

# Find the mean place of a net's cell pins
proc load_spot {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Buffer each sample net along its way, south down the strip from the pin
# and then west along S2 at the height of its loads. The repair's own
# buffering follows a Steiner tree, which may take the other corner of
# the L across row 4 and the capture banks, where no buffer can stand.
# The first buffer stands beside the pin, because a net read from the
# SPEF keeps those parasitics however its pins move, and only the new
# nets behind the buffers get estimates.
set chain_cell sg13g2_buf_4
set chain_step 500.0
set chain_top_inset 8.0
set chain_buffers 0
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Check the placement first. It readies the placer's grid, without which
# insert_buffer -location stops on a floating-point exception.
check_placement

foreach name $::eco_pin_nets {
  set net [$block findNet $name]
  set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
  lassign [load_spot $net] load_x load_y
  set load_x [expr {$load_x / double($dbu)}]
  set load_y [expr {$load_y / double($dbu)}]
  set top [expr {$die_top - $chain_top_inset}]
  set drop [expr {$top - $load_y}]
  set length [expr {$drop + abs($pin_x - $load_x)}]
  set stages [expr {int(ceil($length / $chain_step))}]
  set load_iterm [lindex [$net getITerms] 0]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $length / $stages}]
    if {$along <= $drop} {
      set spot [list $pin_x [expr {$top - $along}]]
    } else {
      set spot [list [expr {$pin_x - ($along - $drop) * ($pin_x > $load_x ? 1 : -1)}] $load_y]
    }
    insert_buffer -buffer_cell $chain_cell -net [[$load_iterm getNet] getName] \
      -location $spot -buffer_name eco_sample -net_name eco_sample_net
    incr chain_buffers
  }
  puts [format "eco_revision: %-10s %4.0f um to (%.1f, %.1f), %d buffers" $name $length $load_x $load_y $stages]
}
puts "eco_revision: $chain_buffers buffers on the sample nets"
step_done "sample buffering"
report_io_slack "pins north, sample nets buffered, new nets estimated"
report_checks -from [get_ports $sample_ports] -scene slow -fields {cap slew fanout}

# Collect the buffers, delay cells and inverters of the sample paths, from
# each port forward to its register, and of the spectrum paths, from each
# port back to its register, with their nets
proc path_nets {net direction depth} {
  set nets [list $net]
  set cells {}
  if {$depth == 0} {
    return [list $nets $cells]
  }
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [llength $inputs] != 1} {
      continue
    }
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend cells $inst
          lappend next [$output getNet]
        }
      }
    } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  foreach found [lsort -unique $next] {
    lassign [path_nets $found $direction [expr {$depth - 1}]] more_nets more_cells
    lappend nets {*}$more_nets
    lappend cells {*}$more_cells
  }
  return [list $nets $cells]
}

set sample_nets {}
set sample_cells {}
foreach port [get_ports $sample_ports] {
  lassign [path_nets [[$block findBTerm [get_full_name $port]] getNet] forward 40] nets cells
  lappend sample_nets {*}$nets
  lappend sample_cells {*}$cells
}
set spectrum_nets {}
set spectrum_cells {}
foreach port [get_ports $spectrum_ports] {
  lassign [path_nets [[$block findBTerm [get_full_name $port]] getNet] backward 6] nets cells
  lappend spectrum_nets {*}$nets
  lappend spectrum_cells {*}$cells
}

# Hold every net and cell but the given ones, so that the repair stays on
# them. Clock nets and tree cells are never on these paths.
proc hold_all_but {nets cells label} {
  set nets [lsort -unique $nets]
  set cells [lsort -unique $cells]
  set held_nets 0
  foreach net [[ord::get_db_block] getNets] {
    set held [expr {[lsearch -sorted $nets $net] < 0}]
    $net setDoNotTouch $held
    incr held_nets $held
  }
  set held_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set held [expr {[lsearch -sorted $cells $inst] < 0}]
    $inst setDoNotTouch $held
    incr held_cells $held
  }
  puts "eco_revision: repair on [llength $nets] nets and [llength $cells] cells of $label, $held_nets nets and $held_cells cells held"
}

# Repair slew and load on the sample nets, which the ECO made. On an
# unchanged net, such as a spectrum register's output, the repair finds
# only part of the route that it reads back from the routed start and
# stops (RSZ-0074).
hold_all_but $sample_nets $sample_cells "the sample paths"
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
step_done "design repair"

# Repair setup on the sample and spectrum paths, then hold with a setup
# margin that it must not break
hold_all_but [concat $sample_nets $spectrum_nets] [concat $sample_cells $spectrum_cells] \
  "the sample and spectrum paths"
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
step_done "setup repair"
log_cmd repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_buffer_removal -verbose
step_done "hold repair"

# Give the block's worst paths room for the reroute, by sizing and pin
# swaps only. In the first trial of the ECO revision's run record, the
# detailed router moved neighbours of the new sample wires in S2, and the
# base's worst path (accumulator lane 0 power, 25 ps) lost 46 ps.
# Buffering stays off, since it stops on the routes of unchanged nets
# (RSZ-0074).
set clock_nets [lsort -unique $clock_nets]
set clock_cells [lsort -unique $clock_cells]
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[lsearch -sorted $clock_nets $net] >= 0}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  $inst setDoNotTouch [expr {[$master isSequential] || [$master isBlock] || [lsearch -sorted $clock_cells $inst] >= 0}]
}
puts "eco_revision: block-wide sizing, with the clock tree, the flops and the SRAMs held"
log_cmd repair_timing -setup -setup_margin $::env(ECO_BLOCK_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
step_done "block sizing"
report_io_slack "after repair, new nets estimated"
report_checks -from [get_ports $sample_ports] -scene slow -fields {cap slew fanout}
report_checks -from [get_ports $sample_ports] -path_delay min -scene fast -fields {cap slew fanout}
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts "eco_revision: electrical misses after repair, estimated:\n$electrical"

# Count the changes, then legalize the new and resized cells only
lassign [count_changes] added resized removed moved
puts "eco_revision: $added cells added, $resized resized, $removed removed, $moved moved before legalization"

eco_legalize
lassign [count_changes] added resized removed moved
puts "eco_revision: $added cells added, $resized resized, $removed removed, $moved moved after legalization"
step_done "legalization"

# Give each tie load that the legalization took beyond reach a tie of its
# own, as the tree stage does
source [file join [file dirname [info script]] tie_loads.tcl]
if {[reach_ties 35.0 eco_revision_tie_reach] > 0} {
  global_connect
  eco_legalize
}
step_done "tie reach"

# Release the holds and reroute the changed nets and the moved pins' nets
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
puts "eco_revision: [llength [reroute_changed]] nets changed"
lassign [reroute_finish] violations antennas
step_done "rerouting"

name_port_nets

# Sum up
lassign [count_changes] added resized removed moved
set report [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt]
set rerouted [llength [split [string trim [read $report]] \n]]
close $report
puts "eco_revision: $added cells added, $resized resized, $removed removed, $moved moved, $rerouted nets rerouted"
puts [format "eco_revision: %.2f%% of %d cells changed" \
  [expr {100.0 * ($added + $resized + $removed + $moved) / [dict size $::reroute_cells]}] [dict size $::reroute_cells]]

eco_write $violations $antennas
