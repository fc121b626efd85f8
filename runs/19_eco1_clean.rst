Run 19: ECO 1's last round on the repaired database, and its sign-off
====================================================================

Run 16 left ECO 1's repaired database (``repair.odb``, the repair round of
commit a36cac7) routed, with 31 router markers after the second antenna round of
that stage, which finished after run 16's record was closed. This run adds two
stages after it, on the same build folder (run 14's base, run 16's ECO stages,
no earlier stage ran again): the extraction of the repaired database and
``flow/eco_clean.tcl``, then the antenna stage's script on its wires
(``clean_antenna``), and the fill, finish, GDS, extraction and report stages.
Every stage ran on 12 threads.

What the repaired database held
-------------------------------

``signoff run`` with ``--only frozen`` on a copy of the configuration that named
``repair.odb`` gave cells_added 247, cells_moved 11, cells_resized 18,
cells_removed 4: 258 added or moved against the limit of 250. The 223 antenna
diodes that the ECO's stages added are not counted. The 11 moved cells are base
cells that the ECO stage sized up and that found no room at their place.

On the repair round's own extraction, 172 pins were over the slew limit at ss
(``reports/eco1_clean_electrical_start.txt``), against 0 by that round's estimate.
Most sat on patch nets whose new flip-flop the round had moved to its clock leaf,
away from the ``buf_8`` beside it (1.189 ns at ``eco1_drive_8/A``), and on six base
nets near the markers, which the antenna rounds had given diodes and longer
wires (one net of two pins carried 11 diodes, and its wire had grown sevenfold).

At tt, 76 clock pins were over 150 ps by the stage's own STA (175 ps worst at
``u_config_cdc.shadow_ceiling_q[4]``). Eight leaves of the crossing's held and
shadow clock gates and of one track's configuration gate each had one new
flip-flop 77 to 137 um from their other sinks. The same measure on the base
database finds 16 pins over (152.9 ps worst, at a clock gate's input on one
tile leaf) where sign-off found none, so it reads higher than sign-off's.

The last round
--------------

``reports/eco1_clean.txt``:

========================================  ===========================================
step                                      result
========================================  ===========================================
base cells put back at their master and   8 of 11; 3 kept (two raise the pins over a
place                                     limit from 172 to 174 and 175, one raises
                                          them to 177), 4 ECO cells set aside, up to
                                          54.8 um
new flip-flops moved to another leaf of   23 of 31 more than 20 um from their leaf's
their clock gate with room beside it      base sinks; 8 stay, the six shadow and two
                                          held copies of the ceiling, whose gate
                                          copies have no free span within 40 um of
                                          any base sink
drivers sized, ECO cells only             9, 172 to 86 pins over a limit by the
                                          round's estimate; 7 nets left (6 base nets,
                                          one new flip-flop without room to grow)
diodes taken off the nets left            21
nets routed again                         431; 6,311 markers at the first pass, 0
                                          after 20
antenna ratio after the route             30 nets over
========================================  ===========================================

The slack stayed at +0.090 ns setup and +0.119 ns hold (ff) by the round's
estimate, and the frozen count by the stages' own figures is 247 added and 3
moved, 250.

Diodes and padding
------------------

``repair_antennas`` crashed on the last round's database (signal 11 in
``RepairAntennas::setDiodeLoc``), in that round's session after it had taken
diodes out, then in a session of its own, and again with ``-diode_only``. The
cause was not found. ``flow/eco_diodes.tcl`` places one diode at each pin over
the ratio on free sites near it and routes the net again: 30, 9, 4 and 0 nets
over the ratio in three rounds, 55 diodes, 0 router markers after each. The
fill stage then stopped on its padding check: a diode of run 16's repair round
abutted the left side of an ``and2_0``, inside that cell's padding against npc.2
(a diode forms no pair of the npc list, so the layout was not wrong).
``flow/eco_padding.tcl`` moved that diode one site and routed its net again (0
markers, 0 nets over the ratio); fill, finish, GDS, extraction and the report
followed.

