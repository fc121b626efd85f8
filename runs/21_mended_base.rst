Run 21: the base laid out again from the mended RTL
===================================================

Three defects of the base RTL were mended at the ports (review rows R21-1 to
R21-3): the status mirrors follow a core reset, the decoder holds two
codewords between the read of their last word and the output queue, and the
drop count has 21 bits. The RTL change reached every stage, so the base was
built again from synthesis with the same scripts and floorplan: ``make gds
route_report`` at 2f56fdc in an empty build folder, then ``signoff run
signoff/prml.toml -j 12 --record``. The outline, macro places and power grid
are those of run 13, since the scripts place them from the same data. The pins
keep their edges and spans, but ``place_pins`` after global placement put the
north and east pins at other places within them.

The flow ran through in 80 minutes on this machine (detailed route 15 minutes
on 14 threads, 0 markers; the second repair round's router stopped twice on a
pin without an access point, DRT-1231, and the retry routed the named cell's
nets again as before).

==================================  ==================  ==================
figure                              run 13              run 21
==================================  ==================  ==================
synthesized cells (no SRAMs)        31,495              32,466
cells as placed                     41,257              42,499
antenna diodes among them           1,802               2,054
setup slack at ss, sign-off         +0.106 ns           +0.453 ns
hold slack, sign-off                +0.122 ns           +0.130 ns
wire length                         1.769e6 um          1.820e6 um
power, workload                     116.2 mW            116.1 mW
static IR drop                      0.42%               0.42%
==================================  ==================  ==================

Sign-off gave SIGNOFF FAIL with 27 checks passed (``runs/21_signoff.txt``).
Two failed:

- antenna, one net: ``gen_track[2].u_track.step_sample[5]`` breaks the met1
  side-area rule at the D pin of ``u_detector.sample_q[5]`` (ratio 517.69, at
  most 400). The net runs 140 um from a ``nor2b_4`` to the flip-flop, and six
  diodes of the repair rounds' antenna rounds sit beside the flip-flop, but the
  checker counts none of them for the met1 wire: they join the net above it.
- electrical, 14 pins over the slew limit at ss on two nets: an ``xor2_1``
  in track 3's acquisition branch metric unit driving an ``a311oi_4`` (0.7995 ns
  against 0.75 ns), and a ``buf_16`` that the second repair round put on track
  0's step gate enables (0.761 ns, with one of the rounds' diodes on it). The
  second round's own estimate read no pin over the limit on both.

Both are of the kind that the second repair round was added for: nets whose
wires the round estimated come out over the limit once extracted. The fix
(run 22) is a third round on the second round's extracted wires, then the
project's own diode script (``flow/eco_diodes.tcl``, which routes a net again
whole with a diode beside the failing pin) where the rounds leave a net over
the ratio, and the padding script after it.

Slack and the other checks passed: equiv, rtl, crossings (the new synchronizer
of the status crossing listed), gatesim, routing, DRC, LVS, IR, clocks, ports
and the bench (333 cycles, 941 per 1,000). The new figures were recorded in
``runs/signoff.csv`` and replaced by run 22's.
