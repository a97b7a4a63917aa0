Integration notes
=================

The engine is delivered as one hard block, ``cwl_top``, of 361.80 um by
180.90 um in ASAP7. It takes queries and crop rows on its west edge and
returns windows on its east edge, and its clock, reset, scan enable and scan
outputs enter on the north edge. Inside it the gather partition
``u_gather`` runs full height along the west side and the four lanes
``u_lane0`` to ``u_lane3`` stand 2 x 2 to its east. The engine has one
clock, ``clk``, at 888 ps in mission mode and 10 ns in scan shift. The
formats and handshakes of the ports are in :doc:`interface`, and the design
itself in :doc:`plan`.

The handover note at the end names the signed-off release, what was run
and which figures are estimates.

Ports and budgets
-----------------

Every port budget counts from the reference edge, which is the clock
arrival at the top register that lies nearest the mean arrival of the top's
port registers. An input delay is what your side spends from that edge to
the pin, and an output delay is what your side needs after the pin,
setup included. The engine keeps the rest of the 888 ps cycle less 25 ps of
setup uncertainty. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 38 16 12 12 10

   * - Interface
     - Ports
     - Edge, layer
     - Input delay (ps)
     - Output delay (ps)
     - Engine keeps (ps)
   * - Query
     - ``query_valid``, ``query_data[95:0]`` in, ``query_ready`` out
     - west, M4
     - 355
     - 400
     - 508 in, 463 out
   * - Fill
     - ``fill_valid``, ``fill_addr[10:0]``, ``fill_data[127:0]`` in,
       ``fill_ready`` out
     - west, M4
     - 445
     - 400
     - 418 in, 463 out
   * - Window
     - ``window_ready`` in, ``window_valid``, ``window_data[440:0]`` out
     - east, M4
     - 490
     - 400
     - 373 in, 463 out
   * - Scan, mode ``func``
     - ``scan_in[7:0]`` in (west), ``scan_en`` in and ``scan_out[7:0]`` out
       (north)
     - west M4, north M5
     - 355.2
     - 355.2
     -
   * - Scan shift, mode ``scan``
     - every port
     -
     - 4,000
     - 4,000
     -
   * - Reset
     - ``rst_n`` in
     - north, M5
     - asynchronous
     -
     -
   * - Clock
     - ``clk`` in
     - north, M5
     -
     -
     -

The constraints assume that a ``BUFx2_ASAP7_75t_R`` drives every input, a
``BUFx4_ASAP7_75t_R`` drives ``clk`` and every output sees 10 fF. The
clock has 25 ps of setup and 8 ps of hold uncertainty, and every delay
carries a derate of 5% (0.95 early, 1.05 late). ``rst_n`` has no port delay.
Its path to the first stage of the reset synchronizer is bounded to 400 ps,
and it has no hold check because the synchronizer takes any arrival.

These budgets are the top's own and do not change. How each crossing
inside the engine is shared between the partitions and the top is given in
:doc:`budgets`, and that split is revised once after the first flat run.

The west pins stand level with the gather pins on the same nets, around
mid-height. The window port is spread over the whole east edge, with the
bits of levels 1 and 3 in the south half, those of levels 0 and 2 in the
north half, and ``window_valid``, ``window_ready``, slot and row between
them. The north pins are centred at x = 179.9 um over the channel east of
the gather, in the order ``scan_en``, ``rst_n``, ``clk`` and
``scan_out[0]`` to ``scan_out[7]`` from west to east, 0.384 um apart.

Clock
-----

``clk`` enters on M5 at the north edge, where the top's clock root sits in
the channel east of the gather. The top drives a trunk of its own from ``clk``
down the west channel to a hub where the channels cross, hangs the
register clusters and clock gates on it, balances their trees to the
latest of them, and feeds the clock pin of each partition from a root
buffer of its own beside ``clk``. Each
partition branch is delayed until the partition's registers see the clock
when the top's registers do. Every register is clocked at the rising edge.
In mission mode ``clk`` may stop, or run slower than 888 ps, at any time;
the engine counts edges, not time.

