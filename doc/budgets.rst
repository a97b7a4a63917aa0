Port budgets
============

Every crossing between levels runs from a flop to a flop at 888 ps. Each
level's SDC in ``constraints/`` times its side of the crossing against the
mean clock arrival at its own registers (``at_mean_arrival clk``), so a
budget is a share of the cycle and not an absolute time. The top balances
the mean arrivals of the levels; what skew remains between them comes out
of the top's share.

First split of a crossing
-------------------------

The first budget, which the first flat run checked, split every crossing in
the same way. The 888 ps cycle less 25 ps of setup uncertainty leaves 863 ps, split three
ways.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Share
     - ps
     - Covers
   * - Driving level
     - 300
     - Clock to output of the launching flop, at most one 2:1 mux with a
       registered select, the wire and buffer to the pin.
   * - Top
     - 263
     - Wire and repeaters between the pins, and the skew left between the
       levels' mean clock arrivals.
   * - Receiving level
     - 300
     - Buffer and wire from the pin to the capturing flop, and its setup.

An output of a partition therefore gets ``set_output_delay -max`` of
263 + 300 = 563 ps, and an input gets ``set_input_delay -max`` of
300 + 263 = 563 ps. Where the top itself drives a crossing (reset, the
credits from the query unit and the window merge), its flop and wire share
the driving level's and the top's parts, 563 ps in all.

The top's share is sized for the longest crossing, the returns from the
gather partition to the far lanes. From the gather's east edge at mid-height
to the west edge of ``u_lane2`` or ``u_lane3`` is about 100 um along the
central channel, 120 um with the turn to the pins. At the slow corner a
repeated M4 or M5 wire costs about 35 ps for every 50 um stage including its
buffer, so about 90 ps, which leaves the rest of the 263 ps for skew between
the levels and detours around the partitions.

The lane has one set of constraints for all four copies. Each port takes its
maximum delay from the farthest copy and its minimum from the nearest:

- Returns (``ret_valid``, ``ret_data``) come farthest to lanes 2 and 3 and
  nearest to lanes 0 and 1.
- Rows (``row_valid``, ``row_data``) and ``row_credit`` run farthest from
  lanes 0 and 1 to the window merge in the east strip, and nearest from
  lanes 2 and 3.

Because the far copies set the maximum, the near copies get the same
563 ps, and the gather partition gives all four return ports the same
budget. Its return registers stand together at mid-height, so no port is
much nearer to its lane than another at the driving end.

The query unit's crossings (``fwd_query`` and ``req``) are the exception.
The query unit sits in the 12 um channel right against the gather's east
edge, so the top's share there is about 100 ps of wire and skew, and the
gather gets the rest: 400 ps of port delay and 463 ps inside. The forwarded
query needs it, because it runs from the ingress at the gather's west edge
across the whole partition to its east pins.

Minimum delays
--------------

In the first budget every input and output of every level has a minimum
delay of 0, and revision 1 lowers only a few of them. The nearest
copy's top wire is taken as no delay at all, so a receiving level must hold
its own inputs for data that changes at its mean clock edge, and a driving
level must not change an output before its own edge plus the 8 ps of hold
uncertainty. Together these leave 8 ps of hold margin at every crossing,
before any wire, for the skew between levels.

Ports through the top
---------------------

The query and fill ports enter the gather partition straight from the top's
port buffers in the west strip, so their first budgets are the top's limits
plus 60 ps for those buffers and about 10 um of wire. Revision 1 sets them
from the flat run instead.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Ports of ``cwl_gather``
     - Dir
     - Top limit
     - Top buffers
     - Max delay
     - Left inside
   * - ``query_valid``, ``query_data``
     - in
     - 355
     - 60
     - 415
     - 448
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - 445
     - 60
     - 505
     - 358
   * - ``query_ready``, ``fill_ready``
     - out
     - 400
     - 60
     - 460
     - 403

Revision 1
----------

The first flat run with extracted parasitics (``runs/flat_timing.rst``,
commit c2942f9) showed that every crossing had slack to spare, most of it in
the top's share: the returns from the gather partition to the far lanes used
17 ps of the top's 263 ps. Revision 1 moves that surplus into the
partitions, which are the levels with the least slack of their own (lane
+10.0 ps, gather +9.5 ps, top +24.8 ps at SS). It is the only revision.

