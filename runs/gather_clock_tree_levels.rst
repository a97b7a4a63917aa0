Gather clock tree: static levels, branch-net registers and port register moves
==============================================================================

The sign-off build of 35ae781 (``signoff_35ae781.rst``) failed the gather's
clock check on two counts, and the top's on one:

.. code-block:: text

   cwl_gather  slew/func/TT        138.49 ps (at most 60), u_bank2.sram_address[7]$_DFF_P_/CLK; 72 of 3950 pins over
   cwl_gather  port_skew/func/SS   0.053909 ns (at most 0.0444), u_query_ingress.send_input$_SDFF_PP0_/CLK; 49 of 884 over
   cwl_top     port_skew/func/SS   0.049186 ns (at most 0.0444), u_query_unit.stage2_level_position[83]$_DFF_P_/CLK; 3 of 893 over

This record gives the cause of each and the change in the tree stage's
scripts. Every figure below comes from development runs of the tree stage
alone, started from that build's placed databases (``3_place.odb``, gather
at 7 threads for the full stage, 3 threads for the option trials; top at 4
threads with that build's partition views), with parasitics estimated as the
flow estimates them. None of them was routed; the routed figures are those
of the next sign-off build.

Gather: the cause
-----------------

The tree stage's log of the 35ae781 build shows the port register move
(``flow/common/port_clocks.tcl``) taking 73 registers, 69 of them onto one
leaf:

.. code-block:: text

   port_clocks: u_query_ingress.credit_return$_DFF_P_ +33.0 ps, moved from clkbuf_leaf_8_clk_regs
     to clkbuf_3_2_0_clk_regs (its registers +11.8 ps)
   port_clocks: u_query_ingress.input_data\[14\]$_DFF_P_ +26.1 ps, moved from clkbuf_leaf_10_clk_regs
     to clkbuf_leaf_5_clk_regs (its registers +18.7 ps)
   ... (67 more onto clkbuf_leaf_5_clk_regs)
   port_clocks: 784 port registers of 3950, worst 75.1 ps from the mean of 328.4 ps at WC; 73 moved beyond 25 ps

``clkbuf_leaf_5_clk_regs`` had two registers and ended with 72 clock pins,
the 72 pins over the slew limit; its registers (``send_input`` among them)
came late and broke the port skew limit. ``clkbuf_3_2_0_clk_regs`` is a
third-level branch buffer, not a leaf: the tree builder had hung one register
(``u_bank2.sram_address[7]``) on its net among five leaf buffers, and the
move took that for a leaf. The SRAM clock step took it for a leaf too and
clocked the low SRAMs of banks 0 and 1 from the root net, two levels above
the level that ``CWL_MACRO_CLOCK_LEVEL`` asks for.

The late registers themselves came from the tree's shape. A dump of every
clock buffer after the tree (register count, wire, and its registers' mean
offset at WC) showed that with ``-num_static_layers 3`` the west third-level
branch buffer ``clkbuf_3_2_0_clk_regs`` at (46, 137) um fed leaf buffers at
x = 98 to 139 um in the east half, over a 138 um net, and those leaves'
registers came 74 to 86 ps after the mean. The three static levels had given
release 1.0's placement its tightest port registers
(``gather_fill_inputs.rst``); on this placement they split the sinks without
regard to where they lie.

Gather: tree builder options
----------------------------

The tree builder alone, same placement, before any register move, each run
with ``-sink_clustering_max_diameter 20`` and the number of static levels
given (WC, estimated; offsets from the mean of all 3,950 registers):

.. list-table::
   :header-rows: 1

   * - Static levels
     - Mean (ps)
     - All registers (ps)
     - Port registers (ps)
     - Port registers over 25 ps
   * - 3 (35ae781)
     - 328.4
     - -41.9 to +87.2
     - -14.7 to +75.1
     - 73
   * - 4
     - 328.4
     - -41.9 to +87.2
     - -13.5 to +75.0
     - 73
   * - 2
     - 331.9
     - -34.1 to +80.8
     - -25.5 to +68.6
     - 6
   * - 1
     - 331.6
     - -33.8 to +72.7
     - -26.0 to +23.8
     - 1
   * - none
     - 335.1
     - -33.4 to +40.7
     - -20.3 to +23.3
     - 0

``flow/cwl_gather/config.mk`` drops the static levels.

Scripts
-------

