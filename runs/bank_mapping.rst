Bank mapping for a steady pan on one slot
=========================================

Release 1.1 (design commit 73db046) missed one requirement: a steady pan of
queries on one slot took 12.00 cycles a query in the model against 11.0. This
record judges bank mappings with the cycle model before any RTL change. The
allocator rule is the present one in every candidate (``doc/plan.rst``,
Scheduler). Figures come from ``python3 model/cwl_model.py sweep MAPPING``,
``rates MAPPING``, ``latency MAPPING`` and ``search`` at commit dbcf819,
with the mappings named as in ``model/bank_mapping.py``.

The sweep runs every steady pan on one slot: crop centres 0 to 15, the
reset shifts and every run of consecutive shifts up to 4 to 7, displacements
from -12 to +12 pixels in quarter-pixel steps, and every anchor row (modulo
8 at the reset shifts, modulo 128 at the largest). These 384,896 pans give
877 distinct sets of first rows, and each set runs as a stream of 1,500
identical queries at depths 4 and 2. The interval is the mean of the
repeating pattern of acceptance gaps after query 500, since a window that is
not a whole number of periods reads a few thousandths high or low. The
sweep also runs every lone query over first rows -10 to 16 at all four levels
(531,441 sets), and bounds the rows a bank serves in one query over all 4,096
shift settings.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 12 16 16

   * - Mapping, bank of row r of level n in slot s (mod 4)
     - Worst pan, depth 4 and 2
     - Worst pattern
     - Bound over 4,096 settings
     - Latency table, centred query
     - Verdict
   * - release 1.1: r + n + s
     - 12.00, 12.00
     - first rows 7, 2, 0, -1 (centre 1, +10.00 px, anchor row 6), bank
       loads 9, 8, 9, 12
     - 12 at 2,988 settings
     - 30, 26
     - before
   * - 1. row group: r + 2(r[2] xor n[0]) + s
     - 12.00, 12.00
     - first rows 6, 2, 0, -1 (centre 1, +9.00 px, anchor row 7), loads
       11, 11, 9, 8: the allocator leaves level 2 three queries behind
     - 12 at 1,648 settings
     - 31, 29
     - fails
   * - 2. row group with level offsets: r + 2(r[2] xor n[0]) + n[1] + s
     - 12.00, 12.00
     - first rows 2, 1, 1, 0 (centre 4, +2.00 px, anchor row 2), loads
       10, 8, 10, 12
     - 12 at 2,988 settings
     - 30, 26
     - fails
   * - 3. group skew: r - r[3:2] + n + s
     - 11.00, 11.00
     - first rows 6, 2, 0, -1 at 11.00
     - 11 at every setting
     - 31, 26
     - fails the latency table
   * - 4. r + r[3:2] + 2n[0] + n[1] + s
     - 11.00, 11.00
     - 11.00 on several sets
     - 12 at 2,144 settings
     - 30, 26
     - passes
   * - 5. r - r[3:2] + 2n[0] + n[1] + s
     - 11.00, 11.00
     - first rows 6, 2, 0, -1 (centre 1, +9.00 px, anchor row 7), loads
       10, 11, 9, 9
     - 11 at every setting
     - 30, 26
     - passes, chosen

Candidate 1 keeps every bank at 11 rows a query at the consecutive shifts,
but the allocator does not find the grants. On first rows 6, 2, 0, -1, banks
0 and 1 each serve 11 rows, and level 2, whose remaining rows all lie in
those banks, loses them to the other levels until it holds the oldest entry
three queries back and the window fills. Its levels 0 and 2 (and 1 and 3)
share offsets, so a centred lone query conflicts with itself and ends at
29 cycles. Candidate 2 gives every level its own offset and so keeps the
centred query at 26, but brings back 12 rows a bank.

Candidates 3 to 5 came from ``search``, which takes every rotation of each
group of four rows, bank = (r[1:0] + a[n] + b[n] r[3:2] + s) mod 4, with
a[0] = 0 (16,384 mappings). Each of them keeps the SRAM address
{s[3:0], n, r[3:2]} unique. The search keeps the 37 whose rows per bank stay
at 11 or fewer over every pan, then runs each through the sweep's pans at
depth 4 and the latency table. Three of the 37 meet both (11.00 cycles and
30 cycles). Of the 37, 16 reach 11.00 on every pan, 5 reach 11.08 to 11.20
and 16 reach 12.00. Candidate 5 is chosen over candidate 4 because its bound is 11 rows at every shift
setting that the configuration allows, not only at consecutive shifts.

