Run 26: ECO 1 on run 22 from its repair stage, with a shorter stage chain
=========================================================================

``make eco1`` on run 22's build with 12 threads, from the repair stage on.
The ECO, antenna and extraction stages of run 25 were kept, since their keys
did not change. Two changes to the chain came first, both from the cost of
run 25's routes:

- The repair stage no longer moves new flip-flops beside the sinks of their
  leaf (c7d2a1f). In run 25 those 32 moves made it route 166 nets again, and
  its route had not ended after 90 minutes. The last round moves new
  flip-flops to a leaf with room in any case.
- The stitch stage now follows the last round directly, and the repair stage
  runs no diode rounds (a846948). The diode and padding stages run once, after
  the stitch stage, which is the last stage to route the change.

Dry runs of the last round and of the stitch stage on the antenna stage's
database, with ``detailed_route`` replaced by a stub that writes an empty
marker report (2 threads), ran through without a script error before either
stage ran for real. They were the first runs of the stitch stage's changes of
8e50bff.

Stages
------

====================  ==========  ===========================================  =========
stage                 nets        router markers: after the first pass, at     elapsed
                      routed      the end
                      again
====================  ==========  ===========================================  =========
repair                32          6 after its first pass, 0                    7 min
last round (clean)    118         2,547, 2                                     27 min
stitch, route 1       172         7,938, 62                                    67 min
stitch, route 2       16          368, 66                                      about 25 min
diodes, round 1       26 nets     3,564, 12                                    about 40 min
diodes, round 2       11 nets     1,206, 12                                    about 30 min
diodes, round 3       2 nets      946, 12                                      about 30 min
diodes, round 4       3 nets      1,097, 12                                    about 30 min
padding               none        not routed: stopped on an antenna net        1 min
====================  ==========  ===========================================  =========

For the diode rounds the second column gives the nets that took a diode. They
left 11, 2, 3 and then 1 net over the antenna ratio; the stage added 45 diodes
in 134 minutes. The padding stage moved no diode and stopped, as it must, on
the net still over the ratio::

    padding:  0 diodes moved, 1 nets over the antenna ratio
    Error: eco_session.tcl, 40 1 nets over the antenna ratio after the diodes moved

The net is ``shadow_levels[28]``, to ``backward_levels[28]`` of track 1. Which
rounds gave it diodes was not read.

The repair stage's report::

    routed:   setup slow 0.430 typical 3.328 fast 4.118, hold slow 0.435 typical 0.202 fast 0.119 ns;
              19 over slew, 0 over capacitance
    names:    21 nets renamed
    repaired: ... 0 over slew, 0 over capacitance; 4 nets over the slew limit repaired, 0 mended
    route:    5 cells added, resized or moved (1 added), 1 new nets, 32 nets routed again

The last round moved 23 new flip-flops to another leaf of their clock gate,
sized 4 ECO cells and routed 118 nets again. It left 2 markers and 13 nets
over the antenna ratio.

The stitch stage's own measure on extracted wires (``reports/eco1_stitch.txt``)::

    start:    45 pins over the slew or capacitance limit at ss on 9 nets; 11 clock leaves
              over 150 ps at tt; 229 cells added and 11 moved
    pass 1:   5 new flip-flops moved off their gated leaf, 33 new flip-flops stitched
              again, 10 buffers of the ECO taken out, 15 diodes of the ECO taken off 20 nets
    route 1:  172 nets routed again, 62 router markers
    pass 1:   37 pins over the slew or capacitance limit at ss; 8 clock leaves over the limit at tt
    route 2:  16 nets routed again, 66 router markers
    end:      17 pins over the slew or capacitance limit at ss; 8 clock leaves over the
              limit at tt; 26 nets over the antenna ratio, for the diode stage; 228 cells
              added and 11 moved
    timing:   setup slow 0.438 fast 4.143, hold slow 0.512 fast 0.128 ns

Where the stitch stage falls short
----------------------------------

The pins over the slew limit at ss are the outputs of new ceiling flip-flops
(``sdfxtp_1``, up to 1.004 ns against 0.75) that the last round moved to a
leaf with room, away from the post-processor cells and the scan neighbours
that they drive, with no room beside them for a stronger size.

The worst clock leaf at tt is ``gen_row[34].row_clk`` of track 2's sample
store at 177 ps. Its flip-flop ``gen_row[34].value[4]`` is a base cell: the ECO
stage's repair widened it, and with no room to grow in place it went to a span
of its new size 133 um away (``reports/eco1.txt``: 12 base cells moved to room
of their new size). The antenna stage's diodes took its old place, so the
last round could not put it back. Five leaves of the tree's tile level read
150 to 160 ps.

Against run 22's final database, the ECO stage's database has 12 base cells
at new places, each one size up: 4 flip-flops (``sdfxtp_1`` to ``sdfxtp_2``,
moved 133, 45, 16 and 3 um; two of them the ``result_side`` registers of the
post-processors of tracks 0 and 2) and 8 gates and buffers (4 to 40 um).

All 62 markers after the stitch stage's first route lay within x 1,000 to
1,100 um and y 640 to 700 um, 40 of them in 1,000 to 1,050 by 650 to 700. Against
run 22's final database that window holds 24 new diodes from the antenna stage
(``ANTENNA_2107`` to ``ANTENNA_2150``), 8 of them on base net
``net9135``, 7 on ``net9105`` and 5 on ``net8173``, and lacks the moved
flip-flop; no other cell there changed. The window holds the sample store of
track 2 and the shadow copies of the levels, and is among the densest of the
design (1,471 pins in 50 by 50 um, against 1,539 in the densest). The stitch
stage's first route stood at 130 markers from its fourteenth to its
eighteenth pass.

A probe script outside the flow (3 threads) took the stitch stage's database
after its first route, destroyed the wires of the nets that its 62 markers
name and of every signal net with a pin within 10 um of one (309 nets), and
routed them again from fresh guides of the incremental global router. That
left 4,474 markers after the first pass and 13 after the twentieth, in about
65 minutes; a second such round was stopped after two passes to free the
cores. The diode rounds, which route only the diodes' nets, took the same
markers from 66 to 12 in their own passes, so the probe did not earn a stage
of its own. The 12 that are left lie at x 1,020 to 1,040 um and y 650 to
690 um; three of them are shorts between the moved flip-flop's row clock and a
scan-enable branch.

What was not run
----------------

ECO 1's fill, finish, GDS and extraction stages, its sign-off and scan shift,
since the padding stage stopped, and all of ECO 2 on this base. The
last round, the stitch stage and the diode stage ran for the first time on the
mended base, and the stitch stage's changes of 8e50bff for the first time at
all.
