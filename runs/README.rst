Runs
====

Each run that decided something has a record in this folder. Slack figures are
at the slow corner (ss, 1.60 V, 100 C) with 5% derates, from the flow's own
timing at the stage reached; they are estimates until sign-off extraction.

===  ==========================  ==============  ========  ========  ======  ========  =====  =========  ===========
run  change                      stage reached   WNS (ns)  TNS (ns)  hold    overflow  DRC    cells      area (um2)
===  ==========================  ==============  ========  ========  ======  ========  =====  =========  ===========
01   first synthesis, delay      detailed        +2.417    0         not     not run   not    49,154     die
     mapping, 4 tracks           placement                           run               run               2,779,474
02   area-recovering mapping     detailed        +0.510    0         not     not run   not    33,117     die
                                 placement                           run               run               2,779,474
03   clock tree, global route    global route    +0.349    0         +0.357  22,082    not    33,117     die
                                 (stopped)                           (cts)             run               2,779,474
04   level copies, 40 um         global route    +0.789    0         not     1,184     not    33,137     die
     channels                    (3 iterations)  (place)             run               run               2,915,496
05   frozen outline, units held  global route    +0.383    0         +0.371  2,001 at  not    33,253     die
     to bands, occupied flag     (3 iterations   (cts)               (cts)   3 iter.   run               2,612,920
                                 on a probe)
06   memory tops 0.6 um above    sign-off        -5.958    -365.4    -0.099  0 (63     17     36,745     die
     the routing grid, tie per   (routed GDS)    (sign-    (flow)    (sign-  iter.)    +37               2,612,920
     load, no tree rule, fill                    off)                off)
07   wire capacitance from       sign-off        +0.331    0         +0.059  0 (19     0      40,792     die
     extraction, straps clear    (make signoff)  (sign-    (sign-    (sign-  iter.)    +0                2,612,920
     of memory pins, repair on                   off)      off)      off)
     the extracted routes
08   rotated memories (R270),    global route    -0.407    not       +0.063  5,094     not    36,044     die
     four columns, rows in the   (overflow)      (cts)     read      (cts)   (67       run               2,569,414
     channels (trial)                                                        iter.)
09   memories turned in track    global route    -0.076    not       -0.048  1,950     not    35,142     die
     pairs, one band, rows in    (overflow)      (cts)     read      (cts)   (63       run               2,459,947
     the channels (trial)                                                    iter.)
10   outline at 48%, fixed port  global route    +0.050    not read  +0.052  0 (1      not    41,093     die
     and shadow registers,       (second                             (grt,   iter.)    run               2,583,784
     repair rounds reordered     repair)                             ff)
11   core_clk tree of leaves,    global route    +0.051    not read  +0.135  0 (11     not    41,048     die
     tiles and taps by band and  (second                             (grt,   iter.)    run               2,583,784
     column, padded at ss        repair)                             ff)
12   leaf tree, repair stage     sign-off        +0.363    0         +0.111  0 (11     1      41,252     die
     reroutes flip-flops beside  (make signoff)  (sign-    (sign-    (sign-  iter.)    +0                2,583,784
     changed cells                               off)      off)      off)
13   npc padding, scan-enable    sign-off        +0.106    0         +0.122  0 (12     0      41,257     die
     root at the port, second    (make signoff,  (sign-    (sign-    (sign-  iter.)    +0                2,583,784
     repair round on extracted   PASS)           off)      off)      off)
     wires
14   run 13's flow, pending and  sign-off        +0.106    0         +0.122  0 (12     0      41,257     die
     record updated              (make signoff,  (sign-    (sign-    (sign-  iter.)    +0                2,583,784
                                 PASS, no stop)  off)      off)      off)
15   ECO 1 on run 13: hold       sign-off        +0.080    0         +0.009  not read  18     41,487     die
     multiplexers on one select  (FAIL, one      (sign-    (sign-    (sign-            +218              2,583,784
     per counter, buffered       misrouted net)  off)      off)      off,
     copies for new loads                                            tt)
16   ECO 1 on run 14: patch      sign-off of     +0.099    0         +0.087  not read  0      not read   die
     nets estimated and          the first       (sign-    (sign-    (sign-            +0                2,583,784
     repaired, drivers on long   database        off)      off)      off,
     nets, one new sink a leaf,  (FAIL); repair                      ff)
     antenna stage, repair       round routed
     round on extracted wires    (13 markers)
17   ECO 2 on run 16's first     ECO stage       -1.070    not read  -0.087  not run   not    not read   die
     database: cut at the        (stopped,       (place-             (place            run               2,583,784
     arbiter, 160 patch cells    ODB-0370)       ment)               -ment)
