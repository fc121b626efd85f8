Run 11: core_clk tree to a skew and insertion-delay budget
==========================================================

The specification gives each clock and corner a skew and mean insertion-delay
budget (Clocks and modes, Clock tree), ``flow/clock_budget.tcl`` holds the
figures, and the clock report fails above them. Run 07's tree missed them by
far (1.51 ns of skew and 3.91 ns mean at ss on the extracted wires). This run
built two trees in turn and judged each on the repaired global routes. The
second, in which every register hangs on a leaf one cell below the tree,
meets every budget there. The run did not go on to detailed routing.

The second tree was built on run 10's placement (the port registers beside
their pins and the shadow registers below the central channel). Its flow
files other than ``flow/cts.tcl`` and the clock report are those of run 10, so
the build of run 10 was taken as it stood and only the tree stage and the
stages after it ran again. The final build (848fdfb) also has the scan-enable
tree that ends at two top buffers, which run 10 did not have. The first tree
was built on run 07's placement.

First tree
----------

The first tree had a ``clkbuf_16`` trunk through the channels to one tap for
each band and column, the tree builder's subtrees below the taps and the
gates, and delay cells ahead of the early branches. At the tree stage it had
0.479 ns of skew at ss, but the mean insertion delay was 4.108 ns, because a
gated register sat nine to ten cells from the port at 0.3 to 0.5 ns a stage
(root, band node, half node, north half node, tap, one or two builder levels,
the gate, and two or three levels below it). On the global routes the skew
rose to 1.165 ns. All 204 registers above 4.6 ns were behind the status gate,
whose builder root net joined two buffers in the north band with 0.452 pF of
wire. The branches were balanced at ss only, with delay cells whose delay
does not scale between corners like that of the buffers, so the skew at tt
and ff was over budget already at the tree stage (0.318 and 0.210 ns).

Leaf tree
---------

