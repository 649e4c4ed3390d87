# Clock sink transitions at typ
# The flow's own sessions load only slow and fast. The SPEF is the unscaled one
# of flow/extract.tcl, whose capacitance is the typical corner's. Writes
# "pin net slew_ns" for each sink over MSC_CLOCK_BAR, worst first, then
# "worst pin slew_ns sinks".
foreach name {MSC_CLOCK_ODB MSC_CLOCK_SPEF MSC_CLOCK_SDC MSC_CLOCK_REPORT MSC_CLOCK_BAR TYP_LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "clock slews: $name is not set"
  }
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MSC_CLOCK_ODB)
read_sdc $::env(MSC_CLOCK_SDC)
read_spef $::env(MSC_CLOCK_SPEF)
set_propagated_clock [all_clocks]

# Sinks: clock pins of registers, latches and macros (an ICG's enable, GATE,
# is not a clock pin and drops out)
set rows {}
foreach pin [concat [get_pins -hierarchical -quiet */CLK] [get_pins -hierarchical -quiet */A_CLK] \
               [get_pins -hierarchical -quiet */GATE]] {
  if { ![sta::is_clock $pin] } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] != 1 } {
    error "clock slews: clock pin [get_full_name $pin] is on no net"
  }
  lappend rows [list [get_full_name $pin] [get_full_name $net] [get_property $pin slew_max]]
}
if { [llength $rows] == 0 } {
  error "clock slews: no clock sink found"
}
set rows [lsort -real -decreasing -index 2 $rows]
set handle [open $::env(MSC_CLOCK_REPORT) w]
set over 0
foreach row $rows {
  if { [lindex $row 2] > $::env(MSC_CLOCK_BAR) } {
    puts $handle [list {*}[lrange $row 0 1] [format %.4f [lindex $row 2]]]
    incr over
  }
}
set worst [lindex $rows 0]
puts $handle [list worst [lindex $worst 0] [format %.4f [lindex $worst 2]] [llength $rows]]
close $handle
puts "clock slews: $over of [llength $rows] clock sinks over [format %.3f $::env(MSC_CLOCK_BAR)] ns at typ;\
  worst [lindex $worst 0] at [format %.4f [lindex $worst 2]] ns"