18   run 14's build, release     sign-off        +0.106    0         +0.122  0         0      41,257     die
     bars                        (--release,     (sign-    (sign-    (sign-            +0                2,583,784
                                 PASS)           off)      off)      off)
19   ECO 1, last round on run    sign-off        +0.081    0         +0.113  not read  0      41,757     die
     16's repaired database:     (FAIL: clocks,  (sign-    (sign-    (sign-            +0                2,583,784
     cells put back, sizes, new  electrical)     off)      off)      off)
     flip-flops to gate copies,
     own diodes
20   ECO 1, stitch stage: scan   sign-off        +0.087    0         +0.114  not read  0      41,758     die
     chains again, flip-flops    (FAIL: clocks,  (sign-    (sign-    (sign-            +0                2,583,784
     to the free-running tree,   electrical)     off)      off)      off)
     ECO buffers out and back
21   mended RTL (status          sign-off        +0.453    0         +0.130  0 (11     0      42,499     die
     mirrors, decoder pace,      (FAIL:          (sign-    (sign-    (sign-  iter.)    +0                2,583,784
     21-bit drop count), flow    antenna,        off)      off)      off)
     from synthesis              electrical)
22   third repair round, own     sign-off        +0.453    0         +0.131  0 (11     0      42,505     die
     diodes where the rounds     (PASS)          (sign-    (sign-    (sign-  iter.)    +0                2,583,784
     leave an antenna net                        off)      off)      off)
23   post-processor rewritten    sign-off        -0.271    -0.271    +0.509  0         not    42,175     die
     for Icarus, from synthesis  (stopped:       (flow;    (flow)    (flow)            run               2,583,784
     closing round               setup, slew)    -0.506
                                                 after)
24   ECO 1 on run 22: patch,     ECO stage (142  +0.453    0         +0.069  not read  142    not read   die
     placement, repair, route    router          (place-   (place-   (ECO              mark-             2,583,784
     and three diode rounds      markers, 16     ment)     ment)     stage,            ers
                                 antenna nets)                       ff)
25   ECO 1 on run 22: stage      repair stage    +0.430    0         +0.119  not read  not    not read   die
     without diode rounds,       (route          (repair   (repair   (re-              read              2,583,784
     repeated guides dropped,    running)        stage,    stage)    pair
     renamed nets kept                           extract-            stage,
                                                 ed)                 ff)
26   ECO 1 on run 22: repair     padding stage   +0.438    0         +0.128  not read  12     not read   die
     stage without flip-flop     (stopped: one   (stitch   (stitch   (ff,              mark-             2,583,784
     moves, stitch stage after   antenna net)    stage,    stage)    esti-             ers
     the last round                              extract-            mate)
                                                 ed)
27   make signoff from an empty  sign-off        +0.453    0         +0.131  0         0      42,505     die
     build folder; ECO stage     (base PASS);    (sign-    (sign-    (sign-            +0                2,583,784
     keeps base cells at their   ECO 1 diode     off)      off)      off)
     size                        stage (stopped
                                 with the
                                 session)
28   ECO 1 on run 27's base,     sign-off (FAIL: +0.447    0         +0.129  not read  0      42,869     die
     from the diode stage        one open net,   (flow)    (flow)    (flow,            +0                2,583,784
                                 clock and data                      ff)
                                 slew)
29   RTL at 48.7% starting       sign-off (FAIL: +0.104    0         +0.129  0         0      41,535     die
     utilization (mirror reset   clock pin slew  (sign-    (sign-    (sign-            +0                2,583,784
     state at the read           at tt); rerun   off)      off)      off)
     multiplexer, shared drop    of the third
     count, gated captures)      layout)
===  ==========================  ==============  ========  ========  ======  ========  =====  =========  ===========

Cells are placed cells without tap, fill or decap cells (run 07: 1,189 of them
antenna diodes). For runs 06, 07, 12 to 16 and 18 to 22, DRC is the deck's count, and the
second figure the router markers that sign-off's checker found; for run 15 it is the
ECO router's own count, as for run 24. Run 18 is the base's release run on run 14's build. Run 17
stopped before routing, and its slack is the ECO stage's own placement estimate. So is run 24's,
after the ECO stage's repair. Run 25's slack is the repair stage's own, on the
extracted wires of the antenna stage's database. Run 26's slack and hold are
the stitch stage's own, and its DRC the diode stage's router markers after its
fourth round. Run 27's figures are the base's sign-off; ECO 1's stitch stage ended
with 0 router markers. Run 28's slack and hold are the flow's final report on extracted wires, and
its DRC the deck's count and the fill stage's router markers. Run 29's
figures are its third layout's sign-off.
