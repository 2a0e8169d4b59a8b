# Placed database checks

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# Read the views at both corners
source flow/read_views.tcl
set odb_file $::env(FLOW_RESULTS)/$::env(PLACED_ODB)
puts "Reading $odb_file"
read_db $odb_file

proc check_structure {} {
  set block [ord::get_db_block]

  # Check supply connections after a fresh global_connect
  global_connect
  set open_supply {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check {[llength $open_supply] == 0} \
    "every supply pin is on a net ([llength $open_supply] open: [lrange $open_supply 0 4])"

  # Judge the grid with the fixed instances alone, since cells are not on
  # their rows before legalization
  foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    check $grid_ok "check_power_grid -net $net -floorplanning $message"
  }

  # Check the macros: fixed, inside the die, on the manufacturing grid, apart
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  check {[llength $macros] == 15} "15 macros in the database (found [llength $macros])"
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check {[$inst isFixed]} "$name is fixed"
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    check $inside "$name lies inside the die"
    lassign [$inst getOrigin] x y
    check {$x % $grid == 0 && $y % $grid == 0} "$name is on the manufacturing grid"
  }
  set overlaps {}
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend overlaps "[$first getName] [$second getName]"
      }
    }
  }
  check {[llength $overlaps] == 0} "no two macros overlap $overlaps"

  # Check placement legality of the fixed macros alone, since the cells are
  # not yet legalized at global placement. The cells are dropped from this
  # session only.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
  set placement_ok [expr {![catch {check_placement -verbose} message]}]
  check $placement_ok "check_placement on the macros $message"
}

# Check that the mode's constraints match and leave nothing untimed
proc check_timing_mode {mode} {
  source flow/layer_rc.tcl
  set sdc constraints/proustite_cpe_$mode.sdc
  if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
  }
  tee -variable sdc_log -quiet [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $sdc_log]
  check {[llength $warnings] == 0} "$sdc reads without a warning [join $warnings {; }]"
  estimate_parasitics -placement

  # Check clocks and loops
  tee -variable setup_log -quiet {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  }
  set findings [string trim $setup_log]
  check {$findings eq ""} "$mode: no unclocked register, loop or clock fault [string range $findings 0 600]"

  # Accept an endpoint or a port that check_setup lists only if a path
  # delay times it, as set_max_delay does for the resets
  tee -variable endpoint_log -quiet {check_setup -verbose -unconstrained_endpoints}
  set loose {}
  foreach line [lrange [split [string trim $endpoint_log] "\n"] 1 end] {
    set pin [string trim $line]
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    if {$object eq "" || ![llength [find_timing_paths -to $object -path_delay max]]} {
      lappend loose $pin
    }
  }
  check {[llength $loose] == 0} "$mode: no unconstrained endpoint ([llength $loose]: [lrange $loose 0 5])"

  tee -variable port_log -quiet {check_setup -verbose -no_input_delay -no_output_delay}
  set missing {}
  foreach line [split [string trim $port_log] "\n"] {
    set port [get_ports -quiet [string trim $line]]
    if {$port eq ""} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max]
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
    }
    if {![llength $paths]} {
      lappend missing [get_full_name $port]
    }
  }
  check {[llength $missing] == 0} "$mode: every port has a delay or a path delay (missing: $missing)"

  foreach corner {slow fast} {
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    puts [format "%s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $mode $corner $setup $total $hold]
  }
}

if {$::env(CHECK) eq "structure"} {
  check_structure
} else {
  check_timing_mode $::env(CHECK)
}

if {$failures} {
  puts "ci_checks $::env(CHECK): $failures failed"
  exit 1
}
puts "ci_checks $::env(CHECK): all passed"
