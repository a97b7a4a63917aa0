Interface
=========

The engine has one clock, ``clk``, and one reset, ``rst_n``. It takes queries
and configuration packets on the query port, correlation crops on the fill
port, and returns each window on the window port as nine beats, one beat for
each window row, with one row of every pyramid level in each beat. This page
gives what you see at the ports of every level, the packet and bus formats, the
handshakes, the configuration registers, reset, and the outcome wherever two
requests meet on one address or resource.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 1.125 GHz in mission mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Hold it low in mission mode.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, one bit for each chain.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs.
   * - ``query_valid``
     - in
     - 1
     - A query or configuration packet is offered.
   * - ``query_ready``
     - out
     - 1
     - The engine takes the packet at this edge. Registered.
   * - ``query_data``
     - in
     - 96
     - Packet, see `Query and configuration packets`_.
   * - ``fill_valid``
     - in
     - 1
     - A crop row is offered.
   * - ``fill_ready``
     - out
     - 1
     - The engine takes the row at this edge. Registered.
   * - ``fill_addr``
     - in
     - 11
     - {slot[4:0], level[1:0], row[3:0]}.
   * - ``fill_data``
     - in
     - 128
     - Byte c (bits 8c+7 to 8c) is crop column c, INT8.
   * - ``window_valid``
     - out
     - 1
     - A window beat is offered.
   * - ``window_ready``
     - in
     - 1
     - The receiver takes the beat at this edge.
   * - ``window_data``
     - out
     - 441
     - Beat, see `Window beat`_.

The query, fill and window ports follow the usual valid/ready rule. A transfer
takes place at every rising edge of ``clk`` at which valid and ready are both
high. Once valid is high, the sender must hold valid and data until the
transfer. The engine holds ``window_valid`` and ``window_data`` in the same
way. ``query_ready`` and ``fill_ready`` come from registers and may fall
without a transfer. ``query_ready`` is backed by a two-entry skid buffer,
and ``fill_ready`` by the fill buffer, so the sender may offer a packet in
every cycle and the engine takes one in every cycle in which it has room.

Query and configuration packets
-------------------------------

Bit 95 of ``query_data`` tells a query (0) from a configuration packet (1).
Bits that the table does not name are reserved and ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Query (bit 95 = 0)
     - Configuration (bit 95 = 1)
   * - 94:90
     - slot, 0 to 31
     -
   * - 89:78
     - pixel x, unsigned integer
     -
   * - 77:66
     - pixel y, unsigned integer
     -
   * - 65:50
     - flow x, signed, 8 fraction bits
     -
   * - 49:34
     - flow y, signed, 8 fraction bits
     -
   * - 33:22
     - crop anchor x at level 0, unsigned
     -
   * - 21:10
     - crop anchor y at level 0, unsigned
     -
   * - 15:12
     -
     - crop centre, 0 to 15
   * - 11:0
     -
     - shift of level n in bits 3n+2 to 3n, 0 to 7

A configuration packet produces no window. It applies to every query accepted
after it and to none accepted before it.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Register
     - Reset
     - Use
   * - ``shift[0]`` to ``shift[3]``
     - 0, 1, 2, 3
     - Right shift from level 0 coordinates to level n.
   * - ``centre``
     - 8
     - Crop position of the anchor at every level.

Window computation
------------------

For each query and level n, with shift s and centre C from the configuration in
force when the query was accepted, the engine computes the following. Every
shift of a signed value is arithmetic (a floor).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Definition
   * - Position P (x and y alike)
     - (pixel << 8) + flow, 22-bit signed, 8 fraction bits.
   * - Level position
     - P >> s
   * - Integer part I, fraction f
     - I = (P >> s) >> 8, f = (P >> s) mod 256.
   * - Crop origin O
     - (anchor >> s) - C
   * - First column c, first row r
     - I - O - 4, saturated to the range -10 to 16.
   * - Tap t(i, j), i and j 0 to 9
     - Crop byte at row r + i, column c + j of the level's crop of the
       query's slot, as a signed INT8, or 0 where that row or column lies
       outside 0 to 15.
   * - Horizontal value h(i, j), j 0 to 8
     - (t(i, j) << 8) + (t(i, j+1) - t(i, j)) * fx, exact, 16-bit signed.
   * - Vertical value v(k, j), k 0 to 8
     - (h(k, j) << 8) + (h(k+1, j) - h(k, j)) * fy, exact, 24-bit signed.
   * - Window value w(k, j)
     - (v(k, j) + 2048) >> 12, 12-bit signed with 4 fraction bits.

