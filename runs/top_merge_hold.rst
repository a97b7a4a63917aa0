Top: hold from the lanes into the window merge
==============================================

Flat timing of the build of commit 482910c missed hold at FF by 1.2 ps on
10 endpoints from lane 3's row registers into the window merge's input
registers, while the top's own sign-off, which times the lanes by their
abstracts, held by +8.1 ps (``signoff_482910c.rst``).

First trial: more hold uncertainty
----------------------------------

A development build (the gather with the fixes of ``gather_port_clocks.rst``)
gave the window merge input registers 20 ps of hold uncertainty in the
top's mode ``flow`` instead of 8, on the reading that flat timing was 9.3 ps
or more below the top's view there. The top then met the 20 ps in its own
repair, and flat timing still missed, by more than before:

.. code-block:: text

   flat: design worst hold slack -6.8 ps, TNS -130.8 ps, 57 violations   (func, FF)
   flat: u_lane0 output ports: worst hold slack 0.3 ps at u_lane0/row_data[109]
   flat: u_lane1 output ports: worst hold slack 9.1 ps at u_lane1/row_data[67]
   flat: u_lane2 output ports: worst hold slack -6.8 ps at u_lane2/row_data[17]
   flat: u_lane3 output ports: worst hold slack -6.2 ps at u_lane3/scan_out[4]

So the gap was at least 26.8 ps, not 9.3.

Cause: the views carry late arcs only
-------------------------------------

Flat timing's worst path, from ``u_lane2/u_sender.row_data[17]`` into
``u_window_merge.input_data[247]``, reaches the lane's clock pin at
153.6 ps and the merge register's D pin at 297.0 ps: 143.4 ps from the
lane's clock pin to its output, on the early path. The lane's fast view
(``cwl_lane_BC.lib``) gives that arc as 169.7 ps (fall) and 170.6 ps (rise)
at the smallest load. The lane alone at FF, in mode ``flow`` with its
extracted parasitics, reads the output at 150.9 ps on the early path and
177.3 ps on the late path at its 10 fF load, and the view's value at 10 fF
lies with the late one. A timing model has one delay an arc, and
``write_timing_model`` writes the late path's.

Writing the fast view with the early derates on the late paths changed no
value in it (the same file to the byte), so the view cannot be made early
from the SDC side; that attempt is not kept.

Fix
---

In mode ``flow`` the top's SDC derates the four lane instances' early cell
delays to 0.84, the measured ratio 143.4 / 170.0 rounded down, so that the
top's hold repair reads the lanes' outputs as flat timing does. The extra
hold uncertainty on the merge inputs is dropped. Sign-off's modes are
unchanged, and the top's flow keeps its 8 ps hold margin. The gather's
outputs are not derated: flat timing holds every gather port by 36.2 ps or
more.

The tree stage of the top then found 413 endpoints short of hold and added
475 hold buffers (81 in the first trial).

Result
------

The development build's top, routed with the fix, and flat timing of it
with every level's SPEF (``scripts/flat_timing.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 482910c build
     - Merge uncertainty 20 ps
     - Lanes' arcs early at 0.84
   * - Flat hold, FF, worst (ps)
     - -1.2 (10 endpoints)
     - -6.8 (57 endpoints)
     - +3.7 (0 endpoints)
   * - Flat hold at the lanes' outputs, worst (ps)
     - -1.2
     - -6.8
     - +25.3 (``u_lane2/row_data[46]``)
   * - Flat setup, SS, worst (ps)
     - +9.3
     - not read
     - +8.5
   * - Top hold buffers, tree stage
     - not read
     - 81
     - 475
   * - Top sign-off timing, setup / hold (ps)
     - +47.1 / +8.1
     - not run
     - +49.2 / +3.7

Flat timing's worst hold (+3.7 ps) is now inside the top, from the window
merge's input registers into lane 0's row buffer, and the top's own
sign-off reads the same endpoint at the same figure.

The sign-off build of commit 257c86e (``signoff_257c86e.rst``), whose top
was also placed from the committed constraints, held every lane output by
2.6 ps or more at FF in flat timing in both modes (worst
``u_lane1/row_data[77]``), and the top's own sign-off read hold +5.8 ps.
The margin at the lanes' outputs there is smaller than in the development
build; the 0.84 is one ratio for every lane output, measured on one path.
