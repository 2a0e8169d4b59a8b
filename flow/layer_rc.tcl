# Layer and wire parasitics

# Fitted by scripts/rc_fit.py to sign-off's extraction of the routed base
# of commit 1415686 (21,181 nets of 20 um or more, typical SPEF): every
# routing layer has about 0.44 ohm/um, while the platform's values are 1.5
# to 6 times that, and Metal5 has 0.184 fF/um, twice the platform's.
# Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, and gives each cut 20 ohm (TopVia1 4, TopVia2 2.2).
set layer_values {
  Metal1 8.54576e-03 1.0e-10
  Metal2 4.39010e-04 1.37802e-04
  Metal3 4.43275e-04 1.43037e-04
  Metal4 4.37743e-04 1.65983e-04
  Metal5 4.40317e-04 1.83995e-04
}
set via_values {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2 TopVia1 4.0e-3 TopVia2 2.2e-3}
set corner_scales {slow 1.12 fast 0.88 typ 1.0}

# Set every corner of the flow, or the one corner of a session that names
# it in layer_rc_corner and loads only that corner's views
if {[info exists ::layer_rc_corner]} {
  set rc_corners [list $::layer_rc_corner {}]
} else {
  set rc_corners {}
  foreach name $::env(CORNERS) {
    lappend rc_corners $name [list -corner $name]
  }
}
foreach {name corner_args} $rc_corners {
  set scale [dict get $corner_scales $name]
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc {*}$corner_args -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_values {
    set_layer_rc {*}$corner_args -via $via -resistance $resistance
  }

  # Time placement wires on the mean of the routing layers, and clock
  # wires on Metal4 and Metal5, where the router puts them
  set_wire_rc {*}$corner_args -signal -layers {Metal2 Metal3 Metal4 Metal5}
  set_wire_rc {*}$corner_args -clock -layers {Metal4 Metal5}
}
