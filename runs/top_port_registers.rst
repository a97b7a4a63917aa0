Top: late port registers and the scan enable's hold
=====================================================

The sign-off build of commit 257c86e (``signoff_257c86e.rst``) left two
misses at the top:

.. code-block:: text

   FAIL  clocks  fail port_skew/func/SS/clk: 0.052272 ns (at most 0.0444),
                 u_window_merge.read_pointer$_SDFF_PP0_/CLK at 0.5038, mean 0.4515; 3 of 893 port registers over
   flat: scan BC hold -13.8 ps on 7 endpoints, scan_en into SE pins of u_query_unit.u_buffer and u_reset_sync

Port skew: cause
----------------

The top's tree stage (``flow/cwl_top/clock_tree_post.tcl``) balances each
group (a tap's tree or a clock gate's) and then each leaf towards the
latest group, by delay buffers only: a leaf that comes out later than that
aim stays late. The window merge's ``read_pointer`` and ``output_full``
hang on ``clkbuf_1_1__f_clk_tap_7``, a level-1 buffer of tap 7's tree
behind its ladder, and stood +68.3 to +68.6 ps after the mean of every
register at WC in the tree stage's own estimate (build of cd630a9, below);
the second top tree record had already seen ``read_pointer`` 50 ps late
there (``top_clock_tree_second.rst``).

First fix: the gather's port register move
------------------------------------------

Commit cd630a9 ran the gather's port register move
(``flow/common/port_clocks.tcl``: a port register more than 25 ps from the
mean moves to the leaf within reach whose registers lie nearest 10 ps on
its own side) in the top's tree stage, with a reach of 30 um. In a sign-off
build of cd630a9 (clean clone, empty build folder, stopped once the top's
final stage was written, so that the next commit could be built) it moved
one register and left the other:

.. code-block:: text

   port_clocks: u_window_merge.read_pointer$_SDFF_PP0_ +68.6 ps, no leaf within reach is nearer the aim
   port_clocks: u_window_merge.window_valid$_SDFF_PP0_ +68.5 ps, moved from clkbuf_1_1__f_clk_tap_7 to clkbuf_2_0__f_clk_tap_5 (its registers -12.2 ps)
   port_clocks: 572 port registers of 4012, worst 68.6 ps from the mean of 456.4 ps at WC; 1 moved beyond 25 ps

Every leaf of the ungated tree within 30 um of ``read_pointer`` stood as
late; the clock gates' leaves nearby are not candidates, since a register
moved there would stop when the gate does. The move also counts as port
registers only those within one cell of a port (572), where sign-off
counts every register on a port path (893).

Routed, that build's top still missed, by less
(``signoff run signoff/cwl_top.toml --only clocks`` on its final database):

.. code-block:: text

   FAIL  clocks  fail port_skew/func/SS/clk: 0.04967 ns (at most 0.0444),
                 u_window_merge.read_pointer$_SDFF_PP0_/CLK at 0.5047, mean 0.455; 2 of 893 port registers over

Second fix: a leaf buffer of their own
--------------------------------------

