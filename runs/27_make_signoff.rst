Run 27: make signoff from an empty build folder
===============================================

A clean-checkout run of ``make signoff`` at 228b893 exited with 2 and judged
no revision. ECO 1's layout was a prerequisite of the target, and its padding
stage stopped on ``shadow_levels[28]``, which the diode stage before it had
left over the antenna ratio. So neither the base's checks nor its sign-off
ran. Three DRT-1231 errors in its output came from the base's repair rounds,
whose retries passed.

Changes made before this run:

- ``scripts/signoff_checks.sh`` builds and judges one revision after another,
  each layout a step of its tally (6a27373). The base's checks and sign-off
  run before the ECO revisions are built. A revision whose layout does not
  build leaves its checks counted as failed. The routing stages' retries print
  one line for each DRT-1231 stop (``scripts/retry_route.sh``).
- The padding stage fails only on a net that its own moves put over the
  antenna ratio, and reports the nets that were over the ratio before them.
  The fill stage and sign-off count those nets. ``make
  padding-check-selftest`` must see the stage fail when it is given no such
  list on a database with one net over the ratio.
- The ECO stage gives a base cell that repair widened without room to grow
  in place its size back, and repair buffers its net instead (9ef216d,
  review row R26-2).

The build folder was empty. ``make gds route_report route_clocks`` built the
base (6a27373's base scripts, those of 228b893 but for the padding stage), then
``SIGNOFF_FLAGS=--record make signoff`` ran at 323348c on that build.

Base
----

The base took 105 minutes from synthesis to the clock report on 8 and 14
threads. Ten of them went to runs that stopped at DRT-1231 on a reset pin
without an access point and were run again. The first repair round stopped on
``u_status_cdc.mirror_dropped_q[29]`` and then on
``u_config_cdc.u_req_sync.first_q``, and the second on
``gen_track[2].u_track.u_postproc.pending_drops[7]``. A stopped run writes only
the first cell that the router names, so the first round took a second retry
for a cell that its first stop had already named.

The layout is run 22's. The picture from ``flow/finish.tcl`` equals the
committed one byte for byte, the closing stages' reports read as in run 22
(``route_repair3``: 14 pins over slew routed, 0 repaired; ``close_diodes``: one
diode, 0 nets over the ratio; padding: no diode moved), and ``signoff run
--record`` wrote the same 15 figures to ``runs/signoff.csv``.

The tally (``runs/27_make_signoff.txt``, sign-off in ``runs/27_signoff.txt``):

======================  ==========================================================
step                    result
======================  ==========================================================
layout, handoff         passed (make found the base current)
floorplan               passed; utilization 49.5%, listed in signoff/pending
scan-shift              passed, all eight chains
xcheck                  passed
clocks                  passed
padding-check-selftest  passed: the stage failed on ``step_sample[5]`` of track 2
signoff                 SIGNOFF PASS prml-base, 29 passed
eco-patch-selftest      passed
eco1-layout             FAILED in the antenna stage, DRT-1231
eco1 and eco2 checks    not run, counted as failed: 9 passed, 7 failed
======================  ==========================================================

The floorplan step's DPL-0033 line is the check's own placement check on the
global placement database, which it legalizes in memory, as in CI.

ECO 1
-----

ECO 1's synthesis and patch were as in run 24. From ``reports/eco1.txt``::

    design:   setup slow 0.453 typical 3.335 fast 4.122, hold slow 0.413 typical 0.160 fast 0.069 ns;
              0 over slew, 0 over capacitance
    sizes:    pass 1, 12 base cells given their size back without room to grow; ...
              0 over slew, 0 over capacitance
    repaired: ... 52 repair cells, 2 base cells sized in place, 0 moved to room of their new size,
              39 new cells made wider and placed again
    route:    241 cells added or changed, 0 flip-flops abutting them, 239 new nets,
              356 nets routed again, 10 touched nets kept with their pins unchanged
    antennas: 42 nets over the ratio at the end
    cells:    261 added, 0 moved, 359 removed, 228 resized (fill included)

A dry run of the stage with the router stubbed, on 4 threads, came first and
gave the same report up to the route.

=================================  =============  =============
figure                             runs 24, 25    run 27
=================================  =============  =============
base cells moved to room           12             0
repair cells                       41             52
nets routed again                  391            356
markers after the first pass       9,455          6,508
route                              47 min         12 min
nets over the antenna ratio        58             42
=================================  =============  =============

The antenna stage then stopped 30 seconds into its first route at DRT-1231 on
the RESET_B pin of ``u_config_cdc.u_req_sync.first_q``. This was the one
routing stage without a retry, and it had no reader of its blocked-cell list,
so ECO 1's layout failed and the tally ended. It now runs under the retry
script and routes the listed cells' nets again in its first round (the
commit after 323348c). ``make eco1`` then went on from the antenna stage.

