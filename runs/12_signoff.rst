Run 12: sign-off with the leaf tree
===================================

This is ``SIGNOFF_FLAGS=--record make signoff`` on the outline of run 10 with
the clock tree of run 11. It began from a clean checkout of 053a734 in an empty
build folder. Its repair stage stopped three times in a row on reset pins
without an access point (DRT-1231), each time on a new flip-flop beside a
changed cell, so the make stopped there. The stage was changed (06b6dbd: the
nets of flip-flops within 1 um of a changed cell are routed again too, and the
stage may run five times) and ``make signoff`` went on in the same build. Every
stage before the repair stage has the same key on both commits, so the build
is the one that 06b6dbd makes. A second clean build of 06b6dbd, stopped at
detailed routing to free the machine, gave a byte-identical global-route
database. The run ends in SIGNOFF FAIL with one DRC marker and 53 slew pins.
Both were then listed in ``signoff/pending``, and the sign-off command, run
again on the same build with the pending file of 9617dc7, gave SIGNOFF OPEN
(27 passed; open: drc, electrical).

Results
-------

=============================  =====================  ========================
figure                         run 07                 run 12
=============================  =====================  ========================
die (um2)                      2,612,920              2,583,784 (goal met)
starting utilization           46.6%                  48.2%
setup at ss (sign-off)         +0.331 ns              +0.363 ns
hold (sign-off, worst corner)  +0.059 ns              +0.111 ns
antenna nets                   76                     0
pins over slew at ss           180 (worst 2.306 ns)   53 (worst 0.909 ns)
pins over capacitance          1                      0
port skew at ss, core_clk      0.946 ns               0.158 ns
clock pin slew at tt           540.8 ps               116.6 ps
core_clk skew at ss (report)   1.507 ns               0.355 ns (budget 0.50)
core_clk mean insertion, ss    3.905 ns               3.132 ns (budget 3.50)
DRC                            clean                  1 npc.2
IR drop                        0.42%                  0.42% VPWR, 0.42% VGND
power                          114.9 mW               116.2 mW
wire length                    1.826e6 um             1.769e6 um
cells as placed                40,792 (1,189 diodes)  41,252 (1,811 diodes)
=============================  =====================  ========================

The clock report on the extracted wires (``make route_clocks``) met every
budget: ``core_clk`` 0.355, 0.174 and 0.110 ns of skew at ss, tt and ff,
3.132, 1.760 and 1.156 ns mean insertion delay; ``hclk`` 0.205, 0.114 and
0.075 ns. The project's own steps passed: floorplan check (48.2%, 109 port
registers, farthest 32.0 um from its pin), scan shift through all eight
chains of the final netlist, four-state reset run and clock report.

Repair stage
------------

On the extracted routes 80 pins were over the slew limit. Repair, with new
wires estimated from placement, left 5 (estimated), added or resized 346
cells and routed 1,189 nets again, 55 flip-flops beside changed cells
included. Its fourth run routed to 0 markers. The antenna rounds found 45, 2
and 0 nets over the ratio. Their report line gives 0 diode nets in every
round, which the falling counts contradict. The script's count was not
looked into, so the rounds' own checks are the measure.

What stays open
---------------

Slew: 53 pins at ss only. They are the scan-enable tree's root and top nets
across the die (0.906 ns at ``scan_en``, 0.909 ns at ``scan_enable_6_0_buf/A``),
the enable net of track 2's step gate to its copies (up to 0.883 ns at the
copies' GATE pins) and nets with antenna diodes just over the limit
(0.754 ns). Repair never buffers ``scan_en``, which is constant under case
analysis, and the step gate's enable reaches more copies than any other.

DRC: one npc.2 marker at (851.54, 634.86) um where an ``o21ai_0`` abuts an
``and2_0`` in track 1's acquisition branch metric unit. The flow pads only
``conb_1`` against this rule.

Cells: 41,252 as placed against about 38,000, with 1,811 antenna diodes among
them and the tree's clock-buffer pads (1,542 in run 11's build).

Not run: the ECOs (DR-13), and the lock comparison, which had no locked
limits beside that checkout (N/A).
