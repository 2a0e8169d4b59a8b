# Scan chain trace

set odb_file $::env(CHECK_ODB)
set out_dir $::env(CHECK_OUT)
set chain_count 8
set chain_clocks {clk clk clk clk clk clk clk ring_clk}

if {![file exists $odb_file]} {
  puts "scan_chains: FAIL, no database at $odb_file"
  exit 1
}
file mkdir $out_dir
read_db $odb_file
set block [ord::get_db_block]
puts "scan_chains: read $odb_file"

# Buffers and inverters that may sit in a chain or a clock path
proc repeater_polarity {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate4sd[0-9]|dlyb)_} $name]} {
    return 0
  }
  if {[regexp {^sg13g2_inv_} $name]} {
    return 1
  }
  return -1
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# A two-input AND gate whose other input comes from the scan_en port
proc enable_gate {inst pin} {
  if {![regexp {^sg13g2_and2_} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
      return [expr {[$iterm getNet] ne "NULL" && [source_port $iterm] eq "scan_en"}]
    }
  }
  return 0
}

# Collect the scan inputs and output ports that a net reaches through repeaters
proc chain_loads {net polarity depth} {
  set loads {}
  if {$depth > 32} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $polarity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SCD"} {
      lappend loads [list flop $inst $polarity]
      continue
    }
    # The AND gate at a chain's end passes the chain while scan_en is high
    if {[enable_gate $inst $pin]} {
      set output [output_iterm $inst]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads [$output getNet] $polarity [expr {$depth + 1}]]
      }
      continue
    }
    set inversion [repeater_polarity $inst]
    if {$inversion >= 0} {
      set output [output_iterm $inst]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads [$output getNet] [expr {$polarity ^ $inversion}] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

# Follow a clock or enable pin back to the input port behind it
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[[$input getMTerm] getName] eq "CLK" || $next eq "NULL"} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return "[[$inst getMaster] getName]"
    }
    set net [$next getNet]
  }
  return "unknown"
}

# Count the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] 0
  }
}
puts "scan_chains: [dict size $scan_flops] scan flops in the netlist"

# Trace every chain from its scan_in port
set failures 0
set report [open $out_dir/chains.tsv w]
puts $report "chain\tclock\tlength\tpolarity\tfirst\tlast\tstatus"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_name "scan_in\[$chain\]"
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "scan_chains: chain $chain has no net on $port_name"
    puts $report "$chain\t-\t0\t0\t-\t-\tno_input"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set polarity 0
  set members {}
  set clocks {}
  set status open
  while {1} {
    set loads [chain_loads $net $polarity 0]
    if {[llength $loads] != 1} {
      set status "fork_or_cut_after_[llength $members]_flops_with_[llength $loads]_loads"
      break
    }
    lassign [lindex $loads 0] kind target polarity
    if {$kind eq "port"} {
      if {$target eq "scan_out\[$chain\]"} {
        set status ok
      } else {
        set status "reaches_$target"
      }
      break
    }
    set name [$target getName]
    if {![dict exists $scan_flops $name]} {
      set status "unknown_flop_$name"
      break
    }
    if {[dict get $scan_flops $name] != 0} {
      set status "loop_at_$name"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    lappend members $name
    dict incr clocks [source_port [$target findITerm CLK]]
    set enable [source_port [$target findITerm SCE]]
    if {$enable ne "scan_en"} {
      set status "enable_of_${name}_from_$enable"
      break
    }
    set next_net [[$target findITerm Q] getNet]
    if {$next_net eq "NULL"} {
      set status "open_q_at_$name"
      break
    }
    set net $next_net
  }
  set clock_names [dict keys $clocks]
  set expected [lindex $chain_clocks $chain]
  if {$status eq "ok" && $clock_names ne [list $expected]} {
    set status "clocked_by_[join $clock_names +]"
  }
  set first [expr {[llength $members] ? [lindex $members 0] : "-"}]
  set last [expr {[llength $members] ? [lindex $members end] : "-"}]
  puts "scan_chains: chain $chain on [join $clock_names +], [llength $members] flops, polarity $polarity, $status"
  puts $report "$chain\t[join $clock_names +]\t[llength $members]\t$polarity\t$first\t$last\t$status"
  if {$status ne "ok"} {
    incr failures
  }
}

# Every scan flop must sit in one chain
set orphans {}
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    lappend orphans $name
  }
}
if {[llength $orphans]} {
  puts "scan_chains: [llength $orphans] scan flops are in no chain, for example [lrange $orphans 0 4]"
  incr failures
}
close $report

# Write the netlist for the shift simulation, without fill and tap cells
set physical {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan_chains: wrote $out_dir/netlist.v"

if {$failures} {
  puts "scan_chains: FAIL, $failures faults in the chains"
  exit 1
}
puts "scan_chains: PASS, $chain_count chains traced, every scan flop in one chain"
exit 0
