# Timing repair once the clock tree is built

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
source $::env(CWL_SDC)
estimate_parasitics -placement

# Repair slew and capacitance before timing. The tree builder moves each
# clock gate to the root of its gated tree, which can leave the gate's enable
# pin far from the logic that drives it.
repair_design_helper

# Repair setup and hold, legalize, and put the new cells on the supplies
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
