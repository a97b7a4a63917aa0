# Timing repair once the clock tree is built

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
source $::env(CWL_SDC)
estimate_parasitics -placement

# Repair setup and hold, legalize, and put the new cells on the supplies
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
