First clock tree of the lane
============================

``make cts-cwl_lane`` at 2 threads on commit 0c0eea8 (lane placed at WNS
-26.0 ps), the first run of the project's clock-tree hooks. This is a
trial ahead of routing; nothing in it is signed off.

What the tool printed:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 201 sinks.
   [INFO CTS-0010]  Clock net "u_vertical.rows_clk" has 317 sinks.
   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   final |  2 | 394 |  9 |  3 | 12 | +0.1% | -11.538 | -36.3 | -23.4 | 4 | u_sender.row_data[58]/D
   final |  0 | 493 |  0 | +1.6% |  10.015 | 0.000 | arrival_data[44]/D      (hold)
   worst slack max -250.84
   197.31 setup skew

Diagnosis: the repair in the post-tree hook leaves setup at -11.5 ps on four
endpoints of the row sender and hold met with 10 ps. The stage's final report
reads -250.8 ps, on hold from ``scan_in[7]``: it was written from the
constraints as they stood before the hook read the SDC again, so the input
delay counts from the ideal clock while the flops see about 257 ps of
insertion. The figure to trust is the hook's. The tree builder also took the
five clock gates as macro sinks on a tree of their own (``clk`` for macros),
which is the likely source of the 197 ps of skew.

Next: hang the clock gates on the register tree as the register files are,
report the stage after the hook, then route. Not run: routing, parasitics,
the fast corner after extraction.
