Scan shift: assertions, scan-mode timing and hold at SS across the levels
==========================================================================

Three weaknesses of the checks around scan shift were mended in commits
d2b3491 to 2e40526. None changes a netlist: the gather's synthesized
netlist of d2b3491 equals that of 651d960 but for source paths, and the
flow's own mode (``flow``) reads the same constraints as before.

Assertions during a shift
-------------------------

Every assertion in the RTL was disabled by reset alone. With ``scan_en``
high every clock gate is open through its test enable, so the window
merge's row buffers load at every shift edge and its head check fails,
although a shift is a legal mode and a reset follows it. Each assertion is
now disabled by ``reset || scan_en``; the bank takes ``scan_en`` for its
read-select check.

The bench's new test ``scan_mid`` (run after ``reset_mid`` in one
simulation, ``+then=scan_mid``, since sign-off takes at most twelve runs)
offers 20 queries back to back, stops the clock with 104 beats still
outstanding, shifts 300 cycles at 10 ns with random ``scan_in`` and the
assertions on, resets the engine and checks the traffic that follows.
``signoff run signoff/cwl_top.toml --only lock,design,bench``, on the RTL
of 651d960 with the new bench:

.. code-block:: text

   scan_mid: scan entry at edge 4324, 16 of 20 queries taken, 104 beats outstanding
   [4266000] %Error: cwl_window_merge.sv:170: Assertion failed in cwl_tb.dut.u_window_merge.g_check[1]: 'assert' failed.
   FAIL  bench        14 of 15 items passed, 116 s

and on d2b3491, at every level (the gather's and the lane's benches run
through the top):

.. code-block:: text

   scan_mid: out of reset after the shift at edge 4332, 23 windows cleared, 4 queries waiting
   scan_mid: 154 queries, 1 configuration packets, 1185 beats checked, 131 windows done, 23 windows cleared by reset, 5180 fills, 4 resets, 5887 edges
   PASS  bench        15 of 15 items passed, 116 s

The bench keeps its window checks and the assertions off from the fall of
``scan_en`` until the reset has acted, as at power-up, since the shift
leaves every register in an arbitrary state. Sign-off's ``gatesim`` in the
build of 2e40526 (``signoff_2e40526.rst``) ran the test on the lane's and
the gather's synthesized and final netlists, from three random starts and
from all ones, and each run passed.

Scan-mode timing
----------------

Mode ``scan`` held ``scan_en`` at 1 by case analysis at every level and in
the hand-off scan SDCs. ``scan_en`` into the SE pins and the clock gates'
test enables was then a constant in both sign-off modes, so no sign-off
mode timed it at any level. The three SDCs now hold ``scan_en`` only in
mode ``func``, and mode ``scan`` times it under its 40% input budget.

Sign-off on the same routed levels, with the constraints of 651d960 (a
run with ``--only corners,parasitics,slack,constrained`` and its own
``--out``) and with those of 2e40526 (the build's own judgement for the
partitions, and a run with ``--only corners,parasitics,slack,constrained,clocks``
for the top, whose judgement the build did not reach). Every
functional-mode figure is the same in both:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwl_lane``, 651d960
     - ``cwl_lane``, 2e40526
     - ``cwl_gather``, 651d960
     - ``cwl_gather``, 2e40526
   * - Timed endpoints, both modes
     - 4,806
     - 5,886
     - 19,168
     - 23,174
   * - Setup, scan, SS (ns, registers and outputs)
     - 5.732
     - 5.437
     - 5.442
     - 5.311
   * - Setup, scan, FF (ns, registers and outputs)
     - 5.859
     - 5.644
     - 5.651
     - 5.551
   * - Hold, scan, SS (ps)
     - +40.1
     - +36.8
     - +19.4
     - +19.4
   * - Hold, scan, FF (ps)
     - +16.8
     - +16.8
     - +11.6
     - +11.6

With the constraints of 651d960 every worst scan-mode setup path started at
a data port or a register. With those of 2e40526 the worst setup path of
each partition starts at ``scan_en``, into a clock gate's test enable or a
scan flop's SE pin:

.. code-block:: text

   cwl_lane   setup/scan/SS  5.4371 ns  scan_en to u_sender.u_row_gate.u_icg/SE
   cwl_lane   hold/scan/SS   0.036828 ns  scan_en to u_vertical.differences[26]$_DFF_P_/SE
   cwl_gather setup/scan/SS  5.3107 ns  scan_en to gen_return[0].u_return_path.u_read_gate.u_icg/SE
   cwl_gather setup/scan/FF  5.5506 ns  scan_en to u_fill_ingress.u_fifo.g_entry[0].stored[111]$_DFF_P_/SE

