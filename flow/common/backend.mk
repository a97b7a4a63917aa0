# Clock tree, routing and final settings of every level. An input of the
# clock-tree stage and of every stage after it (flow/common/stage.sh).

# Clock tree: LVT buffers, clock wires estimated on M5 (flow/common/stage_setup.tcl)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CWL_CTS_ARGS)

# Macro clock buffers hang on the register tree this many levels above the
# leaves (flow/common/clock_tree_post.tcl)
export CWL_MACRO_CLOCK_LEVEL = 0

# Port registers more than this many ps from the mean at SS after the tree
# move to a nearby leaf (flow/common/port_clocks.tcl); empty leaves them
export CWL_PORT_CLOCK_LIMIT =
export CWL_PORT_CLOCK_KEEP = 10
export CWL_PORT_CLOCK_RADIUS = 25

# Timing repair. Sign-off's extracted hold came out up to 11 ps below the
# flow's estimate at the register files, and flat timing reads a few ps
# less inside a partition than the partition alone.
export HOLD_SLACK_MARGIN = 20

# Leave setup, slew and capacitance margins for extraction. The first routed
# gather missed setup by 28 ps and the 320 ps slew limit on 27 pins that the
# flow's estimates had passed.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export DETAILED_ROUTE_END_ITERATION = 64

# Timing ECO on the routed database (flow/common/route_eco.tcl): cells on
# paths under 5 ps of setup at SS, as extracted, go to a faster threshold
# voltage while hold through them keeps 10 ps at FF. Extraction there read
# the same setup as sign-off on the gather (-8.6 ps).
export CWL_ECO_SETUP_TARGET = 5
export CWL_ECO_HOLD_FLOOR = 10
export CWL_ECO_ROUNDS = 20

# Slew ECO on the routed database (flow/common/route_slew.tcl), where a
# level sets a target in ps: nets with a load over it at SS or FF, as
# extracted, get a buffer for their far loads
export CWL_ECO_SLEW_TARGET ?=
export CWL_ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
