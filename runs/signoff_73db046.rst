Sign-off build of commit 73db046
================================

``make -j2 NUM_CORES=7 signoff`` ran once in a fresh clone of commit
73db046 with an empty ``build/`` (a link to an empty folder under
``/var/cache``), from 01:57 to 04:21 (143 min 48 s) UTC, with no change to the checkout
during the run. A development build of the top and CI ran beside it for
part of the time, so its time says little. Against 257c86e the commit
carries the top's late port register moves and the flow's hold margin on
``scan_en`` (``top_port_registers.rst``); the lane and the gather have the
same inputs, and their results are the same to the figure.

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cwl_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cwl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: cwl_lane exit 0
   signoff: cwl_gather exit 0
   signoff: cwl_top exit 0
   signoff: exit 0

The top's tree stage gave the window merge's ``read_pointer`` and
``output_full`` a leaf buffer of their own (+68.3 and +67.8 ps at WC before,
+5.7 and +4.6 ps after, every port register within 19.3 ps of the mean),
and moved ``window_valid`` to a leaf of tap 5. The gather's tree stage moved
the same register as before, and its ECO made the same two swaps; the
lane's ECO swapped nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_top``
   * - Setup, SS (ps)
     - +9.3
     - +8.5
     - +54.6
   * - Hold, FF (ps)
     - +16.8
     - +10.8
     - +1.7
   * - Clock slew, TT (ps, at most 60)
     - 21.6
     - 39.3
     - 39.0
   * - Port skew, SS (ps, at most 44.4)
     - 17.4
     - 22.1
     - 18.7
   * - Static IR drop (%, VDD / VSS)
     - 0.47 / 0.52
     - 0.65 / 0.66
     - 0.94 / 0.93
   * - Power, workload (mW)
     - 24.0
     - 81.5
     - 184.2 in all
   * - Placed cells
     - 13,782
     - 30,559
     - 18,141
   * - Utilization, routed (%)
     - 60.2
     - 53.1
     - 77.0
   * - SLVT share, routed (%)
     - 30.3
     - 11.9
     - 8.6

Against the build of 257c86e (``signoff_257c86e.rst``) the partitions are
the same, the top's port skew went from 52.3 to 18.7 ps, its setup from
+49.5 to +54.6 ps and its hold from +5.8 to +1.7 ps. The top's worst hold
path is the scan hop from ``read_pointer``, now clocked about 60 ps
earlier, into ``write_pointer``'s SI pin, at FF in both modes; it is met
with less margin than before, and stands as a weakness.

The project's own checks in the same run:

- Floorplan, scan and Vt check on the placed and the routed levels: every
  check passed (channels 11.718, 11.892 and 11.934 um).
- Scan shift: every chain of the three netlists shifts (top chains of 1,526
  to 1,532 flops through the gather and all four lanes), and every broken
  netlist fails.
- Four-state reset check: XCHECK PASS.
- Flat timing with every level's SPEF: verdict met.

  .. code-block:: text

     mode  corner  check  worst_slack_ps  tns_ps  violations  endpoint
     func  WC      setup  8.5             0.0     0           u_gather/u_scheduler.prefer[22]$_SDFF_PP0_/D
     func  BC      hold   1.7             0.0     0           u_window_merge.write_pointer$_SDFFE_PP0P_/SI
     scan  WC      setup  346.0           0.0     0           u_reset_sync.first_stage$_DFF_P_/D
     scan  BC      hold   1.7             0.0     0           u_window_merge.write_pointer$_SDFFE_PP0P_/SI

  Every lane output holds by 4.6 ps or more at FF and every partition input
  by 33.7 ps or more; the top's port registers spread 27.5 ps at WC (69.9 ps
  in the build of cd630a9). The ``scan_en`` paths that missed by 13.8 ps in
  the build of 257c86e are no longer the worst in scan mode. Every bad input
  stopped the flat run.
- Hand-off views: written; every SDC read back in plain OpenSTA in both
  modes with no figure different from the project's constraints (488,
  1,410 and 1,796 figures a mode), both LEFs matched the top's placement and
  connections, and every bad case failed on each of its faults.

``signoff run signoff/LEVEL.toml --release`` on the same build, each with
its own ``--out`` (the lane and the gather side by side, then the top):

.. code-block:: text

   SIGNOFF PASS cwl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwl_gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The build is release 1.1, recorded in commit bb7523d.
The routed pictures ``cwl_top_route.png``, ``cwl_gather_route.png`` and
``cwl_lane_route.png`` were drawn from this build (``make
route-picture-LEVEL``, halved and reduced to 128 colours).
