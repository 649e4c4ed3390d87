# Before global routing: routing resources, then the macros' antenna diodes

source flow/route.tcl
source flow/macro_diodes.tcl

# A diode beside each macro input pin and each gate that a macro output drives
# (flow/macro_diodes.tcl). The clock pins get theirs here, after the tree, and
# so do the pins and gates that the repairs since placement put on new nets.
# Each new diode is fixed at the free site nearest its pin, in the four rows
# against a macro's pin edge or within three rows of a gate, and the detailed
# placement moves the placed cells that it overlaps, with the padding of the
# flow's detailed placement.
set diodes [msc_macro_diodes msc_diode]
if { [llength $diodes] > 0 } {
  msc_fix_diodes 4 3
  global_connect
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  msc_unlock_gates
  check_placement -verbose
}