``flow/cts.tcl`` now builds the tree itself without the tree builder. Every
clock gate is copied until each copy drives one compact cluster of at most 8
registers within 60 um of half perimeter, inside one band and column. The
copies share the gate's enable. Registers without a gate get a ``clkbuf_8``
leaf for each 12 within 80 um, and each memory clock pin has a ``clkbuf_8``
leaf of its own beside the macro edge. Leaves are grouped by 16 within 300 um
behind a ``clkbuf_16`` tile, tiles by 8 behind a tap, and the taps hang on
the half nodes of the trunk. The north half nodes stand in the middle band
beside the middle ones and drive up channels 1 and 3, so every ``core_clk``
register is six cells from the port before padding. Every leaf, tile and tap net stays
inside one band and column (a probe of the final database found only the
root and the two north half nodes with loads in two bands, and the memory
leaves, whose one load is the macro's own pin).

The first build of this tree had leaves of 10 registers without a span limit
on ``clkbuf_4``, tiles of 12 and one tap for each band and column, with the
north half nodes in the north band, so that the middle node's net climbed both
channels. Before padding, registers arrived between 2.21 and 3.92 ns at ss,
median 3.61 ns. The clock paths of the median and the latest registers showed
the overloaded stages::

    4    0.504    0.756    0.812    1.181 ^ clktrunk_middle/X (sky130_fd_sc_hd__clkbuf_16)
   15    0.384    0.580    0.719    2.584 ^ clktap_middle_2/X (sky130_fd_sc_hd__clkbuf_16)
    9    0.125    0.579    0.728    3.401 ^ clkleaf_55/X (sky130_fd_sc_hd__clkbuf_4)

The span limits, the ``clkbuf_8`` leaves, more taps and the north half nodes
in the middle band brought the latest leaf before padding to 3.13 ns at ss
(``cts_balance.txt``, first pass). The rest of the spread is between the bands
(one south band tap of 432232f took five pads) and between the leaves of one
tile.

The tree is balanced at ss by ``clkbuf_2`` pads, whose delay scales with the
corner like the tree's. Three ways of padding were built through the second
global-route repair, before the scan-enable change:

=========================  ==============  ==============  ==============
figure                     pads by leaf    pads by level   whole pads at
                                                           taps and tiles
=========================  ==============  ==============  ==============
commit                     e349624         432232f         b169e3b
pads                       1,725           592             1,542
core_clk skew ss, tt, ff   0.358, 0.209,   0.356, 0.189,   0.291, 0.166,
(ns)                       0.136           0.128           0.107
core_clk mean ss (ns)      3.262           3.288           3.275
setup ss after the second  +0.032          +0.047          +0.036
repair round (ns)
=========================  ==============  ==============  ==============

Rounded like the leaves, the pads ahead of the taps put the latest tap
0.14 ns past the target (a pad ahead of a ``clkbuf_16`` takes about 0.2 ns
on the global routes, not the 0.17 ns assumed). Taps and tiles therefore get
whole pads of 0.2 ns only, and the leaves take the rest. This needs more
pads, because most of the spread is between leaves of one tile, but it gives
the fast corner 43 ps of margin on its 0.15 ns budget against 22 ps.

Results
-------

On the repaired global routes (``grt_clocks.txt``, ``grt_repair_2.txt``), run
10's build with the tree of run 07 against the final build of the leaf tree on
the same placement. The first tree's figures are on run 07's placement, after
the one repair round that it had. The report of the final build::

    clock     corner     pins   min ns  mean ns   max ns  skew ns  memory ns  offset ns  slew ns  tree slew
    core_clk  slow       7039    3.122    3.269    3.416    0.294 3.163-3.356     +0.008    0.215      0.457
    core_clk  typical    7039    1.757    1.846    1.930    0.173 1.797-1.909     +0.012    0.129      0.294
    core_clk  fast       7039    1.151    1.207    1.262    0.111 1.178-1.252     +0.012    0.092      0.207

===========================  ==============  ==============  ==============
figure                       run 07's tree   first tree      leaf tree
                             (run 10)        (run 07 place)
===========================  ==============  ==============  ==============
core_clk skew ss, tt, ff     2.024, 1.117,   1.165, 0.733,   0.294, 0.173,
(ns)                         0.708           0.500           0.111
core_clk mean ss, tt, ff     4.213, 2.382,   4.298, 2.433,   3.269, 1.846,
(ns)                         1.568           1.595           1.207
memory pins ss (ns)          3.689-4.399     4.134-4.394     3.163-3.356
clock pin slew ss, tt (ns)   0.817, 0.556    0.205, 0.130    0.215, 0.129
worst tree input slew ss     0.816           not read        0.457
(ns)
hclk skew ss, tt, ff (ns)    0.229, 0.134,   0.797, 0.512,   0.216, 0.121,
                             0.093           0.357           0.078
setup ss after the second    +0.033          not run         +0.051
repair round (ns)
hold ss, tt, ff after the    +0.350,         not run         +0.459,
second round (ns)            +0.054, +0.026                  +0.231, +0.135
pins over the slew limit     30              not run         16
wire length (um)             2,481,102       2,492,466       2,432,063
placed cells                 41,093          40,933          41,048
clock gates                  370             370             1,430
===========================  ==============  ==============  ==============

Global routing ended with no overflow after 11 congestion iterations in both
builds on run 10's placement. At the tree stage (wires estimated from
placement, ``cts_clocks.txt``) the leaf tree has 0.200, 0.128 and 0.090 ns of
skew and 3.117 ns mean at ss, and setup after the tree stage's repair is
+0.094 ns.

Every ``core_clk`` register now sits six cells and its pads from the port. On the global
routes of 432232f a trunk stage took 0.5 to 0.7 ns at ss with 0.19 to 0.30 pF
on its output, a tile 0.46 ns and a leaf 0.24 to 0.38 ns.

Failed or unchecked
-------------------

- Detailed routing, extraction, repair on the extracted routes and sign-off
  were not run, so the extracted skew, the port skew and the clock pin slew
  on the final layout are unmeasured.
- The tree input slew is printed by the clock report, not checked against the
  0.75 ns limit. The report fails only above the skew and insertion budgets.
- 1,542 pads (at most four in a row) and 1,068 gate copies are in the tree.
  The placed cell count is 45 below run 10's with the tree of run 07.
- The enable of a copied gate is repaired with the other nets at the tree
  stage, and one enable net still drives 44 gate copies after it. The enable
  paths after detailed routing are unchecked.
- ``make clock-report-selftest`` failed the report on a 10 ps skew budget, as
  it must, on the tree-stage database of the final build.