The clock arrival at the port registers, measured by the flat timing of
release 1.3's sign-off build (``runs/signoff_523fe21.rst``, midway between
early and late), is:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS mean (ps)
     - SS range (ps)
     - FF mean (ps)
     - FF range (ps)
   * - Top's own, at the window port and the partition pins
     - 894
     - 428.6
     - 416.7 to 481.1
     - 262.2
     - 252.9 to 277.8
   * - ``u_gather``, query and fill inputs among them
     - 884
     - 442.8
     - 415.2 to 475.8
     - 260.5
     - 239.8 to 290.3

No figure exists at TT.

You balance your clock to the reference edge. The registers on your side of
the query, fill and window ports should see ``clk`` one port-register
insertion delay after the engine's ``clk`` pin, about 430 ps at SS and
262 ps at FF. Any difference between your registers and that mean comes out
of your share of the port budget. The top's own sign-off holds its port
registers within 34.6 ps of their mean at SS (limit 44.4 ps, release 1.3,
``runs/signoff_523fe21.rst``).

The SDC of every level finds the reference register with
``at_mean_arrival``, which it takes from ``/opt/signoff/sdc.tcl``. If your
timer lacks that file, time the ports against a virtual clock whose latency
is the mean above.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. A two-flop synchronizer
in the channel east of the gather drives every level, and each level
registers it once more, so that every level enters and leaves reset at the
same edge. The flops have no asynchronous reset, so ``clk`` must run while
``rst_n`` is low. Hold ``rst_n`` low for at least four rising edges of
``clk``. That gives every level at least two edges of reset even when the
synchronizer misses the first and the last edge of the pulse, and two
edges clear the input registers that have no reset of their own.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - 3rd rising edge after ``rst_n`` falls
     - Every level is in reset. ``query_ready``, ``fill_ready`` and
       ``window_valid`` are low from this edge.
   * - 3rd rising edge after ``rst_n`` rises
     - Every level leaves reset.
   * - 4th rising edge after ``rst_n`` rises
     - ``query_ready`` and ``fill_ready`` rise.
   * - 5th rising edge after ``rst_n`` rises
     - The first query and fill can transfer, and are taken as usual.

.. list-table::
   :header-rows: 1

   * - Level
     - Cleared in reset
     - Kept
   * - Top
     - Query unit input, packet buffer and pipeline, tags (next tag 0),
       request credits (back to 4), configuration registers (shifts 0, 1,
       2, 3 and centre 8), window row buffers, row credits, output buffer
       and ``window_valid``
     -
   * - ``u_gather``
     - Query ingress and its forwarding credits, fill input, fill buffer
       and pending write, request buffer, scheduler window, SRAM enables,
       return registers
     - Crop SRAM contents
   * - ``u_lane0`` to ``u_lane3``
     - Reorder present bits and read position (tag 0, row 0), interpolator
       stages, row credits (back to 4), ``row_valid``
     - Register file contents

Every query in flight is dropped, so a window whose beats have begun may
stop after any row, and the first beat after reset is row 0 of the first
query accepted after it. A fill whose SRAM write has not been granted by
the third edge is lost. :doc:`interface` (Reset) gives the outcome for
each port.

Scan
----

Every flop is an ``SDFH`` scan flop with its scan enable on ``scan_en``,
and every clock gate takes ``scan_en`` as its test enable, so every register
is clocked while you shift. The engine has eight chains. Chain k runs from
``scan_in[k]`` through the gather partition, lanes 0 to 3 and the top's own
flops to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops on one chain
   * - ``cwl_lane``, each copy
     - 134 or 135
   * - ``cwl_gather``
     - 489 or 490
   * - ``cwl_top``, whole chain
     - 1,526 to 1,532

