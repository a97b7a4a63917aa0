Sign-off build of commit 482910c
================================

``make -j2 NUM_CORES=7 signoff`` ran once in a fresh clone of commit
482910c with an empty ``build/`` (a link to an empty folder under
``/var/cache``), from 14:25 to 16:42 UTC (2 h 17 min), with no change to the checkout
during the run. The commit carries the gather's new clock tree settings
(``runs/gather_fill_inputs.rst``) and a pending list without the fill-input
and levels rows of release 1.0.

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cwl_gather (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cwl_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  slack   fail hold/func/FF: -0.00072 ns (at least 0), scan_in[7] to u_query_ingress.input_data[6]$_DFF_P_/SI; 1 of 8995 endpoints miss
   FAIL  clocks  fail port_skew/func/SS/clk: 0.050169 ns (at most 0.0444), gen_return[0].u_return_path.ret_valid$_SDFF_PP0_/CLK at 0.348, mean 0.2978; 1 of 886 port registers over

The gather's fill inputs now meet setup, and its two misses are one
endpoint and one register (``runs/gather_fill_inputs.rst``). The top passes
every check but levels, which follows the gather. The gather and top
verdicts are FAIL rather than OPEN because the pending list of this commit
had no rows for these items; the rows are added after the build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_top``
   * - Setup, SS (ps)
     - +9.3
     - +11.2
     - +47.1
   * - Hold, FF (ps)
     - +16.8
     - -0.7 (1 endpoint)
     - +8.1
   * - Clock slew, TT (ps, at most 60)
     - 21.6
     - 39.0
     - 35.5
   * - Port skew (ps, at most 44.4)
     - 17.4
     - 50.2 (1 register)
     - 28.0
   * - Static IR drop (%)
     - 0.52
     - 0.72
     - 0.94
   * - Power, workload (mW)
     - 24.0
     - 81.4
     - 183.8 in all
   * - DRC outside stock classes
     - 0
     - 0
     - 0
   * - Placed cells
     - 13,782
     - 30,200
     - 17,362
   * - Utilization (%)
     - 60.2
     - 53.0
     - 76.9
   * - SLVT share, routed (%)
     - 30.3
     - 12.1
     - 9.0

Against release 1.0 (commit 9a5bd28) the lane is the same build, the
gather's setup went from -14.6 to +11.2 ps with 1,978 fewer placed cells,
and the top's setup from +32.2 to +47.1 ps and its hold from +2.7 to
+8.1 ps.

The project's own checks in the same run:

- Floorplan, scan and Vt check on the placed and the routed levels: all
  checks passed (channels 11.718, 11.892 and 11.934 um).
- Scan shift: every chain of the three netlists shifts (top chains with
  501 or 502 top flops after the gather and all four lanes), and every broken
  netlist fails.
- Four-state reset check: XCHECK PASS.
- Flat timing with every level's SPEF: setup met at +9.3 ps at SS in both
  modes, hold missed at FF by 1.2 ps on 10 endpoints in both modes, from
  ``u_lane3/u_sender.row_data`` into ``u_window_merge.input_data``. The
  lane's row register is clocked at 254.4 ps there and the merge register
  at 295.4 ps, with one buffer of data path between the two partitions'
  pins. The top's own sign-off, which times the lanes by their abstracts,
  reads hold +8.1 ps, so its hold repair (margin 8 ps) saw no miss here.
  Every port crossing of the gather holds by at least 16.3 ps in flat
  timing, the scan input of the gather's own miss included, and no gather
  port register lies more than 38.2 ps from the design's mean in the
  flat clock table.
  Every bad input stopped the run.
- Hand-off views: written, every SDC read back in plain OpenSTA in both
  modes with no figure different from the project's constraints, both
  LEFs matched the top's placement, and every bad case failed.

``make signoff`` exited 1, for the gather's and the top's verdicts and the
flat hold miss. ``signoff run --release`` was not run on this build, since
the gather and the top already fail without it.
