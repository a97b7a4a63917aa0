Gather scan chains ordered by clock net
=======================================

After the clock-tree stage the gather's eight chains carried 3,386 hold
buffers, 97 to 572 a chain, out of 5,475 that the stage's hold repair
inserted. The chains were stitched by place alone: eight bands of equal
count, each snaked west to east in 5 um columns. Such an order hops between
clock trees at more than half of its links, because the flops of the fill FIFO
entries, the request buffer, the scheduler and the return paths sit side by
side under 28 clock gates and the ungated tree.

Cause
-----

A link whose two flops hang on different trees has to absorb the skew
between those trees. The derates (0.95 early and 1.05 late) also apply in
full to both branches below the last buffer that the two share, since
pessimism removal credits only the shared part. The repair adds a 20 ps hold
margin on top. A link inside one leaf passes with a bare QN to SI wire.

.. code-block:: text

   [INFO RSZ-0046] Found 3975 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5475 hold buffers.

Of the 3,910 links between two flops, 2,197 crossed from one clock gate to
another (or between a gated and the ungated tree) and carried 3,140 of the
3,386 buffers, 1.4 a link. A query that also compared the flops' leaf nets
found 2 buffers on the 1,112 links inside one leaf and 226 on the 601 links
between two leaves of one gate. The scan-out end
played no part: every chain ends on its ``BUFx2`` port buffer with no hold
buffer ahead of it. The first link, from ``scan_in[k]`` with its input delay
of 0, holds up to 5, before and after the fix.

Fix
---

``cwl_scan_order`` (``flow/common/scan.tcl``) keeps the bands and the snake,
but stitches each band's flops net by net: the flops of one clock net in
snake order, then the next net, in the order in which the snake first
reaches each net. A chain thus leaves each gated tree once a band, apart
from the few flops that the clock gate split later moves to a copy of their
gate. The top
reverses the snake for its own flops, and the grouping follows whichever
snake is in force. The band sizes, the ports and the rule that no
synchronizer's first stage ends a chain are unchanged.

Counting
--------

``scripts/scan_hold_buffers.tcl`` walks every chain back from
``scan_out[k]`` to ``scan_in[k]`` through SI pins and the buffers and
inverters ahead of them, and counts the instances named ``hold*`` (the hold
repair's names) between each pair of flops, including those that also feed
functional loads. It fails on a chain that is open, ends elsewhere or passes
through any other cell (on the floorplan database, before stitching, it
stops at a tie cell). A link crosses when its flops' clock pins lead, up
through the tree's buffers, to different clock gates.

.. code-block:: sh

   SCAN_DB=build/flow/cwl_gather/results/asap7/cwl_gather/base/4_cts.odb \
     openroad -exit scripts/scan_hold_buffers.tcl

Results
-------

Both runs are ``make NUM_CORES=4 cts-cwl_gather`` from placement on this
branch, before (commit e256c85) and after (commit f897916, which also splits
the clock gates as in ``gather_clock_gates.rst``). The counts are on
``4_cts.odb``, after the hold repair of the clock-tree stage.

.. list-table:: Gather hold buffers per chain after the clock-tree stage
   :header-rows: 1

   * - Chain
     - Flops
     - Hold buffers, before
     - Crossing links, before
     - Hold buffers, after
     - Crossing links, after
   * - 0
     - 489
     - 539
     - 353
     - 75
     - 14
   * - 1
     - 490
     - 572
     - 359
     - 83
     - 21
   * - 2
     - 490
     - 555
     - 357
     - 64
     - 21
   * - 3
     - 490
     - 549
     - 374
     - 70
     - 23
   * - 4
     - 489
     - 432
     - 274
     - 95
     - 31
   * - 5
     - 490
     - 381
     - 262
     - 66
     - 32
   * - 6
     - 490
     - 261
     - 184
     - 61
     - 6
   * - 7
     - 490
     - 97
     - 34
     - 39
     - 6
   * - All
     - 3,918
     - 3,386
     - 2,197
     - 553
     - 154

The 154 crossing links now carry 51 buffers. What is
left sits mostly on the links between two leaves of one tree (1,413 links
with 482 buffers, by the same query as above), since the leaves are not known when the chains are stitched after
global placement. The whole partition's hold buffers fell from 5,475 to
2,767, and setup at the clock-tree stage stayed met (+18.5 ps before,
+19.4 ps after).

.. list-table:: Lane hold buffers on all eight chains after the clock-tree stage
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold buffers on the chains
     - 309 (25 to 54 a chain)
     - 208 (18 to 38 a chain)
   * - Crossing links
     - 191
     - 35
   * - Hold buffers in the lane
     - 841
     - 870
   * - Worst setup slack, flow mode
     - -2.0 ps
     - -2.5 ps
   * - Clock slew at TT
     - 30.0 ps
     - 20.1 ps

In the lane the chains lost 101 hold buffers, but the lane as a whole gained
29 on functional paths, and its setup at the clock-tree stage stayed 2 to
3 ps short, as before.

Routed level
------------

After ``make NUM_CORES=4 final-cwl_gather`` on commit f897916, the repair
after global routing has added some hold buffers on the chains:

.. list-table:: Gather hold buffers on all eight chains, routed level
   :header-rows: 1

   * - Figure
     - Second route
     - This run
   * - Hold buffers on the chains
     - 3,715 (102 to 643 a chain)
     - 626 (47 to 112 a chain)
   * - Hold buffers in the partition
     - 
     - 3,271
   * - Hold slack, FF, extracted (sign-off)
     - +5.5 ps
     - +1.1 ps

The scan shift simulation passes on both new final netlists, through all
eight chains:

.. code-block:: text

   PASS scan shift cwl_gather: chain lengths 489 490 490 490 489 490 490 490, 790 cycles shifted
   PASS scan shift cwl_lane: chain lengths 134 134 135 134 134 135 134 135, 435 cycles shifted

The routed lane passes sign-off's clocks and timing checks with the new
chains (setup +9.3 ps at SS, hold +16.8 ps at FF, clock slew 21.6 ps at TT,
against +10.0 ps, +13.6 ps and 30.5 ps on its third route). The gather's
sign-off results, which fail on setup and port skew through the balance of
the clock trees, are in ``gather_clock_gates.rst``.

Not run
-------

The top was not rerun, so its chains, which use the same ordering for its
own flops, have not been counted.
