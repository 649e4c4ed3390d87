# Layout pictures

# Run inside the GUI, which the flow starts without a display
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(MSC_IMAGE_ODB)] 2_floorplan.sdc
set prefix $::env(REPORTS_DIR)/[file rootname [file tail $::env(MSC_IMAGE_ODB)]]

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the placement, then the density and congestion estimates
save_image -area $area -width 800 $prefix.png
save_image -area $area -width 360 ${prefix}_small.png
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 800 ${prefix}_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 800 ${prefix}_rudy.png
puts "Images: $prefix.png, ${prefix}_density.png, ${prefix}_rudy.png"
