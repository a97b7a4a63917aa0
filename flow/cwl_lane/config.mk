# Lane flow configuration

export DESIGN_NAME = cwl_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# Register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

include $(CWL_FLOW)/cwl_lane/floorplan.mk
