# Worst paths of each port group at one corner

set corner $::env(IO_CORNER)
set mode $::env(IO_MODE)
set odb_file $::env(IO_ODB)
set spef_file $::env(IO_SPEF)
set sdc_file $::env(IO_SDC)
set groups $::env(IO_GROUPS)
set out_file $::env(IO_OUT)

# Read this corner's views only, then the database
source [file join [file dirname [info script]] .. flow read_corner.tcl]
puts "io_paths: $mode $corner from $odb_file"
read_corner_views $corner $odb_file

# Read the extraction and the written SDC, which propagates the clocks
# itself, and check recovery, removal and clock gates, as sign-off does
read_spef $spef_file
read_sdc $sdc_file
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Find each group's worst setup and hold path
set lines {}
foreach group $groups {
  lassign $group name direction patterns
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    utl::error FLW 972 "Group $name: no port matches $patterns."
  }
  foreach port $ports {
    if {[get_property $port direction] ne "${direction}put"} {
      utl::error FLW 973 "Group $name: [get_full_name $port] is not an ${direction}put."
    }
  }
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {check path_delay} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      utl::error FLW 974 "Group $name: no constrained $check path [string range $side 1 end] [llength $ports] ports."
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    if {$direction eq "in"} {
      set port $start
      set register $end
    } else {
      set port $end
      set register $start
    }
    set slack [format %.3f [get_property $worst slack]]
    puts "io_paths: $mode $corner $name $check slack $slack ns, $start to $end"
    lappend lines [join [list $name $direction $check $slack $port $register] "\t"]
  }
}

# Write the rows
set channel [open $out_file w]
puts $channel [join $lines "\n"]
close $channel
puts "io_paths: wrote $out_file"
