Run 07: wire capacitance from extraction, straps clear of the memory pins
=========================================================================

Run 06 ended with -5.958 ns of setup slack, 4,453 pins over the slew limit,
508 antenna nets and 37 router markers, although its global route had
estimated +0.314 ns. This run found three causes, fixed them, added a repair
stage on the extracted detailed routes, and ran ``make signoff`` from a clean
checkout.

Causes
------

Wire capacitance. The flow took each layer's capacitance from the technology
LEF, about 0.08 fF/um on every layer. A least-squares fit of the run 06
routes (routed length per layer from the DEF against each net's total in the
sign-off SPEF, 6,451 nets of 50 um or more) gives::

    slow:    met1 0.191  met2 0.171  met3 0.221  met4 0.182 fF/um (median error 4.6%)
    typical: met1 0.178  met2 0.157  met3 0.210  met4 0.174 fF/um
    fast:    met1 0.157  met2 0.145  met3 0.183  met4 0.164 fF/um

Every estimate before extraction was therefore 2.2 times too light. One net
had 516 fF at global routing and 1,183 fF extracted. Placement, the tree and
both repairs underbuilt every long net. ``flow/corners.tcl`` now sets these
values per corner (``scripts/fit_wire_capacitance.py`` reproduces them), and
every stage uses them.

Horizontal tracks. Counting the global route guides per 6.9 um grid cell of
the north band, met1 and met3 carried 14 routes a cell on average and 20 at
the 90th percentile, against about 20 tracks after the adjustments, along
the whole band from x = 276 to 1,660 um. The middle band carried 13 and 18.
Vertical use was about half. The detours sat where the register slave and
the crossings meet the configuration and status buses.

Memory clock pins. Joined to the nearest free-running leaf, the clock pins
of the metric stores of tracks 2 and 3 shared one leaf in the north band
whose guide ran 3,422 um for a 530 um span, so both memories were clocked
1.3 ns after the registers writing them (hold -0.50 ns at the typical corner).

Straps at the pin edges. 11 of the 22 met4 straps of a column end within 1 um
of a memory signal pin, 0.6 um from the macro's edge. The router could not
leave those pins on met4, which gave run 06's markers, spacing errors and
short. The straps are now cut back two rows (104 of them) with their via
stacks. The first build with that change still had 71 markers in the same
places: the straps were shorter, but the block's supply pin shapes over them
were not, and the router took the old ends for supply metal. The pin shapes
are now cut back with the straps.

Experiments at global route
---------------------------

Each ran from global placement in a scratch build with the calibrated wire
capacitance. Detours count nets whose guides are longer than twice their
bounding box plus 300 um.

=====  ==========================  =========  =========  ========  =============  ===================
step   change                      iters to   wire       detours   setup after    hold after repair
                                   zero       (um)                 repair (ss)    (worst corner)
=====  ==========================  =========  =========  ========  =============  ===================
a      calibrated capacitance,     85         2,750,712  38 nets,  +0.019 ns      -0.500 ns (tt)
       0.45 on met1                                      66 mm
b      a, routability-driven       61         2,748,684  not       not reached    not reached
       placement                                         counted
c      b, north band 98.90 um      61         2,694,532  36 nets,  -0.245 ns      -0.386 ns (ss)
                                                         81 mm
d      c, 0.35 on met1, memory     18         not read   16 nets,  +0.005 ns      +0.035 ns (ff)
       leaf buffers, scan root                           25 mm
=====  ==========================  =========  =========  ========  =============  ===================

The repair of step b was stopped after 30 minutes in its incremental route.
A full reroute after the repair of step a, in place of the incremental one,
left setup unchanged (+0.010 ns) and hold at -0.204 ns, so the incremental
route was kept. Step d is the flow of this run: 0.35 kept back on met1, the
north band one routing row taller at the middle band's expense,
routability-driven placement, a leaf buffer of its own beside each memory
clock pin, and a root buffer on the scan enable tree, whose port had driven 19
buffers across the die (6.1 ns of slew).

Antennas are now repaired on the global routes, three rounds::

    [INFO GRT-0012] Found 412 antenna violations.
    [INFO GRT-0302] Inserted 92 jumpers for 78 nets.
    [INFO GRT-0015] Inserted 1131 diodes.
    [INFO GRT-0012] Found 34 antenna violations.
    [INFO GRT-0015] Inserted 55 diodes.
    [INFO GRT-0012] Found 2 antenna violations.
    [INFO GRT-0015] Inserted 3 diodes.

    after global route: setup slow -1.033 typical 3.498 fast 4.236, hold slow 0.070 typical -0.075 fast -0.078 ns
    after repair:       setup slow 0.005 typical 3.503 fast 4.239, hold slow 0.188 typical 0.074 fast 0.035 ns
    after antennas:     setup slow -0.001 typical 3.485 fast 4.228, hold slow 0.198 typical 0.085 fast 0.041 ns

Repair on the extracted routes
------------------------------

A new stage follows detailed routing: the routes are extracted at the three
corners with the kit's rules, repair runs on those parasitics with every
unchanged cell locked, and the router runs over the nets of the new and
resized cells. On the first build of this flow (before the pin shapes were
cut back) it read::

    routed:   setup slow 0.352 typical 3.659 fast 4.330, hold slow 0.242 typical 0.081 fast 0.040 ns; 182 over slew, 2 over capacitance
    repair:   29 cells added or resized, 74 nets routed again

