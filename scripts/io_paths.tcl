# Worst paths of each port group at one corner

set corner $::env(IO_CORNER)
set mode $::env(IO_MODE)
set odb_file $::env(IO_ODB)
set spef_file $::env(IO_SPEF)
set sdc_file $::env(IO_SDC)
set groups $::env(IO_GROUPS)
set out_file $::env(IO_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Name the kit's views of the corner. The SRAMs' fast view is at -55 C.
switch $corner {
  slow_1p08V_125C { set sram_corner slow_1p08V_125C }
  typ_1p20V_25C { set sram_corner typ_1p20V_25C }
  fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
  default { utl::error FLW 970 "Unknown corner $corner." }
}

# Read this corner's views only, then the database
puts "io_paths: $mode $corner from $odb_file"
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_db $odb_file
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set view $sram_lib/[$master getName]_$sram_corner.lib
      if {![file exists $view]} {
        utl::error FLW 971 "No $corner view of macro [$master getName] at $view."
      }
      read_liberty $view
    }
  }
}

# Read the extraction before and after the SDC, and check recovery,
# removal and clock gates, as sign-off does
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef_file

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
