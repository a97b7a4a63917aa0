Gather fill inputs and SRAM clocks
==================================

The release 1.0 build (``release_1_0.rst``, commit 9a5bd28) left the gather
partition 14.6 ps short of setup at SS on 18 of its 8,995 endpoints, all of
them ``fill_data`` inputs into the fill ingress registers. Budget revision 1
had raised the fill input delay from 505 to 525 ps, but the 20 ps were not
the cause: the path carried eight hold buffers.

.. code-block:: text

   Startpoint: fill_data[84] (input port clocked by clk)
   Endpoint: u_fill_ingress.input_data[84]$_DFF_P_
                              0.5250    0.8447 ^ input external delay
        1    0.5647    0.0109    0.0299    0.8851 ^ hold10123/Y (BUFx2_ASAP7_75t_R)
        ... eight BUFx2, seven of them hold buffers ...
        1    2.0256    0.0212    0.0359    1.1462 ^ hold8829/Y (BUFx2_ASAP7_75t_R)
                                           1.1468   data arrival time
                                          -0.0146   slack (VIOLATED)

The same path at FF, in sign-off's own parasitics, held by +65.8 ps, and
every fill input by at least +36.8 ps.

Cause
-----

The fill ingress registers sit along the gather's west edge. Their leaf
buffer ``clkbuf_leaf_0_clk_regs`` at (1.7, 73.4) um was driven by the branch
buffer ``clkbuf_2_0__f_clk_regs`` at (91.4, 88.8) um, whose net reached 15
leaves up to 136 um away. At SS the wire to this leaf took 42.5 ps and
arrived with a 155 ps edge, so the leaf buffer itself took 55.8 ps. Wire
delay hardly changes between corners, so at FF this leaf clocked the fill
ingress 60 ps after the input delay's reference register (239 against 180 ps
in the tree stage's estimate), while at SS it was close to the mean. Hold
repair in the tree stage saw -68.9 ps on ``fill_data[84]`` and added
buffers until the estimate read +20 ps, the flow's hold margin. It estimated
each buffer at 11 ps, stacked on one spot. Placed apart and routed, they
took 13 to 18 ps each at FF and 27 to 42 ps at SS.

The tree builder stops splitting when a region holds at most 15 leaf
clusters. The gather's register tree had 55 clusters over 165 x 114 um, so
it stopped at two levels, and each branch buffer served a region of about
82 x 57 um, with some leaves assigned farther still.

Attempts
--------

Each option was run on the release build's placed gather, through the tree
stage with its timing repair. The figures are from the repair log (worst
hold slack before repair, against the 20 ps margin, and buffers added) and
from ``scripts/port_register_clocks.tcl`` on the result with estimated
parasitics (port registers against the mean, WC and BC).

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - Hold before repair (ps)
     - Hold buffers
     - Fill ingress, WC / BC (ps)
     - Port registers, WC (ps)
   * - as released
     - -89.7
     - 4,069
     - -26.9 to +34.0 / -21.8 to +31.8
     - -35.9 to +39.9
   * - ``-distance_between_buffers 30``
     - -83.9
     - 4,265
     - not measured
     - not measured
   * - ``-sink_clustering_levels 2``
     - -89.7
     - 4,069
     - no change
     - no change
   * - ``-sink_clustering_size 10``
     - -53.0
     - 3,198
     - -20.9 to +8.5 / -12.1 to +11.0
     - -30.9 to +34.3
   * - ``-clustering_unbalance_ratio 1.0``
     - -55.4
     - 3,234
     - -28.0 to -0.5 / -14.5 to -0.3
     - -36.5 to +23.3
   * - ``repair_clock_nets -max_wire_length 60`` after the tree
     - -43.3
     - 3,067
     - -55.1 to -4.7 / -31.6 to +5.0
     - -55.1 to +43.3
   * - leaves moved to the nearest branch buffer (scratch script)
     - -88.5
     - 3,517
     - -32.6 to +18.1 / -19.6 to +11.7
     - -37.7 to +29.5
   * - ``-num_static_layers 3``
     - -44.0
     - 2,929
     - -12.1 to +5.0 / -8.6 to +9.3
     - -21.1 to +20.8

Repeaters on long clock wires shortened them but left the repeated branches
55 ps early, over the port skew limit of 44.4 ps. Three static levels gave
the tightest port registers. The tree builder's own report shows the same
two-level split of the register tree with and without them, so the option
moved the branch buffers rather than adding a level: the west branch buffer
stood 50 um from the fill ingress leaf instead of 105 um. The register tree
still has leaf nets of up to 118 um elsewhere, which is left as it is.