``SDFH`` has only an inverting output, so each chain inverts at every flop,
and the polarity at ``scan_out[k]`` depends on the chain's length. The
scan shift simulation (``tests/scan/run_scan.sh``) traces the length and
polarity of every chain from the final netlists, and you can take both from
its output. The SRAMs and register files are not on the chains.

Shift with ``scan_en`` high and ``clk`` at 10 ns (mode ``scan``). In that
mode every port is timed to 40% of the period. Mode ``func`` times
``scan_en`` held low, so change it only while the clock runs at the shift
rate or is stopped, never between two 888 ps edges. While ``scan_en`` is
high the engine's state and outputs are undefined: hold ``query_valid`` and
``fill_valid`` low, and reset the engine after the shift.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with their pins on the M9 straps.
Over the whole die, M7 carries straps 0.544 um wide and M8 straps 1.6 um
wide, both at a pitch of 5.4 um, and M9 straps 1.6 um wide at 10.8 um. The
M7 straps reach down to the partitions' M6 supply pins. The top's own rows are fed by M1 and M2 rails and M5 and M6
straps at 5.4 um. Inside each partition the M6 straps at 5.4 um, M5 straps
and M1 and M2 rails form the grid, with M5 straps every 1.08 um over the
memories.

The static drop limit of 3% per rail is shared between the levels because
their drops add. Sign-off measures it on the engine's own grid at the
workload's power, with 5 mW for each ``fakeram_256x128`` and 2 mW for each
``fakeregfile_64x64``.

.. list-table::
   :header-rows: 1

   * - Level
     - IR limit
     - Worst static drop
     - Power, workload (estimate)
     - Run
   * - ``cwl_lane``
     - 1.2%
     - 0.52%
     - 23.9 mW
     - sign-off build of 523fe21
   * - ``cwl_gather``
     - 1.2%
     - 1.00%
     - 83.6 mW
     - sign-off build of 523fe21
   * - ``cwl_top``
     - 1.8%
     - 0.94%
     - 185.8 mW in all
     - sign-off build of 523fe21

The power figures rest on the memories' fixed powers and typical-only
views, and the top counts each partition with the power of its own run, so
the top's drop and power are estimates too.

Placement and routing
---------------------

The partitions are placed and fixed by ``flow/cwl_top/geometry.tcl`` from
their LEF sizes, with every x on a 0.432 um step that holds both the site
grid and the top's M5 tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - x (um)
     - Orientation
   * - ``u_gather``
     - full height at the west, 2.16 um from the south edge
     - 5.184
     - R0
   * - ``u_lane0``
     - north-west, near
     - 185.760
     - MX
   * - ``u_lane1``
     - south-west, near
     - 185.760
     - R0
   * - ``u_lane2``
     - north-east, far
     - 259.200
     - MX
   * - ``u_lane3``
     - south-east, far
     - 259.200
     - R0

The north lanes are mirrored so that every lane's pins face the central
channel. The lane column is centred on the die height, and the central
channel between the two lane rows is at most 12 um. The routed top has
channels of 11.72 um east of the gather, 11.89 um between the lane rows and
11.93 um between the lane columns (floorplan check of the routed top,
c2942f9). Inside the gather the SRAMs are never rotated, only flipped
``MY`` in bank columns 0 and 2 so that their pins face the logic spines.

Every partition has a keep-out of 1.08 um on its east and west sides and
0.54 um on its north and south sides. No top cell is placed there, and the
top's M5 and M6 straps stop at it. The top's own cells sit in the west strip
(5.18 um), the 2.16 um strips north and south of the gather, the channels
and the east strip, at a placement density of 0.60.

The partitions route M2 to M6, and their abstracts block M1 to M6. The top
routes signals on M2 to M7 and crosses the partitions only on M7, which
runs vertically. M8 and M9 carry only the supply straps. The edge pins are
on M4 (west and east) and M5 (north) in their preferred directions, so the
block may be flipped but never rotated by 90 degrees.

