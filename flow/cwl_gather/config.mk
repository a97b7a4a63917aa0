# Gather partition flow configuration

export DESIGN_NAME = cwl_gather
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# Crop SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

include $(CWL_FLOW)/cwl_gather/floorplan.mk

# Keep the tree builder's leaf clusters within 20 um. With its default of
# 50 um, a request buffer flop 34 um from its leaf buffer arrived 64 ps
# after the mean, over the port skew limit. Three static tree levels, which
# helped release 1.0's placement, hung leaves of the east half on a branch
# buffer 90 um west of them in the placement of 35ae781, 75 to 86 ps late;
# without them the registers spread -33 to +41 ps and the port registers
# -20 to +23 ps at WC after the tree (runs/gather_clock_tree_levels.rst).
export CWL_CTS_ARGS = -sink_clustering_max_diameter 20

# Clock the SRAMs one level above the register leaves, about 90 ps ahead of
# them at SS. Their read paths to the return registers are the gather's
# longest, while paths into the SRAMs have over 270 ps of setup slack and
# need hold buffers at FF.
export CWL_MACRO_CLOCK_LEVEL = 1

# Move port registers that the tree clocks more than 25 ps from the mean at
# SS, as estimated after the tree, to a leaf within 25 um whose registers
# arrive about 10 ps from it on the same side. The return valid register of
# bank 0 sat on a leaf fed over a long last-level wire, +30.0 ps at the tree
# stage and +50.2 ps once routed, against sign-off's port skew limit of
# 44.4 ps (runs/gather_port_clocks.rst).
export CWL_PORT_CLOCK_LIMIT = 25

# Split nets whose routed slew at SS or FF exceeds 290 ps, against the
# library's 320 ps: in the sign-off build of 53cc4fe one select net of bank
# 2's read mux routed at 340 ps at FF (runs/gather_route_slew.rst)
export CWL_ECO_SLEW_TARGET = 290
