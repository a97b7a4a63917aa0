Correlation window lookup engine
================================

The engine returns correlation windows to the recurrent update engine of an
optical-flow accelerator. For each query it adds the flow estimate to the
pixel position, scales the position to four pyramid levels, reads 10 rows of
10 INT8 taps per level from correlation crops that the DMA has staged, and
produces a 9 x 9 window per level by separable bilinear interpolation to 12
bits. It accepts one query every 11 cycles sustained and every 10 at best, at
1.125 GHz (888 ps), and returns the last beat of a window within 30 cycles of
the query's acceptance under the condition that the Latency budget below
states. It sits between the flow-state buffer and the volume-staging DMA on
its west side and the recurrent update engine on its east side. The ports,
formats and handshakes are in :doc:`interface`.

The engine is built in ASAP7 as a top level, ``cwl_top``, with two hardened
partitions: the gather partition ``cwl_gather``, placed once as ``u_gather``,
and the lane ``cwl_lane``, hardened once and placed four times as ``u_lane0``
to ``u_lane3``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Memories
   * - Top
     - ``cwl_top``
     - 1
     - 12,000 of its own
     - none
   * - Gather partition
     - ``cwl_gather``
     - ``u_gather``
     - 21,000
     - 8 ``fakeram_256x128`` (1RW)
   * - Lane
     - ``cwl_lane``
     - ``u_lane0`` to ``u_lane3``
     - 20,000
     - 2 ``fakeregfile_64x64`` (1R1W)

Lane n serves pyramid level n. The copies have no parameter or port that
differs.

Data flow
---------

Query ingress
   The query port enters the gather partition at the west edge into an input
   register and a two-entry skid buffer. The top routes only vertically over
   a partition, so the gather forwards each packet unchanged on
   ``fwd_query`` from its east edge.

Query unit
   The query unit in the channel east of the gather applies configuration
   packets and gives each query a tag. It computes the position and the
   crop-relative first row, first column and fractions of every level in two
   pipeline stages, and sends the request to the gather.

Scheduler
   A request enters a window of ``QUERIES_IN_FLIGHT`` entries, which records
   for every entry and level the rows still to read. Each cycle the scheduler
   grants at most one row per bank and one per level (see `Scheduler`_).

Banks
   Row r of level n of slot s lives in bank (r - r[3:2] + 2n[0] + n[1] + s)
   mod 4, for reads and fills alike. The four rows of each aligned group of
   four (one value of r[3:2]) lie in four different banks, each group starting
   one bank lower than the group before it, and levels 0 to 3 add the offsets
   0, 2, 1 and 3. Each bank is a pair of ``fakeram_256x128``, selected by slot
   bit 4, at address {s[3:0], n, r[3:2]}. After the read, the tap extractor
   takes the 10 bytes from the first column on and zeroes the taps outside
   columns 0 to 15.

Return crossbar
   Each level's return register takes its granted row from its bank, or zeros
   for a zero row, and drives ``ret<n>`` to lane n.

Reorder
   The lane writes each returned row into two ``fakeregfile_64x64`` side by
   side at entry 10 x tag + row, and reads rows 0 to 9 of the oldest tag in
   order as they become present. A row that arrives in the cycle in which it
   is needed bypasses the memory.

Interpolation
   Nine horizontal multiply-adds per cycle form one row of nine values, and
   nine vertical multiply-adds combine two consecutive horizontal rows and
   round to 12 bits. Ten rows in give nine window rows out. Each multiply-add
   is a radix-4 Booth partial product array reduced by a compressor tree into
   one final adder, after "A Design of 16 x 16-bit Redundant Binary MAC Using
   0.25 um CMOS Technology" (Section III) and "Design of An Efficient
   (m, 3)-Adder Circuit for Implementation of High-Performance Multipliers"
   (Section II).

Window merge
   Each lane's rows enter a four-entry buffer in the top's east strip. When
   all four buffers hold row k of the oldest query, the merge writes one beat
   into a two-entry output buffer. After row 8 the tag is freed.

Fill
   The fill port enters the gather at its west edge into an input register
   and a four-entry buffer. A fill row is written to its SRAM in a cycle in
   which that SRAM has no read.

Scheduler
---------

