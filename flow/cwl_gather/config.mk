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
# after the mean, over the port skew limit.
export CWL_CTS_ARGS = -sink_clustering_max_diameter 20 -num_static_layers 3

# Clock the SRAMs one level above the register leaves, about 90 ps ahead of
# them at SS. Their read paths to the return registers are the gather's
# longest, while paths into the SRAMs have over 270 ps of setup slack and
# need hold buffers at FF.
export CWL_MACRO_CLOCK_LEVEL = 1