Window value w(k, j) is the bilinear sample of the level's crop at row
I - O - 4 + k + fy/256 and column I - O - 4 + j + fx/256, rounded half up to
1/16. Saturation leaves a position that lies wholly outside the crop with a
window of zeros, however far away it lies.

Window beat
-----------

A query returns nine beats, for window rows k = 0 to 8 in order. Windows are
returned in the order in which their queries were accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``window_data``
     - Field
   * - 440:436
     - slot of the query
   * - 435:432
     - window row k
   * - 108n+107 to 108n
     - level n, with w(k, j) in bits 108n+12j+11 to 108n+12j

Fill
----

A fill transfer writes one 16-byte row of the crop of (slot, level) at
``fill_addr``. The engine stores the crops in four banks, each a pair of
256 x 128 SRAMs. Row r of level n of slot s lives in the bank that the bank
mapping of the plan gives it (doc/plan.rst, Banks), in the SRAM given by bit 4
of the slot, at address {s[3:0], n[1:0], r[3:2]}. The slots are used in two halves by convention.
The DMA fills slots 16 to 31 while queries read slots 0 to 15, and the other
way round. The engine does not enforce the convention.

Ports between levels
--------------------

The gather partition ``u_gather`` and the four lanes ``u_lane0`` to
``u_lane3`` each take ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. A partition's ``rst_n`` is the top's synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 63

   * - Port of ``cwl_gather``
     - Dir
     - Width
     - Function
   * - ``query_valid``, ``query_ready``, ``query_data``
     - in, out, in
     - 1, 1, 96
     - Query port, from the top's west-edge port buffers.
   * - ``fill_valid``, ``fill_ready``, ``fill_addr``, ``fill_data``
     - in, out, in, in
     - 1, 1, 11, 128
     - Fill port, from the top's west-edge port buffers.
   * - ``fwd_query_valid``, ``fwd_query_data``
     - out
     - 1, 96
     - The accepted packet, unchanged, to the query unit.
   * - ``fwd_query_credit``
     - in
     - 1
     - One entry freed in the query unit's buffer.
   * - ``req_valid``, ``req_data``
     - in
     - 1, 120
     - Request from the query unit, see `Request`_.
   * - ``req_credit``
     - out
     - 1
     - One entry freed in the gather's request buffer.
   * - ``ret0_valid`` to ``ret3_valid``, ``ret0_data`` to ``ret3_data``
     - out
     - 1, 103
     - Returned rows of level n, to lane n, see `Returned row`_.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 63

   * - Port of ``cwl_lane``
     - Dir
     - Width
     - Function
   * - ``ret_valid``, ``ret_data``
     - in
     - 1, 103
     - Returned rows of the lane's level.
   * - ``row_valid``, ``row_data``
     - out
     - 1, 115
     - Window rows of the lane's level, see `Window row`_.
   * - ``row_credit``
     - in
     - 1
     - One entry freed in the top's window row buffer.

Every input port of every level goes straight into a flop, and every output
comes straight from a flop or from a 2:1 mux whose select is registered.

Request
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``req_data``
     - Field
   * - 119:117
     - tag, 0 to 5
   * - 116:112
     - slot
   * - 28n+5 to 28n
     - first column c of level n, 6-bit two's complement, -10 to 16
   * - 28n+11 to 28n+6
     - first row r of level n, as c
   * - 28n+19 to 28n+12
     - fx of level n
   * - 28n+27 to 28n+20
     - fy of level n

Returned row
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``ret_data``
     - Field
   * - 102:100
     - tag
   * - 99:96
     - row i of the tap block, 0 to 9
   * - 95:88
     - fy
   * - 87:80
     - fx
   * - 8j+7 to 8j
     - tap t(i, j), j 0 to 9

