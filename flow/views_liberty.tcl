# Liberty timing model of one corner

set corner $::env(VIEWS_CORNER)
set odb_file $::env(VIEWS_ODB)
set spef_file $::env(VIEWS_SPEF)
set sdc_file $::env(VIEWS_SDC)
set liberty_file $::env(VIEWS_LIBERTY)
set work_dir $::env(VIEWS_WORK)

# Read this corner's views only, then the database
source [file join [file dirname [info script]] read_corner.tcl]
puts "views_liberty: $corner from $odb_file"
read_corner_views $corner $odb_file
set block [ord::get_db_block]

# Read the extraction before and after the SDC, and check recovery,
# removal and clock gates, as sign-off does. The SDC's port budgets ask
# for clock arrivals, after which the timer keeps each net's reduced
# model until the parasitics are read again.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef_file

# Refuse a driving cell on any port, since write_timing_model adds its
# delay into every arc that starts at that port, the clock's included
set effective_sdc $work_dir/[file rootname [file tail $liberty_file]]_effective.sdc
write_sdc -no_timestamp $effective_sdc
set channel [open $effective_sdc]
set constraints [read $channel]
close $channel
if {[regexp -line {^set_driving_cell.*$} $constraints line]} {
  utl::error FLW 962 "The model's SDC still sets a driving cell: $line"
}

# Report the slack that the model is cut from
foreach side {max min} {
  puts [format "views_liberty: %s worst %s slack %.3f ns" $corner $side \
    [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}

# Write the model
write_timing_model -library_name [$block getName]_$corner -cell_name [$block getName] $liberty_file
puts "views_liberty: wrote $liberty_file"