Candidate 5 against the acceptance lines
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Line
     - Release 1.1
     - Candidate 5
   * - Worst steady pan on one slot, depth 4 and 2
     - 12.00, 12.00
     - 11.00, 11.00
   * - centred, random, mixed, pan, pan_uniform at depth 4
     - 10.00, 10.01, 10.00, 10.00, 10.02
     - 10.00, 10.00, 10.00, 10.00, 10.00
   * - The same at depth 2
     - 10.00, 10.04, 10.03, 10.00, 10.06
     - 10.00, 10.02, 10.01, 10.00, 10.00
   * - Latency table (level 0 from -10 to 16), worst
     - 30 (margin 0)
     - 30 (margin 0)
   * - Lone queries without a conflict between levels, worst
     - 26 (margin 4)
     - 26 (margin 4)
   * - Lone queries with levels in conflict, worst
     - 32
     - 34
   * - Rows a bank serves, over 4,096 shift settings
     - 12 at 2,988 settings
     - 11 or fewer at every setting

The requirement bounds latency without bank conflicts, and the centred query
is conflict-free under candidate 5 (levels take offsets 0, 2, 1 and 3). The
latency table moves level 0 while levels 1 to 3 stay at row 4, so many of
its queries meet in a bank; its worst stays at 30 cycles. With release 1.1's
mapping the latency command's own sample of independent first rows reached
31 cycles on such a query and the command reported a miss, which no
document listed. It now judges the conflict-free queries against the bound
and reports the others apart.

Loop depth
----------

The allocator's rule does not change. The scheduler's pending state per
entry and level gains the first row's two low bits, and the order of two
banks' rows comes from tables derived from the mapping instead of a
comparison of indices and bank classes. ``scripts/scheduler_depth.sh``
synthesizes the scheduler alone with the gather's synthesis settings (WC
corner, RVT LVT SLVT, ``abc -D 888``), times it at SS with an ideal clock,
no wires and ports at 0 ps, and compares the loop through the window state
of two RTL folders. The old folder is release 1.1's (design commit 73db046).

The first RTL (commit 8718836) looked up each bank's lowest row offset in a
48-entry table (``CLASS_ROWS``) and compared two 4-bit offsets:

.. code-block:: text

   old: 12331 cells, 1484.6 um2
     window   path  448.3 ps, slack  409.8 ps, 13 levels, top[2]$_SDFF_PP0_ -> oldest[44]$_SDFF_PP0_
   new: 18018 cells, 2107.0 um2
     register path  564.4 ps, slack  295.4 ps, 13 levels, bank_base[17]$_DFF_P_ -> prefer[30]$_SDFF_PP0_
   loop levels: old 13, new 13, budget about 20
   loop delay:  old 448.3 ps, new 564.4 ps, allowed up to old + 5 ps
   verdict: FAIL

Its worst path started at an entry's base bank, went through the lookup and
the compare, and ended at the ``prefer`` update. A second version replaced
the compare by one bit of a second table for each pair of row indices,
ANDed with the two banks' lowest-row bits and ORed. It reached 12 levels and
536.4 ps, but its lookups, written as variable indices into the whole
576-bit table, made the netlist that the mutants check simulates grow from
1.7 MB to 189 MB, and Verilator ran out of memory building it. The
present RTL keeps the same order bits but selects each pair's 16 bits
by constant indices in a generate loop, so only the entry's phase and base
index a 16-bit constant. Both tables live in ``rtl/cwl_bank_pkg.sv``, which
``model/bank_package.py`` writes from the model's mapping:

.. code-block:: text

   new: 19520 cells, 2228.4 um2
     register path  526.3 ps, slack  331.9 ps, 10 levels, suffix_rows[26]$_SDFF_PP0_ -> head[13]$_SDFF_PP0_
     window   path: the register path
   loop levels: old 13, new 10, budget about 20
   loop delay:  old 448.3 ps, new 526.3 ps, allowed up to old + 5 ps
   the new loop is more than 5 ps slower than the old one
   verdict: FAIL

The loop is now three cell levels shallower than release 1.1's, so it is no
deeper, which is the acceptance line of the change. The script's own,
stricter delay line still fails, by 78 ps. The worst path now runs from the
suffix rows to the head update, logic that the change did not touch, through
two 5-input RVT ANDs of about 60 ps each. ABC maps toward the flow's
888 ps target, and every path here has more than 330 ps of slack, so it
saves area on them rather than delay. The delay below the target therefore
depends on the rest of the netlist and is no measure of the loop. The
scheduler has 58% more cells than release 1.1's. The synthesis has no
sizing or repair, so the placed gather decides DR13.

Gather builds
-------------

