Gather port registers, scan inputs and the routed-database ECO
==============================================================

The sign-off build of commit 482910c (``signoff_482910c.rst``) left the
gather partition with two misses, each on one register, and the top's levels
check behind them:

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.00072 ns (at least 0), scan_in[7] to
                 u_query_ingress.input_data[6]$_DFF_P_/SI; 1 of 8995 endpoints miss
   FAIL  clocks  port skew 50.2 ps at SS against 44.4 at
                 gen_return[0].u_return_path.ret_valid

This record gives the cause of each, the fix in the scripts that ``make
signoff`` runs, and the routed result of a development build with the fixes
(work folder outside the repository, the commit's lane and the gather from
the same placement as the 482910c build).

Port skew: a late leaf
----------------------

``scripts/port_register_clocks.tcl`` on the gather after the tree stage of
the same placement (estimated parasitics):

.. code-block:: text

   port_clocks: 3918 registers, mean 334.4 ps, 306.3 to 367.5 ps   (SS)
   port_clocks:   gen_return[0]           104 registers   -11.4 to  +30.0 ps
   port_clocks: 787 port registers, -25.2 to +30.0 ps from the mean

Only two port registers lay more than 18 ps from the mean at SS:
``gen_return[0].u_return_path.ret_valid`` at +30.0 ps on
``clknet_leaf_47_clk_regs``, the leaf that the tree builder feeds over a long
last-level wire, and ``gen_return[3].u_return_path.address_row[3]`` at
-25.2 ps, on a gated branch. Once routed the first read +50.2 ps, so routing
added about 20 ps to that leaf.

Fix: ``flow/common/port_clocks.tcl``, sourced by the tree stage before
timing repair where a level sets ``CWL_PORT_CLOCK_LIMIT``. The gather sets
25 ps: a port register further than that from the mean at WC moves to the
leaf within 25 um whose registers arrive nearest 10 ps off the mean on the
register's own side. The earlier trial (``gather_fill_inputs.rst``), which
moved every port register more than 20 ps off straight to the mean, lost
7.0 ps of setup on SRAM read paths into return registers that had been
late; the higher limit and the kept 10 ps move only the register that
breaks the limit. The tree stage's log:

.. code-block:: text

   port_clocks: gen_return\[0\].u_return_path.ret_valid$_SDFF_PP0_ +30.7 ps,
     moved from clkbuf_leaf_47_clk_regs to clkbuf_leaf_43_clk_regs (its registers -0.8 ps)
   port_clocks: gen_return\[3\].u_return_path.address_row\[3\]$_DFF_P_ -25.5 ps,
     left on its gated or unbuilt branch
   port_clocks: 787 port registers of 3918, worst 30.7 ps from the mean of 334.6 ps at WC;
     1 moved beyond 25 ps

Scan input hold: the flow's view of the port
--------------------------------------------

The miss was on the SI pin of chain 7's first flop, driven from
``scan_in[7]`` with no hold buffer. The tree stage repairs hold with the
corners WC and BC in one session, against 20 ps of margin. The same
database timed at FF alone, in the flow's mode, read each scan input path
much lower than that repair had seen, as the table shows (tree stage,
estimated parasitics, after repair).

Fix: in mode ``flow`` only, the gather's SDC gives ``scan_in`` a minimum
input delay of -25 ps instead of -5, so that the repair holds these paths
20 ps longer. The paths run from a port straight to an SI pin, with 563 ps
of input delay and over 250 ps of setup slack, so the buffers cost nothing
else. Sign-off's modes keep -5 ps.

.. list-table:: Hold at FF from each scan input, the tree stage's result timed at FF alone in mode ``flow``
   :header-rows: 1

   * - Port
     - First flop
     - Before (ps)
     - After (ps)
   * - ``scan_in[0]``
     - ``gen_return[2].u_return_path.ret_data[37]``
     - +19.0
     - +19.0
   * - ``scan_in[1]``
     - ``u_fill_ingress.u_fifo.g_entry[0].stored[102]``
     - -11.8
     - +12.9
   * - ``scan_in[2]``
     - ``u_fill_ingress.input_data[93]``
     - +4.0
     - +18.2
   * - ``scan_in[3]``
     - ``u_fill_ingress.input_data[62]``
     - -5.6
     - +21.5
   * - ``scan_in[4]``
     - ``u_fill_ingress.input_data[39]``
     - -9.9
     - +18.7
   * - ``scan_in[5]``
     - ``u_fill_ingress.u_fifo.g_entry[2].stored[7]``
     - -12.5
     - +10.9
   * - ``scan_in[6]``
     - ``u_query_ingress.input_data[19]``
     - -10.0
     - +11.5
   * - ``scan_in[7]``
     - ``u_query_ingress.input_data[6]``
     - -5.3
     - +9.8

