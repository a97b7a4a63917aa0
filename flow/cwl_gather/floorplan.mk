# Gather partition floorplan and placement

# Floorplan, full height of the top, 50% of the synthesized area
# (13,840 um2) in the core
export DIE_AREA = 0 0 160.92 176.58
export CORE_AREA = 1.08 1.08 159.84 175.5
export FOOTPRINT_TCL = $(CWL_FLOW)/cwl_gather/pins.tcl
export MACRO_PLACEMENT_TCL = $(CWL_FLOW)/cwl_gather/macros.tcl

# Placement
export PLACE_DENSITY = 0.62
