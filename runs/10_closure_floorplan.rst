Run 10: outline at 48%, fixed port and shadow registers, repair rounds
======================================================================

Run 07 left antennas, slew, port skew and clock-pin slew open, and its outline
started at 46.6% by the specification's measure. This run derived the outline
again, fixed the port registers beside their pins, moved the configuration
crossing's shadow registers, and reordered the repair steps at global routing
and after detailed routing. It kept run 07's clock tree. It was judged at
global routing and then taken into the repair stage, where it was stopped
(see the last section), so it has no sign-off figures. The clock tree of run 11
and the sign-off of run 12 follow from it.

Outline
-------

By the specification's measure (the synthesized netlist with each flip-flop at
its scan twin's area, the taps and 500 ECO cells at the mean area) the netlist
needs 394,427 um2, so 48% needs 821,700 um2 of rows, 387.7 um of band height
at the frozen width. The middle band lost two 6.9 um steps of the memory grid.

==========================  ===================  ===================
figure                      run 07               run 10
==========================  ===================  ===================
die (um)                    2,139.46 x 1,221.28  2,139.46 x 1,207.68
die area (um2)              2,612,920            2,583,784
rows                        147, 847,349 um2     142, 818,528 um2
middle band (um)            285.60               271.80
starting utilization        46.6%                48.2%
==========================  ===================  ===================

Placement
---------

The 109 port registers take the free site nearest their pin and are fixed
before timing-driven placement (farthest 31.0 um from its pin, floorplan
check). Pins are kept 3 um apart to leave room for them. The first build
failed in detailed placement with 43 overlaps, because repair resized the
fixed registers in place (``sdfrtp_1`` to ``sdfrtp_4``). Each now reserves the
width of its widest drive strength.

The shadow registers' 48 level bits go to a forward copy in each track's
north band (at y = 1,101 to 1,177 um) and a backward copy in its middle band
(576 to 696 um). Three placements were built to global routing:

=====  ==========================================  =============  ============  ==============
build  shadow registers, repair order              setup after    setup after   pins over slew
                                                   global route   last round    after last round
=====  ==========================================  =============  ============  ==============
a      below the central channel; antennas last    -0.847 ns      -0.169 ns     441
b      above the channel, a buffer for the         -3.249 ns      -0.072 ns     127
       backward copies below it
c      below the channel; second round after       -0.847 ns      +0.033 ns     30
       the antennas, in a session of its own
=====  ==========================================  =============  ============  ==============

Build b put 58 more nets into the central channel's vertical tracks and the
north band's middle, and its first repair round lost 1.4 ns again when its
nets were routed anew. Build c was kept.

Repair at global routing
------------------------

In build a the antenna repair came last. It inserted 1,542 diodes and 89
jumpers, and the rerouted nets left 441 pins over the slew limit. The second
repair round now follows the antenna repair. In the same session the
incremental router then stopped with EST-0104, so that round runs as a stage
of its own (``flow/grt_repair.tcl``). Build d is build c with the scan-enable
tree ending at two top buffers (its root had driven four across the die at
0.89 ns):

==================  ================================  ===============================
step (build d)      setup ss / tt / ff (ns)           hold ss / tt / ff (ns)
==================  ================================  ===============================
after global route  -0.847 / +3.217 / +4.061          -0.021 / -0.067 / -0.050
after antennas      -0.088 / +3.174 / +4.032          +0.183 / -0.000 / +0.012
second round        +0.050 / +3.174 / +4.032          +0.290 / +0.054 / +0.052
==================  ================================  ===============================

It ended with 31 pins over the slew limit and none over capacitance, against
261 pins for run 07 at the same point. The global route had no overflow
after 1 congestion iteration (usage 36.4%).

Repair stage after detailed routing
-----------------------------------

Detailed routing of build d reached 0 markers. Three faults of the repair
stage were found on it and on run 07's databases:

- With ``estimate_parasitics -global_routing`` set ahead of the extracted
  files, repair stopped at once (RSZ-0074), because the global routes no
  longer reach every pin that the router did. Repair now runs before
  incremental global routing starts, with new wires estimated from placement.
  On build c's routes that took the pins over the slew limit from 120 to 12
  (estimated). The global router then left the 79 nets that repair created
  without guides, so each is replaced by a new net of the same name once
  incremental routing has started. All then had guides.
- Repair had estimated each new net with no wire at all, which is why run
  07's new ``clkbuf_2`` repeaters drove 400 to 1,100 um at up to 2.3 ns.
- On run 07's repaired database, the antenna round inserted 194 diodes (76
  nets over the ratio). Its router stopped on a flip-flop's reset pin without
  an access point (DRT-1231). Rerouting that cell's nets in the same session
  then left 1,491 markers (shorts between a clock leaf and the nets beside it)
  after 20 passes, so the stage fails and names the cell for its next run, as
  before.

On build d the repair inserted 90 buffers in 124 nets and resized 299 cells,
and its router reached 0 markers. After the first antenna round 14 nets were
over the ratio, and that round's router reached 0 markers again. The check
ahead of the round found 70 nets, but that report was written by the second
of the two processes described below, from the same routed database.

What failed or went unchecked
-----------------------------

Two ``make signoff`` processes were found running in the same build folder
after the repair stage's script had changed, both in the repair stage from
04:43 and 05:01 UTC. Their reports overwrote each other, so the figures of the
repair stage above were read from the files as they stood, each named by the
process that wrote it where that matters, and the stage's end state was not
read.
Both were stopped. Fill, GDS, extraction and sign-off were not run on this
build. Run 12 is the sign-off run.
