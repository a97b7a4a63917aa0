Top scan inputs
===============

Runs ``top_place_first_views`` and ``top_place_scan_in_west``: ``cwl_top``
through placement on the partitions' abstracts.

Cause
-----

The top's ``scan_in`` pins stood on the north edge above the channel east of
the gather, but the gather takes ``scan_in`` on its west side. Its timing
views keep the setup arc of ``scan_in`` in every mode, so in ``func`` the
input delay of 40% of the period met a detour of about 250 um round the
gather:

.. code-block:: text

   input external delay                              355.2  355.2 ^
   scan_in[7] (in)                                    51.1  406.3 ^
   place4720/Y (BUFx3_ASAP7_75t_L)                   173.2  692.0 ^
   place4719/Y (BUFx3_ASAP7_75t_L)                    79.8  771.8 ^
   u_gather/scan_in[7] (cwl_gather)                    1.7  773.5 ^
   slack (VIOLATED)                                          -26.5

The first run also read abstracts written before the partitions' pins were
fixed: ``scripts/check_floorplan.py`` found 557 gather pins and 117 lane pins
off their planned edges (the gather's forwarded queries on its west edge and
its scan inputs on its south edge, the lane's rows and clock on its west
edge).

Fix
---

``flow/cwl_top/pins.tcl`` puts ``scan_in`` on the west edge, level with the
gather's scan inputs, as it does for the query and fill ports. The clock,
reset, ``scan_en`` and ``scan_out`` stay on the north edge above the channel.
The second run read the partitions' new abstracts too, whose pins all pass
the check, so the two runs differ in both.

Figures
-------

Ideal clocks, slow corner for setup, both corners for hold. The flow mode is
``func`` with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow WNS (ps)
     - func WNS (ps)
     - scan WNS (ps)
     - Hold (ps)
     - Cells
     - Utilization (%)
   * - top_place_first_views
     - -26.5
     - -26.5
     - 0.0
     - 8.0
     - 16,277
     - 77.0
   * - top_place_scan_in_west
     - 0.0 (worst path +86.4)
     - 0.0
     - 0.0
     - 20.6
     - 15,846
     - 76.9

A global route of the placed ``top_place_scan_in_west``, outside the flow,
found no overflow, 9.6% of the routing resources in use (M2 13.7%, M4
11.4%, M7 2.4%) and a worst setup slack of +25.5 ps with global-route
parasitics. The placer's own estimate of about 1,000 overflowing gcells
comes from its congestion model and did not appear in the router.

``top_place_repeat`` ran the same stages again from synthesis at the same
thread count and gave the same cells, area, slack and global route.
