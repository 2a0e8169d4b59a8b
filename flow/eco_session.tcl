# ECO session on a routed block

source [file join [file dirname [info script]] eco_reroute.tcl]
set ::eco_started [clock seconds]
set ::eco_lap $::eco_started

proc step_done {step} {
  set now [clock seconds]
  puts [format "%s: %s took %d s" $::eco_tool $step [expr {$now - $::eco_lap}]]
  set ::eco_lap $now
}

# Read both corners' views, the routed database and sign-off's parasitics
# of it, then the SDC with the tree built. The SPEF is read again after
# the SDC, as sign-off does, because the SDC's arrival queries keep
# reduced nets that a later set_load misses.
proc eco_read_routed {} {
  uplevel #0 {source $::env(SCRIPTS_DIR)/read_liberty.tcl}
  log_cmd read_db $::env(ECO_ODB)
  uplevel #0 {source $::env(LAYER_PARASITICS_FILE)}
  set_dont_use $::env(DONT_USE_CELLS)

  set spefs {}
  foreach corner $::env(CORNERS) {
    set found [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
    if {[llength $found] != 1} {
      error "$::eco_tool: need exactly one ${corner}_*.spef in $::env(ECO_PARASITICS), found [llength $found]"
    }
    dict set spefs $corner [lindex $found 0]
    log_cmd read_spef -corner $corner [lindex $found 0]
  }
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  sta::set_gated_clk_checks_enabled 1
  dict for {corner spef} $spefs {
    log_cmd read_spef -corner $corner $spef
  }
  step_done "reading"
}

# Count the cells added, resized, removed and moved since reroute_start.
# A cell that is both resized and moved counts in both, as the frozen
# check counts it.
proc count_changes {} {
  set added 0
  set resized 0
  set moved 0
  set cells [cell_places]
  dict for {name place} $cells {
    if {![dict exists $::reroute_cells $name]} {
      incr added
      continue
    }
    set before [dict get $::reroute_cells $name]
    if {[lindex $before 0] ne [lindex $place 0]} {
      incr resized
    }
    if {[lrange $before 1 end] ne [lrange $place 1 end]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $::reroute_cells] {
    if {![dict exists $cells $name]} {
      incr removed
    }
  }
  return [list $added $resized $removed $moved]
}

# Legalize the new and resized cells only. Every other placed cell is
# locked for the placer and released after it.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::reroute_cells $name]
        && [lindex [dict get $::reroute_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Give every port's net the port's name. The scan stitching left each
# scan input's port on a net of its own and its old net on the buffer's
# output, and the written netlist then joined the port to the wrong net.
proc name_port_nets {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename "[string map {[ _ ] {}} $name]_buffered"
    }
    $net rename $name
    puts "$::eco_tool: named the net of port $name after it"
  }
}

# Write the variant's filled database and SDC for the finish step, or
# keep the failed database for a look
proc eco_write {violations antennas} {
  if {$violations > 0 || $antennas > 0} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    error "$::eco_tool: $violations routing and $antennas antenna violations remain"
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts [format "%s: done in %.1f min" $::eco_tool [expr {([clock seconds] - $::eco_started) / 60.0}]]
}
