Run 11: core_clk tree to a skew and insertion-delay budget
==========================================================

Run 07 clocked its 7,039 ``core_clk`` registers between 3.39 and 4.90 ns at
the slow corner on the extracted wires (1.51 ns of skew, 3.91 ns mean). The
specification now gives each clock and corner a skew and insertion-delay
budget (Clocks and modes, Clock tree), ``flow/config.tcl`` holds the figures,
and the clock report fails above them. This run rebuilt the tree by band and
column with padded branches and judged it at the tree stage and at global
routing. It did not go on to detailed routing.

The build was the run 07 build. Adding the budgets to ``flow/config.tcl``
changes the key of every stage, so the stamps of synthesis, floorplan, global
placement and placement were written again by hand with the new keys. Those
stages do not read the budgets, and their databases are those of run 07.

Causes
------

On run 07's tree the report reads, at the tree stage (``cts.odb``, wires
estimated from placement)::

    clock     corner     pins   min ns  mean ns   max ns  skew ns  ...  slew ns   skew budget  latency budget
    core_clk  slow       7039    3.402    3.871    4.401    0.999  ...    0.660     0.50 over       3.50 over
    core_clk  fast       7039    1.262    1.440    1.629    0.367  ...    0.314     0.15 over       1.33 over

Within one clock gate's registers the spread was at most 0.08 ns. The skew
was between branches: the builder took the 366 gates for macros and hung them
on a tree of their own across the die, and their arrivals ranged over 1 ns.
The latest groups were sample store rows of tracks 1 and 3 at 4.40 ns, the
earliest a configuration gate at 3.40 ns, on paths of 7 to 10 cells.

Fix
---

``flow/cts.tcl`` builds a trunk of ``clkbuf_16`` (root beside the port, a
node in the south and middle bands at the middle channel, half nodes at the
channels between columns 0 and 1 and between 2 and 3, north half nodes above
the middle ones), a tap for each band and column, and the builder's subtrees
below the taps and gates (``-clk_nets``). Gates of 100 registers or more hang
on the half nodes. Every memory clock pin has its own ``clkbuf_8``. The
branches are then padded at the slow corner with delay cells up to the first
pass's latest branch, for ``hclk`` too. ``make grt_clocks`` runs the report
on the global routes.

Tree-only trials on placement estimates came first: with every gate under
its tap the latest branch arrived at 4.74 ns before padding, 4.53 ns with
the large gates lifted, and 4.31 ns once the taps handed over to the
builder's root buffers and 365 gates drove the first level of their
subtrees themselves. Two full builds followed. The first (A) was that last
trial, with the north band fed from a node at the middle channel, and it
chased the latest branch of each pass. At global routing
its north trunk net had 0.78 pF and 1.12 ns of slew, and a status gate that
drove its first level without the builder's root buffer had 0.47 pF and
2.08 ns::

    3    0.278    0.430    0.544    1.265 ^ clktrunk_middle/X (sky130_fd_sc_hd__clkbuf_16)
    2    0.781    1.121    0.764    1.561 ^ clktrunk_north/X (sky130_fd_sc_hd__clkbuf_16)
    2    0.467    2.080    1.804    6.227 ^ u_status_cdc.u_held_gate.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The second (B, this run) feeds the north half nodes up channels 1 and 3,
fixes the padding target at the first pass and balances ``hclk``. The gate
bypass of A was limited to gates whose root buffer drives registers only. In
B no gate qualified, so the step was removed from the script afterwards.
The committed ``flow/cts.tcl`` was then built again through global routing
and gave the same balance passes, repair figures and reports as B.

Results
-------

Tree stage, wires estimated from placement (``cts_clocks.txt``,
``cts_repair.txt``):

===========================  ==============  ==============  ==============
figure                       run 07          A               B (run 11)
===========================  ==============  ==============  ==============
core_clk skew ss, tt, ff     0.999, 0.563,   0.335, 0.222,   0.479, 0.318,
(ns)                         0.367           0.174           0.210
core_clk mean ss, tt, ff     3.871, 2.182,   4.557, 2.552,   4.108, 2.325,
(ns)                         1.440           1.681           1.529
memory pins ss (ns)          3.912-4.245     4.476-4.682     4.023-4.199
clock pin slew ss (ns)       0.660           0.203           0.202
hclk skew ss, ff (ns)        0.235, 0.064    0.432, 0.173    0.079, 0.051
delay cells added            0               1,213           456
setup ss after repair (ns)   -0.215          +0.181          +0.136
hold ss, tt, ff after        +0.432, +0.220, +0.450, +0.236, +0.460, +0.226,
repair (ns)                  +0.125          +0.117          +0.132
===========================  ==============  ==============  ==============

