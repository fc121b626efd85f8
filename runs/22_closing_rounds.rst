Run 22: a third repair round and the project's diodes ahead of the fill
=======================================================================

Run 21 failed sign-off on two nets over the slew limit at ss and one net over
the antenna ratio, all three left by the second repair round (see its record).
This run adds three stages between the second repair round and the fill, on
run 21's build, so that no earlier stage ran again (7a67e74):

- ``route_repair3``: ``flow/route_repair.tcl`` once more, on the second round's
  database and its extracted wires (``repair2_spef``), as the second round is
  on the first's;
- ``close_antenna``: ``flow/eco_diodes.tcl``, which puts a diode on free sites
  beside each pin still over the ratio and routes the whole net again;
- ``close_padding``: ``flow/eco_padding.tcl``, which moves any diode that sits
  in a neighbour's padding against npc.2.

From ``reports/route_repair3.txt`` and ``reports/close_diodes.txt``::

    routed:   setup slow 0.453 ... hold ... fast 0.130 ns; 14 over slew, 0 over capacitance
    repaired: setup slow 0.453 ... 0 over slew, 0 over capacitance, new wires estimated
    repair:   8 cells added or resized, 0 flip-flops beside them, 2 new nets, 27 nets routed again
    antennas: 1 nets over the ratio at the end
    round 0: 1 nets over the ratio
    round 1: diodes on 1 nets, 0 nets over the ratio

The antenna rounds of the third repair round put three more diodes on
``step_sample[5]`` and it stayed over the ratio, as in the second round: each
diode was joined above the met1 wire at the flip-flop's pin. Routed again whole
with the project's diode, the net passed. The nine diodes of the rounds stay on
it. The padding stage moved none.

=====================================  ==========  ==========
figure                                 run 21      run 22
=====================================  ==========  ==========
pins over the slew limit at ss         14          0
nets over the antenna ratio            1           0
cells as placed                        42,499      42,505
antenna diodes among them              2,054       2,058
setup slack at ss, sign-off            +0.453 ns   +0.453 ns
hold slack, sign-off                   +0.130 ns   +0.131 ns
=====================================  ==========  ==========

``signoff run signoff/prml.toml -j 12 --record`` gave SIGNOFF PASS prml-base,
29 passed (``runs/22_signoff.txt``). Scan shift through all eight chains of the
final netlist passed (``make scan-shift``: 355, 1,033, 1,032, 1,033, 1,032,
1,033, 1,032 and 1,033 flip-flops), and the clock report on the extracted wires
met every budget (``make route_clocks``).

The four-state reset run (``scripts/xcheck.sh``) did not compile on the RTL:
Icarus refuses the part select of a variably indexed element that the
post-processor uses to place the drop count in the result word. Run 23 tried a
rewrite that Icarus accepts and went back to this layout (see its record); the
four-state run now simulates the synthesized netlist with the kit's cell
models, and passed on this build's netlist (2,046 core cycles, 144 words on
the link). ``signoff run`` was repeated on this build with the configuration of
the landing (``runs/22_signoff.txt`` is the first run; the repeat is recorded
in ``runs/signoff.csv``).
