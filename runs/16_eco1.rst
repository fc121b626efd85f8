Run 16: ECO 1 on run 14's database, with the repair rounds
==========================================================

ECO 1 (the flip ceiling) was applied by ``make eco1`` to the signed-off base of
run 14, in a build folder copied from run 14's clean build, whose base stages make
found current for the sources of this run (no base stage ran again). The ECO
stages ran on 12 threads. The patch was the same 199 cells as in run 15. The ECO
stage of commit 20de71d ran first, then the antenna stage and the repair round of
a36cac7, which were written after the first sign-off run of the database without
them (below).

ECO stage
---------

``reports/eco1.txt`` and the stage's own figures:

==========================================  ==========================================
step                                        result
==========================================  ==========================================
patch                                       157 gates and 42 flip-flops, 74 old pins and
                                            6 ports reconnected, 4 dead cells removed
leaves                                      42 leaves take one new flip-flop each (run
                                            15: six on one shadow leaf)
scan chains                                 365 1006 1005 1006 1010 1018 1018 1006
new loads moved to a nearer buffered copy   50 (23 in run 15, which counted the other
                                            new loads of a net as old pins)
patch nets over 300 um                      16, each with a ``buf_8`` beside its driver
placement estimate after the patch          254 pins over slew, 14 over capacitance;
                                            556 nets estimated, 341 of them taken out
                                            of the base's SPEF
after ``repair_design``                     0 over slew or capacitance
after ``repair_timing``                     setup +0.103 ns, hold +0.414, +0.202 and
                                            +0.096 ns (ss, tt, ff)
repair cells                                36 (the 16 drivers, 18 buffers, 2 hold);
                                            7 base cells sized in place, 6 sized and
                                            moved
routed again                                371 nets, 9,192 router markers to 0 in
                                            21 minutes
antenna rounds of the stage                 53, 26, 16 and 13 nets over the ratio
==========================================  ==========================================

read_spef had left the new pins of a changed net, and every new net, without
parasitics, so run 15's repair saw 9 pins over slew where sign-off found 448. The
stage now drops those nets from the SPEF and estimates them from placement.

Antenna stage
-------------

``flow/eco_antenna.tcl`` took the fill out, locked every cell and ran
``repair_antennas`` and the router four times: 13, 5, 2, 1 and 0 nets over the
ratio, with 50 diodes. Base nets that the router had moved were among them
(``shadow_levels[16]``, ``ahb_hwdata[5]``).

First sign-off, without the repair round
----------------------------------------

``signoff run signoff/prml_eco1.toml --out build/signoff-eco1`` on that database
(fill, finish and extraction as in the base) gave SIGNOFF FAIL, 18 passed
(``runs/16_signoff_first.txt``). Antenna, routing, DRC, LVS, slack (setup
+0.099 ns at ss, hold +0.087 ns), placement, grid, bench and mutants passed. The netlist could
not be read: each driver buffer and its net were both named ``eco1_drive_N``, so
rtl, structure, crossings, equiv, frozen, power, ir and gatesim stopped, and the
16 driver nets had no parasitics. Electrical found 115 pins over slew at ss on the
extracted wires (0.971 ns at the scan enable tree's ``scan_enable_7_1_buf``, 0.959
at a new register's input) and six ``ahb_hwdata`` ports whose new loads sat ahead of
the port's hold delay cell. Clocks found 70 clock pins over 150 ps at tt (worst
196.98 ps at ``shadow_ceiling_q[4]``, against 392 ps in run 15): new flip-flops lay
up to 100 um from the other sinks of their leaf, where the fill search had found
room.

Repair round
------------

``flow/eco_repair.tcl`` on the antenna stage's database and its own extraction
(``reports/eco1_repair.txt``): 6 port loads moved behind their buffers, 16 nets
renamed, 18 nets over slew repaired by ``repair_design`` and 2 mended (a driver to
``buf_16``, a ``buf_16`` on the scan enable root's far loads), 0 pins over slew by
its estimate, 32 new flip-flops moved beside the sinks of their leaf, 54 cells
added, resized or moved (12 added), 167 nets routed again. Two earlier tries of
the round stopped: an estimate and then a pin move on nets that held extracted
wires stopped ``repair_design`` (EST-0104), and the first route stopped on a pin
without an access point (DRT-1231); the stage now edits before reading the SPEF,
and retries as the ECO stage does.

Result
------

The repair round's route left 13 router markers after 20 passes (11,971 at its
first pass), with 29 nets over the antenna ratio. Its first antenna round
brought those to 7 nets and left 23 markers after 20 passes; the second round
was running when this record was closed (142 markers after 7 passes), and the
repaired database was neither filled nor signed off. By the stages' own count
ECO 1 adds 247 cells (199 patch cells, 36 in the ECO stage, 12 in the repair
round) and sizes and moves 6 base cells, 253 in all against the limit of 250;
sign-off's frozen figures could not be read from the first database. Every
antenna round is a detailed route of the whole change (10 to 25 minutes on 12
threads here). The repair round's flip-flop moves sent their clock leaves to the
router as well; which nets the markers sat on was not read.