Sign-off on that first build gave no slack miss (setup +0.356 ns, hold
+0.042 ns), 110 pins over the slew limit, 43 antenna nets, and the 71
pin-edge markers. One over-slew net was driven by a ``clkbuf_1`` that the
repair had put on a 400 um wire. The stage now repairs with 20% margins and
without single-strength buffers.

The clean build of ``make signoff`` stopped in this stage: the router found
no access point on a flip-flop's reset pin beside a new cell (``DRT-1231``).
A rerun of the router in the same session, after destroying that net's
wires, began from a database the stopped router had already changed (16,926
markers against 1,137 on the first build) and held 5,328 for three passes; it
was stopped. New and resized cells now keep one site clear on each side, and
the router runs once.

Clean build
-----------

``make signoff`` ran from a clean checkout of commit 929b20b with an empty
build folder. It stopped in the repair stage as described above (39 minutes
in). With the fixes of a3358d8 and 62245b9 the same build went on from that
stage (``SIGNOFF_FLAGS=--record make signoff``, 46 minutes): the first run of
the stage stopped on ``DRT-1231`` at the same reset pin and wrote its cell
down, and the second routed that cell's nets again and ended clean. Every
earlier stage's inputs were unchanged, so no stage before it ran again.

Build figures::

    global route        zero overflow after 19 iterations, 2,521,122 um
    detailed route      14 passes, 23,992 markers to 0, 18 min 51 s on 14 threads
    repair stage        routed: setup slow 0.348 typical 3.658 fast 4.330,
                        hold slow 0.241 typical 0.080 fast 0.040 ns; 178 over slew
                        385 cells added or resized, 1,018 nets routed again,
                        12 passes to 0 markers
    cells as placed     40,792 (1,189 of them antenna diodes)
    tap, fill cells     11,704, 63,117
    flow's final timing setup slow +0.331 ns, hold slow +0.371, fast +0.059 ns

Clock report on the extracted wires (``build/flow/reports/route_clocks.txt``)::

    clock     corner     pins   min ns  mean ns   max ns  skew ns  memory ns  offset ns  slew ns
    core_clk  slow       7039    3.391    3.905    4.898    1.507 3.951-4.780     +0.299    0.802
    core_clk  typical    7039    1.908    2.198    2.782    0.874 2.242-2.705     +0.177    0.541
    hclk      slow        353    1.764    1.941    2.021    0.257          -          -    0.148

The project's own scripts in that run: scan shift through all 8 chains of the
final netlist passed (SCAN PASS), the four-state run passed, the clock report
was written, and the floorplan check failed on utilization (see below). With
the check script of 3fa61b8 on the same build, ``make check-floorplan``
passed with utilization open (46.6%, listed in ``signoff/pending``), and
``make check-floorplan-selftest`` failed the check on memories expected in
R0, as it must.

Sign-off
--------

The tool's lines are in ``07_signoff.txt`` and its figures in
``signoff.csv``::

    SIGNOFF FAIL prml-base (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack;
    open: antenna, clocks, electrical

Routing, drc, lvs and slack failed only because their pending rows had
nothing left to hold; those rows are removed. ir stopped on a feed point:
eight ``VGND`` straps of the south band now end below the chip's met5 strap
at y = 26 um, and the feed points were written before the straps were cut
back. ``make power-sources`` wrote them again (168 ``VGND`` points), and
``signoff run signoff/prml.toml --only ir`` on the same build then read:
``PASS ir 2 of 2 items passed``, 0.42% on both rails (7.55 mV on ``VPWR``,
7.49 mV on ``VGND``), with 176 and 168 feed points.

==================  ==========================================================
figure              run 06 -> run 07
==================  ==========================================================
setup slack (ss)    -5.958 ns -> +0.331 ns
hold slack          -0.099 ns (tt) -> +0.059 ns
router markers      37, 1 short -> 0
DRC, LVS            17 spacing errors, 1 short -> clean
antenna nets        508 -> 76
slew, capacitance   4,453 and 275 pins (ss) -> 180 and 1
clock pin slew      324.7 ps, 48 pins (tt) -> 540.8 ps, 1 pin
port skew           within limits -> 0.946 ns at ss on sample_valid_q[2]
core_clk skew (ss)  1.981 ns -> 1.507 ns
power               111.4 mW -> 114.9 mW
wire length         2,092,197 um -> 1,826,020 um
==================  ==========================================================

Utilization
-----------

With the calibrated wire capacitance, timing-driven global placement kept
1,024 buffers and 1,654 larger cells from its own repair, and the floorplan
check, which counted the cells of the globally placed database, read 50.0%.
The check now counts the floorplan's cells (the synthesized netlist with each
flip-flop at its scan twin's area, and the taps), which is the starting
utilization as the specification defines it: 46.6%. The 48.2% of the frozen
outline had been read on a placed database that held the placer's repairs of
that time. The outline stays frozen, and the miss is listed in
``signoff/pending``.

Open
----

- 76 antenna nets: the repair stage routes 1,018 nets again without an
  antenna round.
- 180 pins over the slew limit: the worst nets are the shadow level bus of
  the configuration crossing, whose routes detour in the north band.
- Port skew: ``sample_valid_q[2]`` sits 850 um from its pin (the
  timing-driven placer pulled it to its loads), on a north band leaf.
- Clock pin slew: one reliability buffer read capture is clocked from a
  middle band leaf whose wire runs around the memory row.
- A trial of fixes for the last two (port registers moved beside their pins
  after global placement, leaves split by band, margins at global routing)
  reached global routing with setup -0.425 ns and hold -0.018 ns after the
  antenna round, worse than this run, and was stopped there.