Commit 73db046 adds a second pass after the move. It counts port registers
on every path from an input or to an output but clk and scan_en (894 on the
placed top, against sign-off's 893), and gives the late ones on each leaf a
buffer of their own. The buffer is fed from the net above the leaf, and
each round from one level higher while its registers' mean is more than
10 ps past the aim (10 ps after the mean of every register); then delay
buffers go ahead of it while they are more than 10 ps early. On the placed
top of cd630a9:

.. code-block:: text

   pull_in: 894 registers on port paths
   pull_in: u_window_merge.output_full$_SDFF_PP0_ +67.8 ps on clkbuf_1_1__f_clk_tap_7
   pull_in: u_window_merge.read_pointer$_SDFF_PP0_ +68.3 ps on clkbuf_1_1__f_clk_tap_7
   pull_in: clkbuf_clkbuf_1_1__f_clk_tap_7_own1 +67.0 ps, fed from clk_tap_7
   pull_in: clkbuf_clkbuf_1_1__f_clk_tap_7_own1 +38.6 ps, fed from clk_ladder_7_3
   pull_in: clkbuf_clkbuf_1_1__f_clk_tap_7_own1 +30.2 ps, fed from clk_ladder_7_2
   pull_in: clkbuf_clkbuf_1_1__f_clk_tap_7_own1 -49.1 ps, one delay buffer ahead
   pull_in: clkbuf_clkbuf_1_1__f_clk_tap_7_own1 -18.0 ps, one delay buffer ahead
   pull_in: u_window_merge.output_full$_SDFF_PP0_ ends at +4.6 ps from the mean of 456.6 ps
   pull_in: u_window_merge.read_pointer$_SDFF_PP0_ ends at +5.7 ps from the mean of 456.6 ps
   pull_in: 1 own buffers; port registers now within 19.3 ps of the mean at WC

A first version placed the own buffer and its delay buffers at the
register, 58 um from the ladder buffer that fed them; that ladder's other
registers then came later and the latest register of the top moved from
527.2 to 544.4 ps. Placed beside the feeding net's driver, the latest
stays at 528.7 ps and the mean moves by 0.3 ps.

Routed, in a development build of the top of 73db046 (its tree stage and
those after it, from the placed top of cd630a9's build and that build's
partitions, at 7 threads), with ``signoff run signoff/cwl_top.toml --only
timing,clocks,electrical``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 257c86e (sign-off build)
     - cd630a9 (port register move)
     - 73db046 (own leaf buffer, development)
   * - Port skew at SS (ps, at most 44.4)
     - 52.3 (3 of 893 over)
     - 49.7 (2 of 893 over)
     - 18.8
   * - Setup at SS (ps)
     - +49.5
     - not read
     - +53.7
   * - Hold at FF (ps)
     - +5.8
     - not read
     - +3.0
   * - Clock slew at TT (ps)
     - 41.1
     - not read
     - 39.5

The top's worst hold path is now the scan hop from ``read_pointer``, which
is clocked about 60 ps earlier than before, to ``write_pointer``'s SI pin:
+3.0 ps at FF, and +3.0 ps in flat timing too. It is met, with less margin
than before (+5.8 ps). The sign-off build of 73db046
(``signoff_73db046.rst``) came out close to this development build but not
the same: port skew 18.7 ps, setup +54.6 ps, hold +1.7 ps on the same path,
clock slew 39.0 ps. The development top started from the placement of
cd630a9's build, which has the same inputs; why the two differ was not
traced.

Scan enable hold in flat timing
-------------------------------

Flat timing counts the engine's port budgets from the register nearest the
whole engine's mean clock arrival: at FF that was a lane register at
242.5 ps, where the top's own sign-off counts from the top's mean,
265.3 ps. ``scan_en`` has a 0 ps hold budget, so its paths into the top's
SE pins held by 5.8 ps in the top's sign-off and missed by 13.8 ps in flat
timing. The flow's mode of the top's SDC now gives ``scan_en`` a minimum
input delay of -30 ps: the 22.8 ps between the two references and 7 ps
more, beside the flow's 8 ps hold margin. Sign-off's modes are unchanged,
and the checker's reference is unchanged.

Flat timing of the top of cd630a9 (the sign-off build above, with the
lanes and the gather of that build):

.. code-block:: text

   Verdict: met
   func  WC  setup  8.5 ps
   func  BC  hold   4.5 ps   u_window_merge.input_data[83] to u_window_merge.g_lane[0].u_buffer.g_entry[3].stored[83]/D
   scan  WC  setup  346.0 ps
   scan  BC  hold   4.5 ps   the same path

No ``scan_en`` path is the worst in scan mode any more; each holds by
4.5 ps or more (the figure for the ``scan_en`` paths alone was not
reported).

Flat timing of the development top of 73db046:

.. code-block:: text

   Verdict: met
   func  WC  setup  8.5 ps
   func  BC  hold   3.0 ps   u_window_merge.read_pointer/QN to u_window_merge.write_pointer/SI
   scan  WC  setup  346.0 ps
   scan  BC  hold   3.0 ps   the same path
   cwl_top port registers at WC: 441.1 to 469.0 ps, spread 27.9 ps (69.9 ps for cd630a9)
