# Views of one corner and the final layout

# Read the corner's standard cells, the database and each SRAM's view of
# the corner. The SRAMs' fast view is at -55 C.
proc read_corner_views {corner odb_file} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch $corner {
    slow_1p08V_125C { set sram_corner slow_1p08V_125C }
    typ_1p20V_25C { set sram_corner typ_1p20V_25C }
    fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
    default { utl::error FLW 960 "Unknown corner $corner." }
  }
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  read_db $odb_file
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        set view $sram_lib/[$master getName]_$sram_corner.lib
        if {![file exists $view]} {
          utl::error FLW 961 "No $corner view of macro [$master getName] at $view."
        }
        read_liberty $view
      }
    }
  }
}

# Set NAME=VALUE assignments as Tcl globals and environment variables,
# as sign-off sets a mode's vars for its SDC
proc set_sdc_vars {assignments} {
  foreach assignment [split [string trim $assignments]] {
    if {$assignment eq ""} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.*)$} $assignment -> name value]} {
      utl::error FLW 986 "SDC variable '$assignment' is not NAME=VALUE."
    }
    set ::$name $value
    set ::env($name) $value
    puts "read_corner: $name=$value"
  }
}
