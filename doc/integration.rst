Integration notes
=================

The block ``prml`` is a hard macro of 2,139.46 by 1,207.68 um in sky130hd
with eight SRAMs. Its signals are routed on met1 to met4, and its supply pins
are vertical met4 straps that the chip joins from met5. The chip
carries eight copies. Ports and registers are described in the interface
description and the function in the specification. These notes give what the
chip must provide around each copy and what the hand-off views contain.

The figures below come from run 22, the current build of the base revision
(``make gds route_report`` at commit 7a67e74 on the build of run 21, which was
made from an empty build folder at 2f56fdc). The sign-off command passed on it
(SIGNOFF PASS, 29 checks passed). ``make signoff`` from a clean checkout, which
also builds the ECO revisions, has not run on it. Each table names the run that made it.
They are written by ``make integration-figures`` from the hand-off views of
that build.

Hand-off views
--------------

``make handoff FLOW=build/flow`` writes the views of a revision into its flow
folder under ``handoff``. The ECO revisions are built the same way from
``build/eco1/flow`` and ``build/eco2/flow``, with the same file names.

==========================  ====================================================
file                        contents
==========================  ====================================================
``prml.gds``                layout, with the layouts of the cells and SRAMs
``prml.lef``                abstract with the signal pins, the met4 supply
                            straps as pins and li1 to met4 obstructed over the
                            whole outline
``prml.v``                  routed netlist
``prml_CORNER.lib``         timing model of mode ``func`` at the corner
``prml_CORNER.spef``        parasitics of the routed block at the corner
``prml_MODE.sdc``           constraints of the mode (``func``, ``shift``) as
                            sign-off reads them
``prml_common.tcl``         constraints that both modes share
``timing/MODE_CORNER.txt``  setup, hold, clock insertion delay, slew and
                            capacitance of one mode at one corner, with paths
``timing/MODE_CORNER.sdc``  the constraints of that session, written out by
                            OpenSTA
``model/``                  the constraints that the models were written from
``liberty_corners.txt``     clock-to-output of every output arc in the three
                            models
==========================  ====================================================

=========  ====================  ===================
corner     cells                 extraction rules
=========  ====================  ===================
slow       ss, 100 C, 1.60 V     max
typical    tt, 25 C, 1.80 V      nom
fast       ff, -40 C, 1.95 V     min
=========  ====================  ===================

Every model and every timing report is written in an OpenROAD session with
one corner loaded. With two corners in one session, ``write_timing_model``
gives the fast model the slow corner's clock-to-output. On run 22's database
``link_valid`` then reads 4.102 ns in the fast model, against 1.456 ns when the
fast corner is loaded alone. ``make handoff`` therefore fails unless every
clock-to-output falls from the slow model through the typical one to the fast
one (58 arcs on run 22). On run 22's database the check fails on all 58 arcs
of a fast model written beside the slow corner, which is the test that ``make
handoff-liberty-selftest`` runs.

The models are written from a copy of the ``func`` constraints without the
driving cell on ``core_clk`` and ``hclk``, because ``write_timing_model``
would count that cell's delay into every arc. The chip's own clock tree drives
both ports.

The SRAM has a typical timing view only. Its slow and fast views are scaled
estimates (specification, Clocks and modes), so every slow and fast figure
that includes an SRAM path is an estimate.

The mode constraints take the mean clock arrival from the sign-off command's
``/opt/signoff/sdc.tcl``. The written constraints in ``timing/`` stand alone.
Each names the register nearest the mean arrival of its own corner as the
reference pin, and on run 22 that register differs between corners for both
clocks. Read alone on run 22's database, ``timing/func_slow.sdc`` gives the
same slack as the mode constraints (+0.453 ns setup, +0.507 ns hold). The
written constraints carry no comments, so the reason for each timing exception
is found in the mode constraints.

The hand-off timing reports of run 22 give these worst slacks. No path fails,
so the total negative slack is 0 everywhere.

