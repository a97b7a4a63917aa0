Sign-off build of commit 523fe21: release 1.3
=============================================

``make -j2 NUM_CORES=7 signoff`` ran once in a fresh clone of commit
523fe21 with an empty ``build/`` (a link to an empty folder under
``/var/cache``), from 17:53 UTC, with no change to the checkout during the
run; one by-hand step rewrote some of the lane's stage databases in the
build folder with equal ones (A by-hand step in the build folder, below). Against release 1.2 (b382b4c) the commit changes the scan-mode
constraints, the flat timing sessions, the design's assertions, the bench
and the top's reset crossing entry (``scan_mode_timing.rst``); no netlist
and no flow step. The ``--release`` run of each level started, each with
its own ``--out`` (``build/release/LEVEL``), as soon as that level's own
judgement had ended, beside the rest of the build, so the build's time
says little.

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cwl_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cwl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: cwl_lane exit 0
   signoff: cwl_gather exit 0
   signoff: cwl_top exit 0

``signoff run signoff/LEVEL.toml --release -j 6 --out build/release/LEVEL``
on the same build:

.. code-block:: text

   SIGNOFF PASS cwl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwl_gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every stage's database of the three levels equals by checksum that of the
build of 2e40526, whose flow inputs are the same, except the partitions'
5_1_grt (``top_repeatability.rst``, Two full builds of the partitions).
Every figure below that release 1.2's build recorded (``signoff_b382b4c.rst``) is the same here, except
the timed endpoints and exceptions, which now count mode ``scan`` in full.
The top's crossings check, which failed in mode ``scan`` in the build of
2e40526, passed with the reset entry for both modes:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 265 s

Figures
-------

From each level's sign-off report (``build/signoff/LEVEL/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_top``
   * - Setup, SS (ps)
     - +9.3
     - +6.8
     - +41.9
   * - Hold, worst corner (ps)
     - +16.8 (FF)
     - +11.6 (FF)
     - +2.9 (SS); +5.2 at FF
   * - Setup, mode ``scan``, SS (ns)
     - 5.437
     - 5.311
     - 0.344
   * - Clock slew, TT (ps, at most 60)
     - 21.6
     - 37.5
     - 34.9
   * - Port skew, SS, mode ``func`` (ps, at most 44.4)
     - 17.4
     - 31.9
     - 34.6
   * - Static IR drop (%)
     - 0.52
     - 1.00
     - 0.94
   * - Power, workload (mW)
     - 23.9
     - 83.6
     - 185.8 in all
   * - Timed endpoints (release 1.2)
     - 5,886 (4,806)
     - 23,174 (19,168)
     - 22,710 (18,662)
   * - Exceptions (release 1.2)
     - 1 (2)
     - 1 (2)
     - 3 (4)

The worst paths; the worst scan-mode setup path of each partition starts
at ``scan_en``, into a clock gate's test enable or a scan flop's SE pin:

.. code-block:: text

   cwl_lane   setup/scan/SS  5.4371 ns  scan_en to u_sender.u_row_gate.u_icg/SE
   cwl_gather setup/scan/SS  5.3107 ns  scan_en to gen_return[0].u_return_path.u_read_gate.u_icg/SE
   cwl_gather hold/func/FF   0.011611 ns  u_bank0.sram_write[0] to u_bank0.u_sram_lo.u_ram/we_in
   cwl_top    setup/func/SS  0.041934 ns  u_window_merge.g_lane[0].u_buffer.read_pointer[0] to u_window_merge.g_entry[0].entry[94]
   cwl_top    hold/func/SS   0.002885 ns  u_query_unit.credits[0] to u_query_unit.req_valid SI (scan hop; the same in mode scan)
   cwl_top    hold/func/FF   0.005183 ns  u_window_merge.input_data[18] to u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[18]
   cwl_top    setup/scan/SS  0.34428 ns   rst_n to u_reset_sync.first_stage

Functional figures, every level's bench in the same run: sustained rate
10.03 cycles a query, latency 26 cycles, steady pan on one slot 11.0 cycles
(``FIGURE pan_one_slot_interval_cycles``); the new test ``scan_mid`` ran
after ``reset_mid`` at every level and in every gate-level run. Mutants:
the survivors are those of release 1.2 (lane 93, gather 3, top 23;
``mutants.rst``).

