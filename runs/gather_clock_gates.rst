Gather clock gates split by load groups
=======================================

The second routed gather failed sign-off's clock slew limit at the typical
corner, 72.0 ps against 60 ps on 33 of 3,918 register clock pins
(``gather_second_route.rst``). ``scripts/clock_gate_slew.tcl`` on that
database with its SPEF gives the same figure and shows that three gated
trees break the limit, not one: fill FIFO entries 0, 1 and 2 (10, 10 and 13
pins).

Cause
-----

The clock gate was not the slow stage. Each ICGx1 drives a single BUFx8, the
root of its tree, and its GCLK edge is 13 ps at TT. The slow edges are at the
far ends of leaf nets whose buffer sits far from its flops:

.. code-block:: text

   clknet_4_1__leaf_u_fill_ingress.u_fifo.g_entry\[0\].gated_clk  BUFx8  10 flops
     flops within 7.6 um of their centre, 56.3 um from the buffer
     buffer output 27.8 ps, worst flop 72.0 ps (TT, extracted)

The tree builder lays each gated tree out as an H-tree over the bounding box
of its sinks. The 128 data flops of a fill FIFO entry lie along the west edge
(x 3 to 20 um), but its 11 address flops (``stored[128]`` to ``stored[138]``)
are placed beside the bank logic, six at x 43 um and five at x 95 um. These
stretch the box to 93 um, so the first split of the H-tree gives the east half
only a few flops and the leaf buffers there drive clusters 50 to 57 um away:

.. code-block:: text

   [INFO CTS-0027] Generating H-Tree topology for net u_fill_ingress.u_fifo.g_entry\[0\].gated_clk.
   [INFO CTS-0028]  Total number of sinks: 139.
   [INFO CTS-0023]  Original sink region: [(3175, 60620), (96055, 101379)].
    Level 1
       Sinks per sub-region: 70
       Sub-region size: 34.4000 X 30.1919

Upsizing the gate or the leaf buffers, the fix that the earlier record
planned, would not shorten those wires. The same pattern holds in the other
fill FIFO entries, the pending gate and the scheduler entries (four flops at
x 101 um, 40 um from the rest), and at the top, where the leaf that breaks
the limit (73.9 ps) drives four window merge flops whose centre lies 62 um
from its buffer.

Fix
---

``cwl_split_clock_gates`` (``flow/common/clock_gates.tcl``), called from
``flow/common/clock_tree_pre.tcl`` before the tree is built, groups the loads
of every clock gate so that each group lies more than 20 um from any other
(15 um gives the same groups here, 25 um one fewer). Every group after the
largest gets a copy of the gate, on the same CLK, ENA and SE nets, placed at
the group's centre. The tree builder then builds one compact tree a gate. In
the gather 18 gates are split into 42, with 4 to 6 flops behind each copy.
The lane has no such group. At the top the same rule would split the four
window merge entry gates of lane 0 and the configuration gate (five copies)
once its clock tree is run again with this hook. The top's own post-tree
hook does not run the slew repair below, so any enable net that the move
slows would wait for the repair after global routing.

The tree builder moves every clock gate to the root of its tree, so the fill
FIFO entry gate went from its enable logic (an AND3x1 at x 93 um) to x 9 um.
The longer enable nets broke the 320 ps slew limit of the slow corner on
three gates (up to 325.7 ps) in a first run without further change, since
``repair_timing`` does not repair slew. The repair after the tree
(``flow/common/clock_tree_repair.tcl``) therefore runs ``repair_design``
ahead of ``repair_timing``:

.. code-block:: text

   Split u_fill_ingress.u_fifo.g_entry\[0\].u_gate.u_icg: 6 of 139 loads to u_fill_ingress.u_fifo.g_entry\[0\].u_gate.u_icg_group1 at (43.5, 94.6)
   Split u_fill_ingress.u_fifo.g_entry\[0\].u_gate.u_icg: 5 of 139 loads to u_fill_ingress.u_fifo.g_entry\[0\].u_gate.u_icg_group2 at (95.5, 99.8)
   Added 24 clock gates
   [INFO CTS-0023]  Original sink region: [(3229, 60339), (13813, 100299)].
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 4 nets.