=====  ======  =========  ========  =========================  =====================
mode   corner  setup ns   hold ns   pins over the slew limit   pins over capacitance
=====  ======  =========  ========  =========================  =====================
func   ss      +0.453     +0.507    0                          0
func   tt      +3.343     +0.257    0                          0
func   ff      +4.130     +0.131    0                          0
shift  ss      +6.984     +0.507    0                          0
shift  tt      +9.067     +0.257    0                          0
shift  ff      +9.988     +0.131    0                          0
=====  ======  =========  ========  =========================  =====================

No pin is over the slew or capacitance limit in any mode or corner. The worst
slew is 0.719 ns at ss, against the limit of 0.75 ns.

Clocks
------

``core_clk`` runs at up to 85 MHz (11.764 ns) and ``hclk`` at 50 MHz (20 ns),
asynchronous to each other. In scan shift both ports carry the 20 MHz shift
clock. The constraints assume a ``sky130_fd_sc_hd__clkbuf_8`` driving each
clock port.

The port budgets count from the mean clock arrival at the block's registers,
so the chip must balance its own tree to the insertion delay below. A register
of a neighbour is then clocked together with the block's registers, and the
budgets apply between them as written. The insertion delay is measured on the
extracted wires in one session for each corner, midway between the early and
the late arrival with 5% on-chip variation. The mean is the figure that the
port budgets count from (at ss it equals sign-off's ``core_clk`` arrival of
2.994 ns). The models state their own minimum and maximum clock tree path,
which the chip's timing tool reads.

Clock insertion delay in ns (run 22):

============  ======  =========  =====  =====  =====  ==============
clock         corner  registers  min    mean   max    model
============  ======  =========  =====  =====  =====  ==============
``core_clk``  ss      7228       2.813  2.994  3.165  2.568 to 3.107
``core_clk``  tt      7228       1.594  1.678  1.774  1.462 to 1.744
``core_clk``  ff      7228       1.044  1.101  1.163  0.985 to 1.143
``hclk``      ss      355        1.165  1.260  1.379  1.059 to 1.320
``hclk``      tt      355        0.638  0.694  0.756  0.601 to 0.725
``hclk``      ff      355        0.420  0.460  0.503  0.400 to 0.483
============  ======  =========  =====  =====  =====  ==============

Resets
------

==============  ===========  =============================  ===================  ==============================
port            asserted     released                       minimum assertion    timing
==============  ===========  =============================  ===================  ==============================
``core_rst_n``  at any time  at any time, through a         4 ``hclk`` and       at most 11.764 ns from the
                             two-stage synchronizer on      4 ``core_clk``       port to the synchronizer, no
                             ``core_clk``                   cycles (80 ns in     hold check
                                                            function)
``hresetn``     at any time  synchronously to a rising      2 ``hclk`` cycles    input delay 0.0 to 9.0 ns on
                             edge of ``hclk``               (40 ns)              ``hclk``, recovery and removal
                                                                                 timed
==============  ===========  =============================  ===================  ==============================

Both resets are active low. When both are asserted together, the longer
minimum applies. ``hresetn`` has no synchronizer in the block, so that a
transfer in the first cycle after its release is taken, as AHB requires. A
release that is not synchronous to ``hclk`` is outside the block's timing. In
run 22's slow model ``hresetn`` needs 4.044 ns of setup and 0.390 ns of hold
at the ``hclk`` port.

A core reset clears every track enable and sets the core-reset interrupt
status, so software must enable the tracks again at a record boundary. With
``test_mode`` at 1 the core reset is taken straight from its port, and the
tester holds it inactive while the chains shift.

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the west
and east edges. Positions are pin centres from the die's lower left corner,
in x on the north and south edges and in y on the west and east edges. The
abstract obstructs li1 to met4 over the whole outline, so the chip routes over
the block on met5 only, clear of the straps below. Against run 13's layout,
the AHB-Lite data, address and control pins, ``hclk``, ``hresetn`` and ``irq``
on the north edge and the ``link_*`` pins on the east edge have moved, so a
chip floorplan made from run 13's abstract must take run 22's.

Pins by edge and layer (run 22, 166 signal pins):

