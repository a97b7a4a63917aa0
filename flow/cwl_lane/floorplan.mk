# Lane floorplan and placement

# Floorplan, 54% of the synthesized area (2,316 um2) in the core
export DIE_AREA = 0 0 64.476 71.01
export CORE_AREA = 1.08 1.08 63.396 69.93
export FOOTPRINT_TCL = $(CWL_FLOW)/cwl_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(CWL_FLOW)/cwl_lane/macros.tcl

# Placement
export PLACE_DENSITY = 0.62