Hand-off files
--------------

``make handoff`` writes the views of every level into
``build/handoff/LEVEL/`` from the final databases and checks them. It runs
after ``make final-cwl_top``, which builds the partitions and their
abstracts first, and ``make signoff`` runs it as its last step.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``cwl_top/cwl_top.gds``
     - Layout of the whole engine, with the partitions' layouts merged in
   * - ``cwl_top/cwl_top.v``
     - Final netlist of the top, with ``cwl_gather`` and ``cwl_lane`` as
       instances
   * - ``LEVEL/LEVEL.spef``
     - Parasitics of the level's own nets from the flow's final extraction
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_scan.sdc``
     - Plain constraints of each mode, with the port budgets resolved
       against the layout; a partition's are budget revision 1
   * - ``LEVEL/LEVEL.lef``
     - Abstract of ``cwl_gather`` or ``cwl_lane``, with ``SYMMETRY X Y``
   * - ``LEVEL/LEVEL_WC.lib``, ``LEVEL_TC.lib``, ``LEVEL_BC.lib``
     - Timing model of the partition at SS, TT and FF, written from the
       routed level with its extracted parasitics, one corner a session
   * - ``LEVEL/LEVEL.v``, ``LEVEL.gds``
     - Final netlist and layout of the partition
   * - ``README``
     - The file list, the reference pins and the mean clock arrivals

The platform has one set of extraction rules, so one SPEF serves the SS, TT
and FF corners alike. Each SDC reads in plain OpenSTA without the sign-off
tool: every port delay keeps the register nearest the mean clock arrival as
its ``-reference_pin``, so the budgets still count from the mean arrival at
whichever corner you time. ``make handoff`` reads each SDC back into a fresh
OpenSTA session with the level's Liberty, netlist and SPEF, and fails on an
unconstrained endpoint, a query that matches nothing or a figure that
differs from the layout's own. It also holds each partition's LEF pins and
size to the top's placement of it. Each Liberty view is written in mode
``flow`` from the SDC without port drivers, so it keeps the scan arcs.

A timing model holds one delay an arc, and these views carry the late one.
At FF the lane's view puts ``row_data[17]`` out 170.0 ps after its clock pin,
where flat timing's early path takes 143.4 ps, so a parent that checks hold
against the views reads the partition's outputs about 16% late and its hold
too well. The top's own flow therefore derates the lanes' early cell delays
to 0.84 in its mode ``flow`` (``constraints/cwl_top.sdc``). Do the same, or
check hold flat, wherever these views stand in a hold check.

There is no abstract of the top. Time the engine flat, as
``scripts/flat_timing.py`` does: read the three netlists, link ``cwl_top``,
read the top's SPEF, the gather's with ``-path u_gather`` and the lane's
once for each of ``u_lane0`` to ``u_lane3``. The memories are ASAP7's
``fakeram_256x128`` and ``fakeregfile_64x64``, whose LEF and Liberty come
from the platform and are not copied. Their cells are empty in the GDS and
their Liberty is typical only, so both must be replaced by the memories of
your library.

Handover note
-------------

Release 1.3 is **signed off**. It was built by one
``make -j2 NUM_CORES=7 signoff`` from a clean checkout of commit 523fe21
with an empty build folder (``runs/signoff_523fe21.rst``), which gave
SIGNOFF PASS for ``cwl_lane``, ``cwl_gather`` and ``cwl_top``; ``signoff
run --release`` on the same build gave SIGNOFF PASS at each of the three
levels. Flat timing of the whole engine met setup at SS (+7.1 ps) and hold
at SS (+2.9 ps) and FF (+5.2 ps) in both modes, and the hand-off checks
passed. To rebuild release 1.3, check out commit 523fe21 and run
``make -j2 NUM_CORES=7 signoff`` with an empty build folder; take the
hand-off views from that build.