ECO 1 after the antenna stage
-----------------------------

``make eco1`` on 12 threads, with the stages' own reports:

====================  ==========  =====================================  =========
stage                 nets        router markers: after the first        elapsed
                      routed      pass, at the end
                      again
====================  ==========  =====================================  =========
ECO stage             356         6,508, 0                               34 min
antenna, round 1      42 nets     2,709, 0                               16 min
antenna, round 2      7 nets      811, 0                                 24 min
antenna, round 3      1 net       133, 0                                 4 min
antenna, round 4      1 net       295, 0                                 6 min
repair                33          not read, 0                            4 min
last round (clean)    115         2,566, 0                               33 min
====================  ==========  =====================================  =========

The antenna stage (62 minutes with its stopped first run, against 97 in run
25) added 129 diodes, against 194, and left 2 nets over the ratio (``net9091``
and ``eco1_drive_8``), against 0. It ran four rounds, and the fourth put a
second net over. The last round ended with 17 nets over the ratio, which
are left to the diode stage after the stitch stage. The repair stage found 17
pins over the slew limit on the extracted wires, repaired them with 4 cells
changed, and routed 33 nets again. The last round found 67 pins over slew or
capacitance, moved 24 new flip-flops to another leaf of their clock gate
(23 in run 26), sized 6 ECO cells, and ended with 0 pins over a limit and 0
router markers (2 in run 26). One base cell stays sized in place
(``gen_track[1].u_track.cell17``, a211oi_2), since back at its old size it
gives 69 pins over a limit. Setup at ss reads +0.431 ns and hold at ff +0.129 ns on
the repaired database's extracted wires.

The stitch stage (``reports/eco1_stitch.txt``, 45 minutes) then ran both its
routes to 0 router markers, against 62 and 66 in run 26::

    start:    53 pins over the slew or capacitance limit at ss on 13 nets; 12 clock leaves over 150 ps at tt
    route 1:  172 nets routed again, 0 router markers
    pass 1:   30 pins over the slew or capacitance limit at ss; 6 clock leaves over the limit at tt
    route 2:  24 nets routed again, 0 router markers
    end:      10 pins over the slew or capacitance limit at ss; 6 clock leaves over the limit at tt;
              34 nets over the antenna ratio, for the diode stage; 239 cells added and 1 moved
    timing:   setup slow 0.438 fast 4.143, hold slow 0.520 fast 0.128 ns

Against run 26's end (17 pins over slew, 8 clock leaves over 150 ps), it
leaves 10 pins, on new ceiling flip-flops (sdfxtp_1, up to 1.091 ns before
their sizing) that have no room for a stronger size, and 6 leaves, among them
five leaves of the free-running tree at 151 to 161 ps that the stage leaves
as they are. The first route took 33 minutes (6,726 markers after its first
pass), and the second 3.

What was not run
----------------

The diode stage started at the end of the session and was stopped with it.
ECO 1's diode, padding, fill and later stages, its sign-off and scan shift,
all of ECO 2, and so the padding stage's new rule on an ECO database, have
not run. A stopped routing run still writes only the first cell that the
router names, so the first repair round needed one more run than its stops
asked for. The antenna stage's diodes in the densest window of the base
(review row R26-3) were not counted in this run.
