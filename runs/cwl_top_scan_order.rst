Top scan chain order
====================

Runs ``top_place_standin_west_east`` and ``top_place_standin_east_west``:
``cwl_top`` through placement on stand-in views of the partitions at their
planned sizes, before the partitions' abstracts existed.

Cause
-----

The shared stitcher snakes each band of scan flops from west to east. At the
top the chains start at ``u_lane3``'s scan outputs and end on ``scan_out``
pins above the channel east of the gather, so every chain ended in the east
strip and its last flop drove a wire of about 200 um back to the north edge.
In the ``func`` mode that wire is timed against 40% of the period:

.. code-block:: text

   u_window_merge.g_entry[0].entry[108]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)  136.6  136.6 ^
   scan_out[0] (out)                                                      388.2  524.8 ^
   output external delay                                                 -355.2  507.8
   slack (VIOLATED)                                                               -17.0

Fix
---

``flow/cwl_top/scan_stitch.tcl`` reverses the snake at the top, so that each
chain runs east to west and ends near the channel east of the gather.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - func WNS (ps)
     - hold (ps)
     - Cells
     - Cell area (um2)
   * - top_place_standin_west_east
     - -15.5
     - 14.4
     - 15,833
     - 2,674
   * - top_place_standin_east_west
     - 0.0
     - 14.4
     - 15,831
     - 2,673
