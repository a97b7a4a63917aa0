Top power grid
==============

The top's grid was redesigned after the first routed top failed sign-off's
static IR check at 2.98% (VDD) and 2.48% (VSS) against the top's 1.8% share.
The new grid, on commit 0f3a0ec, was placed with
``make NUM_CORES=4 CWL_TOP_NEEDS= place-cwl_top``, judged at placement with
``make ir-cwl_top``, taken to GDS with ``make NUM_CORES=4 CWL_TOP_NEEDS=
final-cwl_top`` and checked with ``signoff run signoff/cwl_top.toml --only
ir,routing,grid,placement`` and then ``--only drc``. The partitions and their
views are those of the first routed top.

How sign-off solves the drop
----------------------------

Sign-off feeds each supply over the top's pins on their highest layer, which
are the full length of every M9 strap (33 pin shapes a net). It counts M8 and
M9 at the M7 sheet resistance (0.401 ohm a square), whatever
``final_report_pre.tcl`` sets, and takes each partition at its own run's
power (gather 82.7 mW, each lane 23.9 mW). The solver draws a partition's
current from the middle of each of its M6 supply pins, at the partition's
centre line (x = 89.613 um for the gather, 216.513 um for lanes 0 and 1,
289.953 um for lanes 2 and 3), and reports one voltage a partition terminal.
``flow/cwl_top/ir_map.tcl`` (``make ir-cwl_top``) sets up the same solve in
OpenROAD from the workload's instance powers of the last sign-off, scales
the top's own cells that exist at the chosen stage up to the top's own
6.73 mW, and fails above ``CWL_IR_LIMIT``. On the first routed top it gives
sign-off's figures within 0.002 points:

.. code-block:: text

   FAIL drop/VDD: 2.978 % (at most 1.4), 20.8 mV at clkbuf_u_gather (132.3000, 179.5500)
   FAIL drop/VSS: 2.474 % (at most 1.4), 17.3 mV at u_lane3 (289.9530, 50.7450)
   IR estimate: over 1.4 %

Cause
-----

.. image:: cwl_top_ir.png
   :alt: Static drop maps, VDD at the left and VSS at the right, first routed top above and the new grid below

The map above shows the first route in the upper row and the new grid in the
lower row, VDD at the left and VSS at the right. The scale runs from no drop
(blue) to 3% (red), with the 1.8% limit marked in black under the maps. Each
partition is filled with the drop at its own terminal. It was drawn from
sign-off's voltage files by ``make ir-picture-cwl_top``.

Almost all of the drop was in the path to the partitions, which read 17.3 to
18.8 mV on VDD. A partition's pin current had to run along its M6 pin
(1.32 ohm/um) for up to 5.4 um to reach an M7 strap of its net, 10.8 um
apart, and then along M7 for up to 10.8 um to an M8 strap, 21.6 um apart.
With the M6 resistance set to zero the lanes read about 3 mV, and with M7 to
V8 set to zero still 8.5 to 10.1 mV, so the M6 run to the nearest strap was
the larger part. The lanes draw twice the gather's current per area.

The worst VDD point, ``clkbuf_u_gather``, sits in the two rows between the
gather and the core's north edge. The partitions' grid halo (0.54 um above
and below) stopped the M5 straps at y = 179.352 um, above the VSS rail at
179.28 um, and the only VDD M6 strap in the strip was a 0.032 um remnant
that pdngen could not join to M5 (34 warnings from the old script of the
kind ``[WARNING PDN-0110] No via inserted between M5 and M6 at (131.1120,
179.4560)``). The VDD rail at 179.55 um and the VSS rail at 179.28 um
reached a strap only at the ends of the strip, 170 um apart.
The outermost rail beside every partition had the same gap, for example the
row at y = 95.85 um under ``u_lane2``. At placement the strip holds only taps,
so a placed estimate cannot see this point, which appears only once the
clock branch buffers are placed.

Fix
---

``flow/cwl_top/pdn.tcl`` now puts M7 straps every 5.4 um of each net, so no
point of a partition pin is more than 2.7 um from a strap, and M8 straps
every 5.4 um, so that an M7 strap carries its partition's current at most
2.7 um before it reaches M8. The M9 straps, which are the supply pins, are
10.8 um apart. M8 and M9 carry no signals. Their straps stay 1.6 um wide, and
the VDD and VSS straps of a pair are 1 um apart, since the deck wants 1 um
beside edges longer than 1 um (M8.S.8 and M9.S.8, 24 markers on the first
route). The via arrays onto the partitions' M6 pins keep the 0.08 um cut
pitch that passed the deck before. The partitions' grid halo is 0.27 um
above and below, half the rows' halo, so that the M5 straps reach every rail
next to a partition. The strip north of the gather then holds a full VDD M6
strap (y = 179.2 to 179.488 um), the VSS M6 strap above it and M5 straps of
both nets every 5.4 um, with vias to all three rails, and pdngen leaves no
via out. The strip keeps its rows, so the gather's clock branch buffers stay
next to its ``clk`` pin.

