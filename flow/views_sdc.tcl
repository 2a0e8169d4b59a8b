# Resolved SDC of one mode

set odb_file $::env(VIEWS_ODB)
set spef_stem $::env(VIEWS_SPEF_STEM)
set source_sdc $::env(VIEWS_SOURCE_SDC)
set sdc_file $::env(VIEWS_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Load all three corners, so that the clock-arrival helper picks a
# reference pin that sits at the mean arrival at every corner. The SRAMs'
# fast view is at -55 C.
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
define_corners {*}[lmap {corner lib_corner sram_corner} $corners {set corner}]
puts "views_sdc: $source_sdc on $odb_file"
foreach {corner lib_corner sram_corner} $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$lib_corner.lib
}
read_db $odb_file
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach {corner lib_corner sram_corner} $corners {
      set view $sram_lib/[$master getName]_$sram_corner.lib
      if {![file exists $view]} {
        utl::error FLW 985 "No $lib_corner view of macro [$master getName] at $view."
      }
      read_liberty -corner $corner $view
    }
  }
}

# Read each corner's extraction
proc read_extraction {} {
  global corners spef_stem
  foreach {corner lib_corner sram_corner} $corners {
    read_spef -corner $corner ${spef_stem}_$lib_corner.spef
  }
}
read_extraction

# Set the revision's variables as sign-off sets them
source [file join [file dirname [info script]] read_corner.tcl]
set_sdc_vars $::env(VIEWS_SDC_VARS)

# Read the source SDC on the built tree. Its arrival queries leave the
# reduced nets in place until the extraction is read again.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_extraction

# Write the resolved constraints
write_sdc -no_timestamp $sdc_file
set channel [open $sdc_file]
set constraints [read $channel]
close $channel

# Refuse any trace of the helper or of the revision variables
foreach pattern {{\msource\M} {\mat_mean_arrival\M} {\mmean_clock_arrival\M} {\mCPE_REVISION\M}} {
  if {[regexp -line -- "^.*$pattern.*\$" $constraints line]} {
    file rename -force $sdc_file $sdc_file.bad
    utl::error FLW 987 "$sdc_file still holds '$line', kept as $sdc_file.bad."
  }
}

# Report the reference pin of each clock
set references {}
foreach {match clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
  dict set references $clock $pin 1
}
foreach clock [lsort [dict keys $references]] {
  foreach pin [dict keys [dict get $references $clock]] {
    puts "views_sdc: clock $clock, port delays against $pin"
  }
}
set line_count [llength [split [string trimright $constraints \n] \n]]
puts "views_sdc: wrote $sdc_file, $line_count lines"