Each level's rows of a query arrive once each, in any order, and the rows of
different queries may interleave. The bus has no flow control.

Window row
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``row_data``
     - Field
   * - 114:112
     - tag
   * - 111:108
     - window row k, 0 to 8
   * - 12j+11 to 12j
     - w(k, j), j 0 to 8

Credits
-------

A sender on ``fwd_query``, ``req`` or ``row`` sees the receiver's signals only
a cycle late, so these crossings use valid with credits instead of ready. The
sender holds a credit counter that reset sets to the receiver's depth. It sends
only while the counter is above zero, and each transfer takes one credit. The
receiver pulses its credit output for one cycle for each entry that it frees,
at most one a cycle, and the sender adds one for each pulse. Every buffer holds
four entries, which covers the credit round trip of four cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Crossing
     - Sender
     - Receiver
     - Depth
   * - ``fwd_query``
     - gather
     - top query unit
     - 4
   * - ``req``
     - top query unit
     - gather request buffer
     - 4
   * - ``row``
     - lane
     - top window row buffer
     - 4 for each lane

The ``req`` credit counts entries of the gather's request buffer, which hands
at most one request a cycle to the scheduler window. Several window entries can
finish in one cycle, but each takes a request from the buffer in a cycle of
its own, so no credit is lost.

Tags
----

The top gives each query a tag, 0 to 5 in rotation, and frees it when the
query's last beat enters the top's two-entry output buffer, since the lanes
are done with the tag by then. A query waits in the top
while no tag is free. Each lane stores the rows of tag t at reorder entries
10t to 10t+9, and reads the tags in the same rotation, so a lane never has to
refuse a row. Back-pressure on ``window_ready`` fills the top's row buffers,
stops the lanes, then the tags, and finally ``query_ready``.

Reset
-----

``rst_n`` is asynchronous at the pin. Two synchronizer flops and one more
register at each level give every level the same synchronous reset, three
rising edges after ``rst_n`` changes. Hold ``rst_n`` low for at least four
rising edges of ``clk``, which gives every level at least two edges of reset.
``rst_n`` needs no minimum high time; the levels leave reset, three edges
after it rises, for as many edges as it stays high.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - State
     - After reset
   * - ``query_ready``, ``fill_ready``, ``window_valid``
     - Low from the third rising edge after ``rst_n`` falls until the first
       rising edge after the levels leave reset, so no port takes a transfer
       while the logic behind it is in reset.
   * - Configuration registers
     - Reset values above.
   * - Queries in flight, their tags, buffered fills, credits
     - Cleared. A window not yet returned is never returned, and a fill not
       yet written is lost.
   * - Crop SRAMs
     - Keep their contents.

A packet or fill that transfers in the first cycle in which ``query_ready`` or
``fill_ready`` is high again is taken as usual. The levels leave reset at the
third rising edge after ``rst_n`` rises, both ready outputs rise at the
fourth, and the first transfer can take place at the fifth.

``query_ready`` and ``fill_ready`` behave as usual for the first two edges
after ``rst_n`` falls, so a transfer can still complete at the port until
the third edge. Every port behaves as follows around reset.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Port
     - Transfers up to the third edge after ``rst_n`` falls
     - From the third edge on
   * - Query
     - Every query whose last beat has not transferred by the third edge is
       dropped, one that transfers at the third edge included. The
       configuration returns to its reset values, whatever packets were
       taken before.
     - ``query_ready`` stays low until the fourth edge after ``rst_n``
       rises.
   * - Fill
     - A row whose SRAM write was granted at or before the third edge is
       written whole. Every other row in the fill path is lost, a row that
       transfers at the third edge included. No row is ever written in
       part. At most the last six rows that transferred up to the third
       edge are lost; send those again.
     - ``fill_ready`` stays low until the fourth edge after ``rst_n``
       rises.
   * - Window
     - A beat offered before the third edge transfers at it when
       ``window_ready`` is high, and is withdrawn otherwise. No later beat
       of that window is sent, so the last window may end after any row.
     - ``window_valid`` stays low, and ``window_ready`` is ignored, until
       the first beat of a query accepted after reset, which is row 0 of
       its window.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one address
or resource. Where the order is free, the table says so.