``python3 scripts/budget_revision.py`` derives it from the flat run's port
table (``flat_timing_ports.csv``), which states each port's outside delay as
the port's own constraint would: for an input the arrival at its first loads
less the instance's mean late clock arrival, and for an output the time from
the port to the capturing register's early clock, both at SS. The maximum
comes from the farthest copy and the minimum from the nearest one at FF.

- A crossing between the top and a partition gives the top what it used in
  the flat run plus 45 ps, and the partition the rest. The 45 ps covers a
  shift of the levels' mean arrivals against each other when the top's
  tree is rebuilt, which sign-off bounds by the port skew limit of 5% of the
  period (44.4 ps). The top's own ports (query, fill, ready) are treated in
  the same way, since their budgets count from the top's mean arrival.
- A crossing between the gather partition and a lane (the returns) gives the
  top its measured wire plus the same 45 ps. The gather and the lane each
  keep what they used inside and split the rest equally.
- The shift paths between partitions keep the first split, since they carry
  data only in mode ``scan`` and their parts add up along the chain.
- A minimum is lowered where the nearest copy's measured minimum less the
  flow's 20 ps hold margin falls below it, and never raised, because a
  raised minimum would let the receiving level drop hold delay that the
  other side's re-closed paths might then need.

No level gets less time inside than the flat run showed it to use. The
fill ports lose 20 ps of the gather's inside share, but the flat run used
327.6 ps of the 338 ps left. The forwarded query gets a minimum of -65 ps,
because the query unit's registers needed it held 42 ps past the
partition's mean edge at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 12 12 30

   * - Port
     - Dir
     - Flat max (far copy)
     - Max, first
     - Max, rev. 1
     - Min, rev. 1
     - Basis
   * - ``cwl_lane``: ``ret_valid``, ``ret_data``
     - in
     - 315.8 (``u_lane3``)
     - 563
     - 480
     - 0
     - returns split, gather 318.4 and lane 290.4 used inside
   * - ``cwl_lane``: ``row_credit``
     - in
     - 163.2 (``u_lane0``)
     - 563
     - 210
     - 0
     - top used 163.2
   * - ``cwl_lane``: ``rst_n``
     - in
     - 356.4 (``u_lane3``)
     - 563
     - 405
     - 0
     - top used 356.4
   * - ``cwl_lane``: ``row_valid``
     - out
     - 125.7 (``u_lane0``)
     - 563
     - 175
     - 0
     - top used 125.7
   * - ``cwl_lane``: ``row_data``
     - out
     - 105.8 (``u_lane0``)
     - 563
     - 155
     - 0
     - top used 105.8
   * - ``cwl_lane``: ``scan_in``, ``scan_out``
     - in, out
     - 318.8, 270.7
     - 563
     - 563
     - 0
     - kept
   * - ``cwl_gather``: ``query_valid``, ``query_data``
     - in
     - 387.6
     - 415
     - 435
     - -5
     - top used 387.6 (355 of it the top's input delay)
   * - ``cwl_gather``: ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - 479.8
     - 505
     - 525
     - -5
     - top used 479.8 (445 of it the top's input delay)
   * - ``cwl_gather``: ``fwd_query_credit``, ``req_valid``, ``req_data``
     - in
     - 232.4
     - 400
     - 280
     - 0
     - top used 232.4
   * - ``cwl_gather``: ``rst_n``
     - in
     - 213.4
     - 563
     - 260
     - 0
     - top used 213.4
   * - ``cwl_gather``: ``scan_in``
     - in
     - 440.3
     - 563
     - 563
     - -5
     - kept
   * - ``cwl_gather``: ``query_ready``, ``fill_ready``
     - out
     - 390.0
     - 460
     - 435
     - 0
     - top used 390.0 (400 of it the top's output delay)
   * - ``cwl_gather``: ``fwd_query_valid``, ``fwd_query_data``, ``req_credit``
     - out
     - 161.5
     - 400
     - 210
     - -65
     - top used 161.5; minimum measured -41.6
   * - ``cwl_gather``: ``ret0`` to ``ret3`` valid and data
     - out
     - 298.6
     - 563
     - 450
     - -5
     - returns split
   * - ``cwl_gather``: ``scan_out``
     - out
     - 229.0
     - 563
     - 563
     - 0
     - kept

Figures in ps, mode ``func``. The first budget had every minimum at 0.
The returns' split is 413 ps for the gather, 67 ps for the top (17.1 ps of
wire and the margin, rounded) and 383 ps for the lane. The port slack of
every instance before and after the revision is in
``runs/budget_revision.rst``.

Budget table
------------

All figures in ps, in mode ``func`` (888 ps), as revision 1 sets them. The
last column is what the level keeps for itself: 863 less the maximum delay.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14

   * - Port
     - Dir
     - Max delay
     - Min delay
     - Left inside
   * - ``cwl_gather``: ``query_valid``, ``query_data``
     - in
     - 435
     - -5
     - 428
   * - ``cwl_gather``: ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - 525
     - -5
     - 338
   * - ``cwl_gather``: ``query_ready``, ``fill_ready``
     - out
     - 435
     - 0
     - 428
   * - ``cwl_gather``: ``fwd_query_valid``, ``fwd_query_data``, ``req_credit``
     - out
     - 210
     - -65
     - 653
   * - ``cwl_gather``: ``fwd_query_credit``, ``req_valid``, ``req_data``
     - in
     - 280
     - 0
     - 583
   * - ``cwl_gather``: ``ret0`` to ``ret3`` valid and data
     - out
     - 450
     - -5
     - 413
   * - ``cwl_gather``: ``rst_n``
     - in
     - 260
     - 0
     - 603
   * - ``cwl_gather``: ``scan_in``
     - in
     - 563
     - -5
     - 300
   * - ``cwl_lane``: ``ret_valid``, ``ret_data``
     - in
     - 480
     - 0
     - 383
   * - ``cwl_lane``: ``row_credit``
     - in
     - 210
     - 0
     - 653
   * - ``cwl_lane``: ``rst_n``
     - in
     - 405
     - 0
     - 458
   * - ``cwl_lane``: ``row_valid``
     - out
     - 175
     - 0
     - 688
   * - ``cwl_lane``: ``row_data``
     - out
     - 155
     - 0
     - 708
   * - ``cwl_lane``: ``scan_in``
     - in
     - 563
     - 0
     - 300
   * - both: ``scan_en``
     - in
     - 0
     - 0
     - 863
   * - both: ``scan_out``
     - out
     - 563
     - 0
     - 300
   * - ``cwl_top``: ``query_valid``, ``query_data``
     - in
     - 355
     - 0
     -
   * - ``cwl_top``: ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - 445
     - 0
     -
   * - ``cwl_top``: ``window_ready``
     - in
     - 490
     - 0
     -
   * - ``cwl_top``: ``query_ready``, ``fill_ready``, ``window_valid``, ``window_data``
     - out
     - 400
     - 0
     -
   * - ``cwl_top``: ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 355.2
     - 0
     -

The top's ``rst_n`` is asynchronous. It has no port delay but a bound of
400 ps to the synchronizer's first stage (``set_max_delay
-ignore_clock_latency``) and no hold check.

The scan chains cross the levels flop to flop like any other port: the
chain runs from the top's ``scan_in`` through the gather partition and
lanes 0 to 3 to the top's own flops.

``scan_en`` changes only before and after a scan shift, never between two
mission-mode edges. At 888 ps it therefore gets the whole cycle to spread
to several thousand flops (maximum delay 0 in the partitions and in the
top's mode ``flow``); mode ``scan`` holds it to 40% of 10 ns, and mode
``func`` holds it low.

Scan shift
----------

Mode ``scan`` runs the clock at 10 ns. Every port of every level then has a
maximum delay of 4000 ps, 40% of the period, and a minimum of 0. The shift
paths between levels are a flop, a wire and a flop, a few hundred ps at
most, so these budgets are loose at every level.

Modes in the files
------------------

Each SDC selects its mode from ``CWL_MODE``, else from ``SIGNOFF_MODE``:

- ``func``: 888 ps, ``scan_en`` held at 0.
- ``scan``: 10 ns, ``scan_en`` free, all ports at 40%.
- ``flow`` (the default): as ``func`` but with ``scan_en`` left free, so that
  the flow repairs hold on the shift paths too.

The partitions' SDCs leave out the port drivers when ``CWL_ABSTRACT`` is
set, since the timing model would otherwise count the clock driver into
every arc of the abstract.
