# Hand-off views

set corner $::env(MSC_VIEW_CORNER)
set views $::env(MSC_VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Read the routed block and this corner's Liberty alone
read_db $::env(MSC_VIEW_ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_names $corner].lib
}

# Read the functional constraints on the built tree
# The chip drives the ports itself, so the views leave out the SDC's driving cell,
# which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc constraints/melitaea_msc_func.sdc
set_drive 0 [all_inputs]

# Extract the wires with the flow's rules
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/melitaea_msc_$corner.spef
puts "Views: $views/melitaea_msc_$corner.spef"

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/melitaea_msc_$corner.lib
puts "Views: $views/melitaea_msc_$corner.lib"

# Write the abstract and the netlist once
if { $corner == "typ" } {
  write_abstract_lef -bloat_occupied_layers $views/melitaea_msc.lef
  write_verilog $views/melitaea_msc.v
  puts "Views: $views/melitaea_msc.lef, $views/melitaea_msc.v"
}
