First routed top level
======================

``make final-cwl_top NUM_CORES=8 CWL_TOP_NEEDS=`` on commit c2942f9, with
the third routed lane and the second routed gather as views, then
``signoff run signoff/cwl_top.toml --record -j 6``.

A scratch run on the same scripts before the partitions sat on the M5
track grid had stopped in global routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_gather/clk (cwl_gather).
   [ERROR DRT-0073] No access point for u_lane0/clk (cwl_lane).

The partitions' ``clk`` pins are on M5 at their north edge. The partitions'
x was snapped to the 0.054 um site, so the pins fell between the top's M5
tracks (0.048 um pitch). The partitions now sit on a 0.432 um step, which
holds both grids; the channels became 11.72 and 11.93 um.

The clock tree stage balanced the clock gates in three rounds (31 delay
buffers) to a mean register arrival of 395 ps at SS, and fed the partition
pins from their own root buffer:

.. code-block:: text

   Clocked u_gather (cwl_gather) at 132.8 ps with 1 delay buffers, aiming at 115.9 ps
   Clocked u_lane0 (cwl_lane) at 223.9 ps with 2 delay buffers, aiming at 222.5 ps
   Clocked u_lane2 (cwl_lane) at 237.1 ps with 2 delay buffers, aiming at 222.5 ps

Hold repair after the tree inserted 4,796 buffers and met its 20 ps
margin. Global routing left no overflow (M7 at 3.2%), and setup after its
repair was +23.3 ps. Detailed routing ended with 0 violations.

Sign-off failed on four checks, every one of them listed in
``signoff/pending``:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 8 pins over; worst u_window_merge.g_entry[0].entry[87]$_DFF_P_/D 0.3614 ns (at most 0.32)
   FAIL  clocks      port_skew/func/SS/clk: 0.045915 ns (at most 0.0444), u_query_unit.input_data[54]$_DFF_P_/CLK at 0.4053, mean 0.3594; 1 of 893 port registers over
   FAIL  clocks      slew/func/TT: 73.914 ps (at most 60), u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[90]$_DFF_P_/CLK; 5 of 4012 pins over
   FAIL  ir          drop/VDD: 2.9784 % (at most 1.8), 20.8 mV at clkbuf_u_gather (132.3, 179.55)
   FAIL  ir          drop/VSS: 2.4757 % (at most 1.8), 17.3 mV at u_lane3 (289.953, 50.745)

Setup and hold passed in both modes at every corner (setup +24.8 ps at SS,
hold +2.9 ps at FF), as did gatesim (24 of 24 runs on the final netlist),
equivalence, lvs (traced metal, partitions by their pins), drc (0 markers
outside the 66,167 in stock classes, 1,695 s), routing, bench, coverage,
mutants, power (185.2 mW, 178.5 mW of it in the partitions and memories) and
crossings. The levels check failed because the gather partition's own run
is FAIL.

The IR drop has two causes. The cells in the 2 um strip north of the gather
(``clkbuf_u_gather`` among them) hang on M1 and M2 rails with no strap
nearby, since the top's M5 and M6 straps stop at the partitions' halo. And
each lane's 24 mW reaches its M6 pins through M7 straps 10.8 um apart. The
next run keeps cells out of the strips above and below the partitions and
halves the M7 pitch. The clock slews come from gated trees behind ICGx1
cells, as in the gather; the port skew from the register tree's own spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
   * - Setup slack, SS (own paths, partitions by their views)
     - +24.8 ps
   * - Hold slack, FF
     - +2.9 ps
   * - Mean clock arrival at the top's registers, SS
     - 359 ps
   * - Power, workload
     - 185.2 mW
   * - IR drop, VDD / VSS (at most 1.8%)
     - 2.98% / 2.48%
   * - Utilization (cells, taps and partitions over the core)
     - 77.3%
   * - SLVT share (own check)
     - 6.6%
   * - Router violations
     - 0
