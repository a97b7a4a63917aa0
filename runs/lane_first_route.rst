First routed lane and its first full sign-off
=============================================

``make abstract-cwl_lane NUM_CORES=4`` on commit 386db24 took the lane from
synthesis to GDS, and ``signoff run signoff/cwl_lane.toml --record -j 4``
judged it. This was the first run of the clock-tree, routing and final
stages, with clock wires estimated on M5 and LVT tree buffers.

The tree came out balanced. At the slow corner, before routing, every group
of registers arrived within 196 to 243 ps, gated ones included. The five
clock gates were taken as macro sinks again (``CTS-0011 Clock net "clk" for
macros has 5 sinks``), but the tree builder balanced them against their
gated trees this time, so the 197 ps of skew in ``lane_first_cts.rst`` came
from the stage report's stale constraints and the platform's clock wire
estimate, not from the gates. Global routing left no overflow and
-11.6 ps of setup after repair; detailed routing ended with 0 violations
after six iterations.

Sign-off failed on five checks:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[1], ...
   FAIL  slack        fail hold/func/FF: -0.00109 ns (at least 0), arrival_data[71]$_DFF_P_/QN to u_reorder.u_regfile_high.u_regfile/wdata_in[7]
   FAIL  clocks       fail slew/func/TT: 71.26 ps (at most 60), arrival_data[34]$_DFF_P_/CLK; 18 of 1075 pins over
   FAIL  ir           fail drop/VDD: 1.3439 % (at most 1.2), 9.41 mV at u_reorder.u_regfile_high.u_regfile (5.26, 15.024)
   FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, seed3, ones: cwl_scheduler.sv:428: Assertion failed

Causes and fixes, all in commit b9f186a:

- ``scan_out`` was joined straight to the last flop of its chain, whose
  output also feeds logic. The stitching script now drives each
  ``scan_out`` through a buffer beside that flop.
- The register files' clock pins hung on two leaf nets of the register
  tree. Their load and the wire to them slowed those leaves (the one leaf
  buffer drew four times the power of the others) and broke the 60 ps slew
  limit on its registers. Each memory now gets a buffer of its own beside
  its pins, fed from the net that feeds the nearest leaf buffer.
- Hold at the register file inputs came out 11 ps below the flow's
  estimate. The flow's hold margin is now 20 ps.
- The memories' M4 supply bars are crossed by M5 straps at the core's
  5.4 um pitch, so the 8.36 um wide register file got one or two straps.
  The standard cells dropped at most 3.3 mV, the register files 9.4 mV. The
  M5 straps over memories are now 1.08 um apart.
- Gate-level runs start every register from a random state. The bench's
  clock started unknown and fell at time zero, which counted one edge too
  many before the reset checks, and the design's assertions fired before
  the first reset. The bench now starts the clock low and turns the
  assertions on when the first reset ends. ``--only gatesim`` then passed
  24 of 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
   * - Setup slack, SS, extracted
     - +11.4 ps
   * - Hold slack, FF, extracted
     - -1.1 ps (1 endpoint)
   * - Port skew, SS
     - 30.6 ps (at most 44.4)
   * - Mean clock arrival, SS / TT / FF
     - 192 / 138 / 109 ps
   * - Clock slew, TT
     - 71.3 ps (at most 60)
   * - IR drop, VDD / VSS
     - 1.34% / 1.34% (at most 1.2%)
   * - Power, workload
     - 23.8 mW
   * - Signal wire length
     - 46,535 um
   * - Router violations
     - 0

Passed in the same run: placement, grid, macros, routing, lvs (traced
metal, since the kit has no LVS deck), drc (8,941 markers in 13 rules that
stock blocks also break, not judged), equivalence, crossings, parasitics,
corners, sdc, constrained, exceptions, power, bench, coverage and mutants.
The lane's rerun with the fixes is recorded in ``lane_second_route.rst``.
