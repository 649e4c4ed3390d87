# Clock leaves and timing repair after the tree

# Split the selector's leaves, hang the SRAMs on the register tree, then legalize
source flow/clock_leaves.tcl
detailed_placement
check_placement -verbose

# Read the constraints again now that the tree is built
# The port budgets then count from the propagated clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MSC_SDC_FILE)
estimate_parasitics -placement
source flow/report_clocks.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup and hold, then legalize
set ::env(SETUP_SLACK_MARGIN) $::env(MSC_CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired design
estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
