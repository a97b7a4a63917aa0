Port budgets
============

Every crossing between levels runs from a flop to a flop at 888 ps. Each
level's SDC in ``constraints/`` times its side of the crossing against the
mean clock arrival at its own registers (``at_mean_arrival clk``), so a
budget is a share of the cycle and not an absolute time. The top balances
the mean arrivals of the levels; what skew remains between them comes out
of the top's share.

Split of a crossing
-------------------

The 888 ps cycle less 25 ps of setup uncertainty leaves 863 ps, split three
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

Every input and output of every level has a minimum delay of 0. The nearest
copy's top wire is taken as no delay at all, so a receiving level must hold
its own inputs for data that changes at its mean clock edge, and a driving
level must not change an output before its own edge plus the 8 ps of hold
uncertainty. Together these leave 8 ps of hold margin at every crossing,
before any wire, for the skew between levels.

Ports through the top
---------------------

The query and fill ports enter the gather partition straight from the top's
port buffers in the west strip, so their budgets are the top's limits plus
60 ps for those buffers and about 10 um of wire.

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

Budget table
------------

All figures in ps, in mode ``func`` (888 ps). The last column is what the
level keeps for itself: 863 less the maximum delay.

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
     - 415
     - 0
     - 448
   * - ``cwl_gather``: ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - 505
     - 0
     - 358
   * - ``cwl_gather``: ``query_ready``, ``fill_ready``
     - out
     - 460
     - 0
     - 403
   * - ``cwl_gather``: ``fwd_query_valid``, ``fwd_query_data``, ``req_credit``
     - out
     - 400
     - 0
     - 463
   * - ``cwl_gather``: ``fwd_query_credit``, ``req_valid``, ``req_data``
     - in
     - 400
     - 0
     - 463
   * - ``cwl_gather``: ``ret0`` to ``ret3`` valid and data
     - out
     - 563
     - 0
     - 300
   * - ``cwl_lane``: ``ret_valid``, ``ret_data``, ``row_credit``
     - in
     - 563
     - 0
     - 300
   * - ``cwl_lane``: ``row_valid``, ``row_data``
     - out
     - 563
     - 0
     - 300
   * - both: ``rst_n``, ``scan_in``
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
- ``scan``: 10 ns, ``scan_en`` held at 1, all ports at 40%.
- ``flow`` (the default): as ``func`` but with ``scan_en`` left free, so that
  the flow repairs hold on the shift paths too.

The partitions' SDCs leave out the port drivers when ``CWL_ABSTRACT`` is
set, since the timing model would otherwise count the clock driver into
every arc of the abstract.
