Top data slew after routing
===========================

The first routed top (commit c2942f9, ``make final-cwl_top``) failed
sign-off's electrical check on eight window merge data pins:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 8 pins over; worst u_window_merge.g_entry[0].entry[87]$_DFF_P_/D 0.3614 ns (at most 0.32)

The eight pins are the two copies of entries 87, 178, 182 and 196 in the
east strip, on four nets. Each net is driven by a buffer that placement's
repair put in the middle channel (``place1941``, a BUFx2, at x = 254 um for
entry 87) and runs to the flops at x = 358 um. The straight distance is
107 um, but the lanes block M2 to M6, so the router takes the net down to
the channel between the lane rows and back up. Net ``net1940`` (entry 87)
was routed 171 um long, 96 um of it on M6.

Repair after global routing saw the detour but not its full load. With the
route stage's estimate the net had 29.3 fF of wire and 253 ps of slew at
the pins, under the 256 ps that a 20% slew margin leaves of 320 ps, so
``repair_design`` left it. Extraction found 37.8 fF and 361 ps:

.. list-table::
   :header-rows: 1

   * - Net (entry)
     - Wire, route stage (fF)
     - Wire, extracted (fF)
     - Slew, route stage (ps)
     - Slew, extracted (ps)
   * - ``net1940`` (87)
     - 29.3
     - 37.8
     - 253
     - 361
   * - ``net1854`` (196)
     - 27.3
     - 33.8
     - 244
     - 337
   * - ``net1836`` (178)
     - 28.6
     - 35.9
     - 229
     - 324
   * - ``net1840`` (182)
     - 29.3
     - 36.0
     - 231
     - 320

The extracted slew was 1.38 to 1.43 times the route stage's estimate on all
four nets. A net that repair passes at just under its target must still
meet 320 ps after that ratio, so the target must be at most 320 / 1.43 =
224 ps, a margin of 30%. The top set ``SLEW_MARGIN = 35`` in its own
``config.mk`` (the partitions keep 20), which aims repair at 208 ps and
leaves 297 ps after the worst ratio of the four. The setting holds for
repair in placement too.

In the route stage of the next run (the scripts of commit 6d049f9), repair
found 98 slew violations and inserted 162 buffers on 94 nets, against 44
violations and 71 buffers before. Sign-off's electrical check then passed
at SS, with the worst data pin at 312 ps:

.. code-block:: text

   u_window_merge.g_entry[0].entry[193]$_DFF_P_/D    0.320000    0.311662    0.008338 (MET)

That pin is on another net of the same kind (``net1851``, from a BUFx3 at
(252, 58) um to (358, 39) um, around lane 3), which the route stage had
estimated at 184 ps. Its ratio, 1.69, is larger than the four nets above
showed, and a net that repair passes at 208 ps with that ratio would reach
352 ps. The margin therefore goes to 45% (176 ps at the route stage, 297 ps
after a ratio of 1.69).

.. list-table::
   :header-rows: 1

   * - Run
     - Slew margin
     - Repaired in the route stage
     - Worst data slew at SS, sign-off
   * - First route (c2942f9)
     - 20%
     - 44 violations, 71 buffers
     - 361 ps, 8 pins over
   * - Trunk, margin 10 (6d049f9)
     - 35%
     - 98 violations, 162 buffers
     - 312 ps
   * - Ladders, margin 8 (798d76b)
     - 35%
     - 101 violations, 170 buffers
     - 300 ps
   * - Split leaves (3280771)
     - 45%
     - 225 violations, 403 buffers
     - 250 ps

With 45% the worst data pin at sign-off was
``u_window_merge.g_entry[1].entry[25]$_DFF_P_/D`` at 250 ps, and the route
stage's repair buffered more than twice as many nets as at 20%. Only the
timing, clocks and electrical checks were run on these layouts.
