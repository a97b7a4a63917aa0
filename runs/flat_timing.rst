First flat timing with extracted parasitics
===========================================

``python3 scripts/flat_timing.py`` on the routed levels of commit c2942f9
(lane from its third route, gather from its second, top from its first).
Each of the four sessions (func and scan, setup at SS and hold at FF) read
the three final netlists, linked ``cwl_top``, and read the top's SPEF, the
gather's with ``-path u_gather`` and the lane's once for each of
``u_lane0`` to ``u_lane3``, with no unannotated driver. In scan mode the
script frees ``scan_en`` again after the SDC, since the timer passes no
clock edge through a clock gate whose test enable is held at 1.
``--bad-input`` then showed the script stopping on each of its four bad
inputs (a missing SPEF, a truncated SPEF, a netlist without the gather, and
the gather's SPEF read for a lane).

The whole design met timing in both modes:

.. code-block:: text

   mode  corner  check  worst_slack_ps  tns_ps  violations  registers  unclocked
   func  WC      setup  10.0            0.0     0           12246      0
   func  BC      hold   2.9             0.0     0           12246      0
   scan  WC      setup  339.2           0.0     0           12246      0
   scan  BC      hold   2.9             0.0     0           12246      0

The worst setup path is inside ``u_lane0`` (``u_vertical.fy_one[0]`` to
``u_sender.row_data[58]``), 10.0 ps, as in the lane's own sign-off (10.0 ps),
so the flat view cost the lane nothing at SS. The worst hold path is the
top's own, a window merge flop to the reset synchronizer's scan input.

Port slack of each partition instance, the budget's starting record (DR8):

.. list-table::
   :header-rows: 1

   * - Instance
     - Inputs, setup at SS
     - Outputs, setup at SS
     - Inputs, hold at FF
     - Outputs, hold at FF
   * - ``u_gather``
     - 57.1 ps (``fill_data[81]``)
     - 102.7 ps (``fill_ready``)
     - 28.3 ps (``scan_in[7]``)
     - 13.9 ps (``fwd_query_data[44]``)
   * - ``u_lane0`` (near, north)
     - 368.6 ps (``rst_n``)
     - 324.5 ps (``scan_out[0]``)
     - 53.2 ps (``ret_valid``)
     - 49.5 ps (``row_data[59]``)
   * - ``u_lane1`` (near, south)
     - 324.5 ps (``scan_in[0]``)
     - 417.3 ps (``scan_out[0]``)
     - 52.6 ps (``ret_valid``)
     - 42.6 ps (``row_data[59]``)
   * - ``u_lane2`` (far, north)
     - 293.3 ps (``rst_n``)
     - 303.4 ps (``scan_out[0]``)
     - 36.5 ps (``row_credit``)
     - 25.4 ps (``row_data[66]``)
   * - ``u_lane3`` (far, south)
     - 279.1 ps (``ret_data[68]``)
     - 466.1 ps (``scan_out[0]``)
     - 36.7 ps (``row_credit``)
     - 39.9 ps (``row_data[63]``)

Every crossing has at least 57 ps of setup slack and 13.9 ps of hold slack,
so the budgets of ``doc/budgets.rst`` hold with margin and were not
revised. The far lanes' returns (``ret_data`` into ``u_lane3``) are the
tightest lane inputs at 279 ps, as the budget expected. The near lanes' hold
margins on ``ret_valid`` (53 ps) are larger than the far lanes' on
``row_credit`` (37 ps), so the one lane constraint for all four copies
covers the nearest copy too.

Clock arrival at the port registers, midway between early and late:

.. code-block:: text

   mode  corner  group      registers  min_ps  max_ps  mean_ps  spread_ps
   func  WC      u_gather   881        351.6   419.1   385.0    67.5
   func  WC      u_lane0    229        403.6   424.5   411.9    21.0
   func  WC      u_lane3    229        405.4   426.3   413.6    21.0
   func  WC      cwl_top    894        342.6   409.7   349.7    67.0
   func  BC      u_gather   881        207.6   258.0   226.1    50.4
   func  BC      u_lane0    229        250.4   265.8   257.6    15.5
   func  BC      cwl_top    894        205.5   266.7   210.0    61.2

The lanes' port registers sit 22 to 24 ps after the design's mean of
389.6 ps at SS, and the gather's 5 ps before it. The top's own spread of
67 ps is the register tree's (``top_clock_tree.rst``).

Not covered: the flat run judges no limit, and its port-register figures
are the project's own; sign-off judges each level alone.
