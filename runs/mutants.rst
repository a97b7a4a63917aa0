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
