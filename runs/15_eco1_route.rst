Run 15: ECO 1 on the routed database of run 13
==============================================

ECO 1 (the flip ceiling) was applied by ``make eco1`` to the signed-off database of
run 13 (``ECO_BASE_STAMP`` empty, the database taken as it was), with the ECO stages
on 6 threads. The patch, placement, timing repair and fill steps passed, but the
incremental route left 218 router markers, every one on a single net. The database
was extracted and handed off anyway, and the sign-off command was run on it for the
figures that do not depend on that net.

Cells
-----

The first patch put 31 hold multiplexers in front of the ``corrected_count``
registers, each on a select found for its own bit, and rebuilt the rest of each
counter (274 cells). The counter now only holds under a new condition, so
``eco_patch.py`` gives each bit of such a register one hold multiplexer on a
single select that serves every bit. The select found is the base's own enable of
the counters' clock gate (``u_failed_gate.enable``), which already means "a group
was corrected, or the track left idle". No gate in the cone of that select or of
the old inputs is paired with a new one, since a paired gate changes its function.
The new flip-flops were already on leaves of their own gates (threshold gate for
the track copies, held and shadow gates for the crossing copies, hclk for the
register), so no multiplexer was there to remove.

=====================================  ===========  ===========
patch (``reports/patch.txt``)          first        run 15
=====================================  ===========  ===========
gates created                          195          87
multiplexers and inverters             37           70
flip-flops                             42           42
cells of the patch                     274          199
old gates left dead                    54           4
=====================================  ===========  ===========

The ECO stage's own count (fill and diodes included) was 259 added, 0 moved,
240 removed and 202 resized: 199 patch cells, 2 hold repair cells, 33 antenna
diodes and 25 fill pieces. Sign-off's frozen figures do not count fill or diodes:
``cells_added=201 cells_removed=4 cells_resized=0 cells_moved=0
nets_rerouted=1249``.

Routing
-------

Three changes cut the nets routed again from 562 to 267. A new load of an old
signal takes the placement-buffered copy of it that is nearest (23 pins), an old
net loses its wires only if its pins changed, and only flip-flops that abut a
changed cell are routed again (0 instead of 74).

The detailed router went from 3,150 markers to 39 in 20 passes, all 39 on
``gen_track[0].u_track.u_failed_gate.enable``, shorts and spacing against the
track 1 metric store. The three antenna rounds raised them to 218, still on that
net alone. Its guides in ``route.odb`` were the base's two-pin stub beside
``cell214``, while its 12 new hold-multiplexer loads sat 500 um north, beyond the
memory row. The global router takes the nets as they stand when
``global_route -start_incremental`` is called, and routes again only what changes
after it. ``eco.tcl`` opened the session after the patch, so every old net that
the patch gave new pins kept its old guides. It was not a channel overflow, and the
incremental route wrote no congestion report. In a scratch session on
``route.odb`` the 12 loads were disconnected, the session opened, and the loads
connected again. The global router then gave the net 62 guides, crossing the row
on met4 in the channel west of the macro (x 552 to 559 um). ``eco.tcl`` now opens the
session before the patch. That version has not been run through the ECO stage.

Sign-off
--------

``signoff run signoff/prml_eco1.toml --out build/signoff-eco1 -j 6`` on this
database gave SIGNOFF FAIL (22 passed). Equiv, bench, gatesim, rtl, mutants, slack
(48 of 48), corners, crossings, placement, grid and goals (``cells_added_or_moved``
201, at most 250) passed.

=======  ==========  ==========
corner   setup (ns)  hold (ns)
=======  ==========  ==========
ss       +0.080      +0.091
tt       +3.362      +0.009
ff       +4.142      +0.016
=======  ==========  ==========

The worst hold path in each corner ends at the scan input of
``u_config_cdc.shadow_levels_q[8]``. These items failed:

- frozen, clock_tree: the 42 new flip-flops are new sinks. They are now listed in
  ``[frozen]`` with their reason, and frozen passed with that list (6 of 6).
- antenna: 5 nets of the shadow ceiling bus at ``track_ceiling`` inputs on met3
  (ratio up to 1307, at most 400).
- electrical: 448 pins over the slew limit at ss and 32 over capacitance. The new
  long nets have no buffers, because the stage does not run ``repair_design``. They
  include the ceiling buses from ``u_regs``, ``held_ceiling_q`` and
  ``shadow_ceiling_q`` (up to 346 fF on a ``dfxtp_1``), the new postprocessor
  gates and the misrouted select (7.2 ns of slew).

- clocks: 72 clock pins over the 150 ps slew limit at tt (worst 392 ps at
  ``shadow_ceiling_q[1]/CLK``). The shadow gate's leaf took six new sinks, and its
  wires were laid again.
- routing: the shorts and spacing markers of the misrouted select against the
  track 1 metric store and the supply rails (60 markers, 2 supply shorts).
- lvs: the same net shorts VPWR and VGND, and its wires touch the macro's inner
  met1 at 109 places.

- drc: 18 deck errors (m1.2, m1.7, m2.2, m4.2), all at x 826 to 833 um along that
  net.
- record: the configuration has no row in ``runs/signoff.csv`` yet.

Coverage, power and IR passed too.