=====  =====  =====================  ====  ==================
edge   layer  port                   pins  position um
=====  =====  =====================  ====  ==================
north  met2   ``ahb_hrdata[31:0]``   32    771.19 to 1135.05
north  met2   ``ahb_hresp``          1     780.85
north  met2   ``ahb_hwdata[31:0]``   32    951.51 to 1321.81
north  met2   ``hclk``               1     974.05
north  met2   ``ahb_hsel``           1     996.59
north  met2   ``ahb_htrans[1:0]``    2     1032.01 to 1325.03
north  met2   ``ahb_hready``         1     1035.23
north  met2   ``ahb_hwrite``         1     1044.89
north  met2   ``ahb_haddr[11:0]``    12    1048.11 to 1363.67
north  met2   ``irq``                1     1112.51
north  met2   ``hresetn``            1     1196.23
north  met2   ``ahb_hsize[2:0]``     3     1328.25 to 1334.69
north  met2   ``ahb_hprot[3:0]``     4     1337.91 to 1347.57
north  met2   ``ahb_hburst[2:0]``    3     1350.79 to 1357.23
north  met2   ``ahb_hreadyout``      1     1366.89
east   met3   ``link_data[15:0]``    16    450.50 to 542.30
east   met3   ``link_erasure[1:0]``  2     481.10 to 511.70
east   met3   ``link_valid``         1     508.30
east   met3   ``link_track[1:0]``    2     515.10 to 538.90
east   met3   ``link_ready``         1     518.50
south  met2   ``scan_out[7:0]``      8     742.21 to 764.75
south  met2   ``scan_en``            1     767.97
south  met2   ``scan_in[7:0]``       8     771.19 to 793.73
south  met2   ``test_mode``          1     1009.47
south  met2   ``core_clk``           1     1041.67
south  met2   ``core_rst_n``         1     1099.63
west   met3   ``sample_data[23:0]``  24    1099.90 to 1191.70
west   met3   ``sample_valid[3:0]``  4     1178.10 to 1188.30
=====  =====  =====================  ====  ==================

Port budgets
------------

The budgets of mode ``func`` are given below, with the minimum and maximum
delay in ns. ``scan_in``, ``scan_out``, ``test_mode`` and ``scan_en`` have 40%
of their clock's period. In ``func``, ``test_mode`` and ``scan_en`` are held
at 0, and in mode ``shift`` the test ports have 0.0 to 20.0 ns (40% of 50 ns)
while every functional port keeps its budget.

===================================  ========  ================  ============  ============
ports                                clock     input delay       output delay  driver, load
===================================  ========  ================  ============  ============
``sample_data``, ``sample_valid``    core_clk  0.0, 4.7                        buf_2
``link_ready``                       core_clk  0.0, 5.9                        buf_4
other ``link_*`` ports               core_clk                    0.0, 5.9      40 fF
AHB-Lite inputs                      hclk      0.0, 9.0                        buf_4
AHB-Lite outputs, ``irq``            hclk                        0.0, 9.0      20 fF
``hresetn``                          hclk      0.0, 9.0                        buf_4
``scan_in[0]``, ``scan_out[0]``      hclk      0.0, 8.0          0.0, 8.0      buf_4, 20 fF
``scan_in[7:1]``, ``scan_out[7:1]``  core_clk  0.0, 4.706        0.0, 4.706    buf_4, 20 fF
``test_mode``, ``scan_en``           core_clk  0.0, 4.706                      buf_4
``core_rst_n``                                 max delay 11.764                buf_4
===================================  ========  ================  ============  ============

In run 22 the budgets count from
``gen_track[2].u_track.u_detector.u_sample_store.gen_row[41].value[0]$_DFF_P_/CLK``
for ``core_clk`` and from ``u_status_cdc.mirror_corrected_q[10]$_DFF_PN0_/CLK``
for ``hclk`` (slow session of either mode).

The models state each port's timing from the rising edge at its clock port,
so they include the insertion delay. Setup and hold are those of the worst
bit, and clock-to-output is the latest bit at ss and the earliest at ff, at
the load above. An input's hold at ss is mostly the insertion delay. A
neighbour's register that is balanced with the block's registers changes its
output only after the block's clock has arrived, so it meets that hold by its
own clock-to-output.

