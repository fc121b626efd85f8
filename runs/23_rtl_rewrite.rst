Run 23: the post-processor rewritten for Icarus, laid out again and set aside
=============================================================================

Run 22's RTL did not compile in Icarus, which the four-state reset run uses,
because of a part select of a variably indexed element in the post-processor
(``side_drops[result_side][14:0]``). 3b64d53 took the drop count through a net
of its own. The function is unchanged, but synthesis mapped the design
differently (32,478 cells against 32,466, and other cells in many modules), so
the base was laid out again from synthesis in a separate flow folder (``make
FLOW=build/flow23 gds route_report``).

The flow's final report gave setup -0.271 ns at ss on one sample store path,
and sign-off (stopped early) agreed and found 4 pins over the slew limit::

    fail setup/func/ss_100C_1v60: -0.27067 ns (at least 0), gen_track[2].u_track.u_detector.count_q[0]$_DFF_PN0_/Q
         to gen_track[2].u_track.u_detector.u_sample_store.read_data[2]$_DFF_P_/D
    fail slew/func/ss_100C_1v60: 4 pins over; worst wire12027/A 1.267 ns (at most 0.75)

The path runs from an ``a222oi_1`` of the sample store's read multiplexer
through six delay cells (``clkdlybuf4s18_1`` and ``dlymetal6s2s_1``) that the
repair rounds had left as repeaters under the names ``wire*``, 2.7 ns in all.
The global-route database had none of them. A closing round on the third
round's extracted wires, with the delay cells barred from all repair but hold,
resized two cells and buffered the ``a222oi_1`` by estimate (+0.113 ns), but the
routed result read -0.506 ns, with the delay cells still in place, and new
slews of 0.895 ns on a step gate enable net that it routed again. The round did
not converge and was stopped.

The rewrite was reverted, the four-state run moved to the synthesized netlist,
and run 22's build, whose RTL the repository holds again, stands as the base.
A layout from a rewritten post-processor needs the delay cells kept out of the
repair rounds' ``repair_design`` from the first round on; that was not run.
The sign-off lvs check of run 23's first GDS also failed, because the GDS stage
took the SRAM's LEF from the flow folder's ``views``, which only
``build/flow`` has (``flow/config.tcl`` names that folder).
