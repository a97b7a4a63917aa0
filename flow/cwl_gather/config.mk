# Gather partition flow configuration

export DESIGN_NAME = cwl_gather
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# Crop SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

include $(CWL_FLOW)/cwl_gather/floorplan.mk