A partition grid with M7 straps of its own, a VDD and VSS pair on each
partition's centre line, was tried on the first route's placement. With the
0.27 um halo it cut the top's M7 straps off over the strip north of the
gather and stopped pdngen (``[ERROR PDN-0179] Unable to repair all
channels.``). With the halo reaching the core edge it built and gained
0.4 mV on the gather and up to 2.5 mV on lanes 0 and 1, but took the M5 and
M6 straps out of that strip. It was dropped, because it would need the
strip's rows removed and it serves the solver's centre-line feed rather than
the pins' real current.

Results
-------

Sign-off on the new grid:

.. code-block:: text

   Worstcase IR drop: 6.60e-03 V
   Percentage drop  : 0.94 %
   PASS  drop/VDD: 0.94286 % (at most 1.8), 6.6 mV at u_lane0 (216.513, 132.507)
   PASS  drop/VSS: 0.93329 % (at most 1.8), 6.53 mV at u_lane1 (216.513, 50.745)
   PASS  routing      6 of 6 items passed, 137 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  placement    4 of 4 items passed, 8 s
   PASS  drc          3 of 3 items passed, 2196 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 189541 markers lie in 18 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - New grid
   * - Drop, VDD (sign-off, at most 1.8%)
     - 2.98%, 20.8 mV at ``clkbuf_u_gather`` (132.3, 179.55)
     - 0.94%, 6.6 mV at ``u_lane0`` (216.513, 132.507)
   * - Drop, VSS (sign-off)
     - 2.48%, 17.3 mV at ``u_lane3`` (289.953, 50.745)
     - 0.93%, 6.53 mV at ``u_lane1`` (216.513, 50.745)
   * - Drop at the placed top, VDD / VSS (``make ir-cwl_top``, at most 1.4%)
     - 2.69% / 2.47%
     - 0.94% / 0.93%
   * - Partition terminals, VDD (gather, lanes 0 to 3)
     - 18.8, 17.7, 17.3, 18.5, 18.1 mV
     - 6.1, 6.6, 5.9, 2.6, 1.4 mV
   * - Partition terminals, VSS (gather, lanes 0 to 3)
     - 13.0, 15.2, 15.8, 16.8, 17.3 mV
     - 3.9, 6.0, 6.5, 3.6, 4.4 mV
   * - Worst own cell, VDD / VSS
     - 20.8 / 16.2 mV (``clkbuf_u_gather``)
     - 2.9 mV (``clkbuf_3_2_0_clk_regs``) / 2.7 mV (``place1785``)
   * - Vias that pdngen left out (PDN-0110)
     - 34
     - 0
   * - M7 use at global routing, overflow
     - 3.2%, 0
     - 3.1%, 0
   * - Router violations
     - 0
     - 0
   * - DRC markers outside the stock classes
     - 0
     - 0
   * - M8.S.8 and M9.S.8 markers (stock classes)
     - 8 and 16
     - 0
   * - V7.M8.AUX.2 markers (stock class)
     - 15,744
     - 130,627
   * - Setup / hold slack, flow's final report
     - not recorded
     - +26.7 ps / +7.6 ps

The V7.M8.AUX.2 markers (a V7 cut narrower than its M8 strap) come from
pdngen's cut arrays at every M7 and M8 crossing. They grew with the eight
times as many crossings and stay in a class that stock blocks break too.
Both DRC runs judged a sample of the die's windows, so marker counts compare
only roughly. The first-route placed estimate was solved on the first route's placement
with the old grid built again. The floorplan check (``make check-cwl_top``'s
command, on the placed and on the final top) passes, with the channels at
11.72, 11.89 and 11.93 um and utilization at 77.3% on the final top. The
workload gave 185.24 mW, 6.75 mW of it in the top's own cells.

Not checked
-----------

Sign-off's ir check still reads FAIL, only because the pending row
``cwl_top:ir:drop/*`` no longer covers a failure and must be removed.
Timing, clocks, electrical, antenna, lvs and the other checks were not run
on this layout by sign-off, so the setup and hold figures above are the
flow's own. The power check ran only as the input of the ir check. DRC
judged 141 of 703 windows. The margin
rests on sign-off's model, which draws each partition's current from the
middle of its pins. The partitions' own grids spread the current along the
pins, and that share (gather 0.83%, lane 0.53%) is judged in their own runs.