The window holds up to ``QUERIES_IN_FLIGHT`` entries, ordered by age. An
entry holds the tag, the slot, and for each level the first row r, the first
column c, the fractions and ten pending bits, one for each row r + i of the
tap block. Row i of level n is a zero row when r + i lies outside 0 to 15, or
when c is -10 or 16, so that every column lies outside the crop. A zero row
needs no bank. Any other row needs the bank that the bank mapping (Banks) gives
row r + i.

In each cycle:

1. Each level's head row is the lowest pending row of the oldest entry that
   has pending rows at that level.
2. The levels are served one after another, starting with a pointer that
   advances by one level every cycle. A level that is served takes the first
   of these that applies.

   a. Its head row, as a zero row, when the head row is a zero row.
   b. Its head row, when the head row's bank is still free.
   c. The lowest pending row, not a zero row, of the oldest entry that has
      one at this level in a bank that is still free.
   d. Nothing.

   A granted row that needs a bank takes that bank for the cycle.
3. Granted rows leave the pending state. An entry leaves the window in the
   cycle in which its last row is granted.
4. The oldest request in the request buffer enters a free entry, at most one
   a cycle, unless a fill for its slot is still buffered in the fill path.

A new entry is first granted in the cycle after it is written. The pending
state, the allocator and its update form a loop of one cycle, kept to about
20 gate levels. When nothing conflicts, each level's rows are granted in order,
one a cycle.

Each granted row reaches its return register three edges after the grant:
the bank's address register, the SRAM read, and extraction with the return
crossbar. A zero row takes the same three edges.

Latency budget
--------------

Cycles count from the edge at which the query transfers to the edge at
which its last beat transfers. The 30-cycle bound holds when the queries
transfer at least 10 cycles apart, window_ready is high, and neither the
query nor any query ahead of it has two levels that need one bank for the
same row index. Ten cycles a query is the engine's best rate, so a query
that transfers sooner waits for the windows ahead of it.

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Edge
   * - Ingress register, forwarded to the query unit
     - gather, top
     - 1
   * - Position sum and level scaling
     - top
     - 2
   * - Crop-relative request registered
     - top
     - 3
   * - Request registered
     - gather
     - 4
   * - Window entry written, pending rows decoded
     - gather
     - 5
   * - Grants of rows 0 to 9
     - gather
     - 6 to 15
   * - Address register, SRAM read, extraction and return register
     - gather
     - grant + 3
   * - Lane input register
     - lane
     - 19 for row 9
   * - Horizontal and vertical multiply-add, rounding, output register
     - lane
     - 23
   * - Window row buffer, merge, output buffer
     - top
     - 25 to 26

The plan is 26 cycles against the required 30, and every stage added for
timing spends that margin. The far lanes get no extra stage.

Sizes and margins
-----------------

Each query reads 10 rows at each of four levels, 40 rows in all, from four
banks that each give one row a cycle, and each level takes one row a cycle.
The best rate is therefore 10 cycles per query, and the required 11 leaves a
cycle for bank conflicts. The scheduler draws from ``QUERIES_IN_FLIGHT``
queries at once to fill the bank slots that the oldest query cannot use.

A tag is taken at edge 2 and freed after the last beat at about edge 26, and
about 14 of those cycles are spent outside the scheduler window. At 10 cycles
per query, six tags therefore keep at most about 4.5 queries in the window,
and a deeper window only adds idle entries. At a depth of 2 the modelled rate
is about 12 cycles. The depth is chosen, after the first synthesis, nearest
the planned total of 113,000 cells among the depths whose modelled rate meets
11 cycles on the centred and the random workloads.

The latency budget above gives 26 cycles against the required 30, a margin of
four cycles for stages that timing may add.

Each 441-bit beat carries one row of all four levels, so the window port
moves nine beats per query, 0.82 beats a cycle at the sustained rate.

Clocking and reset
------------------

There is one clock, ``clk``. Mission mode ``func`` runs it at 888 ps, and scan
shift ``scan`` at 10 ns. Every register is clocked at the rising edge. The
clock enters on the north edge above the channel east of the gather, where the
top's clock root sits, and branches through the channels to the partitions'
clock pins on their north edges.