Release 1.3 changes, against release 1.2, the scan mode of the
constraints: mode ``scan`` leaves ``scan_en`` free under its 40% input
budget, so the hand-off scan SDCs time ``scan_en`` into the scan enables
and the clock gates' test enables and the registers behind the clock
gates, which release 1.2's left untimed in plain OpenSTA
(``runs/scan_mode_timing.rst``). The design's assertions are off while
``scan_en`` is high. The design logic, the flow, mode ``func``, ports and
budgets are release 1.2's, and every sign-off figure of mode ``func`` is
the same, so a parent that holds release 1.2 takes release 1.3 by
replacing the scan SDCs.

Release 1.2, built from commit b382b4c (``runs/signoff_b382b4c.rst``,
signed off), changed against release 1.1 the gather's bank mapping for
reads and fills (``doc/plan.rst``, Banks), so that a steady pan on one slot
meets 11 cycles a query (11.00 in the model and the bench;
``runs/bank_mapping.rst``), the request buffer's and the scheduler's entry
loading inside the gather, and the flow's clock tree and route ECO scripts
(``runs/gather_clock_tree_levels.rst``, ``runs/gather_route_slew.rst``).

Release 1.1 was built from commit 73db046 and recorded in bb7523d
(``runs/signoff_73db046.rst``, signed off); release 1.0 from 9a5bd28,
recorded in a7775e7 and 0ab56ec (not signed off). Each is rebuilt the same
way from its own commit. The repository carries no tags; releases are named
by their commits.

What a user should still know:

