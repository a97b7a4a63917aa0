Top clock tree
==============

Trials of the top's clock tree on the placed top (commit b75376c and after),
with the lane's second routed views and the gather's first routed views, in
a scratch build. Each trial built the tree, ran the partition branches, read
the SDC with the tree built and measured the registers' clock arrival at
both corners, without repair.

The first full stage stopped in hold repair:

.. code-block:: text

   final |  0 | 4427 |  0 | +0.7% | -14.100 | -337.277 | u_query_unit.input_data[10]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Before repair, hold at FF was -70 ps, from ``scan_en`` into the reset
synchronizer, and about -48 ps into the query unit's scan inputs. The input
delay counts from the register nearest the mean arrival, a window merge
register at 246 ps at FF, while the synchronizer was clocked at 323 ps. The
top's registers arrived from 310 to 404 ps at SS. The tree builder took the
26 clock gates as macro sinks and balanced their trees against the register
tree only coarsely: the gates' trees arrived from 314 ps (window merge, lane
0 entries) to 399 ps (lane 3 entries), and it had put five delay buffers
ahead of the register tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers at SS (ps)
     - Registers at FF (ps)
     - Hold before repair
   * - Stock tree
     - 310 to 404
     - 187 to 260
     - -65 ps
   * - ``-balance_levels``
     - 310 to 404
     - 187 to 260
     - -65 ps
   * - ``-no_insertion_delay``
     - 251 to 452
     - 144 to 280
     - -144 ps
   * - Smaller clusters (40 um, 12 sinks)
     - 313 to 425
     - 191 to 277
     - -88 ps
   * - Gates delayed to the latest gate
     - 322 to 427
     - 197 to 260
     - -64 ps
   * - Gates and register tree root delayed
     - 370 to 451
     - 221 to 284
     - -70 ps

The top's hook (``flow/cwl_top/clock_tree_post.tcl``) now delays each clock
gate, and the register tree's root buffer, by one buffer a round until each
group's mean arrival is within 10 ps of the latest gate's. The spread left
comes from within the register tree, whose leaves arrive from 370 to
451 ps. Leaf-level balancing was not tried. Hold repair may now insert up to
40% of the instances as buffers, so that the stage completes and the
remaining misses reach sign-off.

The partition branches come from a root buffer of their own beside the
``clk`` pin. Each branch gets delay buffers, one a round for every pin
still early, until the pin's arrival plus the partition's mean register
latency meets the top's mean. With the branches tuned one at a time, the
later branches loaded the shared net and the first lanes ended 60 ps late.
In the last trial the lanes' pins came within 14 to 28 ps of their target
and the gather's 15 ps late.
