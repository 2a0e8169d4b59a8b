# Port slacks of one mode SDC at one corner

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set odb_file $::env(VIEWS_ODB)
set spef_file $::env(VIEWS_SPEF)
set sdc_file $::env(VIEWS_SDC)
set role $::env(VIEWS_SDC_ROLE)
set slacks_file $::env(VIEWS_SLACKS)
# Allow 0.1 ps, since write_sdc rounds each delay to 0.1 ps
set tolerance 0.0001

if {$role ni {source written}} {
  utl::error FLW 990 "VIEWS_SDC_ROLE is '$role', not source or written."
}

# Read this corner's views only, then the database
source [file join [file dirname [info script]] read_corner.tcl]
puts "views_sdc_check: $mode $corner, $role SDC $sdc_file"
read_corner_views $corner $odb_file

# Read the source as sign-off does, with the revision's variables, the
# built tree and the extraction again after its arrival queries. The
# written SDC is read as a chip integrator would, with nothing around it.
read_spef $spef_file
if {$role eq "source"} {
  set_sdc_vars $::env(VIEWS_SDC_VARS)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file
} else {
  read_sdc $sdc_file
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Collect the worst slack and each port's slack, in ns
proc as_ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return unconstrained
  }
  return [format %.6f $value]
}
set slacks [dict create]
dict set slacks worst [list [as_ns [expr {[sta::worst_slack_cmd max] * 1e9}]] \
  [as_ns [expr {[sta::worst_slack_cmd min] * 1e9}]]]
foreach port [get_ports *] {
  dict set slacks [get_full_name $port] [list [as_ns [get_property $port slack_max]] \
    [as_ns [get_property $port slack_min]]]
}
lassign [dict get $slacks worst] worst_setup worst_hold
puts "views_sdc_check: $mode $corner worst setup slack $worst_setup ns, hold $worst_hold ns, [expr {[dict size $slacks] - 1}] ports"

# Write the slacks
set channel [open $slacks_file w]
dict for {name values} $slacks {
  puts $channel [join [list $name {*}$values] "\t"]
}
close $channel
puts "views_sdc_check: wrote $slacks_file"
if {$role eq "source"} {
  exit 0
}

# Compare with the source's slacks
set reference_file $::env(VIEWS_SLACKS_REFERENCE)
set reference [dict create]
set channel [open $reference_file]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    utl::error FLW 994 "Unreadable line '$line' in $reference_file."
  }
  dict set reference [lindex $fields 0] [lrange $fields 1 2]
}
close $channel
if {[lsort [dict keys $reference]] ne [lsort [dict keys $slacks]]} {
  utl::error FLW 995 "$reference_file does not list the same ports as the written SDC's session."
}
set failures 0
set largest 0.0
dict for {name values} $slacks {
  foreach check {setup hold} written $values source [dict get $reference $name] {
    if {$written eq "unconstrained" || $source eq "unconstrained"} {
      set same [expr {$written eq $source}]
    } else {
      set difference [expr {abs($written - $source)}]
      set largest [expr {max($largest, $difference)}]
      set same [expr {$difference <= $tolerance}]
    }
    if {!$same} {
      incr failures
      puts "views_sdc_check: FAIL, $mode $corner $name $check slack $written ns with the written SDC, $source ns with the source"
    }
  }
}
if {$failures} {
  puts "views_sdc_check: FAIL, $failures of [expr {2 * [dict size $slacks]}] slacks of $mode at $corner differ by more than [expr {$tolerance * 1e3}] ps"
  exit 1
}
puts [format "views_sdc_check: PASS, %s %s, %d slacks within %.1f ps of the source's, largest difference %.3f ps" \
  $mode $corner [expr {2 * [dict size $slacks]}] [expr {$tolerance * 1e3}] [expr {$largest * 1e3}]]
