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
export CWL_CTS_ARGS = -sink_clustering_max_diameter 20
