Run 29: the base at 48.7% starting utilization
==============================================

The RTL mended under review rows R21-1 to R21-3 put the starting utilization
at 49.5%, against 48% within 1.0 at the frozen outline. Three changes of the
RTL, each with the behaviour at the ports unchanged, bring it to 48.7%
(review row R28-1). The figures are from ``flow/synth.tcl`` and the floorplan
check's rule (flip-flops at their scan twins, taps, and 500 ECO cells at the
mean cell area, over 818,528 um2 of rows):

==========================================================  =======  ===========
change                                                      cells    utilization
==========================================================  =======  ===========
RTL of runs 22 and 27                                       32,466   49.46%
reset state of the mirrors selected at the read multiplexer  32,122   49.29%
one drop-count register shared by the post-processor sides  32,087   49.06%
SRAM wrappers' read captures clock-gated                    31,820   48.72%
==========================================================  =======  ===========

The floorplan check on the globally placed database reads 48.7% (``make
check-floorplan``), and the sign-off bench, coverage, mutants, the four-state
run and the long bench pass (CI at 4157870). The base was then laid out from
an empty build folder with ``make gds route_report route_clocks``.

First layout
------------

The first repair round stopped on DPL-0033: repair had sized up two FIRM port
registers of the register slave, which the detailed placer left over the
``buf_4`` beside each. ``legalize_cells`` now lets a FIRM cell of its list move
(review row R28-2), and the rerun from that stage reached the GDS in about
75 minutes, with DRT-1231 retries in the first two repair rounds. The closing
rounds read (``route_repair2.txt``, then ``route_repair3.txt``)::

    routed:   setup slow 0.339 typical 3.363 fast 4.141, hold slow 0.453 typical 0.237 fast 0.132 ns; 3 over slew, 0 over capacitance
    repaired: setup slow 0.145 typical 3.363 fast 4.141, hold slow 0.453 typical 0.237 fast 0.132 ns; 0 over slew, 0 over capacitance, new wires estimated
    routed:   setup slow 0.086 typical 3.363 fast 4.141, hold slow 0.453 typical 0.233 fast 0.127 ns; 6 over slew, 0 over capacitance
    repaired: setup slow 0.086 typical 3.363 fast 4.141, hold slow 0.453 typical 0.237 fast 0.131 ns; 0 over slew, 0 over capacitance, new wires estimated

``signoff run signoff/prml.toml -j 10 --record`` gave SIGNOFF FAIL prml-base
with 27 checks passed and one failed (``runs/29_signoff.txt``)::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 288.15 ps (at most 150),
            gen_track[2].u_track.backward_levels[10]$_DFF_P_/CLK; 14 of 7508 pins over

Setup slack at sign-off is +0.093 ns (+0.453 in run 22) and hold +0.100 ns.
41,532 cells are placed, 1,919 of them antenna diodes (42,505 and 2,058 in run
22). The clock report (``make route_clocks``) stopped on the specification's
budget of 0.15 ns of core_clk skew at ff, with 0.158 ns, and read 288 ps of
pin slew at tt (124 ps in run 22).

The eight pins at 288 ps are the registers of one clock gate copy,
``gen_track[2].u_track.u_config_gate.u_gate``. At the clock tree and through
the detailed route they stood within 10 um of each other. The first repair
rounds sized three of them up (to ``sdfxtp_4`` and ``sdfxtp_2``), and the
legalization, with every other cell locked, carried them up to 150 um away,
so the leaf net spanned 180 by 160 um. ``legalize_cells`` now puts such a
flip-flop back at its old size and place, marks it do-not-touch, and
legalizes the other cells again (review row R28-3).

Second layout
-------------

With R28-3, the first repair round kept 3 flip-flops at their old size and
place and ran its three antenna rounds, and then stopped on its own supply
check (PSM-0069)::

    [WARNING PSM-0039] Unconnected instance u_regs.levels_high_q\[21\]$_DFF_PN1_/VPWR at location (957.030um, 1175.040um).
    [WARNING PSM-0039] Unconnected instance gen_track\[2\].u_track.u_decoder.result_partial$_DFF_P_/VPWR at location (1426.690um, 446.080um).

The grid check also names the two met1 shapes of VPWR under them, 12.4 and
9.7 um long, as unconnected (PSM-0038): those are the widths of the two
flip-flops, so the shapes are their own rails. The first legalization had moved
them to rows of the other orientation, and putting every moving cell back
before the second legalization restored its place but not its orientation, so
their rails lay on the wrong supply and the second legalization found them
legal. The cells are now put back with their old orientation as well.

Third layout
------------

From the first repair round again, at eb33123, the rounds kept 3, 3 and 0
flip-flops at their old size and place, and the layout reached the GDS with
setup +0.104 ns and hold +0.129 ns at sign-off and 41,535 cells placed (1,915
diodes). ``signoff run signoff/prml.toml -j 12 --record`` gave SIGNOFF FAIL
prml-base, 27 checks passed, on clock pin slew at tt alone
(``runs/29_signoff.txt``)::

    FAIL  clocks       14 of 16 items passed, 233 s
            fail slew/func/tt_025C_1v80: 172.18 ps (at most 150),
            gen_track[2].u_track.u_detector.u_sample_store.gen_row[55].value[0]$_DFF_P_/CLK; 6 of 7508 pins over

The clock report reads 0.154 ns of core_clk skew at ff against 0.15. The six
pins are one sample-store row of track 2. Its register ``value[3]``, sized up
to ``sdfxtp_2`` in the first repair round, stands 132 um from where the clock
tree left it: the first legalization had not carried it off, and the second,
after three other flip-flops were put back, did. The check now repeats after
each legalization, three passes at most (5413d51), which has not run in a
layout. ``runs/signoff.csv`` holds this layout's figures, and the picture
``runs/29_route.png`` shows it.
