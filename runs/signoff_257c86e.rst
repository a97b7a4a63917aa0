Sign-off build of commit 257c86e
================================

``make -j2 NUM_CORES=7 signoff`` ran once in a fresh clone of commit
257c86e with an empty ``build/`` (a link to an empty folder under
``/var/cache``), from 20:26 to 23:11 UTC, with no change to the
checkout during the run. For part of it a development build and CI ran
beside it on the same machine, so its time says little. The commit carries
the gather's port register moves, scan-input hold margin and routed-database
ECO (``gather_port_clocks.rst``) and the top's early reading of the lanes'
arcs (``top_merge_hold.rst``).

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cwl_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cwl_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  clocks  fail port_skew/func/SS/clk: 0.052272 ns (at most 0.0444),
                 u_window_merge.read_pointer$_SDFF_PP0_/CLK at 0.5038, mean 0.4515; 3 of 893 port registers over

The gather's tree stage moved the same register as in the development build
(``ret_valid`` of bank 0, +30.7 ps at WC, to a leaf at -0.8 ps), and its ECO
made the same two swaps (-8.6 ps to +5.6 ps in its own extraction); the
lane's ECO found nothing under its 5 ps target and swapped nothing. The top
passes its levels check now that both partitions pass. Its one miss is port
skew: a group of window merge registers, among them ``read_pointer`` and the
lane-3 row buffer, is clocked up to 53 ps after the mean at SS (503.8 ps
against 451.5 ps). The development build of the same top flow, placed from
the constraints before the lane derate, met port skew; this build's top was
placed from the committed constraints and its tree came out otherwise. Which
leaf carries these registers, and why it is late, was not traced. The top
verdict is FAIL rather than OPEN because the commit's pending list had no
row for it; the row is added after the build, and ``signoff run
signoff/cwl_top.toml --only clocks`` on the same build with it reads the
check OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_top``
   * - Setup, SS (ps)
     - +9.3
     - +8.5
     - +49.5
   * - Hold, FF (ps)
     - +16.8
     - +10.8
     - +5.8
   * - Clock slew, TT (ps, at most 60)
     - 21.6
     - 39.3
     - 41.1
   * - Port skew, SS (ps, at most 44.4)
     - 17.4
     - 22.1
     - 52.3 (3 registers)
   * - Static IR drop (%, VDD / VSS)
     - 0.47 / 0.52
     - 0.65 / 0.66
     - 0.94 / 0.93
   * - Power, workload (mW)
     - 24.0
     - 81.5
     - 184.1 in all
   * - Placed cells
     - 13,782
     - 30,559
     - 18,114
   * - Utilization, routed (%)
     - 60.2
     - 53.1
     - 77.0
   * - SLVT share, routed (%)
     - 30.3
     - 11.9
     - 8.6

Against the build of 482910c (``signoff_482910c.rst``) the lane is the same
build, the gather's hold went from -0.7 to +10.8 ps and its port skew from
50.2 to 22.1 ps with setup at +8.5 ps (was +11.2), and the top's setup went
from +47.1 to +49.5 ps and its hold from +8.1 to +5.8 ps.

The project's own checks in the same run:

- Floorplan, scan and Vt check on the placed and the routed levels: every
  check passed (channels 11.718, 11.892 and 11.934 um).
- Scan shift: every chain of the three netlists shifts (top chains with
  501 or 502 top flops after the gather and all four lanes), and every
  broken netlist fails.
- Four-state reset check: XCHECK PASS.
- Flat timing with every level's SPEF: verdict VIOLATED.

  .. code-block:: text

     mode  corner  check  worst_slack_ps  tns_ps  violations  endpoint
     func  WC      setup  8.5             0.0     0           u_gather/u_scheduler.prefer[22]$_SDFF_PP0_/D
     func  BC      hold   2.6             0.0     0           u_window_merge.input_data[192]$_DFF_P_/D
     scan  WC      setup  346.1           0.0     0           u_reset_sync.first_stage$_DFF_P_/D
     scan  BC      hold   -13.8           -44.7   7           u_query_unit.u_buffer.g_entry[0].stored[1]$_DFF_P_/SE

  Func mode meets setup and hold, the lane-to-merge crossings included
  (lane outputs hold by 2.6 ps or more; the development build had 25.3 ps
  there, from another placement). Scan mode misses hold on 7 endpoints, all
  from the port ``scan_en`` into SE pins of the top's query unit buffer and
  reset synchronizer. Flat timing counts the top's ``scan_en`` hold budget
  (0 ps) from the register nearest the whole engine's mean clock arrival, a
  lane register clocked at 242.5 ps at FF, while the top's own sign-off
  counts it from the top's mean, 265.3 ps at FF, and holds every scan-mode
  endpoint by 5.8 ps or more. The 22.8 ps between the two references is
  most of the miss. Every bad input stopped the flat run.
- Hand-off views: written, every SDC read back in plain OpenSTA in both
  modes with no figure different from the project's constraints, both LEFs
  matched the top's placement and connections, and every bad case failed on
  each of its faults.

``make signoff`` exited 1, for the top's verdict and the flat scan-mode
hold miss. ``signoff run --release`` was not run on this build, since the
top already fails without it.
