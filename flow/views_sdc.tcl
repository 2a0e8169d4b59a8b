# Resolved SDC of one mode at one corner

set corner $::env(VIEWS_CORNER)
set odb_file $::env(VIEWS_ODB)
set spef_file $::env(VIEWS_SPEF)
set source_sdc $::env(VIEWS_SOURCE_SDC)
set sdc_file $::env(VIEWS_SDC)

# Load this corner alone, as sign-off times it. The helper then names
# the register nearest this corner's mean arrival, where no single
# register sits near the mean of every corner at once.
source [file join [file dirname [info script]] read_corner.tcl]
puts "views_sdc: $source_sdc at $corner on $odb_file"
read_corner_views $corner $odb_file
read_spef $spef_file

# Set the revision's variables as sign-off sets them
set_sdc_vars $::env(VIEWS_SDC_VARS)

# Read the source SDC on the built tree. Its arrival queries leave the
# reduced nets in place until the extraction is read again.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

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
    puts "views_sdc: clock $clock at $corner, port delays against $pin"
  }
}
set line_count [llength [split [string trimright $constraints \n] \n]]
puts "views_sdc: wrote $sdc_file, $line_count lines"
