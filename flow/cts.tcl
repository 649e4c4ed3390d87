# Timing repair after the clock tree

# Read the constraints again now that the tree is built
# The port budgets then count from the propagated clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MSC_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
