Run 06: global route at the frozen outline
==========================================

This run took the frozen outline of run 05 from a global route that did not
converge to one without overflow, and from there through detailed routing,
fill and GDS to the first full sign-off. Each idea was judged by a global route
of the clock tree database, first with 3 and then with 20 congestion
iterations (the clock tree's non-default rules taken off, so that the router
does not restart its count). The experiments ran in scratch copies of the
flow; the build of this record is ``make`` on the commit that carries it.

Starting point
--------------

On the run 05 database, 3 congestion iterations left 2,059 overflow. A route
with up to 100 iterations went past 300 iterations without ending: each time
it dropped the double-width rule from a clock trunk net (GRT-0273), it began
its count again. Most of the overflow lay over the memories themselves, where
the capacity is 0: nets between the north and the middle band cut straight
across a metric store macro instead of using a channel.

The channels were not full. At mid height of the metric store row the global
routes used 72 to 74 tracks of each inner channel (about 95 each), 27 of the
west and 5 of the east channel, and only 216 nets cross the row at all.

Experiments
-----------

=====  ===============================================  =========  ==========
step   change                                           overflow,  overflow,
                                                        3 iter.    20 iter.
=====  ===============================================  =========  ==========
a      run 05 database (memory tops 0.8 um above the    2,059      not run
       6.9 um routing grid)
b      memory tops 2.1 um above the grid, so that the   1,829      not run
       pins lie inside the cell that the edge crosses
c      b, and one tie cell beside each load             1,625      2,387
d      c, north band 112 um and middle band 279 um      1,684      not run
e      c, padding on the cells of the hclk units        identical  not run
                                                        placement
f      c, routability-driven global placement           not run    2,009
g      c, global adjustments 0.3/0.25/0.1/0.1           not run    1,778
h      c, global adjustments 0.2 on every layer         not run    1,873
i      c, memory tops 0.4 um above the grid             not run    69
j      c, memory tops 0.7 um above the grid             not run    84
=====  ===============================================  =========  ==========

Step c: synthesis leaves a single tie-low cell and a single tie-high cell. The
tie-low net reached 165 pins (acquisition ACS constants, the memories' write
enables and top data bits) from the west end of the middle band to the north
edge, and the tie-high net 34 (every memory's write mask). ``repair_tie_fanout``
now puts a tie cell beside each load before repair at placement.

Steps d to h moved the overflow but did not remove it. With 20 iterations it
grew, and with far more capacity (h) it stayed near 1,900, so the cause was
not the amount of routing resource but a place that no route could pass.

Cause: the router's view of the memory's pin edge
-------------------------------------------------

The overflowing edges of steps b to h lay in the first grid row above each
metric store macro: capacity 0 or 1 for vertical routes out of the grid cells
that hold the first rows of standard cells. The global router reads each
obstruction rectangle of a macro on its own, and one that lies wholly inside a
single grid cell closes the edge from that cell to the next one as well. The
memory's met4 obstruction has small rectangles between the pins along its pin
edge. Mirrored, that edge is the top, and counted from the run-time LEF for
each offset of the top edge above the 6.9 um grid:

==============  ==========================  =====================
offset (um)     met4 rectangles wholly      width they close (um)
                inside the edge's cell
==============  ==========================  =====================
0.0             89                          562
0.1 to 0.7      0                           0
0.8 to 1.6      10                          66
1.7 to 4.1      77                          406
4.2 to 6.8      89                          562
==============  ==========================  =====================

The offset is 0.6 um in the flow: inside the clean range, and from 0.5 um the
metric store's bottom edge clears the last row of the middle band, so no row
is lost. Steps i and j confirm the count: the overflow after 20 iterations
fell from 2,387 to 69 and 84.

The horizontal analogue exists on the memories' east edges (met3 rectangles
inside the grid column of the edge, 80 to 553 um of edge per macro); the
column pitch of 519.78 um fixes each macro's offset, and these close only the
channel's westmost grid column for horizontal routes, so they were left.

Clock tree rule
---------------

The full global route still restarted its count each time it dropped the
trunk rule (GRT-0273 on ``clknet_leaf_62_core_clk_regs`` after 100
iterations). The flow no longer puts a non-default rule on the tree.

Global route of the build
-------------------------

