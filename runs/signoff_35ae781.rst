Sign-off build of commit 35ae781
================================

``make -j2 NUM_CORES=7 signoff`` ran once in a fresh clone of commit
35ae781 with an empty ``build/`` (a link to an empty folder under
``/var/cache``), from 17:54 UTC, with no change to the checkout during the
run, and ended at 21:14 (3 h 20 min) with ``signoff: exit 1``. The bench
runs, CI and a few single-stage reports ran beside it, so its time says
little. Against release 1.1 (``signoff_73db046.rst``) the commit
carries the new bank mapping and its scheduler tables, and the request
buffer and scheduler entries that load without the admit decision
(``bank_mapping.rst``). The lane's RTL is unchanged.

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cwl_gather (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cwl_top (not signed off): 27 passed; failed: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: cwl_lane exit 0
   signoff: cwl_gather exit 1
   signoff: cwl_top exit 1

The lane's figures equal release 1.1's to the last digit. The gather meets
setup and hold in both modes, IR drop, power, DRC and LVS, and fails only
on its clock tree:

.. code-block:: text

   fail port_skew/func/SS/clk 0.053909 ns (at most 0.0444), u_query_ingress.send_input$_SDFF_PP0_/CLK at 0.3476, mean 0.2937; 49 of 884 port registers over
   fail slew/func/TT 138.49 ps (at most 60), u_bank2.sram_address[7]$_DFF_P_/CLK; 72 of 3950 pins over

Cause, read from the final database: the tree stage hung
``u_bank2.sram_address[7]`` and ``u_query_ingress.credit_return`` straight
on a third-level branch of the register tree (``clknet_3_2_0_clk_regs``,
a BUFx12f at x 47, y 137 um driving seven leaf buffers and the two flops
over 26 fF of wire), so the flop at x 93, y 96 um sees a 138 ps edge. In
release 1.1 the same flop sat on a leaf of 31 pins. ``send_input``, the
latest port register, sits on a leaf of 72 pins (32 in release 1.1). Both
were already so in the tree stage's database and no later stage moved
them. The gather's tree stage has not been run again with a fix, so the
miss stands (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_gather``, release 1.1
     - ``cwl_top``
   * - Setup, SS (ps)
     - +9.3
     - +9.6
     - +8.5
     - +31.4
   * - Hold, FF (ps)
     - +16.8
     - +8.6
     - +10.8
     - +4.6
   * - Clock slew, TT (ps, at most 60)
     - 21.6
     - 138.5
     - 39.3
     - 36.2
   * - Port skew, SS (ps, at most 44.4)
     - 17.4
     - 53.9
     - 22.1
     - 49.2
   * - Static IR drop (%)
     - 0.52
     - 1.00
     - 0.66
     - 0.94
   * - Power, workload (mW)
     - 23.9
     - 83.6
     - 81.5
     - 185.9 in all
   * - Cells after synthesis
     - 11,949
     - 33,553
     - 26,368
     - 15,463
   * - Placed cells
     - 13,782
     - 39,529
     - 30,559
     - 17,525
   * - Utilization, routed (%)
     - 60.2
     - 56.2
     - 53.1
     - 76.9
   * - SLVT share, routed (%)
     - 30.3
     - 9.9
     - 11.9
     - 9.1

The top fails its levels check, which follows the gather's verdict, and
its own port skew on three of 893 port registers:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.049186 ns (at most 0.0444), u_query_unit.stage2_level_position[83]$_DFF_P_/CLK at 0.5142, mean 0.465; 3 of 893 port registers over

Release 1.1's top had 18.7 ps. The top's RTL is unchanged, but its
placement follows the gather's new views; the late leaf has not been
traced. Setup (+31.4 ps against +54.6) and hold (+4.6 ps against +1.7)
are met.

The gather's worst setup path runs from the pending fill register's slot
bits to the scheduler's ``bank_base`` (+9.6 ps), so the scheduler's loop
closes at sign-off (DR13). Its route stage's ECO swapped 27 cells to raise
setup from -62.5 to +5.3 ps in the flow's view.

The project's own checks in the same run:

- Floorplan, scan and Vt check on the placed and the routed levels: every
  check passed (SLVT 30.3%, 9.9% and 9.1% of cells, routed).
- Scan shift: every chain of the three netlists shifts (gather chains of
  493 and 494 flops), and every broken netlist fails.
- Four-state reset check: XCHECK PASS.
- Flat timing with every level's SPEF: verdict met, and every bad input
  stopped the run.

  .. code-block:: text

     mode  corner  check  worst_slack_ps  tns_ps  violations  endpoint
     func  WC      setup  9.3             0.0     0           u_lane2/u_sender.row_data[58]$_DFF_P_/D
     func  BC      hold   4.6             0.0     0           u_query_unit.request[27]$_DFF_P_/SI
     scan  WC      setup  337.3           0.0     0           u_reset_sync.first_stage$_DFF_P_/D
     scan  BC      hold   4.6             0.0     0           u_query_unit.request[27]$_DFF_P_/SI

- Hand-off views: written; every SDC read back in plain OpenSTA with no
  figure different from the project's constraints, both LEFs matched the
  top's placement and connections, and every bad case failed on each of
  its faults.

The routed picture ``cwl_gather_route_35ae781.png`` was drawn from this
build (``make route-picture-cwl_gather``); the other pictures are release
1.1's.

With ``signoff/pending`` in place, ``signoff run signoff/LEVEL.toml --only
clocks`` on the same build reads ``OPEN  clocks`` for the gather (5 of 10
items passed) and the top (9 of 10), so the three rows match the misses.

``signoff run --release`` was not run: the gather's sign-off had failed,
and a release run allows nothing open.