Sign-off
--------

``signoff run signoff/prml_eco1.toml -j 8 --record`` gave SIGNOFF FAIL, 28 passed,
with clocks and electrical failing (``runs/19_signoff_eco1.txt``; its figures are
the prml-eco1 rows of ``runs/signoff.csv``). Passed: frozen and goals
(cells_added 247, cells_moved 3, cells_added_or_moved 250 against 250;
cells_resized 10, cells_removed 4), equiv and rtl against the resynthesized
patched RTL, structure, crossings, gate simulation, routing, DRC, LVS, antenna,
power (116.3 mW), IR, slack (setup +0.081 ns at ss, hold +0.113 ns), bench (333
cycles), coverage and mutants. The netlist now reads: the nets of the driver
buffers were renamed in the repair round.

- Clocks: 59 clock pins over 150 ps at tt, 180.82 ps worst at
  ``u_config_cdc.shadow_ceiling_q[4]``. These are the leaves of the eight new
  flip-flops that the last round found no gate copy with room for (six shadow
  and two held copies of the ceiling, 77 to 137 um from their leaf's sinks).
  Run 16's first database had 70 over, 196.98 ps worst.
- Electrical: 97 pins over the slew limit at ss, 1.161 ns worst. Most are new
  ones: the last round moved 23 new flip-flops to other leaves without
  stitching their scan chains again, so the register before each in its chain,
  a base flip-flop that may not be sized, now drives a long scan-in wire
  (``track_ceiling[5]/SCD`` at 1.161 ns, on ``backward_levels[40]``'s net). The
  rest are the enables of 23 step clock gates behind a ``buf_16`` that one of
  run 16's repair steps inserted, diodes on those nets, and base nets near the
  markers.
  Run 16's first database had 115 over.

What the next round needs
-------------------------

- A new flip-flop that moves to another leaf also moves in its scan chain, to
  the chain passing its new place, with the chain report written again for the
  scan shift test; or it moves only where its leaf is over the clock slew
  limit.
- The held and shadow copies need room beside their gate's sinks, which the
  configuration crossing's rows do not have: room made in the ECO stage, or the
  copies built as enable flip-flops on free tree leaves, which adds a
  multiplexer a bit against a budget that is already at 250.
- Both change the ECO stage or what follows it, so ECO 1 runs again from its
  ECO stage (about five hours on 12 threads with every round), and ECO 2 after
  it.

ECO 2: the track flags in the arbiter (trial)
---------------------------------------------

The ECO 2 RTL patch now registers the four above flags in the arbiter, which
takes each track's comparison of its held slots with the limit (function and
timing of the flags unchanged; the eco2 bench passed, 16 of 16 items with
``signoff run signoff/prml_eco2.toml --only design,bench``). A trial of the ECO
stage, outside make, with ``flow/eco2_route.tcl`` on ECO 1's database as run 16
first built it, on 4 threads:

==========================================  =============================
step                                        result
==========================================  =============================
patch                                       141 gates and 20 flip-flops
patch nets over 300 um given a ``buf_8``    22
after ``repair_design``                     -1.028 ns setup at ss (run 17:
                                            -1.070 ns), 110 pins over slew
after ``repair_timing -setup`` with the     +0.050 ns setup at ss; 192
arbiter's and link stage's gates free       held cells freed, no stop
after ``repair_timing -hold``               +0.415, +0.201, +0.097 ns hold
repair cells                                73; 3 base cells sized in
                                            place, 5 moved
==========================================  =============================

Its router then stopped on a pin without an access point (DRT-1231), which the
stage's make rule answers with another run; the trial was not run again. With
161 patch cells, 73 repair cells and 5 moved base cells ECO 2 stands at 239
before any repair round, against the limit of 250.
