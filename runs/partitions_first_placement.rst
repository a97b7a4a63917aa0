First placement of the partitions
=================================

Both partitions at full size, synthesized at the slow corner, scan flops in,
placed with timing at the slow corner (5% derates, 10% on the macros, 25 ps
setup uncertainty), ideal clocks, no timing repair beyond ``repair_design``.
The RTL was the working copy of the time, so the figures move with it.

scan_en budget
--------------

Cause: the gather partition's first placement missed by 112 ps, and every
one of the worst paths ran from ``scan_en`` to a scan flop's SE pin. With a
563 ps input delay the enable had 300 ps to fan out to 3,716 flops, whose SE
setup is 92 ps.

.. code-block:: text

   563.0  563.0 v input external delay
    49.4  619.0 v input369/Y (BUFx12_ASAP7_75t_R)
   ...
    31.0  882.6 v gen_return[1].u_return_path.ret_data[31]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_R)
   -92.4  770.6   library setup time
                 -112.0   slack (VIOLATED)

Fix: ``scan_en`` changes only around a scan shift, so in modes ``func`` and
``flow`` it now has a maximum input delay of 0; mode ``scan`` still holds it
to 40% of 10 ns.

.. list-table::
   :header-rows: 1

   * - Gather partition
     - WNS (ps)
     - TNS (ps)
   * - ``scan_en`` at 563 ps
     - -112.0
     - -116,727
   * - ``scan_en`` at 0
     - -66.2
     - -7,606

Top paths
---------

Last placement of each partition, from the RTL as of the same hour:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - WNS
     - TNS
     - Utilization
     - SLVT
   * - ``cwl_gather``
     - 23,927
     - 20,314
     - -76.4
     - -11,647
     - 53.1%
     - 8.7%
   * - ``cwl_lane``
     - 12,598
     - 11,236
     - -103.0
     - -1,108
     - 52.0%
     - 24.7%

Failing endpoints of the gather partition, grouped (count, worst slack):

.. code-block:: text

   96  -76.4  u_query_ingress.send_input -> fwd_query_data[*]
   62  -72.5  u_scheduler.pending_bank[*] -> u_scheduler.pending_bank[*]
   30  -69.3  u_scheduler.pending_bank[*] -> u_scheduler.lowest_row[*]
   10  -67.5  u_scheduler.pending_bank[*] -> u_scheduler.grant_entry[*]
   33  -32.2  u_request_buffer.u_fifo.read_pointer[*] -> u_scheduler.pending_bank[*]
    5  -22.2  u_bank1.u_sram_lo.u_ram -> gen_return[*].u_return_path.ret_data[*]

- ``fwd_query_data`` is a 2:1 mux whose registered select
  ``send_input`` drives all 97 bits: the select alone takes 96 ps through a
  buffer tree of fanout 28 and 5, and the data then crosses the partition
  from the ingress at the west to the pins at the east (two repeaters, 130 ps).
- The scheduler's pending state, allocator and update loop runs 11 to 13
  levels after a fanout tree on the pending bits, more than a cycle once
  placed.
- The request FIFO's ``read_pointer`` selects the head entry for the
  scheduler directly: fanout 6, 30, 54 and 26 through three buffers (226 ps)
  before any logic.
- SRAM read to return register: 240 ps of SRAM access (with the 10% derate),
  then 12 levels of extraction and crossbar and six repeaters from the bank
  columns to the return registers at the east.

Failing endpoints of the lane:

.. code-block:: text

    4  -103.0  u_vertical.latest[*] -> u_vertical.differences[*]
   28   -72.1  u_vertical.* -> u_sender.row_data[*]
    3   -18.2  arrival_data[*] -> u_horizontal.differences[*]
   10   -12.5  u_horizontal.* -> u_horizontal.horizontal_values[*]

- ``latest`` to ``differences`` is the 17-bit row difference. The RTL writes
  it as a Kogge-Stone adder, but synthesis maps it to a chain of 16 MAJ
  cells (about 700 ps), and the launching flop is an SDFHx1 driving 20 fF
  with a 312 ps slew (200 ps clock to output).
- The vertical multiply-add to ``u_sender.row_data`` runs 19 levels.

Pins
----

The abstracts of these runs showed ``clk`` of the lane on the west edge:
ORFS's pin placer after global placement had moved every pin that the
floorplan placed, because they were only ``PLACED``. Pins are now placed
``FIXED``.
