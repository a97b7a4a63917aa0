Second routed lane: sign-off passes
===================================

``make abstract-cwl_lane NUM_CORES=4`` on commit b9f186a, with the fixes of
``lane_first_route.rst``, and ``signoff run signoff/cwl_lane.toml --record
-j 4`` on its GDS. Every check passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cwl_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The memory clock buffers were placed beside the two register files, each fed
from the parent net of the nearest leaf (``Clocked
u_reorder.u_regfile_high.u_regfile from clknet_1_0__leaf_clk_regs beside
clkbuf_leaf_20_clk_regs``). The hold margin of 20 ps cost 827 hold buffers
after the tree (2.7% of the area), against 428 with 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - Setup slack, SS, extracted
     - +11.4 ps
     - +5.1 ps
   * - Hold slack, FF, extracted
     - -1.1 ps
     - +17.7 ps
   * - Clock slew, TT (at most 60 ps)
     - 71.3 ps
     - 21.9 ps
   * - Port skew, SS (at most 44.4 ps)
     - 30.6 ps
     - 11.9 ps
   * - Clock skew
     - 41.9 ps
     - 20.0 ps
   * - Mean clock arrival, SS
     - 192 ps
     - 190 ps
   * - IR drop, VDD / VSS (at most 1.2%)
     - 1.34% / 1.34%
     - 0.46% / 0.51%
   * - Power, workload
     - 23.8 mW
     - 23.9 mW
   * - Cell area
     - 1,812 um2
     - 1,839 um2
   * - Utilization, routed
     - 
     - 59.7%
   * - SLVT share (own check)
     - 
     - 26.7%
   * - Signal wire length
     - 46,535 um
     - 48,148 um
   * - DRC markers outside the stock classes
     - 0
     - 0

The project's floorplan and scan check passed on the routed database
(``scripts/check_floorplan.py --lane .../6_final.odb``): eight chains of 134
and 135 flops, 1,075 of 1,075 scan flops on them, routing on M2 to M6, SLVT
26.7%.

The gather's first routed sign-off then showed that ``scan_in`` also needs a
buffer at a partition's edge, and that setup, slew and capacitance want a
margin for extraction. Those changes reach the lane too, so the lane was
built again with them; this record is the first lane that passed.

Third route
-----------

The lane was built a third time with ``scan_in`` buffers and the setup,
slew and capacitance margins, and passed again (``SIGNOFF PASS cwl_lane``):
setup +10.0 ps at SS, hold +13.6 ps at FF, clock slew 30.5 ps at TT, port
skew 13.2 ps, IR drop 0.53%, 23.9 mW, SLVT 29.4% of 13,747 cells. Its clock
tree stage ran just before the hook learned to refuse leaves of gated trees
(commit b75376c); the register files landed on leaves of the ungated tree
(``clknet_1_0__leaf_clk_regs`` and ``clknet_1_1__leaf_clk_regs``), which the
guarded hook also accepts. The stage is stamped with the earlier hook, so
the next ``make`` builds the lane again from its clock tree. The top and the
flat timing use this lane.
