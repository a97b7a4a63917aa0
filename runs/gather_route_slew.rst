Gather: routed slew of a read mux select net
============================================

The sign-off build of 53cc4fe met the gather's clock checks (clock slew
37.5 ps, port skew 31.5 ps at SS) and every timing check, but failed the
electrical check at FF on 19 pins of one net:

.. code-block:: text

   fail slew/func/FF  19 pins over; worst _42215_/A1 0.3401 ns (at most 0.32), _41975_/A1 0.34 ns (at most 0.32)
   pass slew/func/SS  0 pins over; worst _42215_/A1 0.3161 ns (at most 0.32)

Cause
-----

``net8180`` is driven by ``place8181``, a BUFx10 that the placement's
repair put ahead of the select input (A1) of 60 AOI21 cells of bank 2's
read mux. Timed in the flow on the routed database with its own extraction
(the first step of the route ECO, ``5_4_eco.spef``), the worst load read
316.1 ps at WC and 340.1 ps at BC, equal to sign-off's SS and FF figures to
the tenth of a picosecond. Its wire sets the slew: with the driver swapped
on the same database to other buffers, the worst load read

.. list-table::
   :header-rows: 1

   * - Driver
     - Worst load slew at BC (ps)
   * - BUFx10, L (as built)
     - 340.1
   * - BUFx10, SL
     - 338.0
   * - BUFx12f, L
     - 336.4
   * - BUFx16f, L
     - 333.0

so no swap of the driver's footprint closes it; the net must be split. The
release 1.1 and 35ae781 builds had no such net (worst data slew 290.5 ps
at FF in the 35ae781 build).

Fix
---

``flow/common/route_slew.tcl``, a step of the route ECO between the
extraction and the threshold-voltage swaps, for levels that set
``CWL_ECO_SLEW_TARGET`` (the gather: 290 ps). It lists every load pin over
the target at WC and BC from the extracted routed database, gives the half
of each such net's loads that lie furthest from the driver a BUFx6f at
their centre, legalizes, routes the changed nets again, fills, and writes
``5_3_slew.odb``; the extraction and the swaps then run on that database.
Ports are left out: an output port's slew follows the load that the
constraints set for the top's wire (``fwd_query_valid`` read 351 ps at WC
in the flow's mode), and the top's checks judge it. The lane sets no
target, and its ECO runs as before.

On a copy of the 53cc4fe build's routed gather (7 threads):

.. code-block:: text

   route_slew: 1 nets over 290 ps
   route_slew: net8180, 59 loads; 30 far ones on eco_slew_net_112836 behind a BUFx6f_ASAP7_75t_L at (92.1, 75.0) um
   route_slew: 1 cells moved in legalization; 2 nets to route again

Detailed routing of the two nets took the step 25 minutes and ended with no
violation. The ECO's second extraction and its swaps on that database then
read:

.. code-block:: text

   route_eco: before, setup 0.6 ps at WC, hold 11.6 ps at BC; target 5 ps, hold floor 10 ps
   route_eco: after 6 swaps (0 refused for hold), setup 6.1 ps at WC, hold 11.6 ps at BC

against -6.3 before and +6.5 ps after 7 swaps in the 53cc4fe build. Timed
on the result with every limit tightened to 280 ps, no cell pin was over at
WC or BC; only the port ``fwd_query_valid`` (351.2 ps) was listed. The
routed figures at sign-off are those of the next sign-off build.
