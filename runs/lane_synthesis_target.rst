Lane synthesized for 600 ps without SLVT
========================================

Cause: the lane's worst path was a 17-bit difference that synthesis had
mapped to a ripple of 16 MAJ cells. ABC times the logic alone against the
888 ps clock, with no flop, wire or derate, and trades such paths for area.

Trial: ABC's target at 600 ps, and SLVT kept out of synthesis so that the
tighter target does not fill the level with SLVT. Same RTL as the lane's
last run in ``partitions_first_placement.rst``.

.. list-table::
   :header-rows: 1

   * - Lane
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
     - SLVT
   * - 888 ps target, SLVT allowed
     - -103.0
     - -1,108
     - 12,598
     - 52.0%
     - 24.7%
   * - 600 ps target, no SLVT
     - -88.8
     - -4,401
     - 13,813
     - 54.1%
     - 5.0%

The difference left the top of the list, but the horizontal multiply-add
took its place with 25 levels, and the total got four times worse:

.. code-block:: text

   Startpoint: u_horizontal.fx_two[1]$_DFF_P_
   Endpoint: u_horizontal.horizontal_values[95]$_DFF_P_
   ...
                             -88.8   slack (VIOLATED)

Decision: keep the 888 ps target with SLVT, whose share after placement
stays under 32%. The multiply-adds need fewer levels in the RTL rather than
a different synthesis target.
