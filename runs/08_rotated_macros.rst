Run 08: rotated memories
========================

The frozen outline is 1.75 to 1. This run tried an outline near 1.5 to 1 at
the same starting utilization. It keeps the frozen netlist, but turns the
eight memories by 270 degrees (R270) and fills the channels between the
columns with rows. Two floorplans were built to global routing with the
calibrated wire capacitance. Neither routed without overflow, so the frozen
outline stays.

Orientation
-----------

The macro's pins, read from its LEF, land on these edges after each
rotation:

=======================================  ===========  ======  ======
pins                                     unrotated    R90     R270
=======================================  ===========  ======  ======
``din0``, ``dout0``, ``wmask0``          south, met4  east    west
``dout1``                                north, met4  west    east
``addr0[7:1]``, ``csb0``, ``web0``       west, met3   south   north
``addr1[3:1]``, ``csb1``                 east, met3   north   south
``addr1[7:4]``, ``clk0``, ``addr0[0]``   south, met4  east    west
``addr1[0]``, ``clk1``                   north, met4  west    east
=======================================  ===========  ======  ======

R270 puts the write data on the west edge and the read data on the east edge,
in the direction of the data flow. The port 1 address pins then lie near the
south-west corner: ``addr1[3:1]`` on the south edge 68 to 83 um from the west
corner, ``csb1`` on the south edge at 382 um, ``addr1[7:4]`` on the west edge
64 to 66 um above the south corner, and ``addr1[0]`` on the east edge at
82 um. For the metric stores these face the middle band, where the backward
recursion sits. For the reliability buffers they face the 19 um south band,
so the decoder's read address runs down the channel beside its buffer.

Floorplan and supply
--------------------

Columns are 397.5 um wide and two macro rows are 479.78 um tall. Each
memory's west edge lies 1.38 um east of a line of the global router's 6.9 um
grid, and the column pitch is a whole number of grid cells. The small met4
obstruction shapes between the data pins then fall into grid cells that are
80% memory, so closing their vertical edges costs the channels nothing.
The south band keeps 7 rows for the pins on the south edge, and
the north and middle bands share the rest of the row area that 48% needs.

The rotated memory's supply ring has its met3 rails on the west and east
edges, under the openings in its met4 obstruction that the memory view
already cuts. Every channel has one VGND strap beside the memory to its west
and one VPWR strap beside the memory to its east, running the full core
height, so the band grids are no longer islands. A met4 stub runs from each
strap into each opening over the outer rail and is joined to the rail of its
own net by via3: VPWR enters every memory from the west and VGND from the
east, 8 connections per memory (64 in all). The band straps end at the
memories' north and south edges, and the 24 of them that end within 1 um of
a met3 address pin are cut back two rows as before. The band forcing of
global placement (read captures held south of the buffer row) was removed,
because the read data now leave on the east edge into the channel. Memory
clock leaf buffers are placed in the channel beside a clock pin on a vertical
edge.

Both floorplans use the synthesized netlist of the frozen outline. Every
change to ``flow/config.tcl`` runs synthesis again. The netlist that the
second floorplan placed is byte for byte the frozen one.

First floorplan
---------------

Channels of 57.9 um with rows to 1.84 um from the memories: die 1,902.10 by
1,281.12 um, 47.8% starting utilization (``scripts/check_floorplan.tcl`` on
the floorplan). The floorplan check on the globally placed database passed
every item except the utilization row of the pending list, which it fails
because the target is now met.

Global placement already saw more congestion than run 07::

    run 07:  Total routing overflow: 550.5819   routability inflation +0.40%   HPWL: 1015383502
    run 08:  Total routing overflow: 1168.4383  routability inflation +10.60%  HPWL: 1256578478

The global route stage was stopped after 50 congestion iterations (about
15 minutes). The router prints no overflow between iterations, so the
congestion map came from a separate global route of the same clock-tree
database with the same layers and adjustments and 10 iterations::

    [INFO GRT-0053]  met1 154029  met2 154756  met3 161218  met4 108717 (run 07: 200880 186550 194628 131423)
    Total           578720        338020           58.41%            10 / 10 / 13254
    [INFO GRT-0018] Total wirelength: 3281950 um

