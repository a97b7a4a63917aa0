Release 1.0 build
=================

``make -j2 NUM_CORES=7 signoff`` ran once in a clean clone of the
repository with an empty ``build/`` (a link to an empty folder under
``/var/cache``), started at 09:21 UTC on commit fa521f7. While the
partitions were at routing and placement, and before any stage of the top
had started, the clone was fast-forwarded to commit 9a5bd28, which changes
only the top's clock hook and settings (``flow/cwl_top/clock_tree_post.tcl``,
``flow/cwl_top/config.mk``), records and ``signoff/pending``. No file that
a partition stage reads differs between the two commits, so every result
is the one a clean ``make signoff`` of 9a5bd28 gives. The whole run took
2 h 2 min (wall clock). An earlier start on 880e5fe stopped in the gather's
GDS merge, because under ``make -j2`` the stock flow's GDS step started
before the final DEF existed; ``Makefile`` now runs each level's stock flow
serially (fa521f7).

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cwl_gather (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cwl_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  slack   fail setup/func/SS: -0.014591 ns (at least 0), fill_data[84] to u_fill_ingress.input_data[84]$_DFF_P_/D; 18 of 8995 endpoints miss
   FAIL  clocks  fail pending/port_skew/func/*: nothing fails under the pending row cwl_gather:clocks:port_skew/func/*: remove the row
   OPEN  levels  fail cwl_gather: build/signoff/cwl_gather/report.json says FAIL

The gather's only real miss is setup on the fill inputs (budget revision 1,
``runs/budget_revision.rst``). Its clocks check failed only on a pending
row that the 20 um leaf clusters had made stale: the port skew came to
31.6 ps. That row is now off the list. The top passes every check but
levels, which follows the gather.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_top``
   * - Setup, SS (ps)
     - +9.3
     - -14.6
     - +32.2
   * - Hold, FF (ps)
     - +16.8
     - +13.8
     - +2.7
   * - Clock slew, TT (ps, at most 60)
     - 21.6
     - 37.3
     - 31.9
   * - Port skew (ps, at most 44.4)
     - 17.4
     - 31.6
     - 38.5
   * - Static IR drop (%)
     - 0.52
     - 0.94
     - 0.94
   * - Power, workload (mW)
     - 24.0
     - 82.3
     - 184.8 in all
   * - DRC outside stock classes
     - 0
     - 0
     - 0
   * - Placed cells
     - 13,782
     - 32,178
     - 17,282
   * - Utilization (%)
     - 60.2
     - 53.5
     - 76.9
   * - SLVT share, routed (%)
     - 30.3
     - 14.9
     - 8.7

The project's own checks in the same run:

- Floorplan, scan and Vt check on the placed and the routed levels: all
  checks passed (channels 11.718, 11.892 and 11.934 um).
- Four-state reset check: XCHECK PASS.
- Flat timing with every level's SPEF: met, setup +6.7 ps at SS and hold
  +2.7 ps at FF in both modes; every bad input stopped the run.
- Hand-off views: written, every SDC read back clean in OpenSTA in both
  modes, both LEFs matched the top's placement, and every bad case failed.
- Scan shift: the lane and the gather passed, and the top failed to build
  its simulation (``no model or netlist for ICGx2_ASAP7_75t_R``), because
  the top's clock hook now sizes gates up and the harness modelled only
  ICGx1. The harness now models every drive strength (6d028d9), and the
  same script on the release build's netlists then passed: top chains of
  1,526 to 1,532 flops shifted bit for bit, and all three broken netlists
  failed.

``make signoff`` exited 1 for the gather's verdict and the scan shift.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` then ran at every level on the
same build, each with its own output folder (the lane's while the top was
building, the gather's and the top's after ``make signoff`` ended). Under
``--release`` an open item fails:

.. code-block:: text

   SIGNOFF PASS cwl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cwl_gather (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cwl_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The gather's clocks item is the stale pending row described above; its
slack item is the fill-input setup miss, and the top fails only its levels
check, which follows the gather. Release 1.0 is this build of 9a5bd28,
and is not signed off.