- The top's hold is thin: +2.9 ps at SS on a scan hop inside the query
  unit (``credits[0]`` into ``req_valid``'s SI) and +5.2 ps at FF into the
  window merge, in the top's sign-off.
- Lone queries whose levels meet in a bank can take up to 34 cycles. The
  30-cycle latency bound holds only under the condition in :doc:`plan`
  (Latency budget), which also asks that the queries transfer at least 10
  cycles apart; queries offered closer wait for the windows ahead of them
  (26 cycles for a lone query).
- Hand-off scan SDCs of release 1.2 and earlier hold ``scan_en`` at 1, so
  plain OpenSTA leaves the registers behind the clock gates and
  ``scan_en``'s own paths untimed in them; time shift with release 1.3's.
- Every timing figure through the SRAMs and register files rests on their
  typical-only views with a 10% derate, and the top's sign-off times the
  partitions by their abstracts, whose views carry late arcs only (see
  above); replace the memories with your library's and time them again.

The sections below describe release 1.0 and the builds after it, and are
kept as the record of how the misses were closed.

Release 1.0
~~~~~~~~~~~

Release 1.0 is **not signed off**. It was built by one
``make signoff`` from a clean checkout of commit 9a5bd28, and recorded in
commits a7775e7 and 0ab56ec (``runs/release_1_0.rst``), which gave SIGNOFF
PASS for the lane and SIGNOFF OPEN for the top, whose only open check follows the gather. The
misses stood in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Miss
     - Figure against limit
     - Cause
   * - ``cwl_gather`` setup at SS
     - -14.6 ps on 18 fill ingress endpoints (``fill_data`` inputs)
     - Budget revision 1 raised the fill input delay from 505 to 525 ps;
       flat timing meets the crossing at +7.5 ps
   * - ``cwl_top`` levels
     - the gather's own run is FAIL
     - Follows from the gather's setup miss
   * - Model, steady pan of one slot
     - 12.00 cycles per query against 11.0 (model ``rates``)
     - Three rows of every level in one bank (DR9)

Every timing figure of the gather and the lane includes paths to and from
the SRAMs and register files, which have typical-only views with a 10%
derate, and the top's sign-off times the partitions by their abstracts.
Those figures are estimates, as is the flat timing through the memories.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (release build)
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_top``
   * - Setup slack at SS (estimate)
     - +9.3 ps
     - -14.6 ps (miss)
     - +32.2 ps
   * - Hold slack at FF (estimate)
     - +16.8 ps
     - +13.8 ps
     - +2.7 ps
   * - Clock slew at TT, at most 60 ps
     - 21.6 ps
     - 37.3 ps
     - 31.9 ps
   * - Port-register skew, at most 44.4 ps
     - 17.4 ps
     - 31.6 ps
     - 38.5 ps
   * - Static IR drop (top 1.8%, partitions 1.2%)
     - 0.52%
     - 0.94%
     - 0.94%
   * - Bench, sustained rate, at most 11.0 cycles
     - 10.06
     - 10.06
     - 10.06
   * - Bench, latency, at most 30 cycles
     - 26
     - 26
     - 26
   * - SLVT share, at most 32% (routed)
     - 30.3%
     - 14.9%
     - 8.7%

The same runs passed equivalence, gate-level simulation, coverage,
mutants, crossings, routing, IR drop and DRC, with no marker outside the
classes that stock blocks also break. LVS traces the metal, since the kit
has no LVS deck, and the top takes the partitions by their pins.

The project's own checks in the release build:

- Flat timing met in both modes, setup +6.7 ps at SS and hold +2.7 ps at FF,
  and every bad input stopped it. Port slack of every instance before and
  after the one budget revision is in ``runs/budget_revision.rst``.
- The floorplan, scan and Vt check passed on the placed and routed levels.
- The four-state reset check passed.
- ``make handoff`` wrote every view, and its SDC and LEF checks passed and
  failed on each bad case.
- The scan shift simulation passed for the lane and the gather, and stopped
  at the top for want of a model of the ``ICGx2`` that the top's clock tree
  now uses. With the model added (commit 6d028d9) every chain of the
  release netlists shifted and every broken netlist failed.

Not run or not closed:

- The gather's fill-input setup miss has no fix in this release; the budget
  revision is the specification's only one.
- ``signoff run --release`` passes the lane and fails the gather (its
  setup miss) and the top (its levels check); the verdict lines are in
  ``runs/release_1_0.rst``.

Build after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

Commit 482910c changes only the gather's clock tree: three static levels in
the tree builder and the SRAMs clocked one level above the register leaves.
Its ``make signoff`` from a clean checkout (``runs/signoff_482910c.rst``)
closes the fill-input setup miss (gather setup +11.2 ps) and leaves two
one-register misses in the gather, hold -0.7 ps on ``scan_in[7]`` in func
mode and port skew 50.2 ps at ``gen_return[0]``'s ``ret_valid``. The top
then passes every check but levels, with setup +47.1 ps and hold +8.1 ps,
and flat timing misses hold by 1.2 ps from lane 3's row registers into the
window merge. Its hand-off views are written by the same ``make signoff``;
it is no release, so the views handed over remained those of release 1.0
unless you took this build.

Commit 257c86e adds the gather's port register moves in the tree stage, a
larger hold margin on its scan inputs in the flow, a threshold-voltage ECO
stage on the routed database of each partition, and an early derate of the
lanes in the top's flow. Its ``make signoff`` from a clean checkout
(``runs/signoff_257c86e.rst``) gives SIGNOFF PASS for the lane and the
gather. The top fails port skew only (52.3 ps against 44.4 ps on 3 window
merge registers), and flat timing meets func mode and misses hold in scan
mode by 13.8 ps on 7 paths from ``scan_en``. It is no release either.

Commit 73db046 gives the top's late port registers a leaf buffer of their
own in the tree stage, and the top's flow repairs ``scan_en`` against
30 ps more hold (``runs/top_port_registers.rst``). Its ``make signoff`` from a
clean checkout (``runs/signoff_73db046.rst``) gives SIGNOFF PASS for the
lane, the gather and the top, and flat timing is met in both modes (setup
+8.5 ps at SS, hold +1.7 ps at FF).
This build is release 1.1, recorded in commit bb7523d.