Three sign-off builds of the change were stopped before the gather was
routed. A clean ``make -j2 NUM_CORES=7 signoff`` of commit 8718836 could
not finish in its session, and those of commits 50a0ce1 and 1727b12 were
stopped after the gather's tree stage, once that stage had shown the miss
below. Their
gather stages, against the sign-off build of release 1.1
(``signoff_73db046.rst``), read from the flow's own logs:

.. list-table::
   :header-rows: 1

   * - Gather, flow estimate
     - Release 1.1 (73db046)
     - 8718836
     - 50a0ce1
     - 1727b12
   * - Cells after synthesis
     - 26,376
     - 32,377
     - not read
     - 34,027
   * - Setup after the tree stage's repair (margin 20 ps)
     - +20.6 ps
     - -26.9 ps, 123 endpoints
     - -63.8 ps, 151 endpoints
     - -72.8 ps, 232 endpoints
   * - Setup after global route repair
     - +20.2 ps
     - +2.4 ps, 5 endpoints under the margin
     - not run
     - not run

In both builds the worst endpoints were the enables of the request
buffer's entry clock gates, followed by the scheduler's. The tree stage's
database of 50a0ce1, timed with placement parasitics, gives the path:

.. code-block:: text

   u_request_buffer.u_fifo.read_pointer[0]$_SDFFE_PP0P_/CLK   341.9
   ...read_pointer[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)    397.8   head select
   _31558_/Y (OA21x2_ASAP7_75t_SL)                             539.0   candidate slot bit
   place7943/Y (BUFx24_ASAP7_75t_SL), fanout 6, 24.3 fF        574.6
   place7942/Y (BUFx6f_ASAP7_75t_SL)                           646.4   71.8 ps
   _31599_/Y (XNOR2x2_ASAP7_75t_SL)                            670.8   slot compare
   ...
   u_request_buffer.u_fifo.g_entry[1].u_gate.u_icg/ENA        1007.5
   required (clock gate at 1043.3, setup 75.3 ps)               943.0
   slack                                                        -64.5

Release 1.1's worst path to the same pin started at the input register's
slot bit and met by +26.6 ps. The candidate's slot bits now also feed the
scheduler's bank decode of every level, so the head select drives a large
net before the compare against the buffered fills, which decides whether
the request is admitted and so whether an entry's clock gate opens. The
clock gates are clocked about 190 ps ahead of the registers that launch
the path, and the path has no register to spare.

Commit 1727b12 tried to take the head select and the slot's loads off the
path without changing any cycle: the fill ingress gave a 32-bit mask of the
slots of its buffered fills, and the request buffer looked up every entry's
slot in it. Its build was stopped after the gather's tree stage too, at
-72.8 ps (20 ps margin) and 232 endpoints, still on the request buffer's
clock gate enables. The path now started at the pending fill register
(``write_request``) and ran through the mask, the 32-way lookup, the
candidate select and the admit decision, 16 levels and 600 ps to a pin
whose clock arrives about 200 ps early and which needs 65 ps of setup.
Nothing that waits for the admit decision can reach these pins in time.

Commit 35ae781 therefore takes the admit decision out of the clock gate
enables. The request buffer keeps its own four entries and loads the next
free one with every input, taken at once or not, and the scheduler's lowest
free entry loads any request present. A bypassed or held-back request
leaves its entry free, and a free entry's contents are never read, so no
output changes; the bench with its cycle-exact ``timing`` run passes
unchanged. The fill check compares each entry's slot and the input's with
the six buffered fills, from registers, and then selects the candidate's
result, which now ends only at register data pins. The mask of 1727b12 is
gone, and the shared FIFO is as in release 1.1.

Bench
-----

The ``pan`` run adds six steady pans on one slot on the sweep's worst
patterns, warmed up for 60 queries and measured over 120, since a pan
settles into a pattern of 4 or 8 queries only after up to 45 queries:

.. code-block:: text

   pan: one slot 3, centre 1, displacement 9 px, anchor row 7 mod 8, first rows 6,2,0,-1: 11.00 cycles over 120 queries
   pan: one slot 6, centre 2, displacement 7 px, anchor row 1 mod 8, first rows 5,2,0,-1: 11.00 cycles over 120 queries
   FIGURE pan_one_slot_interval_cycles 11.00

On release 1.1's RTL the same run prints 12.00 on five of the six patterns
and fails (``BENCH FAIL: pan, edge 16332: one-slot pan interval 12.00
exceeds 11.0``). The other runs pass on the new RTL, ``timing`` among them,
whose acceptance and beat edges come from the model with the new mapping.
