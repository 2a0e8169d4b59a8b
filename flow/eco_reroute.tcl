# Incremental reroute of an ECO

# Each signal net with its pins, their cells and the cells' places
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Each cell's master and place, fill aside
proc cell_places {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $master]} {
      dict set found [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
}

proc reroute_lap {step} {
  set now [clock seconds]
  puts [format "eco_reroute: %s took %d s" $step [expr {$now - $::reroute_lap}]]
  set ::reroute_lap $now
}

# The nets whose pins changed, moved or were swapped since reroute_start
proc reroute_changed {} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $::reroute_pins $name] || [dict get $::reroute_pins $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

proc reroute_drop_wires {names} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

proc reroute_check {} {
  if {![design_is_routed -verbose]} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    error "eco_reroute: some nets are not routed"
  }
  set violations [drt::detailed_route_num_drvs]
  puts "eco_reroute: detailed routing left $violations violations"
  return $violations
}

# Run detailed_route. A pin that has lost its access point (DRT-1231) may
# belong to a net that the ECO did not touch. The error names only its
# number, so the router's output is kept to find the pin. That net's wires
# are dropped too, and the route is run again.
proc reroute_detailed {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$::reroute_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return [reroute_check]
    }
    set nets {}
    foreach line [split $output \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach token [regsub -all {[(),:]} $line " "] {
        set token [string trimright $token .]
        set iterm [$block findITerm $token]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        } elseif {[$block findNet $token] ne "NULL"} {
          lappend nets $token
        }
      }
    }
    if {$attempt > 3 || ![llength $nets]} {
      error $message
    }
    set nets [lsort -unique $nets]
    puts "eco_reroute: pins without access on [llength $nets] nets, dropped their wires too: $nets"
    reroute_drop_wires $nets
    lappend ::reroute_access {*}$nets
  }
}

# Note the pins and cells before the edits
proc reroute_start {} {
  set ::reroute_pins [net_pins]
  set ::reroute_cells [cell_places]
  set ::reroute_access {}
}

# Route the block globally as it stands, and let the global router follow
# the edits that come after. In a session that has not routed globally,
# -end_incremental routes nothing: the changed nets keep their old guides
# and new nets get none.
proc reroute_track {} {
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

  # Drop the wires of the nets changed so far. The global router keeps the
  # old guides of a net that still has wires, and 25 changed nets then had
  # a pin more than half a routing cell outside them.
  set changed [reroute_changed]
  puts "eco_reroute: dropped the wires of [reroute_drop_wires $changed] of [llength $changed] nets changed before the global route"
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
  log_cmd global_route -start_incremental
}

# Reroute the nets whose pins changed, moved or were swapped, keeping every
# other wire. Returns the routing and antenna violations left.
proc reroute_finish {} {
  set block [ord::get_db_block]
  set ::reroute_lap [clock seconds]

  # Count the cells added, resized or moved
  set touched 0
  set cells [cell_places]
  dict for {name place} $cells {
    if {![dict exists $::reroute_cells $name] || [dict get $::reroute_cells $name] ne $place} {
      incr touched
    }
  }
  puts [format "eco_reroute: %d of %d cells added, resized or moved (%.2f%%)" \
    $touched [dict size $::reroute_cells] [expr {100.0 * $touched / [dict size $::reroute_cells]}]]

  # Drop the wires of the changed nets and route those that changed since
  # reroute_track globally
  set changed [reroute_changed]
  puts "eco_reroute: dropped the wires of [reroute_drop_wires $changed] of [llength $changed] changed nets"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  reroute_lap "global routing"

  # Repair antennas on the new global routes. The repair draws wires from
  # those routes on nets that have none and leaves them in place, so they
  # are dropped again for the detailed router. Nets that gain a diode are
  # routed globally once more.
  set cells_before [llength [$block getInsts]]
  log_cmd global_route -start_incremental
  repair_antennas
  set changed [reroute_changed]
  reroute_drop_wires $changed
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  check_placement
  puts "eco_reroute: [expr {[llength [$block getInsts]] - $cells_before}] diodes on the global routes"
  reroute_lap "global antenna repair"

  # Route the changed nets in detail
  set ::reroute_args {}
  append_env_var ::reroute_args dbProcessNode -db_process_node 1
  append_env_var ::reroute_args OR_SEED -or_seed 1
  append_env_var ::reroute_args OR_K -or_k 1
  append_env_var ::reroute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var ::reroute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var ::reroute_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var ::reroute_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var ::reroute_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend ::reroute_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  set violations [reroute_detailed]
  reroute_lap "detailed routing"

  # Repair what antennas are left and route their diodes
  set rounds 0
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
  while {$antennas > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    if {![repair_antennas]} {
      break
    }
    set violations [reroute_detailed]
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
    incr rounds
  }
  puts "eco_reroute: $rounds rounds of antenna repair left $antennas violations"
  reroute_lap "antenna repair"

  # List the rerouted nets
  set rerouted [lsort -unique [concat [reroute_changed] $::reroute_access]]
  set report [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt w]
  puts $report [join $rerouted \n]
  close $report
  puts "eco_reroute: [llength $rerouted] nets rerouted:"
  foreach name $rerouted {
    puts "eco_reroute:   $name"
  }

  # Fill the rows and connect the supplies of the new cells
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return [list $violations $antennas]
}
