Four-state reset check
======================

``tests/xcheck/run_xcheck.sh`` synthesizes ``cwl_top`` to Yosys's generic
gates, keeps the clock gates and memories as cells, and simulates the netlist
in Icarus with every flop unknown at the start. After a reset of the minimum
four edges it checks for 20 cycles, and then through one fill and one query,
that ``query_ready``, ``fill_ready``, ``window_valid`` and ``scan_out`` are
never unknown, and that the query returns nine beats.

On the committed RTL (commit c669bc0) it passes:

.. code-block:: text

   xcheck: no unknown control output, 9 beats
   XCHECK PASS

To see it fail, the reset of the output buffer's control flops in
``cwl_window_merge`` was removed in a scratch copy (not committed). The check
then fails from the first cycle after reset:

.. code-block:: text

   unknown control output at cycle 0: query_ready=1 fill_ready=1 window_valid=x scan_out=00000000
   xcheck: expected 9 window beats, saw 6
   XCHECK FAIL

The script exits with 1 in that case. It takes about 2.5 minutes, most of it
in synthesis.