Port timing of the models in ns (run 22):

=====================  ========  ========  =======  =======  =========  =========
ports                  clock     setup ss  hold ss  hold ff  output ss  output ff
=====================  ========  ========  =======  =======  =========  =========
``ahb_haddr[11:0]``    hclk      0.926     -0.166   -0.009
``ahb_hrdata[31:0]``   hclk                                  7.724      1.614
``ahb_hready``         hclk      1.211     -0.660   -0.141
``ahb_hsel``           hclk      1.257     -0.748   -0.170
``ahb_htrans[1:0]``    hclk      2.270     -1.665   -0.502
``ahb_hwdata[31:0]``   hclk      1.683     -0.192   -0.037
``ahb_hwrite``         hclk      1.227     -0.666   -0.143
``hresetn``            hclk      4.044     0.390    0.079
``irq``                hclk                                  2.237      0.762
``link_data[15:0]``    core_clk                              4.204      1.443
``link_erasure[1:0]``  core_clk                              4.104      1.446
``link_ready``         core_clk  1.114     0.826    0.395
``link_track[1:0]``    core_clk                              4.359      1.463
``link_valid``         core_clk                              4.191      1.485
``sample_data[23:0]``  core_clk  -1.106    1.647    0.660
``sample_valid[3:0]``  core_clk  -0.871    1.541    0.621
``scan_in[0]``         hclk      0.772     -0.442   -0.188
``scan_in[7:1]``       core_clk  -0.462    1.950    0.724
``scan_out[0]``        hclk                                  3.735      1.268
``scan_out[7:1]``      core_clk                              5.437      1.595
``core_rst_n``         core_clk  -3.088
=====================  ========  ========  =======  =======  =========  =========

``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr[1:0]`` and
``ahb_htrans[0]`` are not decoded and have no arc. ``ahb_hreadyout`` and
``ahb_hresp`` are constant.

Power
-----

The block's supply pins are its vertical met4 straps of ``VPWR`` and
``VGND``, 1.6 um wide, in pairs in each band. The bands are separate islands
of met4, because met4 cannot cross the SRAM rows, so the chip must feed every
band from met5. Horizontal met5 straps of the chip must cross the block at the
heights below, measured from the die's bottom edge, and be joined by via4 to
every met4 strap of their net that they cross. The pairs are 160 um apart,
within the 180 um that the specification allows, and every band has at least
one. The SRAMs have no met5 obstruction, so the straps may pass over them.

Met5 straps and the met4 straps that each crosses (run 22):

====  =========  =========  ======================  ===========  ===========
pair  VPWR y um  VGND y um  over                    VPWR straps  VGND straps
====  =========  =========  ======================  ===========  ===========
0     18.00      26.00      south band              44           36
1     178.00     186.00     reliability buffer row  0            0
2     338.00     346.00     reliability buffer row  0            0
3     498.00     506.00     middle band             44           44
4     658.00     666.00     middle band             44           44
5     818.00     826.00     metric store row        0            0
6     978.00     986.00     metric store row        0            0
7     1138.00    1146.00    north band              44           44
====  =========  =========  ======================  ===========  ===========

Bands and macro rows as built (run 22):

======================  ==================  ===========  ===========
region                  y um                VPWR straps  VGND straps
======================  ==================  ===========  ===========
south band              10.88 to 29.92      44           44
reliability buffer row  30.90 to 428.40
middle band             429.76 to 699.04    44           44
metric store row        700.20 to 1097.70
north band              1098.88 to 1196.80  44           44
======================  ==================  ===========  ===========

The south band is only 19 um high, so pair 0 has little room to move. Its
``VGND`` strap at 26 um meets 36 of the band's 44 ``VGND`` straps. The other 8
end at 24.86 um, two rows short of the reliability buffers' pin edge, where a
strap is cut back to leave the router room at the pins (specification,
Power). The abstract's supply pins are the same straps.

The block's static IR drop is computed with ideal supplies at exactly these
crossings, 176 on ``VPWR`` and 168 on ``VGND``, with the 116.1 mW of the
sustained workload at tt and each SRAM counted at 4 mW.

Static IR drop (run 22, sign-off):

