Placement with fixed pins
=========================

Cause: ORFS's pin placer after global placement had moved the pins that the
floorplan placed (``clk`` of the lane ended up on the west edge). Fix: the
floorplan places them ``FIXED``, and the pin placer now finds no pin to
move. The same run connects the cells that placement adds to VDD and VSS
(see the CI section below). RTL of the same hour; the gather partition had
grown to 24,295 logic cells since the last run.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Scan flops
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
     - SLVT
   * - ``cwl_gather``
     - 27,790
     - 24,295
     - 3,922
     - -54.1
     - -3,719
     - -10.6
     - 54.7%
     - 8.9%
   * - ``cwl_lane``
     - 12,509
     - 11,236
     - 1,075
     - -42.4
     - -360
     - -7.5
     - 51.8%
     - 24.8%

Hold is before any hold repair, which comes after the clock tree.

Failing endpoints of the gather partition (count, worst slack):

.. code-block:: text

   95  -51.6  u_query_ingress.send_input -> fwd_query_data[*]
    7  -17.4  u_request_buffer.u_fifo.count[*] -> u_scheduler.bank_rows[*]
   10  -12.0  u_scheduler.grant_pointer[*] -> u_fill_ingress.queued_slot[*]
    4  -12.0  u_request_buffer.u_fifo.count[*] -> u_scheduler.prefer[*]

The forwarded query is still a 2:1 mux behind one select register of fanout
97, carried across the partition from the west ingress to the east pins.

Failing endpoints of the lane:

.. code-block:: text

   21  -42.4  u_vertical.differences[*] -> u_sender.row_data[*]
   13  -16.7  u_horizontal.* -> u_horizontal.horizontal_values[*]

The vertical multiply-add runs 22 levels after an SDFHx1 that drives 19 fF
with a 225 ps slew (176 ps clock to output).

Pictures: ``cwl_gather_place.png`` and ``cwl_lane_place.png``.

CI
--

The first ``make ci-gather`` failed on 8,196 supply pins: the buffers that
global placement adds had no VDD or VSS, since ORFS connects supplies only
when the grid is built and in its final report. The scan stitching hook and
the new ``POST_RESIZE_TCL`` now run ``global_connect``. The second run passed
every check in 6 min 23 s with ``NUM_CORES=8``. A copy of the SDC with a
misspelt port failed it, as it should:

.. code-block:: text

   1 failures: constraint matches nothing
     FAIL constraint matches nothing: get_ports fill_rdy in mode func
