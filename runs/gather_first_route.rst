First routed gather partition
=============================

``make route-cwl_gather NUM_CORES=8`` on commit 386db24, then the final
stage of the same database at 2 threads in a scratch folder, and
``signoff run --only timing,clocks,ir,electrical,routing,power`` on it, with
a copy of ``signoff/cwl_gather.toml`` that names that folder. The run was
kept to learn what the gather needs before its full build; it is not
recorded in ``runs/signoff.csv``.

Global routing left no overflow. Detailed routing stopped at 4 violations
after 64 iterations, all M4 spacing between two SRAMs of a bank:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_bank0.u_sram_hi.u_ram net:u_bank0.data_lo[0]
     bbox = (37.7760, 88.3200) - (37.8000, 88.3680) on Layer M4

Sign-off then reported:

.. code-block:: text

   ERROR power  the workload test=workload fails on the final netlist: BENCH FAIL: workload, edge 2175:
                query 111 row 0 level 0 column 0: -48, model expects -182
   FAIL  electrical  slew/func/SS: 27 pins over; worst _31592_/A 0.3344 ns (at most 0.32)
   FAIL  electrical  port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[7], scan_out[0], ...
   FAIL  slack  setup/func/SS: -0.028349 ns, u_request_buffer.u_fifo.read_pointer[0] to u_scheduler.bank_rows[73]; 168 of 8968 endpoints miss
   FAIL  slack  output_setup/func/SS: -0.012748 ns, u_query_ingress.send_input to fwd_query_data[80]
   FAIL  clocks slew/func/TT: 98.549 ps (at most 60), gen_return[3].u_return_path.ret_valid/CLK; 31 of 3918 pins over
   FAIL  routing rules/Metal_Spacing/M4: 4

The workload failure was the serious one. ``--only gatesim`` failed on the
final netlist in six of thirteen runs, always after the crops had been
refilled, while equivalence of the RTL and the final netlist passed, with
the SRAMs as black boxes. The clock-tree hook had hung one SRAM's clock pin
on the nearest leaf net that drives flops, and that leaf belonged to a
gated tree:

.. code-block:: text

   Clocked u_bank0.u_sram_hi.u_ram from clknet_4_7__leaf_u_fill_ingress.u_fifo.g_entry\[3\].gated_clk

So that SRAM was clocked only when fill FIFO entry 3 was written. The
lane's register files had landed on leaves of the ungated tree by chance.
The hook now takes a leaf only if its buffers lead up to the clock port,
and fails when it finds none.

The other fixes:

- The two SRAMs of a bank stand 1.08 um apart, so that a wire to a pin on
  the upper one's bottom edge clears the lower one's obstruction.
- ``scan_in`` is buffered beside the first flop of its chain, as
  ``scan_out`` already was.
- The flow repairs with 20 ps of setup margin and 20% of slew and
  capacitance margin, which the extracted slews and the 28 ps setup miss
  call for.
- The SRAMs' clock buffers and denser M5 straps over them, from the lane's
  first route, reach the gather in the same build.

Not run on this database: DRC, LVS, bench, mutants, equivalence against
the synthesized netlist (whose file the next build had already removed),
and IR drop, which needs the workload's activity.