- ``flow/common/clock_nets.tcl`` (new) holds the clock net helpers that the
  partitions' and the top's tree stages share. A leaf net is one that clocks
  more registers than it drives buffers; the tree builder hangs a latency
  delay buffer on a leaf now and then (a first version that counted any
  buffer load as a branch took every register of two such leaves off them).
- ``flow/common/clock_tree_post.tcl`` moves each register that the tree
  builder hung on a branch net of the register tree to the nearest leaf,
  before the SRAMs are clocked, and clocks each SRAM from the level above
  the nearest true leaf.
- ``flow/common/port_clocks.tcl`` moves a port register only to a true leaf
  of its own tree (the register tree, or its clock gate's tree), and fills no
  leaf beyond the largest register count that the tree builder gave any
  leaf (30 on both levels).

The full tree stage of the gather with these changes, at 7 threads as
``make signoff`` runs it:

.. code-block:: text

   Moved u_bank2.sram_address\[7\]$_DFF_P_ from branch net clknet_3_2_0_clk_regs to clkbuf_leaf_43_clk_regs
   1 registers moved off branch nets
   Clocked u_bank0.u_sram_lo.u_ram from clknet_1_1_0_clk_regs, 1 levels above clkbuf_leaf_14_clk_regs
   port_clocks: 784 port registers of 3950, worst 20.4 ps from the mean of 330.3 ps at WC;
     0 moved beyond 25 ps, at most 30 registers a leaf

.. list-table:: Gather tree stage, repair's last line (margins of 20 ps)
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - 35ae781 sign-off build
     - +15.8
     - -5.5
     - 2,470
   * - this change
     - +20.5
     - +15.0
     - 2,711

The lane's tree stage with the same scripts, from the lane's placement in
that build at 4 threads, moved no register off a branch net and clocked its
register files from the same nets as the 35ae781 build; the run was stopped
there, before repair, so the lane's repeat rests on the sign-off build.

Top: late port registers on a clock gate's tree
-----------------------------------------------

In the 35ae781 build the top's three misses were query unit port registers
on leaves of clock gates' trees, which both the port register move and the
top's own pull-in step skipped:

.. code-block:: text

   port_clocks: u_query_unit.stage2_level_position\[83\]$_DFF_P_ +31.0 ps, left on its gated or unbuilt branch
   port_clocks: u_query_unit.shift\[2\]$_SDFF_PP0_ +29.2 ps, left on its gated or unbuilt branch
   port_clocks: u_query_unit.allocate_slot\[4\]$_DFF_P_ +30.5 ps, left on its gated or unbuilt branch

The stage 2 gate's tree had BUFx12f leaves at +15 to +19 ps and BUFx8
leaves at +26 to +31 ps. The move now looks among the leaves of the
register's own gate, but none with room lay within its 30 um and nearer the
aim. The pull-in step (``flow/cwl_top/clock_tree_post.tcl``) now also takes
registers on a gated tree: their own buffer climbs that tree's buffers only,
and stops at the gate. The top's tree stage, from the 35ae781 build's
placement and partition views at 4 threads:

.. code-block:: text

   pull_in: clkbuf_clkbuf_leaf_5_u_query_unit.stage2_clk_own1 +20.2 ps, fed from clknet_0_u_query_unit.stage2_clk
   pull_in: clkbuf_clkbuf_1_0__f_u_query_unit.configuration_clk_group1_own2 +29.2 ps, fed from u_query_unit.configuration_clk_group1
   pull_in: clkbuf_clkbuf_leaf_11_u_query_unit.stage2_clk_own3 +20.4 ps, fed from clknet_0_u_query_unit.stage2_clk
   pull_in: clkbuf_clkbuf_leaf_5_u_query_unit.stage2_clk_own1 -6.6 ps, one delay buffer ahead
   pull_in: clkbuf_clkbuf_leaf_11_u_query_unit.stage2_clk_own3 -6.5 ps, one delay buffer ahead
   pull_in: u_query_unit.allocate_slot\[4\]$_DFF_P_ ends at +11.2 ps from the mean of 465.2 ps
   pull_in: u_query_unit.shift\[2\]$_SDFF_PP0_ ends at +11.6 ps from the mean of 465.2 ps
   pull_in: u_query_unit.stage2_level_position\[83\]$_DFF_P_ ends at +11.2 ps from the mean of 465.2 ps
   pull_in: 3 own buffers; port registers now within 16.5 ps of the mean at WC