====  ======  =======  ==============================================  =================
rail  drop %  drop mV  worst at                                        position um
====  ======  =======  ==============================================  =================
VPWR  0.42    7.58     metric store of track 2                         1329.57, 898.95
VGND  0.42    7.51     metric store of track 2                         1329.57, 898.95
====  ======  =======  ==============================================  =================

The drops of the block and of the chip's grid add. The block's 0.42% is
therefore its share of the 3% per rail, and the chip's grid must bring each
rail to the crossings within the remaining 2.58% (46 mV of 1.80 V) under the
same load.

Scan
----

The block has full scan with eight chains. In shift, ``test_mode`` and
``scan_en`` are held at 1 and both clock ports carry the 20 MHz shift clock.
Chain 0 holds the ``hclk`` domain and chains 1 to 7 the ``core_clk`` domain,
so no chain crosses a clock and none needs a lockup latch. The SRAM chip
selects are held inactive while ``scan_en`` is 1. Every scan port is on the
south edge (see Pins).

Scan chains as stitched (run 22):

=====  ===============  ================  ========  ==========
chain  scan in          scan out          clock     flip-flops
=====  ===============  ================  ========  ==========
0      ``scan_in[0]``   ``scan_out[0]``   hclk      355
1      ``scan_in[1]``   ``scan_out[1]``   core_clk  1033
2      ``scan_in[2]``   ``scan_out[2]``   core_clk  1032
3      ``scan_in[3]``   ``scan_out[3]``   core_clk  1033
4      ``scan_in[4]``   ``scan_out[4]``   core_clk  1032
5      ``scan_in[5]``   ``scan_out[5]``   core_clk  1033
6      ``scan_in[6]``   ``scan_out[6]``   core_clk  1032
7      ``scan_in[7]``   ``scan_out[7]``   core_clk  1033
=====  ===============  ================  ========  ==========

ECO revision
------------

Two revisions are delivered: the base revision, and the ECO revision with
both functional ECOs applied to the routed base database. The ECO revision is
the variant ``eco2``, which applies ECO 2 on top of ``eco1`` (ECO 1 on the
base). It uses the two addresses that the base reserves, which read as 0 and
ignore writes in the base revision.

===========  =================  ======================================================
offset       name               function in the ECO revision
===========  =================  ======================================================
0x008        ``FLIP_CEILING``   6-bit ceiling. The post-processor skips the flip when
                                the weakest bit's reliability exceeds it, and the
                                group then stays flagged.
0x00C        ``ARB_THRESHOLD``  8-bit threshold. The arbiter first serves any track
                                whose reliability buffer holds more words than it,
                                round robin among those, and otherwise as before.
===========  =================  ======================================================

The outline, pins, macro placement, clock tree and power grid are frozen, and
each ECO adds or moves at most 250 cells. The abstract, the pin table and the
met5 crossings therefore stay as above. The netlist, layout, parasitics,
models and timing change, and new flip-flops join existing clock leaves and
scan chains.

The figures of the ECO revision are still open. Neither ECO has been laid out
on run 22's database, so no routed database of ``eco1`` or ``eco2`` exists on
the current base to write views from. Runs 15 to 20 applied the ECOs to the
earlier base of run 14, whose RTL predates the current one, and none of their
figures carry over. The figures will be written by
``make handoff integration-figures FLOW=build/eco2/flow``, with
``HANDOFF_SIGNOFF`` naming the revision's own sign-off folder and
``HANDOFF_RUN`` its run, and each figure then names that run. The views of the
intermediate revision ``eco1`` are built the same way from
``build/eco1/flow``. It is not delivered.

===================================  ==========  ================================
figure                               base        ECO revision
===================================  ==========  ================================
register fields and reset values     reserved    still open, from the interface
                                                 description of the revision
clock insertion delay                run 22      still open
port timing of the models            run 22      still open
setup and hold by mode and corner    run 22      still open
static IR drop                       run 22      still open
scan chain lengths                   run 22      still open
pins, abstract, met5 crossings       run 22      expected unchanged, still open
                                                 until the ECO build confirms it
===================================  ==========  ================================