The project's own checks in the same run
-----------------------------------------

- Floorplan, scan and Vt check on the placed and the routed levels: every
  check passed (``all checks passed`` twice; routed SLVT 30.3%, 10.2% and
  9.1% of cells).
- Scan shift: every chain of the three netlists shifts (lane chains of 134
  and 135 flops, gather chains of 493 and 494, top chains of 1,530 to 1,536
  through the gather and the four lanes), and every broken netlist failed
  (``scan: PASS, every level shifts and every broken netlist fails``).
- Four-state reset check: ``XCHECK PASS`` (no unknown control output, 9
  beats).
- Flat timing with every level's SPEF (``make flat-timing``): verdict met
  in all six sessions, and each of the four bad inputs stopped the run
  (a missing lane SPEF, a top SPEF cut short, a gather netlist without the
  gather, the gather's SPEF given for a lane):

  .. code-block:: text

     mode  corner  check  worst_slack_ps  tns_ps  violations  endpoint
     func  WC      setup  7.1             0.0     0           u_gather/u_scheduler.bank_rows[105]$_SDFF_PP0_/D
     func  WC      hold   2.9             0.0     0           u_query_unit.req_valid$_SDFF_PP0_/SI
     func  BC      hold   5.2             0.0     0           u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[18]$_DFF_P_/D
     scan  WC      setup  344.3           0.0     0           u_reset_sync.first_stage$_DFF_P_/D
     scan  WC      hold   2.9             0.0     0           u_query_unit.req_valid$_SDFF_PP0_/SI
     scan  BC      hold   5.2             0.0     0           u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[18]$_DFF_P_/D

  Every crossing between the levels holds by 20.5 ps or more at SS (the
  outputs of ``u_lane0``) and 7.8 ps or more at FF (``u_lane3``'s
  ``row_data[52]`` into the window merge).
- Hand-off views: written; every SDC (six) read back in plain OpenSTA and
  passed (``sdc check: every hand-off SDC reads cleanly and times as the
  project's constraints do``), both LEFs matched the top's placement and
  connections, and every bad case failed on each of its faults. The scan
  SDCs hold ``scan_en`` no more (no ``set_case_analysis`` in them; one, on
  ``scan_en``, in each func SDC), and they are equal byte for byte to those
  written with the same constraints from the build of 2e40526
  (``scan_mode_timing.rst``, Hand-off scan constraints), whose worst slacks
  the writing session printed again here.

The run ended with ``signoff: exit 0`` at 23:16 (5 h 23 min, with the
three ``--release`` runs and the by-hand runs below beside it). On this
machine the gather's detailed route took 75 minutes, and the top reached
its final database at 21:57.

A by-hand step in the build folder
----------------------------------

While the build's top judgement ran, ``scripts/flat_timing.py`` with its
own ``--out`` and then ``make handoff`` with its own ``HANDOFF`` folder
were started by hand in the same checkout, to have their results early.
The by-hand ``make handoff`` was given no ``NUM_CORES``, so it ran with
the default of 8. A stage's stamp hashes its command, thread count
included (``flow/common/stage.sh``), so the lane's stages were stale to
it: it ran the lane's synthesis, floorplan, placement and clock tree
again at 8 threads in the build folder from 22:29 to 22:41, and was
stopped at 22:44, at the start of the lane's global route, before it wrote
a database of that stage. Every database that it wrote (1_synth.odb to
4_cts.odb) is equal by checksum to the build's own (compared with the
equal files of the build of 2e40526), the lane's 5_1_grt.odb to
6_final.* and its views were not touched, and the lane's stamps were
written again for the build's own commands at 7 threads by running
``flow/common/stage.sh`` with its run line removed through the same make
targets; the three stages after the route stamp (eco, final, abstract)
then matched their recorded stamps, so the restored stamps are the
build's own, and the build's own ``make handoff`` that followed found every
stage of every level up to date. The top's judgement and the top's ``--release`` run read the
lane's LEF, GDS and Liberty views only, and the placed-level floorplan
check read the lane's 3_place.odb after it had been written again, equal
to the first. The by-hand flat timing ended at 22:29, before any of this,
on the final files. Besides this, nothing was changed in the checkout or
the build folder during the run.
