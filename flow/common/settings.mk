# Shared flow settings

export PLATFORM = asap7
export CWL_HOME := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CWL_FLOW = $(CWL_HOME)/flow
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Sources and constraints
export RTL_DIR ?= $(CWL_HOME)/rtl
export VERILOG_FILES := $(shell python3 $(CWL_FLOW)/common/rtl_files.py $(RTL_DIR) $(DESIGN_NAME))
export SDC_FILE = $(CWL_HOME)/constraints/$(DESIGN_NAME).sdc
export CWL_SDC = $(SDC_FILE)

# Synthesis
export SYNTH_HDL_FRONTEND = slang

# Infer no memories: the SRAMs and register files are macros, and an
# unpacked array written on several gated clocks is left unmapped
export SYNTH_SLANG_ARGS = --no-implicit-memories
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888

# Corners, each with the macros' typical view
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers and supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(CWL_FLOW)/common/pdn.tcl

# Scan and clock tree hooks
export POST_FLOORPLAN_TCL = $(CWL_FLOW)/common/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(CWL_FLOW)/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(CWL_FLOW)/common/connect_supplies.tcl
export PRE_CTS_TCL = $(CWL_FLOW)/common/clock_tree_pre.tcl
export POST_CTS_TCL = $(CWL_FLOW)/common/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0

include $(CWL_FLOW)/common/backend.mk

# Parasitics and derates in every stage
export LAYER_PARASITICS_FILE = $(CWL_FLOW)/common/stage_setup.tcl
