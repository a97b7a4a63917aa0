Top clock tree, second design
=============================

The first routed top (commit c2942f9, record "First routed top level") left
its clock tree to the tree builder, with the clock gates and the register
tree's root delayed afterwards. Its CTS database, rebuilt bit for bit in a
scratch build from commit e256c85, is the "before" of this record. The
figures marked "estimate" come from that database or its successors with
placement parasitics, at the flow's corners WC and BC. Sign-off figures are
from ``signoff run signoff/cwl_top.toml --only timing,clocks,electrical``.

Where the hold buffers went
---------------------------

Hold repair after the tree left 4,993 hold buffers in the database (the
stage log's last pass reports 4,796, after a first pass of 197), with the
cap raised to 40% of the instances. Each buffer was followed back to the
first cell that is not a hold buffer and forward to its loads
(``flow/cwl_top/clock_tree_report.tcl``, which now ends every CTS stage):

.. list-table::
   :header-rows: 1

   * - Paths served
     - Hold buffers
   * - Scan shift (into an SI pin or a partition's ``scan_in``)
     - 4,799
   * - The top's own paths
     - 185
   * - From the partitions
     - 6
   * - Ports
     - 3
   * - Into the partitions, reset synchronizer
     - 0

Of the 4,799 on scan shift, 4,562 sat on the 2,778 hops whose two flops
hang under different clock gates, or one under a gate and one on the
ungated tree, 237 on hops within one gate's tree, and none on the 710 hops
within one leaf. The chains are stitched by place, so most hops join two
neighbours on different gated trees (the two window merge entries, the four
entries of each lane buffer). Such a hop sees the derates over both clock
paths from the point where they part, and on the old tree every gate had
delay buffers of its own ahead of it. The flat 20 ps margin came on top:
before repair the median shift hop had 10.9 ps of hold slack.

The tree builder had also rooted the top at the middle of the die, at
(258, 110) um, so the registers beside the ``clk`` pin at the top of the
west channel were clocked last (up to 431 ps at WC), and
``u_query_unit.input_data[54]`` there was the port register that broke the
port-skew limit.

The new tree
------------

``flow/cwl_top/clock_tree_pre.tcl`` builds the upper tree before the tree
builder runs. A BUFx12f beside the pin feeds a hub at the crossing of the
two channels through five repeaters, 163 um down the west channel and east
along the channel between the lane rows. Spines run from the hub up the
west channel and east to the east strip, with a repeater at most every
40 um. The 627 ungated registers form eight clusters, each with a tap
buffer at its centre, and the taps and the 25 clock gates hang on the spine
at the last repeater before them, or on the hub's net in the middle
channel. The tree builder then builds only under the taps and the gates,
with leaf clusters of at most 20 um.

``flow/cwl_top/clock_tree_post.tcl`` first moves flops that lie more than
25 um from their leaf buffer to a sibling buffer beside them (added after
the second run, see below). It sizes every clock driver whose pins see
more than 38 ps of estimated slew at WC, then delays each group (a
tap's tree or a gate's) towards the latest group, the east strip's entry
gates. Groups on one net within 30 um of each other take their delay from a
shared ladder of BUFx4 rungs, each at its own rung, so that a shift hop
between two of them parts only after the ladder. A last pass delays single
leaves. The partition branches are built as before. Hold repair runs at the
stock cap.

Trials at CTS, all on one placement (commit 6d049f9) and at a 10 ps margin.
The first row is the stage itself, the others scratch sessions that source
both hooks around the tree builder as the stage does:

.. list-table::
   :header-rows: 1

   * - Balancing
     - Hold buffers
     - Registers at WC (ps)
   * - A delay chain per group
     - 2,938
     - 453 to 490
   * - Neighbouring groups share their least delay
     - 1,775
     - 451 to 517
   * - Shared ladder of BUFx2 rungs
     - 1,503
     - 447 to 517
   * - Shared ladder of BUFx4 rungs
     - 1,371
     - 448 to 499
   * - Ladder, leaf clusters within 20 um
     - 1,195
     - 425 to 480

The first trial had a worse pre-repair shift slack than the old tree
(median 7.3 ps against 10.9), since every group's delay chain was off the
common path. The ladders took that back.

Hold margin
-----------

The margin must cover how much worse sign-off reads hold than the last
repair, which is in the route stage with global-route parasitics. Both
were compared endpoint by endpoint, over the endpoints that sign-off puts
under 30 ps, sorted by how the two flops share the clock:

.. list-table::
   :header-rows: 1

   * - Route stage minus sign-off (ps), p99 / max
     - Old tree
     - Trunk, margin 10
     - Trunk, margin 8
   * - Same leaf
     - 2.4 / 2.6
     - 2.6 / 3.7
     - 2.6 / 3.9
   * - Same group
     - 5.8 / 8.2
     - 4.8 / 7.8
     - 5.9 / 8.7
   * - Different groups
     - 16.6 / 42.3
     - 8.0 / 26.2
     - 9.2 / 22.1
   * - Ports and partition pins
     - 17.9 / 17.9
     - 7.0 / 7.0
     - 6.9 / 6.9

Where both flops share a leaf, the difference is the data path's alone and
stays under 4 ps. The rest is the clock estimate. On the old tree the east
side's gated trees came out 50 ps earlier at sign-off than estimated and
the query unit's 13 ps earlier, so hops between groups lost up to 42 ps. On
the trunk the groups' errors lie between -27 and +10 ps at SS. The first
routed trunk (commit 6d049f9's scripts, margin 10) had 33 of 4,182 such
endpoints above 8 ps, and all but one of the 25 worst were captured on the
lane 0 buffer's leaves in the channel between the lane rows, where the tree
builder had drawn leaf nets up to 65 um long. Those leaves are now capped
at 20 um. A margin of 8 ps covered the 99th percentile of every class, and
``HOLD_SLACK_MARGIN = 8`` is set in ``flow/cwl_top/config.mk`` only. The
partitions keep the shared 20 ps.

The run at 8 ps (commit 798d76b) missed hold at sign-off on three endpoints,
by 8.6 ps at worst:

.. code-block:: text

   FAIL  slack  hold/func/FF: -0.008593 ns (at least 0), u_window_merge.input_data[307]$_DFF_P_/QN to u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[90]$_DFF_P_/SI; 3 of 8872 endpoints miss, by 0.01641 ns in all

All three are captured on the lane 0 buffer's trees, which still had leaf
nets up to 81 um long despite the 20 um cluster limit (the tree builder
joins leftover flops to a distant leaf), and 33 of the 40 endpoints that
sign-off read worst against the route stage were captured there. The
route stage had the worst endpoint at 13.5 ps, above the margin, so no
margin short of 22 ps would have mended it. Without the lane 0 buffer's
captures, the difference was 5.8 ps at the 99th percentile and 12.9 ps at
most. The hook now splits every leaf whose flops lie more than 25 um from
it, and the margin stays at 8 ps.

Results
-------

The first column is the record "First routed top level". Each other run is
``make NUM_CORES=5 CWL_TOP_NEEDS= final-cwl_top`` on the scripts of the
commit named, with the same partition views, followed by the sign-off
command above.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (c2942f9)
     - Trunk, margin 10 (6d049f9)
     - Ladders, margin 8 (798d76b)
     - Split leaves (3280771)
   * - Hold buffers after the tree (estimate)
     - 4,993 (cap 40%)
     - 2,938
     - 824
     - 989
   * - Hold buffers added in the route stage
     - 149
     - 149
     - 215
     - 655
   * - Registers at WC, estimate (ps)
     - 376 to 431
     - 453 to 490
     - 418 to 481
     - 427 to 504
   * - Registers at BC, estimate (ps)
     - 223 to 275
     - 257 to 287
     - 245 to 279
     - 249 to 293
   * - Port registers' largest offset, estimate WC / BC (ps)
     - +25.7 / +33.3
     - -10.9 / +13.4
     - -24.1 / +13.0
     - +50.1 / +21.5
   * - Port skew, sign-off (at most 44.4 ps)
     - 47.7
     - 23.5
     - 29.0
     - 39.5
   * - Clock skew, sign-off
     - 71.5
     - 55.5
     - 67.7
     - 84.9
   * - Mean clock arrival, SS, sign-off
     - 359
     - 456
     - 429
     - 446
   * - Setup slack, SS, sign-off
     - +24.8
     - +35.9
     - +27.3
     - +35.8
   * - Hold slack, FF, sign-off
     - +2.9
     - +2.3
     - -8.6 (3 endpoints)
     - +3.1
   * - Clock slew, TT, sign-off (at most 60 ps)
     - 73.9 (5 pins)
     - 79.4 (3 pins)
     - 76.6 (10 pins)
     - 31.0
   * - Worst data slew, SS, sign-off (at most 320 ps)
     - 361 (8 pins)
     - 312
     - 300
     - 250

Routing ended with 0 violations and global routing with no overflow in every
run. The first column's estimates come from its CTS database rebuilt from
commit e256c85 (the same database, bit for bit).

The clock slew misses of both trunk runs were on the long leaves above: a
BUFx12f at (258, 108) um drove three flops beside it and one 65 um east,
with 12.5 fF of wire and 41 ps of slew estimated at WC, and 16.8 fF and
83 ps extracted at SS. Sizing the gates could not have helped there. Every
clock gate drives a single buffer at the root of its tree, with about 1 fF
of load, and the slew at the flops is the leaf buffers'. With leaves of at
most 20 um and the 38 ps threshold, the sizing pass of the run at 8 ps made
114 resizings in four rounds, 11 of them gates to ICGx2, and the miss
remained on the leaves of up to 81 um that the cluster limit did not stop.

Open items
----------

On the last run (commit 3280771) the timing, clocks and electrical checks
pass. Sign-off still reports them as failed only because three rows of
``signoff/pending`` (clock slew, port skew and data slew of the top) no
longer have anything under them and must be removed. The route stage's
hold estimate against sign-off then read 2.5 ps (same leaf), 5.5 ps (same
group) and 6.7 ps (different groups) at the 99th percentile, with the worst
endpoint 14.4 ps off and still at +5.0 ps.

Three figures got worse on the way and stand as weaknesses. Port skew rose
to 39.5 ps against 44.4, with ``u_window_merge.read_pointer`` on tap 2
already 50 ps late against the mean in the estimate at WC; the leaf pass
only delays early leaves and cannot pull a late one in. Clock skew rose
from 71.5 to 84.9 ps. The route stage added 655 hold buffers (215 in the
run before), so the layout ends with 1,644 hold buffers against 5,142 on
the first routed top.

Only the timing, clocks and electrical checks were run on these layouts.
The other checks (drc, lvs, ir, power, gatesim and the rest) were not run,
and the IR drop miss of the first routed top is untouched by this work. The
margin derivation rests on two routed runs of one placement family, and the
route stage's estimate of the lane 0 buffer's long clock wires was never
made to match extraction; the split moves those wires one level up the
tree rather than removing them.