The rows in the channels take away the routing area of run 07's empty
channels. The router had 19% fewer resources, and the wire length after 10
iterations was 30% longer than run 07's converged route. Half-perimeter wire
length on the clock-tree database grew most in the decoders (+39%), the
post-processors (+41%) and the nets of cells outside the hierarchy, mostly
repair buffers on long nets (+37%).
The longest nets cross a metric store row (479.78 um against run 07's
397.5 um) between the configuration crossing in the north band and the
middle band. The overflow, counted by grid cell from the congestion report (12,885 of
the table's 13,254):

===============================  ==========  ========
region                           direction   overflow
===============================  ==========  ========
across the metric stores         horizontal  3,308
across the metric stores         vertical    2,593
across the reliability buffers   horizontal  2,426
across the reliability buffers   vertical    1,184
channels beside the stores       vertical    1,604
channels beside the buffers      vertical    1,008
north band                       horizontal  533
other                                        229
===============================  ==========  ========

The channels had no vertical tracks to spare, so routes were laid across the
memories, where no capacity exists.

Second floorplan
----------------

A strip of 19.0 um free of rows now lies beside every memory edge, for the
pin escapes and for the routes between the bands. The channels are 78.6 um,
with the same row width as before, and the channel straps sit over the
channels' outer rows. Two routing rows moved from the middle band to the
north band, which held most of the band overflow. The die is 2,005.60 by
1,281.12 um (1.57 to 1) and the starting utilization 48.0%.

Global placement read ``Total routing overflow: 1208.5791`` with a
routability inflation of +3.68%. The floorplan check on the globally placed
database again passed every item except the pending utilization row. Its
keep-out test now counts the halo beside each memory in place of the whole
channel; with the halo set to 25 um in a copy of the settings it failed on
cells between 19 and 25 um from a memory, as it must. The global route stage ran to its end and stopped on the overflow::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    Total           680471        353016           51.88%             6 / 11 / 5094
    [INFO GRT-0018] Total wirelength: 3443810 um
    Error: global_route.tcl, 46 global routing left an overflow of 5094

Counted by grid cell (4,977 of 5,094):

===============================  ==========  ========
region                           direction   overflow
===============================  ==========  ========
across the metric stores         horizontal  2,701
across the metric stores         vertical    1,471
across the reliability buffers   horizontal  222
across the reliability buffers   vertical    153
channels beside the stores       vertical    235
other                                        195
===============================  ==========  ========

The strips cleared most of the overflow in the channels and across the
buffer row. What remains crosses the
metric stores horizontally. The nets named most often in those grid cells
are the metric store write words (``write_word_q``), the read words
(``metric_read``), the level buses of both recursions and the acquisition
branch metrics. Rotated, a metric store has its write data on one side and
its read data on the other, 397.5 um apart. The forward, acquisition and
backward units that share these buses were placed in both channels beside
their store, and every route between them must cross the store or go around
it through a band. In the mirrored floorplan both ports face full-width
bands. This cause lies in the orientation itself. Wider strips cannot remove
it, and the die area goal leaves about 16 um of width.

Comparison at global route
--------------------------

=============================  ================  ================  ================
figure                         run 07            first floorplan   second floorplan
=============================  ================  ================  ================
die (um)                       2,139.46 by       1,902.10 by       2,005.60 by
                               1,221.28          1,281.12          1,281.12
die area (um2)                 2,612,920         2,436,818         2,569,414
aspect ratio                   1.75              1.48              1.57
row area (um2)                 847,349           823,246           820,712
starting utilization           46.6%             47.8%             48.0%
routing resources              713,481           578,720           680,471
overflow                       0                 13,254 after 10   5,094 after 67
                                                 (stopped at 50)   (router's stop)
congestion iterations          19                not converged     not converged
wire length (um)               2,521,122         3,281,950 (10     3,443,810
                                                 iterations)
setup after repair, ss         +0.005 ns         not reached       not reached
setup after repair, tt and ff  +3.503, +4.239    not reached       not reached
hold after repair, ss tt ff    +0.188, +0.074,   not reached       not reached
                               +0.035 ns
setup after tree repair, ss    -0.215 ns         -0.412 ns         -0.407 ns
hold after tree, ss tt ff      +0.432, +0.220,   +0.066, -0.009,   +0.442, +0.170,
                               +0.125 ns         -0.012 ns         +0.063 ns
=============================  ================  ================  ================

The worst setup paths after the tree were a post-processor address register
(first floorplan) and the backward level bus into the branch metric units
(second floorplan), both across a memory row.

Not checked
-----------

- Timing after repair on the global routes, antennas, and the detour count.
  The stage stops on overflow before repair and writes no database, so the
  route guides of the port 1 address nets could not be measured. Their
  reachability was read from the LEF and the pin layout only.
- Detailed routing of the met4 data pins from the west and east (a met4 pin
  left sideways, or by via3 to met3), and the DRC of the supply stubs.
- Static IR drop with the channel straps and the new feed points.
- The global route grid alignment of the memory edges was derived from the
  obstruction shapes and not compared against another offset.

The placement picture of the second floorplan is
``doc/images/run08_place.png``.

Reproducing
-----------

The trial's changes to the flow are kept as ``runs/08_rotated_macros.patch``, written by
``git diff`` against the sources of 12f41e4, which the trial started from.
Applied to those sources, ``make global_route`` rebuilds it from the frozen netlist.
