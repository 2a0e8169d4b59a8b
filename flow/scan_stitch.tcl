# Scan chain stitching

# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops, so no
# chain mixes clocks and none needs a lockup latch.
set ::scan_chains {clk 7 ring_clk 1}

# A chain must not end on the first stage of a synchroniser, or scan_out
# would carry an unsynchronised signal.
set ::scan_first_stage {*stage1*}

set ::scan_strip 40.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Release the lane power registers that flow/lane_anchor.tcl held
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [regexp {^u_accumulator\.u_lane\d\.power(_moved)?\\?\[} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Find the driving instance terminal of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through buffers, inverters and clock gates to
# the port that drives it
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin eq "CLK" || $next eq "NULL"} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Return the net of a terminal, making one if the terminal is open
proc terminal_net {iterm label} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $label]
    $iterm connect $net
  }
  return $net
}

# Return the net that a port feeds, past an input buffer that the flow
# added in front of the port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [terminal_net $iterm ${name}_buffered]
        }
      }
    }
  }
  return $net
}

# Drive a scan output port from a net. The RTL ties scan_out low, so the
# tie cell, or the output buffer behind it, gives way to the chain.
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  set load_iterm ""
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set load_iterm $iterm
        set driver [net_driver [$iterm getNet]]
      }
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 932 "$name is not tied off in the netlist, so the chain cannot take it."
  }
  set tie [$driver getInst]
  set tie_net [$driver getNet]
  if {$load_iterm ne ""} {
    $load_iterm disconnect
    $load_iterm connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# Sort flops into strips of the die, alternating direction in each strip
proc serpentine {flops} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($::scan_strip * $dbu))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Group the scan flops by their clock port
set groups {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $::scan_chains $port]} {
    utl::error FLW 933 "Scan flop [$inst getName] is clocked from '$port', which no chain takes."
  }
  dict lappend groups $port $inst
}

# Cut each clock's flops into its chains, in serpentine order
set chains {}
dict for {clock count} $::scan_chains {
  if {![dict exists $groups $clock]} {
    utl::error FLW 934 "No scan flops on $clock."
  }
  set ordered [serpentine [dict get $groups $clock]]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend chains [lrange $ordered $first $last]
  }
}

# Move a synchroniser's first stage away from the end of a chain
set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set index $end
  while {$index >= 0 && [string match $::scan_first_stage [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 935 "A scan chain holds only synchroniser first stages."
  }
  if {$index != $end} {
    set tail [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $tail
  }
  lappend fixed $chain
}
set chains $fixed

# Stitch the chains and report each one
set enable_net [port_net scan_en]
set number 0
foreach chain $chains {
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [terminal_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }
  # Gate the chain's end with scan_en, so that scan_out stays low in
  # functional operation as the RTL's tie does. The last flop of a chain
  # may have no reset, and a four-state simulation then read scan_out
  # unknown after reset.
  set last_flop [lindex $chain end]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate$number]
  set gated [odb::dbNet_create $block scan_out_gated$number]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $gated
  lassign [$last_flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  drive_scan_out "scan_out\[$number\]" $gated
  set first [[lindex $chain 0] getName]
  set last [[lindex $chain end] getName]
  puts "Scan: chain $number has [llength $chain] flops, from $first to $last"
  incr number
}


# Buffer every scan port that reaches a flop directly. The timing-driven
# placer removed the buffers of seven scan ports before the chains took
# them, and sign-off wants a buffer at every digital port.
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffer_pins {}
  set other_pins {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffer_pins $iterm
    } else {
      lappend other_pins $iterm
    }
  }
  if {[llength $buffer_pins] == 1 && [llength $other_pins] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${base}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered_net [odb::dbNet_create $block ${base}_buffered]
    foreach iterm $buffer_pins {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    foreach iterm $other_pins {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
  } else {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block ${base}_port]
    }
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "Scan: buffered $buffered scan ports"

# Share the tie cells among nearby loads
source [file dirname $::env(POST_GLOBAL_PLACE_TCL)]/tie_share.tcl
