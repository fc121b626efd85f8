Design review
=============

The plan of the block was reviewed before design work by reviewers who had
only the requirements and the plan, and again later by reading the plan
against the requirements. Each finding below was shown with a concrete case.
The table gives the case, its severity, the fix now in the specification, and
the test or run that covers it. A run named ``test=NAME`` is a run of the
top-level testbench. Where the covering test has not passed yet, the last
column says so. Rows R11 come from the same kind of review of the ECO
revisions' plan, read against the requirements alone. Rows R21 are defects
shown at the ports of the signed-off base and of the ECO revision, each against
a rule of the specification or the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the target [1, 2, 1] times 6 and three samples at -32 met by a
       recursion that starts from equal metrics, two candidates into state 00
       differ by 141 at the third step. An 8-bit modulo compare reads the
       difference as +115 and keeps the wrong survivor.
     - high
     - State metrics are 9 bits modulo 512 in all three recursions. The metric
       store keeps 8-bit differences, which hold the spread of 126 exactly.
     - Directed cases ``dr1``: the review's sequence at the start of a record
       (forward recursion) and at the end of a window (acquisition), and a
       sequence of the project's own for the backward recursion, since the
       review gives only one of its three sequences in full. The model's
       8-bit option changes 79, 56, 5 and 3 words of the four tracks. Run
       ``test=dr1``.
   * - DR-2
     - Branch metrics are distances, so taking the reliability as a maximum of
       sums picks the wrong bit and made 332 errors in 400 noisy bits.
     - medium
     - Every recursion keeps the smaller candidate, and the reliability is the
       saturated difference of the two minima.
     - Model check that the bit error rate falls with the noise; runs
       ``test=noisy`` and ``test=workload`` bit-exact against the model.
   * - DR-3
     - A group that starts at window position 60 has its first codeword partly
       in the next window, so an early read returns the slot's old contents.
       The last data word and the result word could also meet on one write
       port.
     - medium
     - The decoder never reads a word before it is written. The result word is
       written one step after the last data word. Neither SRAM sees a read and
       a write of one address in one cycle.
     - Assertion in the testbench's SRAM model; run ``test=workload`` covers
       every group alignment (16 consecutive groups per track and more).
   * - DR-4
     - Groups complete in bursts, so a bits-per-1,000-cycles figure taken over
       an arbitrary span reads 896 for a correct design.
     - high
     - The figure counts user bits over whole 1,088-cycle periods in steady
       state, at least 16 of them.
     - Run ``test=workload`` prints ``FIGURE track_bits_per_kcycle``.
   * - DR-5
     - Counting about 13,700 tap cells would make four tracks about 49,500
       cells and push the sizing rule to three tracks, which do not fit the
       planned outline.
     - high
     - Cells as placed exclude tap, fill and decap cells. The floorplan is
       derived for the chosen track count.
     - First synthesis count and the choice of ``NUM_TRACKS`` in the runs
       table; the floorplan check in CI at that setting.
   * - DR-6
     - Dividing cell area by the core area less the macros hides the channels,
       which hold no rows, and reports 48% where the rows hold 49 to 52%.
     - medium
     - Starting utilization is cell area over the area of the rows created.
     - The floorplan check computes it from the rows of the placed database
       and fails on a bad input.
   * - DR-7
     - With met5 straps every 180 um from a 100 um offset, none crosses the
       north or south band, whose met4 grid then has no source.
     - medium
     - The integration notes give the met5 strap positions, with a VPWR and
       VGND pair over every band and no wider pitch than 180 um. The IR
       analysis feeds only there.
     - Sign-off ir check on the routed layout of run 06, fed only at the
       176 crossings a rail (``signoff/power_sources.toml``): 0.41% drop.
   * - DR-8
     - A record that ends inside a window leaves its last groups in the track,
       and disabling the track between records loses them.
     - high
     - A disabled track drains on padding samples, delivers every word that
       holds a received bit, and flags a partial last group on both bytes.
     - Run ``test=drain`` with records ending at odd positions.
   * - DR-9
     - A core reset alone with the enables still set restarts every track on an
       arbitrary sample, off the group boundary, and wrong words leave without
       an erasure.
     - high
     - A core reset clears every enable through a synchronized status bit and
       sets an interrupt status.
     - Run ``test=core_reset`` at the minimum reset length.
   * - DR-10
     - With a synchronizer on ``hresetn``, a write in the first cycle after
       release completes on the bus but never reaches the register.
     - high
     - ``hresetn`` acts directly and is timed as a synchronous input.
     - Run ``test=hclk_reset``, with a write and a read in the first cycle.
   * - DR-11
     - A disable and a re-enable written back to back land in one transfer,
       so the core never sees the disable, never reframes and never applies
       new levels.
     - high
     - A pending-disable bit forces the enable to 0 in the next transfer.
     - Run ``test=reenable``.
   * - DR-12
     - With the address registered at the pin, read data changes one cycle
       after the data phase samples it, and a read straight after a write
       returns old data.
     - medium
     - Write data is stored at the end of the data phase and read data comes
       from a multiplexer on the registered address.
     - Run ``test=ahb``.
   * - DR-13
     - Occupancy copies next to the arbiter in the base revision have no
       reader and are removed by synthesis.
     - medium
     - No hook in the base revision. The second ECO compares occupancy with its
       threshold in each column.
     - ECO 1 (run 16): by the stages' own count 247 cells added and 6 base cells moved, 253 against 250; the first database's netlist could not be read, so sign-off gave no figure. ECO 2 (run 17): a patch of 160 cells
       against ECO 1's routed netlist, within the limit before routing; not
       routed, so sign-off has no figure.
   * - R2-1
     - A dropped group removes four words from the track's stream, so the
       formatter places every later word of the record four places early.
     - high
     - Dropped groups are delivered as four placeholder words with both
       erasure flags in their original position, including dropped groups at
       the end of a record.
     - Run ``test=stalls`` checks the word count and the positions of the
       placeholders against the dropped count.
   * - R2-2
     - A track re-enabled while it drains can run the old record's last
       windows with new levels, or lose the new record's first samples.
     - high
     - A track keeps its levels and threshold until it is idle, an enable
       waits for the drain to end, and the armed status tells software when
       the next record may start.
     - Run ``test=reenable``.
   * - R2-3
     - The SRAM has a typical view only. A 10% derate may not cover the slow
       corner, and the half-cycle read paths would pass timing on an
       optimistic view.
     - medium
     - The slow and fast SRAM views are scaled from the typical one by the
       largest (slow) and smallest (fast) delay ratio of comparable kit
       cells, 2.46 and 0.53, and the 10% derate stays on top as model
       margin. Both views are estimates.
     - The flow and sign-off time the macros with these views. At placement
       the worst half-cycle read path keeps 3.29 ns with the slow view,
       against 3.95 ns with the typical one.
   * - R2-4
     - An unreliable substitution flag corrupts both bytes of its codeword
       when the substitution is undone, while a byte's minimum over its data
       bits alone raises no erasure.
     - medium
     - The flag bit's reliability counts in the minimum of both bytes.
     - Model and bench use the same rule; runs ``test=noisy`` and
       ``test=workload`` contain such codewords (count to be reported by the
       model's check).
   * - R3-1
     - The macros obstruct met1 to met4 over their whole area, so every net
       between two bands must pass a 20 um channel. A channel held about 34
       vertical routes, about 170 per macro row, and the first global route
       had 412 nets across the metric store row and overflowed by 22,082.
     - high
     - Each side of the metric store row keeps its own copy of the levels, so
       only the shadow bus crosses (197 nets), and the channels are 40 um
       wide. Overflow fell to 1,184 with three congestion iterations.
     - Runs 03 and 04. The remaining overflow is at the reliability buffer
       row and is open.
   * - R4-1
     - With the decoders, output queues, arbiter and link in the south band,
       as first planned, the post-processor's result, sequence and drop
       signals to the decoder cross the reliability buffer row: 1,163 nets
       against about 475 routes in five 40 um channels, and an overflow of
       49,957 after three congestion iterations.
     - high
     - The decoders, queues, arbiter and link sit in the middle band with
       the link pins on the east edge of that band, and only the read
       captures stay south under the read ports. 277 nets cross the row.
     - Run 05. Overflow fell to 2,001 after three iterations; a global route
       to convergence is still open.
   * - R4-2
     - The arbiter's grant loop (a queue's count, the round-robin grant, the
       pop into another track's queue) crosses the die in one cycle and was
       2.75 ns short at placement.
     - medium
     - Each output queue keeps its occupied state in a register of its own,
       which takes the count decode off the loop without changing any cycle.
     - Run 05 (+0.383 ns after the tree); bench runs ``test=workload`` and
       ``test=stalls`` unchanged.
   * - R4-3
     - About 1.5 to 1 and 48% starting utilization cannot both hold: four
       macro columns fix the core width at 2,119.22 um, and 1.5 to 1 at that
       width gives 31% utilization.
     - medium
     - The outline keeps 48% (48.2% measured) at 1.75 to 1, the smaller
       area for the eight copies. The aspect ratio is listed as a missed
       target.
     - Run 05 and the floorplan check in CI.
   * - R6-1
     - With the metric store's top edge 0.8 um (or 2.1 um) above the global
       router's 6.9 um grid, 10 (or 77) small met4 obstruction rectangles
       between the memory's pins lie wholly inside the grid cell that the
       edge crosses. The router then closes the vertical edges out of that
       cell, which holds the first rows of the band's cells, and 20
       congestion iterations left 2,387 overflow while the channels were
       not full.
     - high
     - Every macro's top edge lies 0.6 um above the grid, where no such
       rectangle remains and the bottom edge clears the middle band's last
       row.
     - Run 06: overflow 69 after 20 iterations on a probe, and the flow's
       global route ends with none after 63.
   * - R6-2
     - Synthesis leaves one tie-low and one tie-high cell for the whole
       block. The tie-low net reached 165 pins from the west end of the
       middle band to the north edge, across both memory rows.
     - medium
     - The flow puts a tie cell beside each load before repair at
       placement (199 tie cells).
     - Run 06.
   * - R6-3
     - A double-width rule on the clock trunks made the global router drop
       the rule net by net where the bands are crowded, and restart its
       congestion iterations each time; it had not ended after 300.
     - medium
     - The tree carries no non-default rule. Its slew and clock pins are
       judged by sign-off.
     - Run 06, and the sign-off clocks check.
   * - R7-1
     - The technology LEF gives every routing layer about 0.08 fF/um, where
       the kit's extraction rules give 0.15 to 0.22 fF/um on the routed
       design. Every estimate before sign-off extraction was about 2.2 times
       too light: global routing estimated +0.314 ns of setup slack and
       516 fF on one net where extraction gave -5.958 ns and 1,183 fF, and
       4,453 pins were over the slew limit.
     - high
     - Every stage sets each layer's capacitance per corner from a fit to the
       extracted routes of run 06, and a repair stage on the extracted
       detailed routes follows detailed routing.
     - Run 07: the estimate at global routing against sign-off.
   * - R7-2
     - 11 of the 22 straps of a column end at a memory pin edge within 1 um
       of a signal pin, with only 0.6 um between the strap's end and the
       edge. The router could not leave those pins on met4: 37 markers, 17
       spacing errors and one short to ``VPWR`` in run 06.
     - high
     - Such a strap ends two rows short of the edge, at its next rail of the
       same net; the rail it leaves is fed by the straps beside it (104
       straps).
     - Run 07: routing, drc and lvs at sign-off (clean).
   * - R7-3
     - Joined to their nearest free-running leaf, the clock pins of the
       metric stores of tracks 2 and 3 shared one leaf whose route ran
       3,422 um for a 530 um span through the north band, and clocked the
       memories 1.3 ns after the registers writing them (hold -0.50 ns at
       the typical corner).
     - high
     - Each memory clock pin has a leaf buffer of its own beside it, a copy
       of the nearest free-running leaf buffer on that buffer's input net.
     - Run 07: hold at every corner, and the clock report.
   * - R7-4
     - The bands run out of horizontal tracks before vertical ones (global
       routes used 13 to 14 of about 20 met1 and met3 tracks a grid cell on
       average, and 7.9 of the vertical), the north band first. With 0.45
       kept back on met1 the router needed over 80 congestion iterations and
       detoured 36 nets by 80 mm in the north band's middle.
     - medium
     - 0.35 kept back on met1, the north band one 6.9 um routing row taller
       (98.90 um) at the middle band's expense, and routability-driven
       placement.
     - Run 07: zero overflow after 18 iterations.
   * - R7-5
     - The scan enable tree stopped where 32 loads or fewer were left, so the
       ``scan_en`` port drove 19 buffers spread over the die (6.1 ns of slew
       at global routing). Repair never buffers it, since it is constant
       under case analysis in both modes.
     - medium
     - Above its first level the tree groups at most 8 loads in tiles four
       times wider at each level, and a root buffer takes the port's load.
     - Run 07: electrical at sign-off.
   * - R7-6
     - The starting utilization was read on the globally placed database,
       which holds the buffers and sizes that timing-driven placement keeps.
       The frozen outline's 48.2% included them; with the calibrated wire
       capacitance the same reading gave 50.0%, and the synthesized netlist
       with scan twins, taps and the ECO reserve gives 46.6%.
     - medium
     - The floorplan check counts the floorplan's cells. The outline stays
       frozen, and the miss stands in ``signoff/pending``.
     - The floorplan check in CI; run 07.
   * - R10-1
     - The aspect-ratio miss rested on one analysis, which kept the channels
       free of rows. Rotated, a macro has its write data on one side edge and
       its read data on the other, along the block's west-to-east flow, and
       row-holding channels could give about 1.5 to 1 at 48%.
     - medium
     - Two trials from the frozen netlist, judged at global routing: rotated
       memories in four columns with rows in the channels (run 08), and
       memories turned in two edge rows with one band (run 09). Neither
       routed without overflow, so the outline keeps its columns and the
       aspect ratio stays in ``signoff/pending`` with all three attempts.
     - Runs 08 and 09 (not adopted).
   * - R10-2
     - The frozen outline started at 46.6% by the specification's own
       measure, because it was derived from a placed cell area, and its die
       (2,612,920 um2) is over the 2,590,000 um2 goal.
     - high
     - The outline is derived again from the frozen netlist by that measure.
       The middle band is two 6.9 um grid steps shorter: die 2,139.46 by
       1,207.68 um (2,583,784 um2), 48.2%.
     - The floorplan check in CI; run 12, the die-area goal at sign-off.
   * - R10-3
     - At ss ``core_clk`` arrived between 3.39 and 4.90 ns over 7,039 sinks
       (1.51 ns of skew, 3.9 ns mean insertion delay), with no budget that a
       report could fail on.
     - high
     - Skew and insertion-delay budgets per clock and corner in the
       specification. The clock report fails above them, and its self-test
       fails on a 10 ps budget. The tree is built by script from leaves,
       tiles and taps by band and column, fed by a trunk through the
       channels and padded with clock buffers at ss.
     - ``make clock-report-selftest``; run 11; run 12, the clock report on
       the extracted wires (0.355 ns and 3.132 ns at ss, every budget met).
   * - R10-4
     - The timing-driven placer moved ``sample_valid_q[2]`` 850 um from its
       pin, which failed port skew (0.946 ns at ss).
     - high
     - Every port register takes the free site nearest its pin and is fixed
       before global placement, with room for its widest drive strength. The
       floorplan check measures each one's distance from its pin (at most
       50 um).
     - ``make check-floorplan-selftest-port`` (a moved register fails the
       check); run 12, port skew at sign-off (0.158 ns at ss).
   * - R10-5
     - Slew: the configuration crossing's 48 shadow level nets ran along the
       full north band and detoured (a 540 um net routed 3,000 um, 2.7 ns).
       The antenna repair at global routing, run last, left 441 pins over the
       limit. New buffers in the repair stage after detailed routing were
       sized for nets without wire, since the extracted files held none for
       them (clkbuf_2 driving up to 1,100 um at 2.3 ns).
     - high
     - Shadow registers fixed in the middle band below the central channel; a
       second repair round at global routing after the antenna repair, in a
       session of its own; the repair stage estimates new wires from
       placement and routes the nets that repair created.
     - Run 10 (global routing and the repair stage); run 12 (53 pins at ss
       left, see R13-2 and R13-3); run 13, electrical at sign-off (no pin
       over the limit).
   * - R10-6
     - The repair stage after detailed routing routed about 1,000 nets again
       and had no antenna round: 76 nets were over the ratio at sign-off.
     - high
     - Up to three antenna rounds in that stage: check, diodes only, padded
       and legalized with every other cell locked, the diodes' nets routed
       again, check again.
     - Run 12, antenna at sign-off (0 nets).
   * - R10-7
     - The reliability buffer read capture of track 0 hung on a middle-band
       leaf whose wire ran around the memory row (540.8 ps clock-pin slew at
       tt against 150 ps).
     - high
     - No leaf or tile net of the tree spans two bands; only trunk nets and
       the memory clock pins' own leaves cross a memory row.
     - Run 11 (a probe of the tree); run 12, clock pin slew at sign-off
       (116.6 ps at tt).
   * - R10-8
     - The README said that the figures rest on a typical-only SRAM view
       derated by 10%, where they rest on the scaled slow and fast views with
       that 10% on top.
     - low
     - The README states both facts and keeps calling the figures estimates.
     - Reading the README against the specification's Clocks and modes.
   * - R13-1
     - An ``o21ai_0`` abutting an ``and2_0`` on its right left an npc notch
       narrower than 0.27 um (npc.2, run 12). Only ``conb_1`` was padded.
     - medium
     - ``scripts/npc_padding.py`` abuts every pair of library cells and
       checks the merged npc shapes. Its 16 failing pairs are covered by one
       site of padding on three cells, applied at every legalization.
     - Run 13, DRC at sign-off (clean).
   * - R13-2
     - The scan-enable tree ended in one top buffer at the die's centre,
       driven straight from the port (0.906 ns at ss), and a level-5 buffer
       drove four loads across the die (0.817 ns). Repair never buffers
       ``scan_en``, which is constant under case analysis.
     - medium
     - A root buffer beside the port in every case, and two loads per buffer
       once a tile spans 1,920 um.
     - Run 13, electrical at sign-off.
   * - R13-3
     - Nets that repair created after detailed routing were estimated from
       placement, and some that crossed a memory row came out over the slew
       limit once routed (a step gate's enable to its 24 copies at 0.883 ns,
       diode nets at 0.754 ns). Repair's own estimate of such a net then found
       nothing to mend.
     - high
     - A second repair round on the extracted wires of the first, and a last
       step for nets that repair leaves over the limit: a weaker buffer
       becomes ``buf_16``, the far loads of a ``buf_16`` net get their own
       ``buf_16``, other drivers get one beside them.
     - Run 13: 99 pins over the limit after routing, 12 after the first
       round, none at sign-off.
   * - R11-1
     - New flip-flops must join existing clock leaves, but a leaf of the base
       tree drives at most 8 registers within 60 um, so the ECO registers (6
       ceiling bits per track, 10 held and shadow bits) do not fit the leaves'
       cluster rule.
     - high
     - New flip-flops join the nearest leaf of their clock and take it over 8
       registers. The cluster size is a rule of the base tree's construction,
       not a limit of the leaf; the clock report's budgets and sign-off's clock
       pin slew judge the result.
     - Run 15 (ECO 1): the shadow registers' leaf took six new sinks and
       reached 392 ps of clock pin slew at tt against 150 ps. Run 16: one new
       sink a leaf, 196.98 ps while new flip-flops lay up to 100 um from their
       leaf's other sinks; after the repair round moved 32 of them beside those
       sinks, not yet measured.
   * - R11-2
     - The plan's cell figures are net deltas of a full synthesis, which remaps
       unchanged modules (408 cells in ECO 2's detectors), so a patch that took
       the resynthesized netlist would exceed 250 cells.
     - medium
     - The patch generator compares each register's fan-in cone by its function
       on random patterns and reuses every base gate whose function matches,
       through its routed instance. Only the changed cones are built. The
       routed figures (cells added, moved, removed, resized) come from sign-
       off's frozen check.
     - Run 15 (ECO 1): 199 patch cells, 201 added by sign-off's frozen
       figures, goals passed. Run 16 (ECO 1, with buffering and repair rounds):
       by the stages' own count 247 cells added and 6 base cells moved, 253 against 250; the first database's netlist could not be read, so sign-off gave no figure. Run 19 (ECO 1, last round): 247 added and 3 moved by sign-off's frozen figures, 250, goals passed. Run 17 (ECO 2): the arbiter's word multiplexer was
       rebuilt (424 cells) until the patch could join the old arbiter logic at
       a cut (``--cut``) and judge gated registers only while their gate is
       open: 160 cells.
   * - R11-3
     - ECO 2 counts occupancy in whole slots of 18 words from a group's
       opening, where the requirement says words held: at a threshold of 40 a
       track holding 33 words counts 54 and is served first.
     - medium
     - None. The slot count is what the output side sees of the buffer, and it
       needs no counter per track. The specification and the register table
       state the granularity and that values 18k to 18k + 17 act alike.
     - Specification, ECO revisions; ``test=eco`` (thresholds 0 and 255).
   * - R11-4
     - At thresholds 18 to 53, a draining track holding one slot waits behind
       tracks holding more, and if their decoders emit words two cycles apart
       its first codeword could leave after 347 cycles, over the 340-cycle
       bound.
     - medium
     - None in the RTL. The latency bound and the link stall tolerance are
       specified and tested with ARB_THRESHOLD at its reset value, where the
       arbiter is the base's. A threshold below 252 trades the latency of the
       tracks below it for the drain of the tracks above it, which is the
       purpose of the register.
     - The sustained workload on eco2 at the reset value (333 cycles).
   * - R11-5
     - Priority grants move the shared last-grant pointer, so among the tracks
       below the threshold the order follows the track number (track 3's first
       word in cycle 10 instead of 4 in the reviewer's case).
     - medium
     - None. One pointer is kept: after a priority grant the round robin
       continues from the track last granted, as the base's does after any
       grant, and at the reset value no priority grant is made.
     - ``test=eco`` (grant order after a stall at threshold 150).
   * - R11-6
     - TRACK_STATUS bit 16 reading 0 after a write does not prove that the
       transfer carrying the write has completed (a read in the next cycle, or
       after an hclk reset).
     - medium
     - The specification and interface state what the bit shows and when a read
       of it proves arrival.
     - Specification and interface, ECO revisions.
   * - R11-7
     - The interface's edge counts for ARB_THRESHOLD leave out synchronizer
       stages that resolve late.
     - low
     - The allowance is stated with the counts.
     - Interface, ECO revisions.
   * - R11-8
     - The interface and the specification disagree on which cycle's occupancy
       the first grant after a link stall uses.
     - low
     - Both say the flags of its own cycle, which hold the comparison of the
       cycle before.
     - Interface, ECO revisions.
   * - R11-9
     - "Exactly as the base at reset values" fails once a register is written,
       even with its reset value, because the write starts a configuration
       transfer.
     - low
     - The statement is limited to registers never written, and the two reads
       that differ are listed.
     - Specification, ECO revisions.
   * - R11-10
     - The cycle at which the held-slot count falls is not defined for the
       decoder's bypass of the closing group's result or for a partial last
       group.
     - low
     - The release rule is stated for every case from the RTL.
     - Specification, ECO revisions.
   * - R11-11
     - The ECO 2 cell figures do not add up (72 cells of other unchanged
       modules are not mentioned).
     - low
     - The figures are given in full.
     - Specification, ECO revisions.
   * - R11-12
     - ECO 1's repaired database counts 258 cells added or moved by sign-off's
       frozen figures (247 added, 11 base cells sized and moved for want of
       room), over the 250 of the budget.
     - high
     - The last round (``flow/eco_clean.tcl``) puts each moved base cell back
       at its master and place where no base cell stands there and every limit
       and slack floor still holds, and sets aside the ECO cells in the way.
     - Run 19: 8 of 11 put back; 247 added and 3 moved by the stages' figures.
   * - R11-13
     - The held and shadow copies of a new field hang on clock gate leaves in
       the configuration crossing, whose rows hold no free span for a
       flip-flop within 40 um of any sink, so the new flip-flops lie 77 to
       137 um from their leaf and take it over 150 ps of clock pin slew at tt.
     - high
     - The last round moves each new flip-flop more than 20 um from its leaf's
       base sinks to a copy of the same gate with room beside its sinks (23 of
       31 in run 19). The stitch stage (``flow/eco_stitch.tcl``) moves the rest
       on leaves over 150 ps to a leaf of the free-running tree of their clock
       with the gate's enable at the flip-flop (the kit's enable flip-flop, or a
       mux2 before a flip-flop with a set), or to another copy of the gate with
       40 ps to spare; the mux2s are paid for by buffers of the ECO taken out.
     - Run 19: sign-off clocks failed, 59 pins over 150 ps at tt (180.82 ps).
       Run 20: five shadow copies on the free-running tree, the held copy on
       another gate copy; 3 leaves over by the stage's measure, two of them for
       the cause in R11-17.
   * - R11-15
     - A new flip-flop moved to another leaf keeps its place in its scan chain,
       so the register before it, a base flip-flop that may not be sized,
       drives a long scan-in wire.
     - high
     - The stitch stage takes each new flip-flop more than 40 um from a chain
       neighbour out of its chain, joins the chain's ends again, puts it ahead
       of a register on its clock near it in the shortest chain nearby where
       its scan wires get 20 um shorter, checks the hold slack of the new scan
       paths in shift by estimate (0.05 ns floor) and writes the chain report
       again.
     - Run 19: sign-off electrical failed, 97 pins over 0.75 ns at ss (1.161 ns
       at ``track_ceiling[5]/SCD``). Run 20: 35 flip-flops stitched again,
       shift hold +0.119 ns by estimate; no scan-in wire is over the limit by
       the stage's measure.
   * - R11-14
     - ``repair_antennas`` crashes (signal 11) on ECO 1's last-round database,
       in a session of its own as well.
     - medium
     - ``flow/eco_diodes.tcl`` places one diode at each pin over the ratio
       itself and routes its net again. The crash's cause was not found.
     - Run 19, ``reports/eco1_clean_diodes.txt``.
   * - R11-16
     - Buffers that ECO 1's repair round put on long nets of the base took those
       nets over the slew limit; taken out, the nets routed again on met2
       (1.5 mm of the step gates' enable, 726 um of it on met2 against 305 um in
       the base) and stayed over, the scan enable root at 0.995 ns against
       0.573 ns in the base.
     - high
     - The stitch stage puts back a buffer whose net ends over the limit: beside
       its driver where the input was the net over the limit (only with room
       within 10 um), at the middle of its loads where the output was, else at
       its place, the worst first, while the budget allows.
     - Run 20: 16 taken out, 7 put back; the step gates' enable no longer over
       by the stage's measure.
   * - R11-17
     - The ECO's antenna rounds put diodes on clock leaves far from their sinks
       (70 to 85 um on ``shadow_clk_981`` and ``config_clk_746``), whose clock
       pin slew rose from 78.6 and 86.5 ps in the base to 158.9 and 153.2 ps.
     - high
     - The stitch stage takes the ECO's diodes off clock leaves over 150 ps at
       tt as well as off nets over the slew limit at ss (8e50bff). The diode
       scripts still do not keep a clock net's diode beside its pin.
     - Run 20, ``reports/eco1_stitch_leaves_end.txt``. The change has not run
       on a database yet.
   * - R11-18
     - In the stitch stage the new mux2 selects stayed on the input side of the
       shadow gates' enable buffer when that buffer went back (0.889 ns at
       ``place8481/X``), and drivers were sized on the input nets of buffers
       put back, which loads base nets (0.798 and 0.812 ns).
     - medium
     - Pins that the first pass joined to a net while its buffer was out go to
       the buffer's output with its loads when it goes back, and the driver of
       a buffer put back is not sized (8e50bff).
     - Run 20, ``reports/eco1_stitch_electrical_end.txt``. The change has not
       run on a database yet.
   * - R11-19
     - ``extract_parasitics`` in the stitch stage's own session left a wire that
       the detailed router then refused (DRT-1010, non-orthogonal, on
       ``link_erasure[0]``), and destroying a net inside the incremental global
       route stopped the router (signal 11).
     - medium
     - Extraction runs in a session of its own with ``flow/extract.tcl``; empty
       nets are destroyed after the incremental route ends.
     - Trials of run 20.
   * - R21-1
     - ENABLE written during a core reset of 0.6 us and TRACK_STATUS polled:
       the armed bit reads 1 at once from the mirror of the transfer before the
       reset, so the record's bit 0 is the 47th sample driven, and counts read
       during a 2 to 4 us reset give their values from before it.
     - high
     - The ``hclk`` side sees the core's reset through a synchronizer of its
       own, and from then until the first transfer after the reset the read
       multiplexer gives the core's reset state (armed 0, idle 1, counts 0) in
       place of the mirrors.
     - ``test=core_reset``: the software sequence at resets of 0.6, 1.2 and
       2.0 us, and every mirror read from 1.1 us into a 2 to 4 us reset.
   * - R21-2
     - Every track at a sample a cycle, ``link_ready`` low 700 and high 350
       cycles in turn: each track's backlog at the stall's start grows by four
       words a period, and groups drop after about ten periods. A backlogged
       track delivered a codeword every six cycles.
     - medium
     - The decoder holds two codewords between the read of their last word
       and the output queue, so a backlogged track reads a word every cycle
       and delivers a group every 18 cycles.
     - ``test=stalls``: 18 periods of 700 and 350 cycles with no drop.
   * - R21-3
     - One track, ``link_ready`` low for 2.25 million cycles: 32,785 groups
       drop, but the 15-bit count stops at 32,767, so every later word arrives
       72 places early without an erasure flag.
     - medium
     - The drop count has 21 bits, split over bits 31:17 and 13:8 of the
       result word, which keeps every word in place for runs of up to
       2,097,151 groups (about 1.68 s of stall).
     - ``test=long_drops`` of ``make long-bench``, outside the sign-off
       bench for its length, in CI.
   * - R21-4
     - ECO 2 with ARB_THRESHOLD at 40: a track holding two complete groups and
       one just opened counts 54 words and is served first, and values 18k to
       18k + 17 act alike, since whole slots of 18 words were compared.
     - medium
     - Each track counts the words written to its buffer and not yet read,
       keeping 255 less the count in an 8-bit register, and compares the count
       with all 8 bits of ARB_THRESHOLD by one borrow. The patch generator's
       estimate is 241 cells of the budget of 250 (see Synthesis figures in
       the specification), before the layout's repair cells.
     - ``test=eco`` of the ECO revision: thresholds 40 and 17 follow the round
       robin, threshold 0 serves the held track first.
   * - R25-1
     - A diode round of ``flow/eco_diodes.tcl`` on ECO 1's routed database:
       by the time of its route, 5,810 nets that the round did not touch carry
       every route guide twice, and the router's first pass lays them all again
       (6,919 markers; the ECO stage's own diode rounds took 74 to 111 minutes
       each in run 24). Run 22's final database already holds 760,694 repeated
       guides.
     - high
     - Every ECO stage after the ECO's own route runs through
       ``flow/eco_session.tcl``, which drops each repeated guide ahead of each
       detailed route. The step that writes the copies was not isolated.
     - Run 25: the same round left 16 markers after its first pass with the
       copies dropped.
   * - R25-2
     - ECO 1's repair stage on run 22 renames 21 nets that carry a cell's name
       and moves 32 new flip-flops: ``global_route -end_incremental`` stops on
       signal 11, since the renamed nets were taken for new ones and replaced
       while the global router held them as changed.
     - high
     - A renamed net is recorded as an old net, so it is not replaced.
     - Run 25: the stage stopped with the rename and the moves both in, passed
       without either, and passes the global route with the fix.
   * - R26-1
     - ECO 1's repair stage moves the 32 new flip-flops that lie more than 40 um
       from the other sinks of their leaf, and so routes every net of each
       again (166 nets): its route left 8,548 markers after the first pass and
       had not ended after 90 minutes, and the last round moves the same
       flip-flops to another leaf after it.
     - medium
     - The repair stage leaves new flip-flops where the ECO stage put them, and
       the last round moves them once. The diode and padding stages run once,
       after the stitch stage.
     - Run 26: the repair stage routed 32 nets again in 7 minutes, 0 markers.
   * - R26-2
     - ECO 1's stage moves a base cell that repair widened to a span of its new
       size where it cannot grow in place: the sample-store flip-flop
       ``gen_row[34].value[4]`` of track 2 went 133 um from its place, its row
       clock then reads 177 ps at tt (at most 150), and the antenna stage's
       diodes took its old place, so the last round cannot put it back.
     - high
     - A base cell that repair widens without room to grow in place gets its
       size back and is held, and repair runs again and buffers its net.
     - Run 27, the ECO stage's report: 12 base cells given their size back,
       0 moved. The clock leaves are measured again at the stitch stage.
   * - R26-3
     - ECO 1's antenna stage puts 24 diodes inside the densest part of the base
       (x 1,000 to 1,060 um, y 645 to 705 um, the sample store of track 2 and
       the shadow levels), in banks of up to 8 on one base net that the ECO's
       route had laid again. Every later route leaves its markers there (62 of
       62 after the stitch stage's first route).
     - high
     - None yet. Diodes belong outside that window, or the base nets keep
       their wires.
     - Run 26, the stitch stage's markers.
   * - R27-1
     - ``make signoff`` from a clean checkout built ECO 1 ahead of every check,
       so when ECO 1's padding stage stopped, the target ended without judging
       the base or any revision.
     - high
     - The tally builds and judges one revision after another. The base is
       judged before the ECO revisions are built, and a revision that does
       not build counts its checks as failed.
     - Run 27: base SIGNOFF PASS, then ECO 1's layout failed, 9 passed and 7
       failed. With ``MAKE=false`` the tally reads 0 passed, 15 failed.
   * - R27-2
     - ECO 1's padding stage stopped on a net that the diode stage before it
       had left over the antenna ratio, so no ECO 1 database reached its fill
       or sign-off.
     - medium
     - The padding stage fails only on a net that its own moves put over the
       ratio, and reports the nets over it before them, which the fill stage
       and sign-off count.
     - ``make padding-check-selftest``, a step of the tally (run 27).
   * - R27-3
     - ECO 1's antenna stage had no retry for a route that stops at DRT-1231,
       unlike every other routing stage, and stopped on a reset pin of
       ``u_config_cdc.u_req_sync.first_q``.
     - medium
     - The stage runs under the retry script and routes the listed cells'
       nets again in its first round.
     - Run 27, the antenna stage's second run.
   * - R28-1
     - Starting utilization at the frozen outline: the RTL mended under R21-1
       to R21-3 gives 49.5%, against 48% within 1.0.
     - medium
     - The reset state of the mirrors is selected at the read multiplexer, the
       two sides of the post-processor share one register for the drops ahead
       of a group, and the SRAM wrappers' read captures are clock-gated in place
       of a hold multiplexer on each bit. The floorplan check gives 48.7%.
     - The floorplan check of CI; ``test=core_reset``, ``test=stalls`` and
       ``make long-bench``.
   * - R28-2
     - The first repair round on the routed base sizes up two port registers
       of the register slave. They are FIRM, so the detailed placer leaves
       them where they stand, each over a ``buf_4`` beside it, and the stage
       stops on DPL-0033.
     - medium
     - ``legalize_cells`` makes a FIRM cell of its list PLACED for the
       legalization and FIRM again after it.
     - Run 29, the first repair round.
   * - R28-3
     - Repair sizes up three of track 2's backward level registers, and the
       legalization with every other cell locked carries them up to 150 um
       from the cluster of their clock gate copy: 288 ps of clock slew at tt
       on the leaf's eight registers, and 0.158 ns of core_clk skew at ff.
     - high
     - A flip-flop that a legalization would carry more than 25 um keeps its
       old size and place and is not sized again, and the other cells are
       legalized anew around it, with the check repeated after each
       legalization (three passes at most).
     - Run 29: the third layout, with one pass, read 172 ps on six pins of a
       register carried off by the second legalization. The repeated check
       has not run in a layout.
   * - R28-4
     - ECO 1's antenna stage, run again after a DRT-1231 stop, takes the
       wires off the named cell's nets before ``repair_antennas``, which gives
       them wires from the global routes. The router leaves those wires, and
       a reset net of 41 pins is open in 38 pieces at sign-off.
     - high
     - The stage takes the wires off after the first round's repair, as the
       base's repair rounds do.
     - Run 28; a scratch run of the stage's first round routed the net again.
       A full ECO 1 layout with the change has not run.
