Run 14: uninterrupted sign-off from a clean checkout
====================================================

This is ``make -j 3 signoff`` from a clean checkout of 4b6e329 in an empty
build folder. Against run 13 it carries the pending file without the slew and
DRC rows, the figures of run 13 recorded in ``runs/signoff.csv``, and the
hand-off set (``mk/handoff.mk``) in place of the older views target. No flow
script changed, so every stage has run 13's key.

The make ran through without a stop. The sign-off command gave SIGNOFF PASS
for prml-base (29 passed, the record check among them), and the project's own
steps passed: floorplan check, scan shift through all eight chains of the
final netlist, four-state reset run and clock report (``5 passed, 0
failed``). The hand-off set was built on the way, and its Liberty check found
all 58 arcs ordered slow, typical, fast. The excerpt is in
``runs/14_signoff.txt``.

The build repeats run 13. The detailed-route database, the final DEF and the
final netlist are byte-identical, and every sign-off figure is equal (setup
+0.106 ns at ss, hold +0.122 ns at ff, 41,257 cells, wire length 1.769e6 um,
116.2 mW, 0.42% IR drop). The final database and GDS files differ in some
bytes, which was not looked into. DRC and LVS pass on both.