``make global_route`` on this run's settings::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            167841         82334           49.05%             0 /  0 /  0
    met2            186419         96787           51.92%             0 /  0 /  0
    met3            194560         92764           47.68%             0 /  0 /  0
    met4            131423         26800           20.39%             0 /  0 /  0
    Total           680243        298685           43.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2840661 um

    after global route: setup slow 0.314 fast 4.185, hold slow 0.332 fast 0.052 ns

The stage no longer repairs antennas. Its first round found 693 violations,
put jumpers on 222 nets, found 575 still over the limit and put 3,246 diodes on
them; rerouting the nets that legalizing those diodes had moved was still
running 30 minutes later (a stack sample showed ``repairAntennas`` in
``updateDirtyRoutes``), and the stage was stopped. Antennas are now repaired
once on the detailed routes, in the fill stage.

Detailed route
--------------

The first detailed route, with the router's default of 64 passes, reached 32
markers (met3 and met4 spacing) by pass 17 and then held between 32 and 56.
By pass 49 each pass took over 5 minutes, and the run was stopped. The stage
now runs 20 passes and writes its markers; the fill stage reroutes the signal
nets named in them, after one antenna round, with 10 more passes.

Fill and the antenna round
--------------------------

One antenna round on the detailed routes found 508 nets over the limit (737
pins) and inserted 2,176 diodes; the router's pass over the changes then
stopped with ``DRT-1231`` (``u_regs.levels_low_q[22]`` RESET_B had no access
point left). The fill stage therefore places fill only, and the antenna
violations stand. In finishing, 252 scan-enable buffers of the tree stage,
which carry the names of the nets they drive, are renamed (``_buf``), because
Yosys reads no netlist in which a cell and a net share a name; the first
sign-off run stopped in equiv, crossings and every netlist check on it.

Build figures::

    cells as placed (no tap, fill or decap)  36745
    tap cells                               11703
    fill cells                              66932
    router markers       48 (37 by sign-off's checker)
    antenna violations   508

Sign-off
--------

``signoff run signoff/prml.toml -j 12 --record`` on this build, both modes
(func, shift), every group; the tool's lines are in ``06_signoff.txt`` and the
figures in ``signoff.csv``::

    SIGNOFF FAIL prml-base (not signed off): 22 passed; failed: routing, antenna,
    drc, lvs, slack, clocks, electrical

==================  ==========================================================
figure              value
==================  ==========================================================
setup slack         -5.958 ns (ss, func; ahb_hrdata output), -2.886 ns on a
                    core register path (sample store of track 3), +1.614 ns
                    (tt), +4.172 ns (ff); shift +5.119 ns (ss)
hold slack          -0.038 ns (ss), -0.099 ns (tt), -0.081 ns (ff)
clock pin slew      324.7 ps at tt (limit 150), 48 of 7,392 pins
power               111.4 mW on the workload (SRAMs 58.3 mW)
static IR drop      0.41% (7.47 mV), fed at the 176 met5 crossings a rail
wire length         2,092,197 um, 313,255 vias
router markers      37, one short; DRC 17 (m3.2, m4.2); LVS: the same short
antenna             508 nets
==================  ==========================================================

Cause of the timing and electrical misses
-----------------------------------------

The global route reached zero overflow by detours. A two-pin net of the
register read multiplexer (``net3431``, 340 um between its pins in the north
band) has 6,075 um of wire after detailed routing, and its load is 1,183 fF.
The north band around the AHB slave, the registers and the configuration and
status crossings is the block's congestion spot: about 197 nets cross it
east to west, above the forward detectors of tracks 1 and 2, in a band of 13
routing rows. The clock report on the extracted wires gives core_clk a skew of
1.98 ns and a slew of up to 1.19 ns at the slow corner, for the same reason.
No timing repair has run after routing.

The project's own scripts on this build: the floorplan check passed (48.2%);
the clock report is ``build/flow/reports/route_clocks.txt``, quoted above; the
scan shift on the final netlist and the four-state run are given in the
README with their results.

Not run
-------

``make signoff`` has not run as one command from a clean checkout; its parts
ran one by one on this build (``make gds``, ``make route_report views``, the
sign-off command, the scan shift and the four-state run). No ECO pass on the
routed database has run.
