# Own check: an antenna diode beside each macro input pin and beside each gate
# that a macro output or an input port drives, on a routed database
#
# The rule and the reaches are those of the flow (flow/macro_diodes.tcl,
# MSC_DIODE_* in flow/config.mk). A macro input driven by a tie cell within
# reach needs none. The check fails on a macro pin or macro-driven gate without
# a diode within reach, and when it finds none of the three kinds. The
# port-driven gates' diodes are counted and not judged, since the rows at the
# block's edge leave some farther off (flow/macro_diodes.tcl).

if { ![info exists ::env(MSC_DIODE_ODB)] || ![file exists $::env(MSC_DIODE_ODB)] } {
  puts "macro-diodes: FAIL no database [expr { [info exists ::env(MSC_DIODE_ODB)] ? $::env(MSC_DIODE_ODB) : {named} }]"
  exit 1
}
read_db $::env(MSC_DIODE_ODB)
source flow/macro_diodes.tcl
lassign [msc_macro_diode_misses] counts worst misses
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == $::env(MSC_DIODE_CELL) } {
    incr diodes
  }
}
puts "macro-diodes: database $::env(MSC_DIODE_ODB), $diodes $::env(MSC_DIODE_CELL) cells"
puts [format "macro-diodes: %d macro input pins driven by logic, farthest diode %.1f um (reach %s um);\
  %d driven by tie cells, farthest diode or tie cell %.1f um (reach %s um);\
  %d gates driven by macro outputs, farthest diode %.1f um (reach %s um);\
  %d gates driven by input ports, %d of them with the nearest diode beyond %s um, farthest %.1f um (not judged)" \
  [dict get $counts macro_input] [ord::dbu_to_microns [dict get $worst macro_input]] $::env(MSC_DIODE_PIN_REACH) \
  [dict get $counts tie] [ord::dbu_to_microns [dict get $worst tie]] $::env(MSC_DIODE_PIN_REACH) \
  [dict get $counts macro_load] [ord::dbu_to_microns [dict get $worst macro_load]] $::env(MSC_DIODE_GATE_REACH) \
  [dict get $counts port_load] [dict get $counts port_far] $::env(MSC_DIODE_GATE_REACH) \
  [ord::dbu_to_microns [dict get $worst port_load]]]
set ports [expr { ![info exists ::env(MSC_DIODE_PORTS)] || $::env(MSC_DIODE_PORTS) != 0 }]
if { !$ports } {
  puts "macro-diodes: the gates driven by input ports are given no diodes (MSC_DIODE_PORTS is 0)"
}
if { [dict get $counts macro_input] == 0 || [dict get $counts macro_load] == 0
     || ($ports && [dict get $counts port_load] == 0) } {
  puts "macro-diodes: FAIL no macro input pin, macro-driven gate or port-driven gate found"
  exit 1
}
foreach miss $misses {
  lassign $miss kind pin net distance
  puts "macro-diodes: miss $kind $pin (net $net), nearest diode on the net: $distance"
}
if { [llength $misses] > 0 } {
  puts "macro-diodes: FAIL [llength $misses] pins without a diode within reach"
  exit 1
}
puts "macro-diodes: PASS"
