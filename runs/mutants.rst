Mutants
=======

``make bench-LEVEL`` runs ``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants`` at each level. The first draw, against the eleven
runs of the bench, passed the bars at every level but left 14 survivors:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors
     - Kind
   * - ``cwl_top``
     - 3
     - request credit stuck at 1, a bank read enable, the reorder tag wrap
   * - ``cwl_gather``
     - 6
     - four in the scheduler's next-state logic, the ingress ready constant,
       a clock gate's test enable
   * - ``cwl_lane``
     - 4
     - the reorder memory's bypass and hold paths, the reset of a read flag

Cause: almost all of them change only when something happens (the order of
grants, whether a row takes the bypass, ready one cycle later), while the
bench checked the data and only the worst latency against 30 cycles.

Fix: the model writes a fixed stream of 160 packets with the edge of every
acceptance and every beat (``tests/cases/timing_*.hex``), and the new
``timing`` run compares them exactly. To agree edge for edge, the model took
over four documented behaviours of the RTL: the three read paths of the
reorder memory, the tag release into the output buffer, the ingress skid
buffer and the registered send decisions of the credit senders. The
``latency`` run now also requires 26 edges for a lone centred query.

After the change (commit of this record, ``make bench-LEVEL``, 6 min 19 s for
the three levels at 4 threads):

.. code-block:: text

   cwl_lane    PASS mutants, 71 s   survivor: cwl_reorder.sv:171 read_pending reset lost
   cwl_gather  PASS mutants, 86 s   survivor: cwl_clock_gate.sv:10 test_enable inverted
   cwl_top     PASS mutants, 216 s  survivor: cwl_gather.sv:144 level_read_request[1] stuck at 1

The three that remain cannot be seen at the top's ports:

- ``read_pending`` without its reset: by the second edge of reset the lane's
  valid and present bits are clear, so the flag reloads to 0 anyway, and
  every level gets at least two edges of reset.
- A clock gate's test enable inverted: with ``scan_en`` low the gate then
  passes every edge, which costs power and changes no value.
- ``level_read_request[1]`` stuck at 1: ``grant_bank`` of level 1 is set
  without a real read only in the cycle after reset rises, when the SRAM
  enables are still held and the fill buffer is empty, so only an idle SRAM's
  address pins move.

These are listed as weaknesses of the bench, not proved equivalences.

Mutants after the bench's random-start fix
------------------------------------------

The full sign-off runs of the routed levels drew the mutants again with the
bench that starts its clock low and holds the design's assertions off until
the first reset ends. The bars were met, with one new survivor at each of
the lane and the top, both in the reorder memory's ``written_valid``:

.. code-block:: text

   cwl_lane  all 100 % (30 of 30), control 90 % (18 of 20)
             survivor 93: rtl/cwl_reorder.sv:171: reset_n_sampled stuck at 1 in 'read_pending <= 1'b0;'
             survivor 98: rtl/cwl_reorder.sv:99: arrival_valid stuck at 1 in 'written_valid <= 1'b0;'
   cwl_top   all 96.7 % (29 of 30), control 95 % (19 of 20)
             survivor 22: rtl/cwl_gather.sv:144: u_gather.level_read_request[1] stuck at 1
             survivor 93: rtl/cwl_reorder.sv:97: u_lane1.u_reorder.written_valid stuck at 1

The ``written_valid`` survivors were not analysed in this pass and are
listed as a weakness of the bench. A test that holds back a row write while
the reorder memory is read at the same address is the likely one to catch
them; it has not been written.

Reset sweep
-----------

Both ``written_valid`` survivors act only across a reset. The reorder memory's
holding register (``written_tag``, ``written_index``, ``written_payload``)
has no reset, so it keeps the last row that reached the lane. Mutant 98 of
the lane sets ``written_valid`` in every cycle after reset, and mutant 93 of
the top holds it high in ``u_lane1`` at all times. The first read after a
reset then compares the read pointer, row 0 of tag 0, with that old row. When
the old row is row 0 of tag 0, the lane passes it on as row 0 of the first
query after the reset. That window's row 0 is wrong, and the real row's
present bit stays set for the next use of tag 0. Outside reset the holding
register always holds the newest row, so the mutants can only take a row from
it one cycle early after a stall, and no run shows that at a port.

The old ``reset_min`` never reached that state. Its first phase timed the
reset from a query with tag 0, but at an offset of 0, before any row had
reached the lanes. Every later phase timed it from a query with tag 1 or
later, because the query offered through the previous reset had taken tag 0.
The mutant runs start from all ones, so before the first reset the holding
register names tag 7 row 15.

