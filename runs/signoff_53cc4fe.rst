Sign-off build of commit 53cc4fe (stopped)
==========================================

``make -j2 NUM_CORES=7 signoff`` ran in a fresh clone of commit 53cc4fe
with an empty ``build/`` from 22:44 UTC. During the partitions' synthesis, before any level was
judged, the clone was fast-forwarded to 635d645, which differs only in
``signoff/pending`` (the three clock rows of the 35ae781 build taken out,
since sign-off fails a row under which nothing fails). Against 35ae781 the
commit changes only the tree stage's scripts and the gather's tree builder
options (``gather_clock_tree_levels.rst``).

.. code-block:: text

   SIGNOFF PASS cwl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cwl_gather (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gather's clock checks passed, and its tree stage's database was equal by
checksum to a development run of the same stage from the same placement at
the same thread count:

.. code-block:: text

   pass port_skew/func/SS/clk 0.031452 ns (at most 0.0444), gen_return[3].u_return_path.read_column[3]$_DFF_P_/CLK; 0 of 884 over
   pass slew/func/TT 37.475 ps (at most 60), u_bank0.sram_address[12]$_DFF_P_/CLK; 0 of 3950 pins over
   fail slew/func/FF 19 pins over; worst _42215_/A1 0.3401 ns (at most 0.32), _41975_/A1 0.34 ns (at most 0.32)

The new miss is the routed slew of one select net of bank 2's read mux
(``gather_route_slew.rst``). Other gather figures of this build: setup
+6.9 ps at SS (``u_request_buffer.entries[475]`` to
``u_scheduler.bank_phase[9]``), hold +11.6 ps at FF, IR drop 1.00%,
power 83.6 mW, 33,553 cells after synthesis, 38,845 placed, 56.0%
utilization, DRC and LVS passed, mutants 96.7% (control 100%), lines 99.65%,
branches 100%, bench pan on one slot 11.0 cycles.

The build was stopped during the top's detailed routing at 00:30, once the
gather's miss was known, to free the machine for the build of the fix; the
top was not judged, and flat timing, scan shift, the four-state check and
the hand-off views did not run. A second top build on this build's views,
meant to show the top's repeat, was stopped with it.