The buffers from the scan inputs to their first flops went from 31 to 46
(routed). Hold buffers in the tree stage went from 2,104 to 2,435; the 331
more are not all on the scan inputs, and where the rest went was not
traced (a likely share: the input delays' reference register, the one
nearest the mean, changes when a register moves, which shifts every input's
hold by a few ps). Why the two-corner repair reads these port paths so much
better than one corner does was not found either; the fix is sized from the
measured difference.

Routed: setup on an SRAM read path
----------------------------------

With both fixes the routed gather met hold (+10.8 ps at FF) and port skew
(22.1 ps at SS, 16.7 at TT, 17.2 at FF, none of 886 port registers over),
but missed setup at SS by 8.6 ps on one endpoint:

.. code-block:: text

   Startpoint: u_bank2.data_half$_DFF_P_
   Endpoint: gen_return[1].u_return_path.ret_data[3]$_SDFF_PN0_
        38   45.0457    0.0688    0.0470    0.4717 ^ place6108/Y (BUFx10_ASAP7_75t_L)
        42   33.1290    0.0917    0.0961    0.5678 ^ place6105/Y (BUFx5_ASAP7_75t_L)
        ...
         2   15.9019    0.2530    0.1162    0.8213 ^ _25711_/Y (NAND2x1_ASAP7_75t_R)
        ...
                                            -0.0086   slack (VIOLATED)

The flow's last estimate, at global routing, read +9.1 ps for the whole
gather; extraction of the routed wires loaded ``_25711_``, an RVT NAND2x1,
with 15.9 fF and a 253 ps edge. This is the gap between the router's
estimate and extraction that the 20 ps setup margin is meant to cover, and
here it was 17.7 ps.

Fix: an ECO stage on the routed database, ``flow/common/route_eco.tcl``
(``make eco-LEVEL``, run by ``make signoff`` between routing and the final
stage). It extracts with the platform's rules, as the final report does,
and swaps cells on paths under 5 ps of setup at WC to the next faster
threshold voltage of the same cell, which has the same footprint and pins,
so no wire changes; a swap is undone where hold through the cell would fall
under 10 ps at BC. Its extraction read the same -8.6 ps as sign-off:

.. code-block:: text

   route_eco: before, setup -8.6 ps at WC, hold 10.2 ps at BC; target 5 ps, hold floor 10 ps
   route_eco: _25711_ NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L
   route_eco: hold8114 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   route_eco: round 1, 2 paths under target, setup now 5.6 ps
   route_eco: after 2 swaps (0 refused for hold), setup 5.6 ps at WC, hold 10.2 ps at BC

The first version of the stage extracted and swapped in one session and
wrote its database after the extraction. Sign-off of that build failed
routing (Corner_Spacing on M2 to M6 in thousands of places), DRC (M2.S.6,
M3.S.6, V1.M2.EN.2, V1.S.3) and LVS (8 wires of the database missing from
the GDS), though detailed routing had ended with 0 violations: extraction
rewrites the database's wires in its own order, which is why the final
report writes its database before it extracts. The stage now runs as two
sessions, one that extracts and writes a SPEF and one that reads the
unextracted routed database with that SPEF and swaps; the full sign-off of
that build passed routing, DRC and LVS. The repair on the routed database
tried in the build of 482910c (``gather_fill_inputs.rst``), whose
incremental detailed routing reported 1.2 million violations, had also
extracted in the session that then routed; that is a likely cause, not
tested again.

Result
------

``signoff run signoff/cwl_gather.toml --only timing,clocks`` on the
development build, before and after the ECO, against the 482910c build:

.. list-table::
   :header-rows: 1

   * - Figure
     - 482910c build
     - Fixes, before the ECO
     - Fixes and ECO
   * - Setup, SS (ps)
     - +11.2
     - -8.6 (1 endpoint)
     - +8.5
   * - Hold, FF (ps)
     - -0.7 (1 endpoint)
     - +10.8
     - +10.8
   * - Port skew, SS (ps, limit 44.4)
     - 50.2 (1 register)
     - 22.1
     - 22.1
   * - Hold buffers, tree stage
     - 2,104
     - 2,435
     - 2,435

The full ``signoff run signoff/cwl_gather.toml`` of the development build
with the fixes and the two-session ECO gave SIGNOFF PASS (29 passed; setup
+8.5 ps, hold +10.8 ps, 81.5 mW).

These figures come from a development build, not from ``make signoff`` on a
clean checkout; the sign-off figures of the commit that carries the fixes
are in its own record.
