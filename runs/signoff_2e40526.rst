Sign-off build of commit 2e40526 (stopped)
==========================================

``make -j2 NUM_CORES=7 signoff`` ran in a fresh clone of commit 2e40526
with an empty ``build/`` (a link to an empty folder under ``/var/cache``),
from 11:59 UTC, with no change to the checkout during the run. Against
release 1.2 (b382b4c) the commit changes the scan-mode constraints, the
flat timing sessions, the design's assertions and the bench
(``scan_mode_timing.rst``); no netlist and no flow step.

The machine was slower than the one that built release 1.2: the gather's
detailed route took 83 minutes against about 45, and its slew ECO about
35. The top reached its final database at 16:45, and the build was stopped
during the top's own judgement for lack of time. The
build's make target therefore did not finish, no ``--release`` run was
made, and this build signs nothing off.

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cwl_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

From each level's sign-off report (``build/signoff/LEVEL/report.json``).
Every figure of the two partitions that release 1.2 recorded is the same
here, except the timed endpoints, which now include ``scan_en`` and the
registers behind clock gates in mode ``scan``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
   * - Setup, SS (ps)
     - +9.3
     - +6.8
   * - Hold, worst corner (ps)
     - +16.8 (FF)
     - +11.6 (FF)
   * - Setup, mode ``scan``, SS (ns)
     - 5.437
     - 5.311
   * - Hold, mode ``scan``, worst corner (ps)
     - +16.8 (FF)
     - +11.6 (FF)
   * - Clock slew, TT (ps, at most 60)
     - 21.6
     - 37.5
   * - Port skew, SS, mode ``func`` (ps, at most 44.4)
     - 17.4
     - 31.9
   * - Static IR drop (%)
     - 0.52
     - 1.00
   * - Power, workload (mW)
     - 23.9
     - 83.6
   * - Cells after synthesis
     - 11,949
     - 33,553
   * - Timed endpoints (release 1.2)
     - 5,886 (4,806)
     - 23,174 (19,168)

Each partition now counts one exception where release 1.2 counted two,
since mode ``scan`` no longer holds ``scan_en`` by case analysis.

In mode ``scan`` every register is a port register, since ``scan_en``
reaches each one. The lane's port skew there is 17.4 ps over 1,075
registers and the gather's 44.4 ps over 3,950, against a limit of 500 ps.

Every level's bench, gate-level runs and mutants passed in the same run,
with the new ``scan_mid`` test after ``reset_mid``.

The top
-------

On the top's final database of this build, runs with their own ``--out``:

.. code-block:: text

   signoff run signoff/cwl_top.toml --only corners,parasitics,slack,constrained,clocks -j 2
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  slack        30 of 30 items passed, 194 s
   PASS  corners      11 of 11 items passed, 194 s
   PASS  constrained  19 of 19 items passed, 469 s
   PASS  clocks       10 of 10 items passed, 469 s
   figures: period_ns=0.888 setup_slack_ns=0.041934 hold_slack_ns=0.002885 timed_endpoints=22710

Setup +41.9 ps, hold +2.9 ps at SS and +5.2 ps at FF, as in release 1.2.
Flat timing of the three final netlists with their SPEFs met setup at SS
and hold at SS and FF in both modes (``scan_mode_timing.rst``). Not run on
this build: the top's bench, mutants, gate-level, equivalence, layout,
DRC, LVS, IR and levels checks, the floorplan, scan and Vt check, the scan
shift simulation, the four-state check, the flat timing script's bad
inputs and the hand-off views.

The top's judgement in the build had reached its crossings check before
the stop, and that check failed in mode ``scan``:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 238 s
           fail unlisted/scan: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.first_stage (clk).

With ``scan_en`` free in mode ``scan``, the path from ``rst_n`` into the
synchronizer's first stage exists in that mode too, and the top's reset
crossing was listed for mode ``func`` only. The entry in
``signoff/cwl_top.toml`` now names both modes; ``--only crossings`` with
it on the same database passed (5 of 5 items). A build of 2e40526 can
therefore not pass at the top; the next build must be of the commit that
carries the entry.
