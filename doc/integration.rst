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

The design is not yet signed off. The handover note at the end gives its
state, what was run and which figures are estimates.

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
the channel east of the gather. The top builds one register tree, delays
the trees behind its clock gates to the latest of them, and feeds the clock
pin of each partition from a root buffer of its own beside ``clk``. Each
partition branch is delayed until the partition's registers see the clock
when the top's registers do. Every register is clocked at the rising edge.

The clock arrival at the port registers, measured by the flat timing of
commit c2942f9 (midway between early and late), is:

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
     - 349.7
     - 342.6 to 409.7
     - 210.0
     - 205.5 to 266.7
   * - ``u_gather``, query and fill inputs among them
     - 881
     - 385.0
     - 351.6 to 419.1
     - 226.1
     - 207.6 to 258.0

The top's sign-off run of the same layout gives a mean of 359.4 ps at SS
for its port registers. No figure exists at TT.

You balance your clock to the reference edge. The registers on your side of
the query, fill and window ports should see ``clk`` one port-register
insertion delay after the engine's ``clk`` pin, about 350 ps at SS and
210 ps at FF. Any difference between your registers and that mean comes out
of your share of the port budget. Note that one port register of the top
lies up to 47.7 ps (FF) from the mean against the 44.4 ps limit, which is
listed among the misses below.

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
rate or is stopped, never between two 888 ps edges.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with their pins on the M9 straps.
M8 and M9 carry straps 1.6 um wide at a pitch of 21.6 um over the whole
die, and M7 straps 0.544 um wide at 10.8 um reach down to the partitions'
M6 supply pins. The top's own rows are fed by M1 and M2 rails and M5 and M6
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
     - 0.53%
     - 23.9 mW
     - third route, working tree of b75376c
   * - ``cwl_gather``
     - 1.2%
     - 0.83%
     - 82.7 mW
     - second route, working tree of b75376c
   * - ``cwl_top``
     - 1.8%
     - VDD 2.98%, VSS 2.48% (miss, estimate)
     - 185.2 mW in all, 178.5 mW of it in the partitions and memories
     - first route, c2942f9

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

The engine is **not signed off**. Every level has been routed to GDS and
judged by a full ``signoff run --record`` in both modes. The lane gives
SIGNOFF PASS. The gather partition and the top give SIGNOFF FAIL, and every
miss stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Miss
     - Figure against limit
     - Cause
   * - Model, steady pan of one slot
     - 12.00 cycles per query against 11.0 (model ``rates``, commit
       c669bc0)
     - Three rows of every level in one bank
   * - ``cwl_gather`` clock slew at TT
     - 72.0 ps against 60 on 33 of 3,918 clock pins
     - Gated tree of fill FIFO entry 0 behind an ``ICGx1``
   * - ``cwl_top`` clock slew at TT
     - 73.9 ps against 60 on 5 of 4,012 clock pins
     - Gated tree of the window merge (lane 0 buffer, entry 3)
   * - ``cwl_top`` port skew
     - 45.9 ps (SS), 47.0 ps (TT), 47.7 ps (FF) against 44.4 ps, one of 893
       port registers (``u_query_unit.input_data[54]``)
     - Leaves of the register tree spread from 370 to 451 ps
   * - ``cwl_top`` data slew at SS
     - 0.361 ns against 0.32 ns on 8 window merge data pins
     - Left by repair after routing
   * - ``cwl_top`` static IR drop
     - VDD 2.98%, VSS 2.48% against 1.8%
     - Cells in the strip north of the gather far from a strap, lanes' supply
       pins under M7 straps 10.8 um apart
   * - ``cwl_top`` levels
     - the gather's own run is FAIL
     - Follows from the gather's clock slew

The figures below come from the full sign-off runs of the lane's third
route and the gather's second route (both on the working tree of commit
b75376c), and of the top's first route (commit c2942f9). Every timing figure
of the gather and the lane includes paths to and from the SRAMs and
register files, which have typical-only views with a 10% derate, and the
top times the partitions by their abstracts. Those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``cwl_lane``
     - ``cwl_gather``
     - ``cwl_top``
   * - Setup slack at SS (estimate)
     - +10.0 ps
     - +9.5 ps
     - +24.8 ps
   * - Hold slack at FF (estimate)
     - +13.6 ps
     - +5.5 ps
     - +2.9 ps
   * - Clock slew at TT, at most 60 ps
     - 30.5 ps
     - 72.0 ps (miss)
     - 73.9 ps (miss)
   * - Port-register skew, at most 44.4 ps
     - 13.2 ps
     - 36.7 ps
     - 47.7 ps (miss)
   * - Bench, sustained rate, at most 11.0 cycles
     - 10.06
     - 10.06
     - 10.06
   * - Bench, latency, at most 30 cycles
     - 26
     - 26
     - 26
   * - Gate-level bench runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - SLVT share, at most 32% (floorplan check, routed)
     - 29.4%
     - 11.1%
     - 6.6%

The same runs passed equivalence, coverage, mutants, crossings, routing
and DRC, with no marker outside the classes that stock blocks also break.
LVS traces the metal, since the kit has no LVS deck, and the top takes the
partitions by their pins. The lane's second-route run lists the antenna
check as not applicable.

The project's own checks were run as follows:

- Flat timing (``scripts/flat_timing.py``) on the routed levels of commit
  c2942f9 met timing in both modes: setup +10.0 ps at SS and hold +2.9 ps
  at FF in ``func``, setup +339.2 ps and hold +2.9 ps in ``scan``. Paths
  through the memories in it are estimates. Every crossing had at least
  57 ps of setup and 13.9 ps of hold slack, and the budgets were kept. Their
  one revision has not been recorded yet.
- The scan shift simulation (``tests/scan/run_scan.sh``) on the final
  netlists of the routed levels showed every chain shifting, with the
  lengths given under Scan. It has no run record of its own.
- The four-state reset check (``tests/xcheck/run_xcheck.sh``) passed on the
  RTL of commit c669bc0.
- The floorplan check reported a placed utilization of 51.9% in the gather
  and 57.0% in the lane, from starting values of 50% and 54%, and the
  channels and SLVT shares above on the routed levels.
- ``make ci`` took 23 minutes from an empty build folder on commit c5ff7af.

Not run:

- ``make signoff`` in one piece from a clean checkout. Its stages have been
  run one by one.
- ``make handoff``. No record shows the hand-off folder written.
- The ECO that upsizes the clock gates and leaf buffers of the gated trees
  over 55 ps, planned for both clock slew misses.
- A fix of the top's IR drop. A trial that kept cells out of the strips
  above and below the partitions stopped at placement and was taken back,
  and the halved M7 pitch has not been tried.
- Leaf-level balancing of the top's register tree, for the port skew.
- Timing with memory views at SS and FF, which the kit does not provide,
  and test pattern generation for the scan chains.

Four mutants survive the routed sign-off runs and are listed as bench
weaknesses in :doc:`../runs/mutants`. In the lane they remove the reset of
the reorder memory's ``read_pending`` and ``written_valid`` flags. At the
top, one holds the gather's level 1 read request high and one holds a
lane's ``written_valid`` high.
