# After global routing and its repairs: diodes for the macro pins and gates
# that the repairs put on new nets, routed incrementally

source flow/macro_diodes.tcl

# The repairs at global route may buffer a net to a macro pin, which leaves the
# diode on the driver's side (flow/macro_diodes.tcl). New diodes are fixed as
# before global routing (flow/route_pre.tcl).
global_route -start_incremental
set diodes [msc_macro_diodes msc_diode_grt]
if { [llength $diodes] > 0 } {
  msc_fix_diodes 4 3
  global_connect
  detailed_placement
  msc_unlock_gates
  check_placement -verbose
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
if { [llength $diodes] > 0 } {
  write_guides $::env(RESULTS_DIR)/route.guide
}
