Run 09: turned memories in track pairs, one band
================================================

The frozen outline is 1.75 to 1 because four columns of unturned memories fix
its width (specification, Floorplan). This run tried an outline of about 1.5
to 1 at 48% on the frozen netlist, with the memories turned a quarter, in two
rows flush with the north and south core edges, and every cell row either in
one band between the rows or in the channels beside the memories. Each build
started from the frozen netlist (the synthesized netlist was identical to the
clean build's, same MD5) and stopped at global routing, with the wire
capacitance of run 07. Three floorplans were routed. None routed without
overflow, so the floorplan is not adopted and the outline stays frozen.

Floorplan
---------

Turned to R270, a memory is 397.5 um wide and 479.78 um tall. Port 0 then has
its write data (``din0``, 191 to 373 um above the lower edge), ``clk0`` and
``addr0[0]`` on the west edge and its other address pins on the north edge.
Port 1 has its read data (``dout1``, 145 to 339 um) on the east edge and its
address, select and clock pins within 85 um of the lower edge. The netlist
uses 84 signal pins of each memory: ``dout0`` is unconnected, ``web0`` and
``wmask0`` are tied. Each track's metric store is placed west of its
reliability buffer, so the store's read port and the buffer's write port face
one channel, with the backward recursion, the reliability unit and the
post-processor between them. The forward recursion faces the store's west
edge and the decoder the buffer's east edge, so data cross the block from
west to east. Tracks 0 and 1 are in the north row and tracks 2 and 3 in the
south row, which is mirrored about its horizontal axis (MXR90) so that the
read ports' address pins face the band in both rows. The centre channel
carries the AHB pins down from the north edge and the clock and test pins up
from the south edge. Samples enter the band from the west and the link
leaves it to the east.

===========================  ===================================================
quantity                     run 09 c
===========================  ===================================================
core width                   four memories of 397.5 um and channels of 30.68,
                             78.60, 106.20, 78.60 and 32.28 um, 1,916.36 um
core height                  two memory rows of 479.78 um and a band of
                             288.92 um, 1,248.48 um
rows                         1,875 rows, 821,040 um2 (band and channels, 5 um
                             kept clear of each memory's pin edges)
die                          10 um margin, 1,936.60 by 1,270.24 um
                             (1.525 to 1), 2,459,947 um2
starting utilization         47.9% (``scripts/check_floorplan.tcl``)
===========================  ===================================================

Supply. The turned memory's met3 rails run along its west and east edges,
and the openings in its met4 obstruction lie at those edges near both ends.
Every channel holds a VPWR strap 6 um from the memory to its west and a VGND
strap 6 um from the memory to its east, over the full core height, so band
and channel grids are one. Each strap is carried by a met4 bar into every
opening at least 4 um from a signal pin and joined by via3 to the rail of its
own net. That gives 56 connections, 7 for each memory (the opening 2.7 um
from ``clk0`` is skipped), and the floorplan stage's supply check reported
every shape of ``VPWR`` and ``VGND`` connected (PSM-0040). The memory west
edges lie 0.6 um west of a 6.9 um grid line, as the port 0 edges did in the
columns.

Global routing
--------------

Each global route ended on the router's own stop (``GRT-0230``, congestion
iterations can no longer raise the overflow), so the stage failed before its
repair and wrote the congestion report. Overflow over a memory counts routes
that the router laid across it at zero capacity because the channels beside
it were full.

a. Channels of 51.38, 57.90, 78.60, 57.90 and 60.34 um, a strap pair along
each side of every channel, placement density 0.6::

    met1  161191  98830  61.31%  3 / 1 / 5870
    met2  154536 106823  69.12%  1 / 3 / 4355
    Total 584601 311126  53.22%  9 / 8 / 12683
    [INFO GRT-0018] Total wirelength: 3122470 um

11,338 of the 12,683 lay over the memories, spread over their whole area,
and 181 in the band. Counting on the placed design the nets with pins on
both sides of a line 60 um beyond each band edge, by the channel nearest their pins
beyond it, the centre channel carried 216 nets and the channel of track 0
130, against about 2.3 routes per micron of channel width (an estimate from the met2
and met4 pitches, the routing adjustments and the straps). The placement picture shows the band full
and the channels partly filled: at density 0.6 the band could not hold its
logic, and the overflow went into the channel rows beside the memories as
cells wired back to the band (8,600 um2 of the status crossing and 1,800 um2
of the register slave in the centre channel, post-processor cells beside the
outer memories).

b. The centre channel widened to 113.10 um and the outer strips narrowed to
37.58 and 38.26 um, one strap per channel side in place of a pair, placement
density 0.7. The first router session ended at iteration 51 without a result
(make reported ``Terminated``) and was run again on the same database::

    Total 594876 291358  48.98%  6 / 7 / 3715
    [INFO GRT-0018] Total wirelength: 2902374 um

The centre still carried 215 nets but now had room for them. The two track
channels carried 75 to 136 nets in 57.90 um, and the overflow moved over the
memories beside them. The outer strips carried 23 to 48 nets.

c. Track channels of 78.60 um, centre 106.20 um, outer strips 30.68 and
32.28 um, band 288.92 um, so that the rows stay at 48%::

    Total 602498 283592  47.07%  6 / 9 / 1950
    [INFO GRT-0018] Total wirelength: 2816925 um

The overflow now lies over the two memories beside the centre channel, 1,006
of it over the reliability buffer of track 2 (814 horizontal). The centre
carried 232 nets in the north row and 143 in the south, the track channels 79
to 149. The placement picture shows the band east of about x = 1,700 um nearly empty
while the memories beside the centre overflow. The decoders of tracks 1 and 3
sit about 300 um west of their buffers' read pins, beside the arbiter, and the
register slave and the status crossing again fill the centre channel up to
y = 1,150 um.

The clock tree stage of c left hold at -0.048, -0.089 and -0.073 ns (slow,
typical, fast) after its repair, where b left +0.347, +0.141 and +0.060 ns
with the same scripts; this was not looked into.

Figures
-------

Setup and hold after repair on the global routes were not reached in any
build, so the table gives the clock tree stage's figures after its repair
(``cts_repair.txt``) for every run. Run 07 is the clean build of
``make signoff``.

========================  ==============  ==============  ==============  ==============
figure                    run 07          09 a            09 b            09 c
========================  ==============  ==============  ==============  ==============
die (um)                  2,139.46 by     1,916.36 by     1,914.98 by     1,936.60 by
                          1,221.28        1,281.12        1,281.12        1,270.24
aspect ratio              1.75            1.496           1.495           1.525
die area (um2)            2,612,920       2,455,087       2,453,319       2,459,947
rows (um2)                847,349         816,400         814,663         821,040
starting utilization      46.6%           48.2%           48.3%           47.9%
setup at placement (ss)   +0.504 ns       +0.470 ns       +0.407 ns       +0.567 ns
ACS loops at placement    4.722, 3.503,   3.814, 3.675,   4.548, 3.667,   4.809, 3.959,
(ns)                      3.637           3.825           3.859           4.015
setup after the tree      -0.215, 3.513,  -0.446, 3.204,  -0.243, 3.394,  -0.076, 3.283,
(slow, typ., fast, ns)    4.229           4.051           4.158           4.101
hold after the tree       0.432, 0.220,   0.034, -0.057,  0.347, 0.141,   -0.048, -0.089,
(slow, typ., fast, ns)    0.125           -0.057          0.060           -0.073
global route overflow     0               12,683          3,715           1,950
congestion iterations     19              74              78              63
wire length (um)          2,521,122       3,122,470       2,902,374       2,816,925
setup and hold after      +0.005; 0.188,  not reached     not reached     not reached
global route repair       0.074, 0.035
detours                   10 nets,        not counted     not counted     not counted
                          24.9 mm
========================  ==============  ==============  ==============  ==============

Detours count nets whose guides are longer than twice their bounding box plus
300 um. The run 07 figure was counted by a throw-away script on that build's
global route database, which gives 10 nets where the run 07 record gives 16
for its step d. A failed stage writes no database, so b and c have none.

The pictures are ``doc/images/run09_place.png`` (c, placed database, made by
``make picture``) and the placement stage's own ``place.png`` for a and b.

Open
----

- Global routing with zero overflow: 1,950 remain in c. The next cause to
  remove is the load on the centre channel, which holds two memory edges, the
  92 AHB pins and the register slave, while the east end of the band is empty.
  Neither the register slave's place nor the link side of the band was tried.
- Not run: repair on the global routes, detailed routing, and every later
  stage. The turned memory's data pins are met4 on its west and east edges,
  across the met4 direction, and their access by the detailed router is
  unchecked.
- Not checked for this floorplan: static IR drop (the feed points of
  ``signoff/power_sources.toml`` and the met5 crossings of the integration
  notes were made for the frozen bands), port skew, the ECO rows, and
  ``make check-floorplan`` on a placed database. The floorplan check was
  changed for the paired memories and read only for utilization, on the
  floorplan databases.
- With utilization at 48%, ``signoff/pending`` would need its utilization row
  removed if this floorplan were adopted, and the check fails until then.

Reproducing
-----------

The trial's changes to the flow are kept as ``runs/09_turned_memory_pairs.patch``, written by
``git diff`` against the sources of 12f41e4, which the trial started from.
Applied to those sources, ``make global_route`` rebuilds it from the frozen netlist.
