# Placement report: density by region and slow-corner timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(MSC_REPORT_ODB)] 2_floorplan.sdc

# Time the functional mode with test_mode and scan_en held low
unset -nocomplain ::env(MSC_TEST_FREE)
read_sdc $::env(MSC_SDC_FILE)
estimate_parasitics -placement

# Report the density of each floorplan region
source [file join [file dirname [info script]] report_regions.tcl]

# Report timing at the slow corner
puts "\nTiming at the slow corner, ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
