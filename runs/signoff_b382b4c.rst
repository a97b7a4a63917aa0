Sign-off build of commit b382b4c: release 1.2
=============================================

``make -j2 NUM_CORES=7 signoff`` ran once in a fresh clone of commit
b382b4c with an empty ``build/`` (a link to an empty folder under
``/var/cache``), from 00:30 UTC, with no change to the checkout during the
run. A second top build on the same partition views ran beside it at low
priority (``top_repeatability.rst``), and the ``--release`` runs below
started as each level's own judgement ended, so the build's time says
little. Against 35ae781, the first candidate of release 1.2
(``signoff_35ae781.rst``), the commit changes only flow scripts and flow
settings: the tree stage (``gather_clock_tree_levels.rst``), the slew step
of the route ECO (``gather_route_slew.rst``) and ``signoff/pending``, now
empty. The RTL, constraints, budgets and benches are those of 35ae781.

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cwl_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cwl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: cwl_lane exit 0
   signoff: cwl_gather exit 0
   signoff: cwl_top exit 0

``signoff run signoff/LEVEL.toml --release`` on the same build, each with
its own ``--out`` (``build/release/LEVEL``):

.. code-block:: text

   SIGNOFF PASS cwl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwl_gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

From each level's sign-off report (``build/signoff/LEVEL/report.json``),
and the routed SLVT share from ``scripts/check_floorplan.py --routed`` in
the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_gather``, release 1.1
     - ``cwl_top``
   * - Setup, SS (ps)
     - +9.3
     - +6.8
     - +8.5
     - +41.9
   * - Hold, worst corner (ps)
     - +16.8
     - +11.6 (FF)
     - +10.8
     - +2.9 (SS); +5.2 at FF
   * - Clock slew, TT (ps, at most 60)
     - 21.6
     - 37.5
     - 39.3
     - 34.9
   * - Port skew, SS (ps, at most 44.4)
     - 17.4
     - 31.9
     - 22.1
     - 34.6
   * - Static IR drop (%)
     - 0.52
     - 1.00
     - 0.66
     - 0.94
   * - Power, workload (mW)
     - 23.9
     - 83.6
     - 81.5
     - 185.8 in all
   * - Cells after synthesis
     - 11,949
     - 33,553
     - 26,368
     - 15,463
   * - Placed cells
     - 13,782
     - 38,846
     - 30,559
     - 17,517
   * - Utilization, routed (%)
     - 60.2
     - 56.0
     - 53.1
     - 76.9
   * - SLVT share, routed (%)
     - 30.3
     - 10.2
     - 11.9
     - 9.1

The lane's figures equal release 1.1's. The gather's worst setup path in
release 1.1 (73db046) ended at ``u_scheduler.prefer[22]`` (+8.5 ps, in that
build's flat timing, ``signoff_73db046.rst``). The worst paths here:

.. code-block:: text

   cwl_gather setup/func/SS  +6.8 ps  u_request_buffer.entries[475] to u_scheduler.bank_phase[9]
   cwl_gather hold/func/FF  +11.6 ps
   cwl_top    setup/func/SS +41.9 ps  u_window_merge.g_lane[0].u_buffer.read_pointer[0] to u_window_merge.g_entry[0].entry[94]
   cwl_top    hold/func/SS   +2.9 ps  u_query_unit.credits[0] to u_query_unit.req_valid SI (scan hop)
   cwl_top    hold/func/FF   +5.2 ps  u_window_merge.input_data[18] to u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[18]

The gather's clock checks, failed in the 35ae781 build, now pass with the
tree stage's changes, and its one select net that the 53cc4fe build routed
at 340 ps of slew was split by the ECO's slew step (worst data slew now
279.9 ps at SS):

.. code-block:: text

   pass port_skew/func/SS/clk 0.031924 ns (at most 0.0444), gen_return[3].u_return_path.read_column[3]$_DFF_P_/CLK; 0 of 884 port registers over
   pass slew/func/TT 37.475 ps (at most 60), u_bank0.sram_address[12]$_DFF_P_/CLK; 0 of 3950 pins over
   route_slew: net8180, 59 loads; 30 far ones on eco_slew_net_112836 behind a BUFx6f_ASAP7_75t_L at (92.1, 75.0) um
   route_eco: after 6 swaps (0 refused for hold), setup 6.1 ps at WC, hold 11.6 ps at BC

The top's port skew is 34.6 ps (49.2 in the 35ae781 build). Its tree stage
moved 17 early window merge port registers to other leaves of their own
clock gate's tree, and the pull-in step added no buffer.

Functional figures, every level's bench in the same run: sustained rate
10.03 cycles a query, latency 26 cycles, steady pan on one slot 11.0 cycles
(``FIGURE pan_one_slot_interval_cycles``); mutants: lane 100% of all and
95% of control (survivor 93), gather and top 96.7% of all (survivors 3 and
23) and 100% of control; line coverage 100% (lane), 99.65% (gather) and
99.76% (top), branches 100% at every level (``mutants.rst``).

The project's own checks in the same run
-----------------------------------------

- Floorplan, scan and Vt check on the placed and the routed levels: every
  check passed (routed SLVT 30.3%, 10.2% and 9.1% of cells).
- Scan shift: every chain of the three netlists shifts (gather chains of
  493 and 494 flops, top chains of 1,530 to 1,536 through the gather and
  the four lanes), and every broken netlist fails.
- Four-state reset check: XCHECK PASS (no unknown control output, 9 beats).
- Flat timing with every level's SPEF: verdict met, and every bad input
  stopped the run.

  .. code-block:: text

     mode  corner  check  worst_slack_ps  tns_ps  violations  endpoint
     func  WC      setup  7.1             0.0     0           u_gather/u_scheduler.bank_rows[105]$_SDFF_PP0_/D
     func  BC      hold   5.2             0.0     0           u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[18]$_DFF_P_/D
     scan  WC      setup  344.3           0.0     0           u_reset_sync.first_stage$_DFF_P_/D
     scan  BC      hold   5.2             0.0     0           u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[18]$_DFF_P_/D

- Hand-off views: written; every SDC (six) read back in plain OpenSTA and
  passed, both LEFs matched the top's placement and connections, and every
  bad case failed on each of its faults.

The run ended with ``signoff: exit 0`` at 04:06 (3 h 36 min, with the
second top build and the three ``--release`` runs beside it).

The routed gather picture ``cwl_gather_route.png`` was drawn from this
build (``make route-picture-cwl_gather``). The top and lane pictures are
release 1.1's (the lane's sign-off figures equal release 1.1's).