At the top, the timed endpoints rose from 18,662 to 22,710, and every slack
figure stayed: setup in mode ``scan`` +344.3 ps at SS (``rst_n`` into the
reset synchronizer's bound), hold +2.9 ps at SS (the scan hop from
``u_query_unit.credits[0]`` into ``req_valid``'s SI) and +5.2 ps at FF, in
both modes. The top's clocks check passed with the new scan mode.

The worst scan-mode hold paths of the gather, and the lane's at FF, are
shift hops and an SRAM write enable, as before. The flow's own mode has
always left ``scan_en`` free, so its repair covered these paths already.

Hand-off scan constraints
-------------------------

The hand-off scan SDCs follow from the three SDCs, so those of release 1.2
held ``scan_en`` at 1 too. Both sets were written by
``scripts/handoff_sdc.tcl`` from the final databases and SPEFs of the
build of 2e40526 (the routed levels of release 1.2), once with the
constraints of 651d960 and once with those of 2e40526, each into a folder
of its own, and each read back by ``scripts/check_handoff_sdc.py --modes
scan`` in plain OpenSTA. The worst slacks are those that the writing
session printed (``handoff: scan CORNER max|min worst slack``); the
unconstrained endpoints are ``check_setup -unconstrained_endpoints`` at WC
in a session of their own, counted by kind.

.. list-table::
   :header-rows: 1

   * - Hand-off scan SDC
     - ``cwl_lane``, 651d960
     - ``cwl_lane``, 2e40526
     - ``cwl_gather``, 651d960
     - ``cwl_gather``, 2e40526
     - ``cwl_top``, 651d960
     - ``cwl_top``, 2e40526
   * - Setup, WC (ps)
     - 5,718.05
     - 5,436.26
     - 5,438.16
     - 5,309.08
     - 344.28
     - 344.28
   * - Setup, BC (ps)
     - 5,849.89
     - 5,643.35
     - 5,652.88
     - 5,552.45
     - 371.25
     - 371.25
   * - Hold, WC (ps)
     - +49.43
     - +35.91
     - +43.22
     - +19.44
     - +2.88
     - +2.88
   * - Hold, BC (ps)
     - +19.54
     - +16.84
     - +11.61
     - +11.61
     - +6.09
     - +5.18
   * - Unconstrained endpoints
     - 1,580
     - 0
     - 4,411
     - 0
     - 3,625
     - 0
   * - Check verdict
     - FAIL
     - passed
     - FAIL
     - passed
     - FAIL
     - passed

With ``scan_en`` held, the unconstrained endpoints were the SI pins of
registers behind clock gates (lane 866, gather 2,616, top 3,377), D pins
(591, 352 and 121), the SRAMs' write data pins in the gather (1,024), the
gather's request data pins at the top (119), and the output ports that such
registers drive (123, 419 and 8). The check's verdict lines:

.. code-block:: text

   sdc check: FAIL check_setup reports 1580 unconstrained endpoint      (cwl_lane, 651d960)
   sdc check: FAIL check_setup reports 4411 unconstrained endpoint      (cwl_gather, 651d960)
   sdc check: FAIL check_setup reports 3625 unconstrained endpoint      (cwl_top, 651d960)
   sdc check: every hand-off SDC reads cleanly and times as the project's constraints do   (2e40526)

Release 1.2's hand-off check passed these SDCs only because, on finding
unconstrained endpoints, it freed every port held at 1 and ran
``check_setup`` again; commit e6ede12 removed that step.

Flat timing
-----------

Flat timing ran setup at SS and hold at FF only, and the top's sign-off
times the partitions by views that carry late arcs only, so the crossings
between the levels had no hold check at SS with true early delays.
``scripts/flat_timing.py`` now runs hold at SS as well, in both modes, each
session in its own folder.

``python3 scripts/flat_timing.py --jobs 4`` with its own ``--out`` on the
final netlists and SPEFs of the build of 2e40526 (the same files that the
build's own flat timing step would read), before the build was stopped:

.. code-block:: text

   mode  corner  check  worst_slack_ps  violations  endpoint
   func  WC      setup  7.1             0           u_gather/u_scheduler.bank_rows[105]$_SDFF_PP0_/D
   func  WC      hold   2.9             0           u_query_unit.req_valid$_SDFF_PP0_/SI
   func  BC      hold   5.2             0           u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[18]$_DFF_P_/D
   scan  WC      setup  344.3           0           u_reset_sync.first_stage$_DFF_P_/D
   scan  WC      hold   2.9             0           u_query_unit.req_valid$_SDFF_PP0_/SI
   scan  BC      hold   5.2             0           u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[18]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - Release 1.2 (b382b4c)
     - 2e40526
   * - Setup, SS, both modes
     - +7.1, +344.3 (scan)
     - +7.1, +344.3 (scan)
   * - Hold, SS, both modes
     - not run
     - +2.9
   * - Hold, FF, both modes
     - +5.2
     - +5.2

Hold at SS is met in both modes. Its worst path is the top's own scan hop
inside the query unit, the same path and slack as the top's own sign-off;
every crossing between the levels holds by 20.5 ps or more at SS (the
outputs of ``u_lane0``). The verdict line read
``Verdict: met``. The bad-input runs (``--bad-input``) were not repeated
on this build; the session checks are unchanged apart from their list.

Sign-off of the result
----------------------

One ``make -j2 NUM_CORES=7 signoff`` from a clean checkout of 523fe21,
which carries all three mends and the top's reset crossing entry for both
modes, gave SIGNOFF PASS at every level, and ``signoff run --release``
passed at each level (``signoff_523fe21.rst``, release 1.3). In that
build the top's judgement passed its crossings check in mode ``scan``, its
scan-mode figures equal those above, flat timing met setup at SS and hold
at SS and FF in both modes with the figures above, every bad input of the
flat timing script stopped it, and the hand-off scan SDCs, equal to the
"2e40526" column of the hand-off table above, passed their check.