Results
-------

Both runs are ``make NUM_CORES=4 cts-cwl_gather`` from placement on this
branch, before (commit e256c85) and after (commit f897916, which also holds
the scan order of ``gather_scan_chains.rst``). Clock slew comes from
``scripts/clock_gate_slew.tcl`` on ``4_cts.odb`` at TT with placement
parasitics (clock wires on M5), the worst of rise and fall at each register's
clock pin. A split gate's figure covers the gate and its copies.

.. list-table:: Clock slew at TT after the clock-tree stage (limit 60 ps)
   :header-rows: 1

   * - Gate
     - Pins
     - Before
     - Pins over, before
     - After
     - Pins over, after
   * - Fill FIFO entry 0
     - 139
     - 65.9 ps
     - 10
     - 15.7 ps
     - 0
   * - Fill FIFO entry 1
     - 139
     - 64.4 ps
     - 10
     - 14.8 ps
     - 0
   * - Fill FIFO entry 2
     - 139
     - 73.0 ps
     - 13
     - 15.4 ps
     - 0
   * - Fill FIFO entry 3
     - 139
     - 67.8 ps
     - 12
     - 14.2 ps
     - 0
   * - Fill pending gate
     - 139
     - 47.2 ps
     - 0
     - 14.4 ps
     - 0
   * - Scheduler entries 0 to 3
     - 112 each
     - 39.2 to 42.0 ps
     - 0
     - 19.1 to 20.5 ps
     - 0
   * - Return path 2, read gate
     - 33
     - 41.4 ps
     - 0
     - 14.3 ps
     - 0
   * - Ungated register tree
     - 1,295
     - 26.7 ps
     - 0
     - 26.4 ps
     - 0
   * - Whole partition
     - 3,918
     - 73.0 ps
     - 45
     - 26.4 ps
     - 0

Cell area counts the standard cells and taps of the database, without fill,
here and in the runs table.

.. list-table:: The clock-tree stage, flow mode, WC and BC with placement parasitics
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - +18.5 ps
     - +19.4 ps
   * - Worst hold slack
     - +14.3 ps
     - +15.9 ps
   * - Clock gates
     - 28
     - 52
   * - Hold buffers
     - 5,475
     - 2,767
   * - Cell area
     - 4,402.6 um2
     - 4,239.6 um2
   * - Slew, capacitance and fanout violations
     - 0
     - 0

The lane, run the same way, splits no gate and its repair after the tree
finds no slew violation. Its clock slew at TT went from 30.0 ps to 20.1 ps.
Its placement differs from the earlier one only through the new scan order,
so the change is the tree builder's response to slightly moved cells.

Routed level and sign-off
-------------------------

``make NUM_CORES=4 final-cwl_gather`` on commit f897916 (detailed routing
ended with 0 violations, no global routing overflow), then
``scripts/clock_gate_slew.tcl`` with ``SLEW_SPEF`` and ``signoff run
signoff/cwl_gather.toml --only clocks,timing``. The figures before are those
of the second route (``gather_second_route.rst``), whose database was
measured again with the same script.