Crop SRAMs and the fill path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no read of its SRAM and no fill ahead of it, a fill's write is granted
at the third edge after its transfer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fill and read of one SRAM in one cycle
     - The read wins and returns the SRAM's old contents. The fill waits in
       the fill path's pending write, and every later fill waits behind it,
       even one for another SRAM. A read blocks only its own SRAM, so a
       pending fill for the other SRAM of the bank is written in that cycle.
   * - Fill of a slot and a query of that slot at the same edge, or the
       query at a later edge
     - The query reads the new row. The gather holds a request out of the
       scheduler window while any fill for its slot is in the fill path (the
       input register, the buffer or the pending write), and every request
       behind it waits too.
   * - Fill of a slot whose crop is being read (the query accepted first)
     - Not allowed. Refill a slot only after the last beat of its last query
       has transferred on the window port. A reset ends every query, so
       after it any slot may be refilled. The gather does not hold such a
       fill back. It is written in the first cycle in which its SRAM has no
       read, between the query's row reads, so the window may mix old and
       new rows.
   * - Fill into the half of the slots that queries are reading
     - Allowed, but the fill waits for a cycle without a read of its SRAM.
       At the full query rate each SRAM of that half is read in most cycles,
       so the fill and every fill behind it may wait for as long as the
       reads continue.
   * - Two fills of one row
     - Written in order. The later one stays.
   * - ``fill_ready`` low
     - No transfer takes place. Hold ``fill_valid`` and the row until
       ``fill_ready`` is high. The rows already taken are written in order
       and none is lost. ``fill_ready`` is high while two or more of the
       fill buffer's four entries are free after an edge, low while none
       is, and the inverse of its last value while one is. The fill path
       holds at most six rows: the input register, the four-entry buffer
       and the pending write. When the DMA fills only the half of the slots
       that no query reads, ``fill_ready`` stays high and the port takes a
       row every cycle.

Query unit and tags
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration packet among queries in flight
     - Packets leave the query unit's buffer in the order of acceptance.
       A configuration packet needs no tag and takes effect at the edge at
       which it leaves, so every query accepted before it uses the old
       configuration and every query accepted after it the new one. A
       configuration packet behind a query that waits for a tag or a request
       credit waits with it.
   * - Query while all six tags are in use
     - The query waits at the head of the query unit's buffer, and every
       packet behind it waits too. When the buffers fill, ``query_ready``
       falls.
   * - Two queries of one slot
     - Both read the crop. Their windows come back in the order of
       acceptance.

Scheduler window and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two levels needing one bank in one cycle
     - One level is granted the bank by the rotating level priority
       (:doc:`plan`, Scheduler). The other takes a row in another free
       bank or waits. The order in which rows are read is free. Windows come
       back in the order of acceptance, rows k = 0 to 8 in order.
   * - Two window entries finishing in one cycle
     - Both entries are free from the next cycle. The request buffer hands
       at most one request a cycle to the lowest free entry, and returns one
       ``req_credit`` pulse for each request that it hands on, so the two
       entries are filled in two successive cycles and no credit is lost.
   * - New request while an entry finishes
     - An entry whose last row is granted is free from the next cycle. A
       request takes another free entry in the same cycle, or waits one
       cycle.

Lane reorder memory
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Row write and read of one entry in one cycle
     - Does not occur. A row that arrives in the cycle in which it is needed
       is taken from the ``ret`` bus and bypasses the memory. A row that is
       needed next but arrives while a read is in flight is taken in the
       next cycle from the register that holds the last written row.
   * - Rows of different queries arriving interleaved
     - Each row goes to its own entry, 10 x tag + row, and the lane reads
       the tags in rotation.

Window port
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``window_ready`` low during a beat
     - The beat stays on ``window_data`` with ``window_valid`` high and does
       not change until it transfers. The output buffer holds two beats.
       The merge then stops, the four-entry row buffers fill and the lanes
       stop on their credits. Once all six tags are in use and the query
       buffers are full, ``query_ready`` falls. From an idle engine it takes
       at least ten packets before ``query_ready`` falls; the exact number
       is free. Fills go on.
   * - ``window_ready`` high while ``window_valid`` is low
     - Nothing happens.