``rst_n`` is asynchronous at the pin. The top synchronizes it with a two-flop
synchronizer wrapper and registers the result once more in every level, so
that every level leaves reset at the same edge. The flops have no
asynchronous reset. Every clock-gated register group that has a reset value
has the reset in its gate enable. The minimum reset length is four rising
edges of ``clk`` (see :doc:`interface`).

Register groups that share an enable are clocked through the clock gate
wrapper, an ``ICG`` cell whose test enable is ``scan_en``. Every flop is a scan
flop. The flow replaces the flops by ``SDFH`` cells with its own script and
stitches eight chains per level. At the top, chain k runs from ``scan_in[k]``
through the gather, lanes 0 to 3 and the top's own flops to ``scan_out[k]``.

The SRAMs have typical-only timing views, so their timing carries a 10%
derate, and every figure that depends on them is an estimate.

Floorplan
---------

The outline is a 2:1 rectangle. The gather partition runs full height along
the west edge, inset by a strip of about 5 um for the top's port buffers. Two
stacked ``fakeram_256x128`` are 168 um tall, which sets the die height at
about 180 um, and the width at about 360 um. Utilization is instance area
(standard cells, taps and macros) over core area, as OpenROAD's floorplan
defines it. The gather starts at 50%, about 160 um wide, and each lane at 54%,
about 74 um by 82 um, from the estimates. The first synthesis replaces these
figures. The instance area after the floorplan step is 14,539 um2 in the
gather (8 SRAMs of 1,404 um2 each) and 2,093 um2 in the lane, which gives
outlines of 168.9 um by 176.6 um and 61.5 um by 67.8 um. The top's outline
follows from the gather's height, 180.9 um, and is 361.8 um wide.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - Top buffers of the query and fill ports
   * - Gather
     - Four bank columns of two stacked SRAMs, pins facing two logic spines,
       ingress and fill buffer at the west, scheduler, crossbar and return
       registers at the east near mid-height
   * - Channel east of the gather, 12 um
     - Query unit, reset synchronizer, clock root. The near lanes' returns
       cross it.
   * - Lanes, 2 x 2
     - ``u_lane0`` north-west, ``u_lane1`` south-west (near), ``u_lane2``
       north-east, ``u_lane3`` south-east (far). South lanes R0, north lanes
       MX.
   * - Central channel, 12 um
     - Far-lane returns in its west half, near-lane rows in its east half,
       clock branches
   * - Channel between lane columns, 12 um
     - Far-lane returns turning north and south, near-lane rows turning into
       the central channel
   * - East strip
     - Window merge, output buffer, window port buffers

The lane takes returns on its west edge and drives rows on its east edge, with
pins gathered toward its north end and ``clk`` on its north edge. The north
lanes are mirrored, so every lane's pins face the central channel. The
``fakeram_256x128`` pins are all on one edge in M4, so the macros are never
rotated, only flipped to face the logic.

Partitions route M1 to M6, with M2 followpins, M5 and M6 straps, and supply
pins on M6. The top routes signals up to M7, vertically only over the
partitions, and carries power on M7 straps down to the partitions' M6 pins and
on M8 and M9. The static drop limit of 3% per rail is shared as 1.8% for the
top and 1.2% inside each partition, because the drops of the levels add.

RTL freeze
----------

The RTL is frozen at commit c669bc0, the last commit that changed ``rtl/``.
Its outline, from the starting utilizations of 50% in the gather and 54% in
the lane, is:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Die area (um2)
   * - ``cwl_top``
     - 361.80
     - 180.90
     - 65,449.6
   * - ``cwl_gather``
     - 168.858
     - 176.58
     - 29,816.9
   * - ``cwl_lane``
     - 61.506
     - 67.77
     - 4,168.3

After the freeze, an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit and in the run record that
found it.

First synthesis and window depth
--------------------------------

The first synthesis at full size gives the logic cells below, counted as the
sign-off size check counts them (buffers and ties aside, from the synthesized
netlist, ``signoff run --only size``). The top's figure is its own logic, with
the partitions as macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Logic cells
     - Registers
     - Copies
     - Logic cells placed
   * - ``cwl_top``
     - 12,000
     - 14,538
     - 4,012
     - 1
     - 14,538
   * - ``cwl_gather``
     - 21,000
     - 24,110
     - 3,918
     - 1
     - 24,110
   * - ``cwl_lane``
     - 20,000
     - 11,236
     - 1,075
     - 4
     - 44,944
   * - Total
     - 113,000
     -
     -
     -
     - 83,592

