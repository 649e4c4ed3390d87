# Timing view of one corner

foreach name {MSC_VIEW_ODB MSC_VIEW_DIR MSC_VIEW_CORNER PDK_ROOT FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "views: $name is not set"
  }
}
set corner $::env(MSC_VIEW_CORNER)
set views $::env(MSC_VIEW_DIR)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set spef $views/melitaea_msc_$corner.spef
if { ![file exists $spef] } {
  error "views: $spef is missing, run flow/views_extract.tcl first"
}

# Read the cells of this corner alone
# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}

# Read the routed block and its extracted wires
read_db $::env(MSC_VIEW_ODB)
read_spef $spef

# Read the functional constraints on the built tree
# The SDC's driving cell is skipped, because write_timing_model would count the clock
# port's driver into every arc, and the chip drives the ports itself.
set ::clock_tree_built 1
rename set_driving_cell sdc_driving_cell
proc set_driving_cell { args } {}
read_sdc constraints/melitaea_msc_func.sdc
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell

# Write the model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name melitaea_msc_$corner -cell_name melitaea_msc $views/melitaea_msc_$corner.lib
puts "views: $views/melitaea_msc_$corner.lib"
