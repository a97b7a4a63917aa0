Second routed gather partition
==============================

``make abstract-cwl_gather NUM_CORES=8`` with the fixes of
``gather_first_route.rst`` (the working tree of commit b75376c), then
``signoff run signoff/cwl_gather.toml --record -j 4``. Detailed routing
ended with 0 violations. Every SRAM was clocked from the ungated register
tree:

.. code-block:: text

   Clocked u_bank0.u_sram_hi.u_ram from clknet_4_2__leaf_clk_regs beside clkbuf_leaf_13_clk_regs

Sign-off failed on one check:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 72.03 ps (at most 60), u_fill_ingress.u_fifo.g_entry[0].stored[118]$_DFF_P_/CLK; 33 of 3918 pins over
   SIGNOFF FAIL cwl_gather (not signed off): 26 passed; failed: clocks

The pins over the limit are on the gated tree of fill FIFO entry 0, whose
leaf buffers (for example ``clkbuf_4_1__f_u_fill_ingress.u_fifo.g_entry[0].gated_clk``,
a BUFx8 driving 11 flops) see the slow edge of the ICGx1 ahead of them. The
tree builder does not hold the 60 ps limit at TT, since it builds to the
Liberty's transition limit. The fix planned is an ECO on the routed
database that upsizes the clock gate and the leaf buffers of each tree
with a pin over 55 ps, then reroutes those nets. It was not run in this
pass, and the miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - Setup slack, SS, extracted
     - -28.3 ps (168 endpoints)
     - +9.5 ps
   * - Hold slack, FF, extracted
     - +2.4 ps
     - +5.5 ps
   * - Router violations
     - 4 (M4 spacing between stacked SRAMs)
     - 0
   * - Clock slew, TT (at most 60 ps)
     - 98.5 ps
     - 72.0 ps
   * - Port skew, SS (at most 44.4 ps)
     - 
     - 36.7 ps
   * - Mean clock arrival, SS
     - 
     - 311 ps
   * - Workload on the final netlist
     - fails (SRAM on a gated leaf)
     - passes
   * - Power, workload
     - 
     - 82.7 mW
   * - Cell area
     - 
     - 4,282 um2
   * - Signal wire length
     - 334,930 um
     - 325,690 um

Passed in the same run: gatesim (24 of 24), equivalence, bench, coverage,
mutants, slack, electrical, ir, routing, drc (22,132 markers in 14 stock
classes, not judged), lvs (traced metal), placement, grid, macros,
crossings and sdc.