.. list-table:: Clock slew at TT on the routed level, extracted
   :header-rows: 1

   * - Gate
     - Before
     - Pins over, before
     - After
     - Pins over, after
   * - Fill FIFO entries 0 to 3
     - 72.0, 71.3, 71.5, 59.7 ps
     - 10, 10, 13, 0
     - 16.0, 14.7, 15.8, 14.7 ps
     - 0
   * - Fill pending gate
     - 53.1 ps
     - 0
     - 14.9 ps
     - 0
   * - Scheduler entries 0 to 3
     - 37.9 to 57.8 ps
     - 0
     - 21.7 to 31.2 ps
     - 0
   * - Ungated register tree
     - 35.2 ps
     - 0
     - 55.6 ps
     - 0
   * - Whole partition
     - 72.0 ps
     - 33
     - 55.6 ps
     - 0

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 54 s
           fail setup/func/SS: -0.013922 ns (at least 0), u_bank2.u_sram_hi.u_ram/rd_out[62] to gen_return[1].u_return_path.ret_data[22]$_SDFF_PN0_/D; 23 of 8992 endpoints miss, by 0.1179 ns in all
           fail output_setup/func/SS: -6e-05 ns (at least 0), u_query_ingress.send_input$_SDFF_PP0_/QN to fwd_query_data[75]; 1 of 524 endpoints miss, by 6e-05 ns in all
   FAIL  clocks       7 of 11 items passed, 148 s
           fail port_skew/func/SS/clk: 0.064541 ns (at most 0.0444), u_request_buffer.input_data[116]$_DFF_P_/CLK at 0.3586, mean 0.294; 1 of 886 port registers over
           fail pending/slew/*/TT: nothing fails under the pending row cwl_gather:clocks:slew/*/TT: remove the row

The clock slew miss is gone, but the routed gather now fails three items
that the second route passed:

.. list-table:: Sign-off, clocks and timing
   :header-rows: 1

   * - Figure
     - Second route
     - This run
   * - Clock slew, TT (at most 60 ps)
     - 72.0 ps
     - 55.6 ps
   * - Setup slack, SS, extracted
     - +9.5 ps
     - -13.9 ps (23 endpoints, -117.9 ps in all)
   * - Output setup slack, SS
     - met
     - -0.06 ps (``fwd_query_data[75]``)
   * - Hold slack, FF, extracted
     - +5.5 ps
     - +1.1 ps
   * - Port skew, SS (at most 44.4 ps)
     - 36.7 ps
     - 64.5 ps
   * - Mean clock arrival, SS
     - 311 ps
     - 294 ps

The setup and port skew misses come from the balance between the clock
trees and from the register tree, not from the gated trees themselves:

- The failing setup paths run from the bank 2 and bank 3 SRAMs to the return
  path registers. At SS the return gate's clock reaches its registers 25 ps
  earlier than before (312.7 ps against 338.1 ps) and the SRAM clock 10 ps
  later (344.0 ps against 334.1 ps). The clock gates form a tree of their
  own, which the tree builder balances against the register tree only
  coarsely. The copies raised its sinks from 28 to 52 (13 clusters instead
  of 7), and its latency moved.
- The SRAMs' clock buffers hang on ``clknet_4_6__leaf_clk_regs``, whose
  driver sits 40 to 90 um west of its loads, an H-tree point over the SRAM
  columns, in both runs. The register tree has the same 1,295 sinks, but
  the new scan order moves cells in the repair and legalization after
  stitching, so its clusters differ. That net now has 14 loads instead of
  12, and the slew at the SRAM buffers rose from 119 ps to 152 ps.
- The port skew miss is one flop, ``u_request_buffer.input_data[116]``,
  which the register tree's clustering puts on a leaf 34 um away in both
  runs. It was already late (341.6 ps against a mean of 311 ps) and now
  reads 358.6 ps, with 55.6 ps of slew, the partition's worst.

The output miss, 0.06 ps on ``fwd_query_data[75]``, was not analysed
further.

The next step is on the trees rather than on the gates: hold the clock
gates' tree to the register tree's latency, as the top's hook does, and keep
the register tree's buffers near their loads where the H-tree puts them over
the SRAMs.

Equivalence, netlist structure and the gate-level simulation pass on this
database (``signoff run signoff/cwl_gather.toml --only equiv,structure`` and
``--only gatesim``), so the copies of the gates are accepted as the same
clock and enable as their originals:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 17 s
   PASS  gatesim      24 of 24 items passed, 66 s

Not run
-------

The remaining sign-off checks (bench, coverage, mutants, crossings, rtl and
the layout checks) were not run on this database, and the top was not rerun.
The CTS-stage estimates did not foresee the setup miss: they put the return
gate's clock 10 ps later than before, where the extracted result has it
24 ps earlier.