``reset_min`` now resets the idle engine before each phase, so the phase's
centred query takes tag 0. It then starts a reset at each edge from three
edges before that query transfers to 30 edges after it, with ``rst_n`` low
for four edges and, in every second phase, for two (see the plan,
Verification). At an offset of 6 the last row in every lane is row 0 of tag
0, and the query offered through the reset takes tag 0 again. The testbench
keeps offering packets through the first edges of each reset, and it checks
that a query and a fill of new data, offered during the reset, transfer at
the first edge at which the ports are back. A second query reads the filled
row. The run now takes 6,134 edges instead of 2,393, and 0.18 to 0.35 s of
simulation instead of 0.05 to 0.11 s (Verilator's wall time in the bench logs
of the three levels), out of 2.0 to 3.0 s for all twelve runs.

Runs: ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants -j
3``, before on commit e256c85 and after on commit bed91ed of the testbench,
with the RTL at the freeze. The lock check had no lock to compare with (N/A)
and the bench passed 15 of 15 items at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Caught by
   * - ``cwl_lane``
     - all
     - 30 of 30
     - 30 of 30
     -
   * - ``cwl_lane``
     - control
     - 18 of 20, survivors 93 and 98
     - 19 of 20, survivor 93
     - 98 by ``reset_min``
   * - ``cwl_gather``
     - all
     - 29 of 30, survivor 3
     - 29 of 30, survivor 3
     -
   * - ``cwl_gather``
     - control
     - 20 of 20
     - 20 of 20
     -
   * - ``cwl_top``
     - all
     - 29 of 30, survivor 22
     - 29 of 30, survivor 22
     -
   * - ``cwl_top``
     - control
     - 19 of 20, survivor 93
     - 20 of 20
     - 93 by ``reset_min``

.. code-block:: text

   cwl_lane    PASS mutants, 91 s   note: survivor 93 (control): rtl/cwl_reorder.sv:171: reset_n_sampled stuck at 1 in 'read_pending <= 1'b0;'
   cwl_gather  PASS mutants, 116 s  note: survivor 3 (all): rtl/cwl_clock_gate.sv:10: ... test_enable inverted at pin SE of gen_return[1].u_return_path.u_return_gate.u_icg
   cwl_top     PASS mutants, 243 s  note: survivor 22 (all): rtl/cwl_gather.sv:144: u_gather.level_read_request[1] stuck at 1

The three survivors that remain change nothing at the top's ports, and they
stay listed as survivors:

- Lane 93, ``read_pending`` without its reset. At the first edge of reset the
  present bits, the read pointer and the vertical stage's ``window_valid``
  are cleared, so in the next cycle ``advance`` is high and no read is
  issued, and the second edge of reset loads ``read_pending`` with 0 as the
  reset would. The only other difference is that ``row_load`` may be high in
  that cycle. It loads the horizontal stage's tap registers, which have no
  reset, while ``taps_valid`` is held at 0, and every later edge that sets
  ``taps_valid`` loads them again. Every level gets at least two edges of
  reset (see the interface, Reset), so the mutant is equivalent at the
  lane's ports under legal resets. Only a reset of one edge at the lane
  would show it, which no legal input gives. The first step of this
  argument is checked formally below.
- Gather 3, the test enable of level 1's return register gate inverted. With
  ``scan_en`` low the gate then passes every edge, so ``ret1_data`` takes the
  extraction output also while ``ret1_valid`` is low. ``ret_data`` carries
  a row only in a cycle with ``ret_valid`` (see the interface, Returned
  row), and the lane uses it only then, because its register file writes,
  its holding register loads and its bypass compares only while the
  registered ``ret_valid`` is high. No port of the top changes, and a
  testbench that drives the top cannot see the gather's ports.
- Top 22, ``level_read_request[1]`` stuck at 1. ``grant_bank`` is a register
  without reset, and the scheduler asserts that no zero row picks a bank,
  so ``grant_bank`` is set without a read only in the cycle after the
  scheduler's first edge of reset. The bank's ``sram_enable`` register is
  held at 0 by the second edge of reset and the fill path is in reset, so
  only the address register and the half select of an idle bank move, and
  both are loaded again before the next read. This is the case that
  sign-off sets aside as RAM pins that change while idle, but at the top its
  analysis does not finish.

Formal check of the read flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a scratch copy of the lane (not committed), the reset of ``read_pending``
was removed as in mutant 93, and two flags record whether the last edge and
the edge before it were edges of reset. The copy asserts that after one edge
of reset the present bits and the read pointer are clear and
``window_valid`` is low, and that after two edges ``read_pending`` is low.
The clock gates' outputs are left free, which allows every behaviour of the
gated registers. SymbiYosys (``smtbmc yices``, depth 10, ``multiclock on``)
proves all three assertions by k-induction in 17 s:

.. code-block:: text

   engine_0 (smtbmc yices) returned pass for basecase
   engine_0 (smtbmc yices) returned pass for induction
   successful proof by k-induction.

With the last assertion weakened to one edge of reset, it finds a
counterexample at step 1, which is the one-edge reset at the lane that the
interface rules out.

Faulty copies
~~~~~~~~~~~~~

To show that the sweep has teeth beyond the mutant draw, four faults were
planted in scratch copies of the RTL in the build folder (not committed), and
the testbench was built on each with the sign-off's Verilator options and run
from all ones (``+verilator+rand+reset+1``).

.. list-table::
   :header-rows: 1

   * - Fault
     - ``reset_min``
     - Other runs
   * - Reorder memory, ``written_valid <= 1'b1`` outside reset (as mutant 98)
     - fails in the four-edge phase at offset 6, edge 2,079, query 73 row 0
     - ``reset_mid`` and ``random`` pass
   * - Return path, ``read_valid`` and ``ret_valid`` without reset, so that
       the read pipeline needs three edges of reset
     - fails in the two-edge phase at offset 4, edge 1,905, query 61 row 0.
       Passes when every phase holds ``rst_n`` for four edges
     - ``reset_mid`` and ``random`` pass
   * - Fill ingress drops a fill that transfers at the first edge after
       reset
     - fails at edge 1,101, the second query reads the old crop row
     - ``reset_mid`` and ``random`` fail
   * - Query ingress drops a packet that transfers at the first edge after
       reset
     - fails at edge 1,089, a beat of the next query arrives in its place
     - ``reset_mid`` and ``random`` fail

On commit bed91ed the bench targets of CI (``make -f tests.mk
model-selftest bench-cwl_lane bench-cwl_gather bench-cwl_top
SIGNOFF_CORES=3``) also pass, with the same survivors and 100% line and
branch coverage at every level, and ``tests/xcheck/run_xcheck.sh`` passes
(``no unknown control output, 9 beats``). The gate-level runs (``gatesim``)
were not run, because they need the synthesized and final netlists.

Gather mutants after the bank mapping change
--------------------------------------------

On commit 3d6307f, ``signoff run signoff/cwl_gather.toml --only
design,bench,mutants -j 5`` failed its mutants check: 23 of 30 caught
(76.7% against at least 85%). Five of the seven survivors lay in the
scheduler's row-order table of that commit, in the ``first_below`` and
``next_below`` terms that order two banks' rows for the ``prefer`` update.
Lengthening the cycle-exact ``timing`` stream with one-slot pans and
scattered queries (commit 0e20c03) and with twelve lone near-edge queries
(3d6307f) caught none of them. In all three runs the equivalence proofs
were stopped by the memory limit (``yosys exited with -9``) while a
sign-off build ran beside them.

The row order was then rewritten as a table bit for each pair of row
indices (commits 9d60ab3 and 50a0ce1, ``bank_mapping.rst``). On 50a0ce1
the same check passed with 28 of 30 and two survivors, one of them an
inverted bit of the order table in the last chain position. That bit
decides only when all four window entries are busy, which no part of the
stream reached. Commit 7c720c3 adds eight centred queries after the burst
from idle, which fill every entry; the mutant then fails the ``timing`` run
at edge 2197 (beat 909 at edge 1135 against the model's 1133).

On commit 35ae781 (``--only design,bench,mutants,coverage -j 4``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 184 s
           note: survivor 3 (all): rtl/cwl_clock_gate.sv:10: u_fill_ingress.u_fifo.g_entry[0].u_gate.test_enable inverted at pin SE of gen_return[1].u_return_path.u_return_gate.u_icg

That is 29 of 30 in the first draw and every one of the 21 control
mutants (one proved equivalent and replaced). The survivor forces the
return register of lane 1's return path to load every cycle, so the
gather's ``ret1_data`` changes while ``ret1_valid`` is low. Only the
gather's own ports show it, and the bench tests the gather through the
top, where the lane reads the bus only when it is valid. A bench check
that reached the gather's ports from the top caught it (30 of 30), but the
sign-off tool rejects a bench that reaches inside the design, so it is not
kept. A bench of the gather alone would catch it and has not been written.
The lane and the top also pass on 35ae781 (lane survivor 93, the reset of a
read flag, and top survivor 23, a bank read enable, as before), and so does
the four-state reset check (``XCHECK PASS``).
