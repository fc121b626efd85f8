Run 05: frozen outline and units held to their bands
====================================================

This run moved the floorplan to the outline of RTL freeze (48% starting
utilization with taps and 500 ECO cells) and held each unit to a band, so that
global routing could converge. It took several placements, each judged by a
global route of three congestion iterations on the clock tree database, and
ended with one build by ``make global_route`` on commit 0ec8973.

Module names on every cell
--------------------------

The region attempt of run 04 matched only 1,164 cells, because the SystemVerilog
reader flattened the design before mapping. With ``read_slang
--keep-hierarchy``, each module is mapped on its own and flattened afterwards,
so every cell carries its unit's path. The netlist grew from 31,354 to 31,488
cells (0.6% more area).

Regions diverge
---------------

With every name matched, an exclusive region over the south band still failed.
The placer counts every macro of the core inside the region::

    [INFO GPL-0015] Region area:                130586.336 um^2
    [INFO GPL-0017] Fixed instances area:       1694697.850 um^2
    [INFO GPL-0019] Utilization:                    -3.574 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Global placement therefore runs without regions, and the cells of each band
that land on the wrong side of the reliability buffer row are moved across it
before scan stitching. Detailed placement legalizes them.

Which units go south
--------------------

The reliability buffers read on their south edge, so the first assignment put
the decoders, output queues, read captures, arbiter and link in the south band,
as the plan had it. The decoders' nets to the post-processors (results,
sequences, drops) and to the configuration are much wider than the read data,
and the number of nets across the buffer row rose. The second assignment kept
the decoders north, the third kept everything north except the read captures.

==============================  ===========  ===========  ===========
figure                          decoders     queues,      captures
                                south        link south   only south
==============================  ===========  ===========  ===========
south band                      61.62 um     34.02 um     20.22 um
nets across the buffer row      1,163        470          277
overflow, 3 iterations          49,957       9,579        2,001
of it in the buffer row         24,541       6,557        591
of it in the metric store row   1,696        2,009        1,156
setup slack at placement        -2.753 ns    -1.921 ns    +0.432 ns
setup slack after the tree      +0.027 ns    +0.129 ns    +0.374 ns
==============================  ===========  ===========  ===========

The second and third columns already had the RTL change below. The third
column had a middle band one macro step (6.9 um) shorter than the frozen one.
The link pins moved to the east edge of the middle band with the link.

A lower global-route adjustment inside the channels
(``set_global_routing_region_adjustment`` with 0.1 on met2) was tried on the
second assignment. The router then reported 15,375,321 met2 resources against
179,161 before and an overflow of 16,422, so the setting was dropped.

Arbiter loop
------------

With the queues, arbiter and link in the south band, the worst path at
placement was the arbiter's round trip: a queue's count, its decode, the
round-robin grant at the east end, and the pop back into another track's
queue, 2.75 ns short before repair. The output queue now keeps its occupied
state in a register of its own, which takes the count decode (about 1.5 ns at
the slow corner) off the loop. The change is cycle-identical, and the bench
gives the same latency (333 cycles) and throughput (941).

Frozen outline
--------------

The specification derives the outline. Measured on the global placement of
``make global_route``::

    utilization over 147 rows with 500 ECO cells: 48.2 % (target 48.0 % within 1.0)
    die                     2139.46 x 1221.28 um
    core                    2119.22 x 1199.52 um
    north band              91.80 um
    middle band             292.50 um
    south band              20.22 um

The outline is 1.75 to 1. The four macro columns fix the width, so about
1.5 to 1 can only be had at about 31% utilization and 17% more area; that
target is missed and listed.

Figures of the build (slow corner, estimated parasitics)::

    placed cells (no tap, fill or decap)  33253
    worst setup slack                    0.559 ns
    backward ACS loop slack              4.352 ns
    before repair: setup slow 0.505 fast 4.642, hold slow -0.600 fast -0.183 ns
    after repair:  setup slow 0.383 fast 4.250, hold slow 0.371 fast 0.140 ns

Not run or not finished
-----------------------

The global route of this build with up to 100 congestion iterations had not
finished when this record was written. Its overflow is not known, so detailed
routing, fill, GDS, the hand-off views and the full sign-off have not run on
the frozen outline. The remaining three-iteration overflow sits mostly in the
metric store row, where about 210 nets cross through the middle channels, near
the AHB pins and the clock trunk.
