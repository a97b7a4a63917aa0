# Lane floorplan and placement

# Floorplan, 54% of the instance area after the floorplan step (about
# 2,100 um2, synthesis buffers removed) in the core
export DIE_AREA = 0 0 61.506 67.77
export CORE_AREA = 1.08 1.08 60.426 66.69
export FOOTPRINT_TCL = $(CWL_FLOW)/cwl_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(CWL_FLOW)/cwl_lane/macros.tcl

# Placement
export PLACE_DENSITY = 0.62
