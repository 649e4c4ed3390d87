# Before global placement: the macro input pins' diodes and tie cells, fixed in
# the rows against each macro's pin edge (flow/macro_diodes.tcl)
# Four rows are searched for each pin, the nearest site first.

source flow/macro_diodes.tcl
msc_macro_pin_cells msc_diode_pin 4
global_connect
