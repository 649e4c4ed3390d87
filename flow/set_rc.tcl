# Wire RC for the estimates

# Read the values fitted to extraction at the typical corner
source [file join [file dirname [info script]] rc_fitted.tcl]

# Scale capacitance by corner as the sign-off's extraction does
# Its SPEF carries the typical capacitance with a unit of 1.12 pF at the slow
# corner and 0.88 pF at the fast one; resistance is the same at every corner.
set corner_scale [dict create slow 1.12 typ 1.0 fast 0.88 default 1.0]
set corner_names [sta::scenes]
if { [llength $corner_names] == 0 } {
  error "set_rc: no timing corner is defined"
}

foreach corner $corner_names {
  if { ![dict exists $corner_scale $corner] } {
    error "set_rc: no capacitance scale for corner $corner"
  }
  set scale [dict get $corner_scale $corner]

  # Keep Metal1 as the platform has it, since no net is routed there
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10 -corner $corner
  foreach layer [array names ::msc_layer_rc] {
    lassign $::msc_layer_rc($layer) r c
    set_layer_rc -layer $layer -resistance $r -capacitance [expr { $c * $scale }] -corner $corner
  }
  foreach via [array names ::msc_via_r] {
    set_layer_rc -via $via -resistance $::msc_via_r($via) -corner $corner
  }
  set_layer_rc -via TopVia1 -resistance 4.0E-3 -corner $corner
  set_layer_rc -via TopVia2 -resistance 2.2E-3 -corner $corner

  # Lengthen the placement's Steiner trees by the measured detour
  # Clock wires are estimated as signal wires, over the same layers.
  lassign $::msc_wire_rc(signal) r c
  set r [expr { $r * $::msc_wire_detour }]
  set c [expr { $c * $::msc_wire_detour * $scale }]
  set_wire_rc -signal -resistance $r -capacitance $c -corner $corner
  set_wire_rc -clock -resistance $r -capacitance $c -corner $corner
}
puts "set_rc: fitted wire RC set for corners $corner_names"
