# Top level flow configuration

export DESIGN_NAME = cwl_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
export CWL_TOP_FLOW = $(CWL_FLOW)/cwl_top

# Own RTL only, since the partitions come as abstracts
export VERILOG_FILES = $(shell python3 $(CWL_FLOW)/common/rtl_files.py $(RTL_DIR) cwl_top cwl_gather cwl_lane)

# Partition abstracts, one view a corner. CWL_ABSTRACTS may point elsewhere
# for views of the planned sizes.
CWL_ABSTRACTS ?= $(CWL_HOME)/build/flow
CWL_GATHER_VIEWS ?= $(CWL_ABSTRACTS)/cwl_gather/abstract
CWL_LANE_VIEWS ?= $(CWL_ABSTRACTS)/cwl_lane/abstract
export ADDITIONAL_LEFS = $(CWL_GATHER_VIEWS)/cwl_gather.lef $(CWL_LANE_VIEWS)/cwl_lane.lef
export ADDITIONAL_LIBS = $(CWL_GATHER_VIEWS)/cwl_gather_WC.lib $(CWL_LANE_VIEWS)/cwl_lane_WC.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CWL_GATHER_VIEWS)/cwl_gather_BC.lib $(CWL_LANE_VIEWS)/cwl_lane_BC.lib

# Outline, partitions and ports
export PRE_FLOORPLAN_TCL = $(CWL_TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CWL_TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(CWL_TOP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(CWL_TOP_FLOW)/scan_stitch.tcl

# The macro placer still runs after the placement hook and stops on a fixed
# partition whose halo leaves the core, so its halo is the rows' halo.
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Signals up to M7, supplies on M7 to M9
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(CWL_TOP_FLOW)/pdn.tcl

# Placement of the top's own cells in the strips and channels
export PLACE_DENSITY = 0.60

# Clock tree: a trunk of the top's own down the channels, the tree builder
# under its taps, then leaves and partition branches balanced against the
# partitions' insertion delays
export CWL_GATHER_VIEWS CWL_LANE_VIEWS
export PRE_CTS_TCL = $(CWL_TOP_FLOW)/clock_tree_pre.tcl
export POST_CTS_TCL = $(CWL_TOP_FLOW)/clock_tree_post.tcl

# Keep the tree builder's leaf clusters within 20 um. With its default of
# 50 um, a leaf in the channel between the lane rows reached a flop 65 um
# away and routed at 83 ps of slew at SS, where the estimate had 41 ps.
export CWL_CTS_ARGS = -sink_clustering_max_diameter 20

# Port registers clocked more than 25 ps from the mean after the tree move
# to a leaf within 30 um about 10 ps off (flow/common/port_clocks.tcl), as
# in the gather; the top's own cells stand in strips and channels, where
# leaves lie further apart than in the gather, hence the wider reach.
export CWL_PORT_CLOCK_LIMIT = 25
export CWL_PORT_CLOCK_RADIUS = 30

# Hold margin from the route stage's estimate against sign-off, endpoint by
# endpoint, on the first routed top with its own trunk: 8 ps covered the
# 99th percentile of every kind of path (derived in the second top clock
# tree record). Two more cover the 1.3 ps by which the scan hop's hold
# differed between two builds of release 1.1 (runs/top_repeatability.rst).
export HOLD_SLACK_MARGIN = 10

# Nets from the middle channel to the east strip detour around the lanes,
# and their routed slew came out up to 1.69 times the route stage's
# estimate, so repair aims 45% under the limit (derived in the top data
# slew record).
export SLEW_MARGIN = 45

# Global routing on one thread, so that builds repeat
export PRE_GLOBAL_ROUTE_TCL = $(CWL_TOP_FLOW)/global_route_pre.tcl

# Final report: M8 and M9 carry the supply straps, and the platform gives
# them no resistance
export PRE_FINAL_REPORT_TCL = $(CWL_TOP_FLOW)/final_report_pre.tcl

# Partition layouts, merged into the top's GDS
export ADDITIONAL_GDS = $(CWL_ABSTRACTS)/cwl_gather/results/asap7/cwl_gather/base/6_final.gds \
  $(CWL_ABSTRACTS)/cwl_lane/results/asap7/cwl_lane/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