The lane is about half its estimate. Its multiply-adds are 9-bit by 8-bit
Booth arrays of five partial products, which are smaller than the estimate
assumed, and the lane holds no more storage than the reorder memory and one
row per stage.

The model's rate table (``python3 model/cwl_model.py rates``, 2,000 queries
after 200 of warm-up, slots in rotation) gives the sustained query interval
in cycles for each window depth, and the share of cycles in which every
window entry is taken.

.. list-table::
   :header-rows: 1

   * - Workload
     - Depth 2
     - 3
     - 4
     - 5
     - 6
   * - centred
     - 10.00
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - random
     - 10.02
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - mixed (the bench's workload)
     - 10.01
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - pan, slots in rotation
     - 10.00
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - pan, one slot
     - 10.00
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - window full, random
     - 0.90
     - 0.90
     - 0.43
     - 0.00
     - 0.00
   * - window full, centred
     - 0.90
     - 0.90
     - 0.90
     - 0.50
     - 0.00

Every depth meets 11 cycles on the centred and random workloads. The rule
(c) of the scheduler lets a level that lost its head row's bank take a row of
the second entry, so a depth of 2 already reaches about 10 cycles in the
model, better than the 12 that the plan expected. The sixth entry is never
taken, and the fifth only on the centred and pan workloads, where it leaves
the rate unchanged. Depths 5 and 6 therefore only add idle entries. Of the
depths that remain, 4 gives the total nearest the planned size, so
``QUERIES_IN_FLIGHT`` stays at 4.

At every depth the total stays near 84,000 cells, about 26% below the planned
113,000, almost all of it in the lanes. The planned size of the engine is
therefore corrected to 84,000 cells from the synthesized netlists, and no
logic is added to reach the old figure.

A query's 10 rows at one level put three rows in two of the banks and two in
the others, so a bank serves 8 rows plus one for each level whose heavy pair
covers it. Every query of a steady pan on one slot has the same first rows,
and with release 1.1's mapping, (r + n + s) mod 4, some displacements give
all four levels one common heavy bank, which then serves 12 rows a query, so
such a pan took 12.00 cycles a query. The mapping of the Banks step was
chosen with the cycle model (runs/bank_mapping.rst). Over every crop centre,
the reset shifts and every other run of consecutive shifts, displacements
from -12 to +12 pixels in quarter-pixel steps and every anchor row, the worst
steady pan on one slot takes 11.00 cycles a query at depths 4 and 2
(``python3 model/cwl_model.py sweep``). Rows per bank only bound the rate,
since the scheduler must also find the grants. The bound is 11 rows or fewer
at every one of the 4,096 shift settings that the configuration allows, so no
setting is listed here. With release 1.1's mapping, 2,988 of them reached
12, among them every run of consecutive shifts from 0 to 6.

A lone query reaches its last beat within 26 cycles whenever no two of its
levels need one bank for the same row index, over every set of first rows
from -10 to 16 at the four levels (77,925 of the 531,441 sets). The centred
query is one of them. A query whose levels do meet in a bank takes up to 34
cycles, against 32 with release 1.1's mapping, and lies outside the
condition of the 30-cycle bound (Latency budget). The latency table of
``python3 model/cwl_model.py latency`` moves level 0 from -10 to 16 while the
other levels stay at row 4. Nothing ties a query's acceptance to the phase of
the rotating level pointer, and over its four phases the worst of the table
is 32 cycles (level 0 at first rows 2, 3 and 7, with the query offered one
or two cycles later than the table offers it). These queries have levels
that meet in a bank.

Verification
------------

The testbench ``tb/cwl_tb.sv`` drives the top's ports. It computes every
window from the formulas in :doc:`interface` (Window computation), using its
own copy of the crops that it has filled and of the configuration registers.
It compares each beat as it transfers and counts every window back. Sign-off
runs the same twelve runs at every level, which is the most that it allows.
You select a test with ``+test=NAME``, and ``+then=NAME`` runs a second test
in the same simulation after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
   * - ``workload``
     - Centred and near queries at full rate while the other half of the
       slots is refilled. Gives the sustained query interval.
   * - ``latency``
     - Lone queries. Centred ones must return their last beat at exactly 26
       edges, and those off centre within 30.
   * - ``pan``
     - A steady pan with slots in rotation, then steady pans on one slot on
       the model sweep's worst patterns, each within 11 cycles a query.
   * - ``config``
     - Configuration packets among queries.
   * - ``backpressure``
     - ``window_ready`` high 50% of the time, in bursts, 10% and 90%.
   * - ``fill_read``
     - Fills of SRAMs that are being read, and queries of a slot in the
       cycle after its fill transfers or a little later.
   * - ``extreme``
     - 64 packets at the limits of the formats, against the reference
       model's windows.
   * - ``timing``
     - A fixed stream in which every acceptance and every beat must fall on
       the edge that the reference model gives.
   * - ``reset_mid``, then ``scan_mid``
     - Resets in sustained traffic and after a configuration change. Then
       20 queries near their anchors back to back, a stop of the clock, 300
       scan shift cycles at 10 ns with random ``scan_in`` and the design's
       assertions on, a reset, and checked traffic.
   * - ``reset_min``
     - The reset sweep described below.
   * - ``credits``
     - Windows that complete out of order around an overloaded bank, then a
       burst at full rate, within 11 cycles a query.
   * - ``random``
     - Random mixes of all of the above, with resets of 4 to 7 edges.

Reset tests
~~~~~~~~~~~

The engine has one clock and one reset, and every level leaves reset at the
same edge (see `Clocking and reset`_). In every run the testbench checks that
``query_ready``, ``fill_ready`` and ``window_valid`` are low from the third
edge after ``rst_n`` falls until the first edge after the levels leave reset.
At each reset it drops the windows and the configuration that the reset
clears.

``reset_min`` starts a reset at every edge from three edges before a centred
query transfers to 30 edges after it. The first edge of reset at the levels
then falls on each stage of the latency budget, from the ingress register to
the last beat, and on the tag release and credit returns that follow. Each
offset is run twice, with ``rst_n`` low for exactly four edges, the minimum in
:doc:`interface` (Reset), and for exactly two. A four-edge pulse at the pin
may reach the levels as two edges, which a zero-delay simulation never shows,
so the two-edge pulse stands in for that case. The query takes tag 0 after an
idle reset. At an offset of 6 edges, row 0 of tag 0 is then the last row in
every lane's reorder memory when the next query takes tag 0 again. Through
each reset the testbench offers a query, and a fill of new data to a crop row
that a second query then reads. The query and the fill must both transfer at
the first edge at which the ports are back, and both windows are checked.

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
   * - Reset alone
     - ``reset_min``, an idle reset before each of its 68 phases. ``timing``,
       one idle reset before the stream.
   * - Reset in mid-traffic
     - ``reset_mid``, at a random edge in sustained traffic with
       ``window_ready`` high 80% of the time. ``reset_min``, the sweep, with
       up to two more queries and two fills in flight, and ``window_ready``
       high 15% of the time in a quarter of the phases. ``random``, in about
       one phase in eight.
   * - An access in the first cycle after the reset ends
     - ``reset_min``, a query and a fill at every reset, each at the first
       edge at which its port is back.
   * - Reset at its minimum length
     - Four edges at the pin in ``reset_min``, ``reset_mid`` and ``timing``.
       Two edges at every level in half of the ``reset_min`` phases.
   * - Resets alone and together
     - Does not apply, because ``rst_n`` is the only reset.
   * - From a random start state
     - The gate-level sign-off runs every run on the synthesized and the
       final netlists from three random starts and from all ones, and the
       mutant runs start from all ones. ``tests/xcheck/run_xcheck.sh``
       starts a generic-gate netlist with every flop unknown and checks that
       no control output is unknown after a four-edge reset. The testbench
       judges no output before the first reset has acted.
   * - In each cycle of a transfer between clocks
     - Does not apply, because the engine has one clock. The ``reset_min``
       sweep covers each cycle of a query's passage and of the credit
       crossings between the levels instead.
