# Gather partition floorplan and placement

# Floorplan, full height of the top, 50% of the instance area after the
# floorplan step (14,539 um2, the SRAMs included) in the core
export DIE_AREA = 0 0 168.858 176.58
export CORE_AREA = 1.08 1.08 167.778 175.5
export FOOTPRINT_TCL = $(CWL_FLOW)/cwl_gather/pins.tcl
export MACRO_PLACEMENT_TCL = $(CWL_FLOW)/cwl_gather/macros.tcl

# Placement
export PLACE_DENSITY = 0.62
