# Clock tree, routing and final settings of every level. An input of the
# clock-tree stage and of every stage after it (flow/common/stage.sh).

# Clock tree: LVT buffers, clock wires estimated on M5 (flow/common/stage_setup.tcl)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CWL_CTS_ARGS)

# Routing
export DETAILED_ROUTE_END_ITERATION = 64