Two of the options were routed and judged (``signoff --only timing``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS (ps)
     - Endpoints missing
     - Hold, FF (ps)
     - Worst path
   * - release 1.0
     - -14.6
     - 18
     - +13.8
     - ``fill_data`` into the fill ingress
   * - ``-sink_clustering_size 10``
     - -96.8
     - 36
     - +7.4
     - SRAM read into ``ret_data``; slew also failed
   * - ``-num_static_layers 3``
     - -6.6
     - 1
     - +9.1
     - SRAM read into ``ret_data``

SRAM clocks
-----------

With the fill inputs met, the gather's longest paths are the SRAM reads:
the SRAM's clock-to-output (240 ps with its 10% derate) and ten cells of
tap selection into the return registers. The SRAMs hung one buffer below a
branch buffer, beside the leaves, and were clocked 61 ps after the return
registers of the worst path. The paths into the SRAMs, in the same run,
held at least +278 ps of setup slack at SS, and the SRAM inputs were the
tightest hold checks at FF (+10.7 ps), since the SRAM's view asks for about
50 ps of hold.

``flow/common/clock_tree_post.tcl`` now hangs each SRAM's clock buffer
``CWL_MACRO_CLOCK_LEVEL`` levels above its nearest leaf, and the gather sets
one level (``flow/cwl_gather/config.mk``). The lane keeps its register files
beside the leaves, since its SRAM paths are not its critical ones. With both
changes the tree stage, run at 7 threads as ``make signoff`` runs it, added
2,104 hold buffers (the option run above used 3 threads and is not the same
placement of the tree).

Rebuild
-------

``make -j2 NUM_CORES=7 signoff`` of commit 482910c, in a clean clone with an
empty ``build/``, gave the same gather as a trial run of both changes from
the release build's placement at 7 threads (same hold buffer count in the
tree stage, 2,104, and the same sign-off timing figures). The gather then met setup and failed two items, each on one
register:

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.00072 ns (at least 0), scan_in[7] to u_query_ingress.input_data[6]$_DFF_P_/SI; 1 of 8995 endpoints miss
   FAIL  clocks  fail port_skew/func/SS/clk: 0.050169 ns (at most 0.0444), gen_return[0].u_return_path.ret_valid$_SDFF_PP0_/CLK at 0.348, mean 0.2978; 1 of 886 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (9a5bd28)
     - Rebuild (482910c)
   * - Setup, SS (ps)
     - -14.6 (18 endpoints)
     - +11.2
   * - Hold, FF (ps)
     - +13.8
     - -0.7 (1 endpoint, func mode)
   * - Port skew (ps, at most 44.4)
     - 31.6
     - 50.2 (1 of 886 registers)
   * - Clock slew, TT (ps, at most 60)
     - 37.3
     - 39.0
   * - Hold buffers added in the tree stage
     - 4,069
     - 2,104
   * - Placed cells
     - 32,178
     - 30,200

``ret_valid`` of return path 0 hangs on ``clkbuf_leaf_47_clk_regs``, whose
buffer and input wire take 134 ps at SS against 60 to 90 ps for its
neighbours: the same long last-level wire as the fill leaf before, at
another spot. The tree stage's estimate put it 30.7 ps after the mean, the
extracted layout 50.2 ps. The hold miss is a scan input into the SI pin of a
query ingress register behind one buffer, with no hold buffer: the flow's
hold view of this port path read more than 20 ps better than sign-off's
func mode, whose input delay counts from another reference register on the
routed tree.

A repair on the routed database was tried next, as a hook after detailed
routing: extract, move ``ret_valid`` to a leaf 6 ps from the mean, put one
buffer in front of the SI pin, and route the four touched nets again. The
moves were right, but the incremental ``detailed_route`` on the routed
gather reported 1,202,789 violations at the end of its first pass, against
about 12,000 in a full route, and the run was stopped. The hook was not
kept.

A second trial moved the port registers in the tree stage instead, before
routing: every register on a port path more than 20 ps from the mean in the
tree stage's estimate went to the nearest leaf of its own gate's tree within
40 um whose registers lay within 10 ps of the mean. It moved ``ret_valid``
(+30.7 ps in the estimate) onto a leaf at +3.2 ps, and the routed gather,
judged with ``signoff --only timing``, then passed the clocks check (port
skew 22.6 ps) and hold (+14.5 ps), but missed setup by 7.0 ps at SS on
three endpoints, from ``u_bank2.data_half`` into return path 2. It was not
kept, since it traded one miss for another and no clean build has run it.

Neither miss is closed in this record. Both stand in ``signoff/pending``
with their figures, and the next step is a repair on the routed database
whose detailed routing keeps the existing wires.
