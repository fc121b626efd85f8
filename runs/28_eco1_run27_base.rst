Run 28: ECO 1 on run 27's base to sign-off
==========================================

Run 27 left ECO 1 on the base of runs 22 and 27 at its diode stage. This run
continued it with ``make eco1`` at b041bd7 on the same build folder, through
the diode, padding, fill and finishing stages, and then ran ``signoff run
signoff/prml_eco1.toml -j 6`` without ``--record``. The base of this run is no
longer the base of the tree (run 29), so its figures describe the ECO flow,
not the hand-off.

Layout
------

The diode stage added 45 diodes in two rounds and left no net over the
antenna ratio. The padding stage moved no diode, and the padding rule of
review row R27-2 ran on an ECO database for the first time, with no net over
the ratio before or after its moves. The fill stage's last route had 0
router markers and 0 antenna violations. The final report of the flow reads::

    corner  setup wns  setup tns   hold wns   hold tns
    slow        0.447      0.000      0.518      0.000
    fast        4.115      0.000      0.129      0.000

Sign-off
--------

``SIGNOFF FAIL prml-eco1``, 25 checks passed, six failed
(``runs/28_signoff_eco1.txt``). The frozen-database check passed with 240
cells added or moved, against 250.

======================  ==============================================================
check                   finding
======================  ==============================================================
routing, lvs,           ``net8760``, the core reset branch of 41 pins that
parasitics              ``u_config_cdc.u_req_sync.first_q`` shares, is open: 38
                        pieces in the extracted layout
clocks                  13 clock pins over 150 ps at tt, worst 156.32 ps at
                        ``u_regs.ceiling_q[4]``, new flip-flops on leaves of the tree
electrical              15 pins over the 0.75 ns slew limit at ss, worst 1.024 ns at
                        ``gen_track[2].u_track.u_postproc.eco1_cell495/A`` and the
                        diode ``ANTENNA_eco1_stitch_32`` on the same net
record                  figures differ from run 20's row in ``runs/signoff.csv``
                        (an earlier base); not recorded
======================  ==============================================================

The open net
------------

The wire of ``net8760`` fell from 929 to 310 (database units of length) in
ECO 1's antenna stage, and every later stage kept it. That stage's first run
had stopped at DRT-1231 on the RESET_B pin of ``first_q``, and its second run
took the wires off every net of that cell before its first round. The stage
then calls ``repair_antennas``, which evidently gives a net without wires a
wire built from its global route, and the router, finding the net wired, left
it as it was. A scratch run of the stage's first round alone on the same
database and list of blocked cells (4 threads) gave the same 310. With the
wires taken off after ``repair_antennas`` instead, as the base's repair rounds
do, the same scratch run routed the net to 866 and did not stop at DRT-1231
(bf1ef9e, review row R28-4). That change has not yet run in a full ECO 1
layout.

Clock and data slew
-------------------

The stitch stage moved six of the ceiling's shadow registers to other leaves
and put a hold multiplexer on each. Its own measure at its end was 10 pins
over the slew limit at ss and 6 clock leaves over 150 ps at tt, five of them
leaves of the free-running tree at 151 to 161 ps. The diode stage then added
45 diodes to the nets it found over the ratio, one of them on the net of
``eco1_cell495``, and sign-off reads 1.024 ns at that pin. Neither miss has a
fix yet, and both stand in the pending row ``eco1_signoff``.