Global route (``grt_repair.txt``; no overflow in all three, B after 17
congestion iterations):

===========================  ==============  ==============  ==============
figure                       run 07          A               B (run 11)
===========================  ==============  ==============  ==============
after global route: setup    -1.033; +0.070, -0.546; -1.467, -0.698; -0.285,
ss; hold ss, tt, ff (ns)     -0.075, -0.078  -0.812, -0.501  -0.291, -0.241
after antennas: setup ss;    -0.001; +0.198, -0.086; -0.289, -1.417; +0.096,
hold ss, tt, ff (ns)         +0.085, +0.041  -0.214, -0.085  -0.017, -0.049
wire length (um)             2,521,122       2,485,324       2,492,466
cells                        40,703          not counted     40,933
===========================  ==============  ==============  ==============

The report of B on the global routes (``grt_clocks.txt``)::

    core_clk  slow       7039    4.111    4.298    5.277    1.165 4.134-4.394     -0.008    0.205     0.50 over       3.50 over
    core_clk  typical    7039    2.317    2.433    3.051    0.733 2.361-2.520     +0.015    0.130     0.28 over       1.96 over
    core_clk  fast       7039    1.514    1.595    2.015    0.500 1.548-1.650     +0.011    0.097     0.15 over       1.33 over
    hclk      slow        353    1.984    2.344    2.781    0.797          -          -    0.150     0.80 met        6.00 met

All 204 registers above 4.6 ns sit behind the status gate
(``u_status_cdc.u_held_gate``). Its builder root net joins two buffers in
the north band and carries 0.452 pF of wire on the global routes, about
2,200 um at the calibrated capacitance. Without that gate's registers the
latest arrival at ss is 4.630 ns, a spread of 0.52 ns. The worst setup
path of B at global routing (-1.417 ns) is an AHB read path to
``ahb_hrdata[2]``, whose repair buffer ``place7243`` drives 0.634 pF at
4.8 ns of slew. It is a data net routed around the north band, not a clock
path, but run 07 did not have it.

Why the insertion delay misses
------------------------------

A gated register is nine to ten cells from the port: root, band node, half
node (and a north half node), tap, one or two builder levels, the gate, and
two or three levels below it. At the slow corner a trunk stage takes 0.39 to
0.54 ns with 0.14 to 0.30 pF on its output, a builder level about 0.3 ns and a gate
0.35 to 0.46 ns. Measured on the tree just before padding (the committed script stopped
there, slow corner, wires estimated from placement), the branches' latest
registers arrive between 2.18 ns (the south band's captures) and 4.15 ns,
with the median branch at 3.81 ns and nine in ten by 3.92 ns. The latest
are gates of 16 to 58 registers in the north band (the configuration shadow
gate, the north control and forward configuration gates) and the middle
band's post-processor gates, nine cells from the port. The 3.50 ns budget needs
about two stages fewer on the gated branches, for example gates that drive
their registers without the builder's root buffer (about 0.3 ns each), which
the gate bypass tried and which broke the slew limit on the deeper subtrees.
The budget is not relaxed, and the miss stands in ``signoff/pending``.

Failed or unchecked
-------------------

- Insertion delay over budget at every corner, and skew over budget at tt
  and ff at the tree stage and at every corner on the global routes.
- Setup -1.417 ns and hold -0.049 ns (ff) at global routing after the
  antenna round. Run 07's tree gave -0.001 ns and +0.041 ns there.
- Detailed routing, extraction, repair on the extracted routes and sign-off
  were not run, so the extracted skew, the clock pin slew at tt against
  150 ps, the port skew and the tree nets against 0.75 ns are unmeasured.
  On the global routes the worst clock pin slew is 0.130 ns at tt.
- The branches are balanced at the slow corner only. The spread left at tt
  and ff was not traced to its branches.
- ``make clock-report-selftest`` failed the report on a 10 ps skew budget,
  as it must, on B's tree stage database.
