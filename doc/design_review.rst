Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their ``+test=`` argument, and model
runs by the subcommand of ``model/cwl_model.py``. The state column says
whether the finding is open or closed, and by which run. Every bench run
named there passed in the full sign-off runs of all three levels (the lane's
third route and the gather's second route on the working tree of commit
b75376c, the top's first route at commit c2942f9), on the RTL and on the
final netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR1
     - With bank = row mod 4 at every level, a query at its own crop anchor
       reads rows 4 to 13 at all levels, so banks 0 and 1 get 12 reads and
       no allocator does better than 12 cycles per query.
     - serious
     - Skew the bank by level, and by slot (DR9): bank =
       (row + level + slot) mod 4 up to release 1.1, then the mapping of
       DR12, for reads and fills alike.
     - Bench ``workload`` (centred and random mix); model ``rates``
       (centred and random separately).
     - closed by bench ``workload`` at 10.06 cycles and model ``rates``
       at 10.00 (centred) and 10.01 (random)
   * - DR2
     - Zero rows granted only when their level has no bank grant come last,
       and a level free to pick any bank returns rows out of order; first
       rows -1, 1, 2, 3 put the last beat at cycle 34.
     - serious
     - Within a level the head row (lowest pending row of the oldest entry)
       has priority, and a zero row is granted without a bank when it is the
       head row.
     - Bench ``latency`` (windows partly outside at every side); model
       ``latency`` for every first row and column from -10 to 16.
     - closed by bench ``latency`` at 26 cycles and model ``latency`` at
       28 cycles or less over every first row and column
   * - DR3
     - Valid/ready between levels with registered inputs sees ready a cycle
       late, so a row is taken twice or the rate halves.
     - serious
     - ``fwd_query``, ``req`` and ``row`` use valid with credits, with
       four-entry receivers. The query port keeps valid/ready behind a
       two-entry skid buffer, and the fill port behind the fill buffer.
     - Bench ``backpressure`` (random ``window_ready``, no lost or repeated
       beat).
     - closed by bench ``backpressure``
   * - DR4
     - A 6-bit crop-relative position wraps, so flow +60.0 reads real taps
       where zeros belong, and P = pixel + flow needs 22 bits.
     - serious
     - P is 22-bit signed, and the first row and column saturate to
       -10 to 16.
     - Bench ``extreme`` against the model's vectors (pixel 0 and 4095,
       extreme flow, shift 7).
     - closed by bench ``extreme``, every beat equal to the model's
   * - DR5
     - A clock-gated register whose enable is low during reset keeps its
       value, so a configuration survives reset and is unknown at power-up.
     - serious
     - Every gated group with a reset value has the reset in its gate
       enable.
     - Bench ``reset_mid`` (reset after a configuration change, then a
       query with no new configuration); four-state Icarus simulation;
       gate-level runs of the bench from random register states.
     - closed by bench ``reset_mid``, the four-state check on the RTL of
       commit c669bc0 and 24 of 24 gate-level runs at every level. Two
       surviving mutants that remove the reset of the lane's reorder flags
       remain a bench weakness (:doc:`../runs/mutants`).
   * - DR6
     - The request register and the window entry write cannot share a cycle
       under the registered-input rule, so the latency table was one cycle
       short.
     - minor
     - Table corrected to 26 cycles, a margin of 4.
     - Bench ``latency`` (FIGURE window_latency_cycles).
     - closed by bench ``latency`` at 26 cycles
   * - DR7
     - Window depths beyond about 4.5 never fill, because the reorder memory
       holds 6 tags, and at depth 2 the rate is about 12 cycles, so choosing
       the depth for size alone adds idle entries.
     - minor
     - The depth is chosen nearest the planned size among the values whose
       modelled rate meets 11 cycles on both workloads.
     - Model ``rates`` for depths 2 to 6, recorded with the first synthesis.
     - closed by model ``rates`` at the first synthesis (commit c669bc0),
       depth 4 kept (:doc:`../runs/first_synthesis`)
   * - DR8
     - One lane budget taken from the far positions misses hold at the near
       lanes, whose return wires are short.
     - minor
     - Each lane port's maximum delay comes from its farthest copy and its
       minimum from its nearest.
     - Flat timing at SS and FF of the routed levels with each lane by its
       instance, and the port-slack record (``runs/flat_timing.rst``).
     - closed by the flat timing of commit c2942f9, with 25.4 ps or more
       of hold slack at FF and 279.1 ps or more of setup slack at SS on
       every lane port, and again after budget revision 1 by the release
       build's flat timing, with 10.9 ps or more of hold and 279.0 ps or
       more of setup on every lane port (:doc:`../runs/budget_revision`);
       open again with the build of commit 482910c, whose flat timing
       missed hold by 1.2 ps at FF on 10 row outputs of lane 3, the lane
       nearest the window merge (:doc:`../runs/signoff_482910c`), because
       the lanes' views carry late arcs only; closed again by the sign-off
       build of commit 257c86e, whose top flow reads the lanes' arcs early
       (:doc:`../runs/top_merge_hold`), with 2.6 ps or more of hold at FF
       on every lane output in flat timing in both modes
       (:doc:`../runs/signoff_257c86e`), and by the sign-off build of
       commit 73db046 with 4.6 ps or more (:doc:`../runs/signoff_73db046`)
   * - DR9
     - A steady pan puts every query 2 pixels below its anchor, so with
       (row + level) mod 4 every level has three rows in bank 3 and each
       query takes 12 cycles.
     - serious
     - The slot joins the skew. Consecutive queries of different slots then
       load different banks. A long run of one slot with one displacement
       needed up to 12 cycles with (row + level + slot) mod 4, and the
       mapping changed after release 1.1 (DR12).
     - Bench ``pan`` (slots in rotation, then one slot); model ``sweep``.
     - closed: model ``sweep`` 11.00 cycles at depths 4 and 2, bench
       ``pan`` 11.00 at commit 35ae781 (:doc:`../runs/bank_mapping`), and in
       release 1.2, whose sign-off build of b382b4c passed at every level
       with ``pan_one_slot_interval_cycles`` 11.0 in every level's bench
       (:doc:`../runs/signoff_b382b4c`)
   * - DR10
     - The DMA may refill a slot while an accepted query of that slot waits,
       and a buffered fill may be overtaken by a later query of its slot.
     - serious
     - A slot may be refilled only after the last beat of its last query. The
       gather holds a request out of the window while a fill for its slot is
       buffered.
     - Bench ``fill_read`` (fill then immediate query of the slot).
     - closed by bench ``fill_read``
   * - DR11
     - Two window entries can finish in one cycle while a one-bit credit
       reports one, so the top loses window space and finally hangs.
     - serious
     - The request credit counts entries of the gather's request buffer,
       which feeds the window at most one request a cycle.
     - Bench ``credits`` (entries finishing together at many phases, then a
       long burst).
     - closed by bench ``credits``
   * - DR12
     - Level offsets 0, 2, 0, 2 keep 11 rows a bank only at crop centre 8;
       centre 4, anchor row 0 mod 8 and +6 pixels give bank loads 8, 10,
       12, 10.
     - serious
     - The model sweeps every crop centre, run of consecutive shifts,
       displacement and anchor row, and bounds rows per bank over every
       shift setting; the mapping is chosen by it.
     - Model ``sweep`` and ``search``; bench ``pan`` on the sweep's worst
       patterns.
     - closed: the chosen mapping gives 11.00 cycles on every pan and 11
       rows a bank or fewer at all 4,096 shift settings
       (:doc:`../runs/bank_mapping`); bench ``pan`` 11.00
   * - DR13
     - Offsets shared between levels make three-way level collisions that
       the allocator cannot resolve: about 11.7 cycles a query.
     - serious
     - The allocator rule stays; only mappings whose pans the present
       allocator serves at 11.0 are accepted, at depths 4 and 2. The
       scheduler's loop is checked by a synthesis of it alone at SS and by
       the gather's build.
     - Model ``sweep`` at depths 4 and 2; scheduler synthesis; the gather's
       sign-off.
     - closed: the model shows the row-group mapping at 12.00 with 11 rows
       a bank, and the chosen one at 11.00. The scheduler synthesis
       (``scripts/scheduler_depth.sh``) gives the loop 10 levels against
       13, so no deeper, but 526 ps against 448 ps, which fails the
       script's own delay line. The gather's sign-off build of b382b4c
       (release 1.2) meets setup at +6.8 ps (release 1.1: +8.5 ps), on a
       request buffer to scheduler path
       (:doc:`../runs/signoff_b382b4c`)
   * - DR14
     - With two levels on one offset, a centred lone query conflicts with
       itself and ends at cycle 27 or later.
     - minor
     - The chosen mapping gives every level its own offset (0, 2, 1, 3), so
       the centred query stays conflict-free at 26 cycles.
     - Model ``sweep`` (every first row -10 to 16 at all levels) and
       ``latency``; bench ``latency``.
     - closed: conflict-free lone queries at 26 (margin 4), the latency
       table at 32 over the four level pointer phases (its queries meet in
       a bank); bench ``latency`` 26
   * - DR15
     - The plan stated the bank mapping in three places with a stale
       formula.
     - minor
     - The mapping is stated once, in the plan's Banks step, and the RTL
       takes it from one package (``bank_of`` in ``cwl_bank_pkg``), which
       the model writes (``python3 model/cwl_model.py bankpkg``) and its
       selftest holds current.
     - Bench ``timing`` against the model's edges; every bench run.
     - closed by bench ``timing`` at commit 8718836
   * - DR16
     - Changing a released block leaves the head unable to build the
       release.
     - minor
     - Each release is named by its commit and rebuilt from it; the change
       is a new release built by the same scripts.
     - README and :doc:`integration` (Handover note).
     - closed: release 1.2 was built from b382b4c by the same scripts,
       with the tree stage and route ECO fixes that the failed builds of
       35ae781 and 53cc4fe called for, and signed off
       (:doc:`../runs/signoff_b382b4c`); release 1.3 was built from
       523fe21 the same way and signed off, with every stage's database
       equal to that of another build of the same flow inputs but the
       partitions' global route (:doc:`../runs/signoff_523fe21`,
       :doc:`../runs/top_repeatability`); README and :doc:`integration`
       name each release by its commit
