Run 25: ECO 1 on run 22, repeated route guides and the repair stage
===================================================================

``make eco1`` on run 22's build with 12 threads, from the ECO stage of
``flow/eco1_route.tcl`` (no diode rounds in the stage) through the antenna stage
and into the repair stage. Synthesis and the patch of run 24 were kept, since
their keys did not change. The run was stopped twice: once to add
``flow/eco_session.tcl`` (206fd76), and once at a crash of the repair stage,
mended in d07057a. No ECO 1 database reached the fill, and nothing was signed
off.

ECO stage
---------

The patch, placement and repair gave the same report as run 24. The route took
47 minutes (9,455 markers after the first pass, 0 after the seventeenth), and
58 nets were left over the antenna ratio for the antenna stage::

    route:    242 cells added or changed, 0 flip-flops abutting them, 228 new nets,
              391 nets routed again, 9 touched nets kept with their pins unchanged
    antennas: 58 nets over the ratio at the end
    cells:    250 added, 0 moved, 368 removed, 243 resized (fill included)

Repeated route guides
---------------------

In run 24 each diode round's first pass left about 7,000 markers for a few
dozen diodes, while the base's own diode round (``close_antenna``, the same
script) left 5. Probes with 3 threads and one routing pass each, on run 22's
final database and on run 24's routed ECO 1 database:

==========================================================  ====================
probe                                                       markers after the
                                                            first pass
==========================================================  ====================
run 22 final, wires of 20 two-pin nets removed              5
run 24 ECO 1, no change (its own 142 markers left)          84
run 24 ECO 1, the same plus an incremental global route     84
run 24 ECO 1, a diode round of ``flow/eco_diodes.tcl``      6,919
the same round, repeated guides dropped before the route    16
==========================================================  ====================

The guides tell the cause. The base's guide count grows with its incremental
rounds, from 391,425 at the first repair round to 1,125,104 in the final
database, which holds 760,694 guides that repeat another guide of their net,
on 6,396 nets. The ECO stage's database holds 1,901,581 guides, 1,533,132 of
them repeats on 6,360 nets. After the diode round, 5,810 of those nets had
twice as many guides as before it (``net11037``: 256, then 512), and the
router laid them all again. Single steps of the round (``check_antennas``, one new diode, the
npc padding, ``global_connect``, an incremental global route over 20 nets
without wires) did not double any guide, so the step that does was not
isolated. ``flow/eco_session.tcl`` now runs every ECO stage after the ECO's own
route and drops each repeated guide ahead of each detailed route. The base's
stages do not use it, so run 22 stands. The ECO stage does not use it either.
Its own global route doubles the repeats, but a copy of the stage run through
the session script (4 threads, stopped after the first pass) dropped 1,533,132
of them and still left 9,455 markers after its first pass, the same count, so
the ECO stage's markers are the patch's own.

Antenna stage
-------------

``flow/eco_antenna.tcl`` through the session script (``reports/eco1_antenna_repair.txt``
and the stage's log):

=====  ========  ================  ===================  =========
round  diodes    nets over the     markers after the    route
                 ratio after       first pass, at end   elapsed
=====  ========  ================  ===================  =========
1      181       58 to 6           1,498, 0             19.7 min
2      7         6 to 2            1,096, 1             26.6 min
3      3         2 to 2            292, 2               16.3 min
4      3         2 to 0            397, 0               25.1 min
=====  ========  ================  ===================  =========

The first round dropped the 1,533,132 repeated guides and the later rounds
found none. An earlier start of the stage without the session script also
left 1,498 markers after its first pass, so here the markers are the diodes'
own. Two nets stayed over the side-area ratio (426 against 400) through round
3, since ``repair_antennas`` does not repair a net that already has a diode
(GRT-0243). The stage took 97 minutes.

Repair stage
------------

The repair stage stopped on signal 11 in
``grt::GlobalRouter::updateDirtyRoutes``, called from
``global_route -end_incremental``, after its legalization::

    ports:    6 port loads moved behind their buffers
    routed:   setup slow 0.430 typical 3.328 fast 4.118, hold slow 0.435 typical 0.202 fast 0.119 ns;
              19 over slew, 0 over capacitance
    names:    21 nets renamed
    repaired: ... 0 over slew, 0 over capacitance; 4 nets over the slew limit repaired, 0 mended
    leaves:   32 new flip-flops moved beside the sinks of their leaf

It stopped the same way in a session of its own without the session script,
and again on a copy of the antenna database with every repeated guide put
back, so the guides were not the cause. Runs of the stage cut off after the
global route passed with the rename left out and with the flip-flop moves left
out, and stopped with the port-load moves or the repair left out. The stage
records every net name before its edits, and ``renew_new_nets`` replaces each
net that it does not find among them, for the global router to route it
again. The 21 nets renamed for their cell-like names were replaced that way,
some of them on moved flip-flops that the router held as changed. A renamed
net now counts as an old one (d07057a), and the stage then passed the global
route::

    route:    37 cells added, resized or moved (1 added), 1 new nets, 166 nets routed again
    guides:   22944 repeated route guides dropped on 5615 nets

Its global route wrote repeated guides on 5,615 nets again, on the antenna
stage's database, whose repeats were dropped ahead of its last route. Its detailed route still left 8,548 markers after the first
pass, since the 166 nets include every net of the 32 moved flip-flops. After 90
minutes the route stood at 748 markers after its eighteenth pass (181 after
the seventeenth), and it was stopped with the session.

Where the ECO stage's markers sit
---------------------------------

A copy of the ECO stage stopped after two passes (3 threads, 9,554 and then
4,207 markers) shows where the route works hardest. 2,465 of the 4,207
markers lie at x 1,000 to 1,200 um and y 600 to 700 um, in the logic band below
the 40 um channel between the metric stores of tracks 1 and 2, and 731 more at
y 1,100 to 1,200 um above that channel. The nets most often named are buffered
nets of that area (``net7715``, ``net7723``, ``net7717``, 84 to 98 markers
each), two scan-enable branches and a sample-store row clock. Run 24's last
142 markers sat in the same place. 22 of the 133 cells named for ECO 1 lie in
those two areas (4 driver buffers, 8 hold multiplexers, 5 selects and 5 ceiling
flip-flops), so most markers are on base nets that the new wires crowd.

What was not run
----------------

The end of the repair stage's route, its antenna rounds and every stage after it (last round,
diodes, padding, stitch, fill, finish, extraction), ECO 1's sign-off, and all of
ECO 2 on this base. The stitch stage's changes of 8e50bff have still not run.
