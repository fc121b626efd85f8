Greenlet-PRML detector block
============================

Greenlet-PRML detects and decodes the read signals of ``NUM_TRACKS`` tape tracks
(4 in the released configuration). Each track has a sliding-window max-log-MAP
detector for a 4-state generalized partial-response target, a parity
post-processor and a rate-16/17 decoder, with two SRAMs. The tracks share an
AHB-Lite register slave, the clock-domain crossings and a round-robin arbiter
that puts the user words of all tracks onto one valid/ready link.

The block is one sign-off level, ``prml``, in sky130hd. Ports and registers are
listed in the interface description. This document fixes the function
bit-exactly, so that the reference model, the RTL and the testbench agree on
every output word.

Data flow
---------

A track takes one 6-bit equalized sample per ``core_clk`` cycle while its
``sample_valid`` bit is high. Every unit of the detector advances exactly once
for each accepted sample, so a gap in ``sample_valid`` stalls the track without
loss and its clock gates close. Such an advance is called a step below.

The detector runs three recursions, each one trellis step per cycle:

* the forward recursion on the arriving samples,
* the acquisition recursion, backward over the previous window from equal
  metrics, to find the starting metrics of the backward recursion,
* the backward recursion, over the window before that.

The reliability unit combines the three sets of metrics into a hard decision
and a 6-bit reliability for every coded bit. The post-processor checks the
parity of each group of 68 coded bits and finds its least reliable bit. Both
are written to the reliability buffer, from which the decoder reads each group
back in order, corrects it, removes the substitution and queues four 16-bit user
words with their erasure flags for the arbiter.

Write side and framing
----------------------

Coded bits are numbered from 0 at the first sample after a track starts a
record. Bit ``n`` is detected from sample ``n``.

A codeword is 17 bits, ``x[0]`` to ``x[16]``. ``x[0]`` is the substitution flag
``f`` and ``x[1]`` to ``x[16]`` are the data bits ``d[15]`` down to ``d[0]``, most
significant first. The user word is

    ``u = d XOR (f ? 16'hAAAA : 16'h0000)``

The high byte of ``u`` is ``u[15:8]`` (``x[1]`` to ``x[8]``) and the low byte is
``u[7:0]`` (``x[9]`` to ``x[16]``).

Four codewords form a group of 68 bits. Group ``g`` holds bits ``68g`` to
``68g + 67``, and codeword ``c`` of the group holds group bits ``17c`` to
``17c + 16``. The write side chooses the four flags so that the group has even
parity. The mask ``16'hAAAA`` has even weight, so changing a flag always changes
the parity of its codeword. The reference model's write side sets flags 0 to 2
to whichever value gives fewer transitions between adjacent recorded bits of
the codeword (0 on a tie) and uses flag 3 for parity. The decoder depends only
on the parity rule.

Detector windows are 64 bits. Window ``w`` holds bits ``64w`` to ``64w + 63``,
and bit ``64w + i`` is at window position ``i``. Groups start at window
positions that are multiples of 4, every group spans exactly two windows, and
17 windows hold 16 groups. One window in 17 starts no group.

Channel target and branch metrics
---------------------------------

A trellis state is the pair of the two previous bits, ``s = 2 b[n-1] + b[n-2]``.
The branch that reads bit ``b[n]`` from state ``s`` has the pattern index

    ``p = 4 b[n] + 2 b[n-1] + b[n-2]``

It leaves state ``p mod 4`` and enters state ``p >> 1``. Each pattern has a
programmable ideal level ``L[p]``, a 6-bit two's complement number. The branch
metric of sample ``y`` is

    ``gamma[p] = min(63, floor((y - L[p])^2 / 4))``

It is an unsigned 6-bit distance. A smaller metric means a likelier branch,
and every recursion keeps the smaller candidate. The levels after reset are
those of the target ``[1, 2, 1]`` scaled by 6 (-24, -12, 0, 12, -12, 0, 12, 24 for
``p`` from 0 to 7). The MTR limit of the code is not used to prune the trellis.

Recursions
----------

Forward, with ``alpha[0][s] = 0`` for every state at bit 0 of a record::

    alpha[n+1][t] = min( alpha[n][(2t) mod 4]     + gamma[n][2t],
                         alpha[n][(2t + 1) mod 4] + gamma[n][2t + 1] )

Backward, over window ``w`` from position 63 down to 0::

    beta[n][s] = min( gamma[n][s] + beta[n+1][s >> 1],
                      gamma[n][s + 4] + beta[n+1][(s + 4) >> 1] )

The acquisition recursion uses the backward equation over window ``w + 1``,
starting from ``beta = 0`` in every state at bit ``64(w + 2)``. The metrics it
reaches at bit ``64(w + 1)`` are the starting metrics of the backward recursion
over window ``w``.

State metrics are 9-bit unsigned numbers in modulo-512 arithmetic in all three
recursions. Candidate ``a`` is taken as smaller than ``b`` when bit 8 of
``(a - b) mod 512`` is set, and on equality either candidate gives the same
value. The spread of the metrics of one step is at most two branch metrics
(126), and two candidates can differ by at most 126 + 63 = 189, which is below
256, so the modulo compare always agrees with the exact one. An 8-bit compare
would not: candidates 141 apart read as 115 apart with the wrong sign.

Reliability and decision
------------------------

The metric store keeps, for every bit, the forward metric differences
``A[s] = alpha[n][s] - alpha[n][0]`` for ``s`` from 1 to 3 (8-bit two's
complement, exact because the spread is at most 126) and the sample ``y[n]``.
With ``A[0] = 0`` and ``B[t] = beta[n+1][t] - beta[n+1][0]`` (signed, exact for
the same reason), the reliability unit forms for each pattern::

    S[p] = A[p mod 4] + gamma[n][p] + B[p >> 1]

and the two minima ``M0 = min(S[0..3])`` and ``M1 = min(S[4..7])``. The hard
decision is 1 when ``M1 < M0`` and 0 otherwise. The reliability is
``min(63, |M1 - M0|)``. ``S`` lies between -384 and 445, so 10-bit signed
arithmetic is exact.

Post-processing and decoding
----------------------------

For each group the post-processor computes the parity of the 68 decisions and
the least reliable bit. On equal reliabilities the bit with the lower group
position is taken. A group whose parity is odd has failed. The decoder then
flips the decision of the least reliable bit, which makes the parity even, and
the group counts as corrected. A partial last group of a record is never
flipped, in every revision (see Starting, disabling and draining a track). Counting is per group: failed groups and
corrected groups (equal in this revision), and dropped groups.

After the flip each codeword gives its user word as above. Each byte of the
user word is flagged as an erasure when the smallest reliability among its
eight data bits and the codeword's flag bit ``x[0]`` is below the erasure
threshold, or when its group stayed failed. The flag bit is counted in both
bytes because an unreliable flag corrupts both bytes when the substitution is
undone. Reliabilities are those of the detector, before the flip. A threshold
of 0 flags no byte for reliability.

Sliding-window schedule
-----------------------

Time in a track is counted in steps, one for each accepted sample, and the
slot of window ``w`` is the 64 steps in which the samples of window ``w``
arrive. In the slot of window ``w + 2``:

* the forward recursion processes window ``w + 2`` through a short delay line
  and writes one metric store word for each bit,
* the acquisition recursion runs backward over window ``w + 1``, with samples
  from the sample store,
* the backward recursion runs over window ``w - 1`` (it started one slot after
  the acquisition over window ``w``), reading the metric store in reverse, and
  the reliability unit follows it.

So window ``w`` is written in slot ``w`` and read back in slot ``w + 3``.

The metric store word of bit ``n = 64w + i`` is at address
``64 (w mod 4) + i``, with the difference ``A[1]`` in bits 7:0, ``A[2]`` in
15:8, ``A[3]`` in 23:16 and the sample in 29:24. Bits 31:30 are written as 0.
The store holds four windows, which is exactly what the schedule keeps in
flight. The write of window ``w + 4`` reuses the addresses that the backward
recursion read for window ``w``, in the opposite order, so the forward delay
line is at least as long as the delay from sample arrival to the backward
read. Every write then comes at least one step after the read of its address,
and neither port pair ever sees a read and a write of one address in one cycle.

The sample store is 64 entries of 6 bits. For the sample at window position
``i`` it reads and rewrites the entry at ``i`` in even windows and at
``63 - i`` in odd windows. The value read is the sample of the previous window
at position ``63 - i``, which is the order the acquisition recursion needs.

The reliabilities of window ``w`` therefore arrive in reverse position order in
slot ``w + 3``. A group that starts at position ``p`` of window ``v`` is
complete when position 0 of window ``v + 1`` has been produced, at the end of
slot ``v + 4``. At most three groups are open at a time.

Reliability buffer
------------------

The reliability buffer holds 14 group slots of 18 words. Word ``j`` (0 to 16)
of a slot holds group bits ``4j`` to ``4j + 3``, one byte each in bits
``8k + 7`` to ``8k`` for bit ``4j + k``. A byte holds the decision in bit 7
and the reliability in bits 5:0, with bit 6 at 0. Word boundaries fall on
window positions that are multiples of 4, so each data word is complete after
four steps and one data word is written every four steps. Word 17 is the
result word, written one step after the group's last data word.

=========  =====================================================================
bits       result word field
=========  =====================================================================
0          group failed (odd parity)
7:1        group position of the least reliable bit (0 to 67)
13:8       bits 20:15 of the number of dropped groups just before this group
15:14      number of codewords to deliver, minus 1 (3 unless partial)
16         partial last group of a record
31:17      bits 14:0 of that number
=========  =====================================================================

Kept groups take the slots in circular order. A group is opened when its
first bit is produced. If all 14 slots are then held, the group is dropped
whole: none of its words are written, the track's dropped count rises, and its
overflow status is set. A slot is held from the end of the cycle in which its
group opens until the end of the cycle in which the decoder issues the read of
the group's word 16. A group that opens in that same cycle while all 14 slots
are held is dropped. Dropped groups are delivered as four placeholder
words each (data 0, both erasure flags set) in their original position, so
the formatter can count words across an overflow. A dropped partial last group
is delivered as one placeholder for each codeword that holds a received bit. The count of dropped groups
before each kept group is stored in its result word, and dropped groups at the
end of a record are delivered when the track drains. The count has 21 bits, so
a run of up to 2,097,151 dropped groups (about 1.68 s at a sample per cycle)
keeps every later word in its place, before a kept group and at the end of a
record alike. A longer run stops the count at 2,097,151, and the later words of
the record then arrive four words early for each group beyond it.

The decoder takes each group in this order: data words 0 to 4, the result,
then data words 5 to 16. It issues at most one read per cycle and never reads a
word before it has been written. Word 0 waits until words 0 to 4 are written,
which for a group that starts at window position 44 or below is when word 0 is
written, and otherwise when the group's last data word is written, which
completes the group. When the decoder is waiting for
the result in the cycle in which the post-processor writes the result word, it
takes the result directly from the post-processor, so that the first codeword
of a group that starts at position 0 leaves within the latency bound.
Otherwise it reads word 17 after word 4. A group that starts at position 48 or
above always has its word 17 read.

The decoder holds up to two assembled codewords that wait to leave. The last
word of a codeword (words 4, 8, 12 and 16) is therefore issued only while at
most one earlier codeword has not left the decoder. The result of a group is
taken, directly or by the read of word 17, only after the last codeword of the
group before has left, because one register holds the result. A codeword
leaves in the first cycle in which its last word has come back from the buffer
(5 cycles after that word's read is issued), the result is known, the
placeholders ahead of it have been queued and its output queue has room. All
17 data words of a partial last group are read, and its codewords that hold
only padding are discarded. With room in the output queue and no placeholders,
the schedule counted from the cycle ``r`` in which the post-processor writes
the result word is:

=============================================  ======================  ======================
event                                          result taken directly   word 17 read
=============================================  ======================  ======================
codewords 0, 1, 2 and 3 written to the queue   ``r`` + 1, 9, 13, 17    ``r`` + 10, 14, 18, 22
read of word 16 issued                         ``r`` + 12              ``r`` + 17
=============================================  ======================  ======================

A full output queue delays these cycles, and the decoder then reads word 17 of
groups whose result it did not wait for. A track with a backlog and room in its
output queue issues a read in every cycle, so it delivers a group (17 data
words and the result) every 18 cycles.

Output queue, arbiter and link
------------------------------

Each track has an output queue of four user words. The arbiter grants one word
per cycle to the link stage, round robin: the track that is granted is the
first track with a word, counting upward from the track after the last one
granted. A core reset sets the last-grant pointer to track ``NUM_TRACKS`` - 1,
so the first search starts at track 0, and the pointer moves only when the link
stage takes the granted word. The link stage is a two-entry skid buffer whose
output register drives ``link_valid``, ``link_data``, ``link_erasure`` and
``link_track``. A word is transferred at a rising edge of ``core_clk`` at which
``link_valid`` and ``link_ready`` are both high. ``link_ready`` reaches only the
enables of the skid buffer's registers.

The link stage is ready, and the arbiter grants, in every cycle in which the
skid entry is empty. The entry fills at an edge at which ``link_valid`` is
high, ``link_ready`` is low and a word is granted, and it empties at the next
edge at which ``link_ready`` is high. No grant is made from the edge at which
the entry fills until that edge.

The words of one track leave in codeword order. The order between tracks is
only that of the round robin.

Starting, disabling and draining a track
----------------------------------------

A track is in one of four states, which the register ``TRACK_STATUS`` shows as
armed and idle bits.

========  ======================================================================
state     behaviour
========  ======================================================================
idle      ignores samples and copies the levels and the threshold from the
          configuration shadow in every cycle
armed     enabled and waiting for the first valid sample, which becomes bit 0
          of the record; counts were cleared on entry
running   detects, one step for each valid sample
draining  disabled with received bits still in the track (see below)
========  ======================================================================

The armed bit reads 1 in the armed state alone, and the idle bit in the idle
state alone, so a running or draining track reads 0 in both bits.

A track leaves idle for armed when its enable is 1, and goes back to idle from
armed when the enable is 0. A track that is armed or running keeps the levels
and threshold it took when it left idle. When the enable falls in the running
state, the track drains: it ignores ``sample_valid`` and steps once per cycle
on padding samples of value 0 until the result word of the group that holds
the last received bit has been written. Groups that start after the last
received bit are not opened. The words that hold received bits are then
delivered, including placeholders for trailing dropped groups, and the track
becomes idle once its buffer and output queue are empty. The decoder still
reads the codewords that hold only padding after the last word has left, so a
draining track becomes idle at the latest at the 16th ``core_clk`` edge after
the edge that transfers its last word with ``link_ready`` high. The bound
comes from a partial last group with one codeword to deliver whose result is
taken directly: its codeword leaves at ``r`` + 1, the link transfers it at the
edge ending ``r`` + 3, and the read of word 16 at ``r`` + 12 lets the track
become idle at the edge ending ``r`` + 19. The codewords of a
partial last group carry both erasure flags and are not counted as failed or
corrected, and the codewords that hold only padding are not delivered. An
enable that arrives during the drain waits until the track is idle. Software
starts the next record only after it has seen the armed bit set.

Configuration crossing and pending disable
------------------------------------------

Software writes the registers in the ``hclk`` domain. Whenever a configuration
register has been written, the ``hclk`` side copies the levels, the threshold
and the enables into a held copy and raises a request. The ``core_clk`` side
synchronizes the request through two flip-flops, loads all shadow registers
from the held copy in one cycle and raises its acknowledge. The ``hclk`` side
synchronizes the acknowledge, lowers the request, and the ``core_clk`` side
lowers its acknowledge. The held copy does not change while the request is up
or the acknowledge is still seen high. A write during a transfer is taken by
the next transfer. The held copy of a transfer that starts from rest is taken
at the ``hclk`` edge after the data phase of the write, so a second
configuration write in the next cycle, whose data phase ends at that edge, is
also taken by the next transfer. A round trip takes about 5 ``hclk`` and 5
``core_clk`` cycles.

TRACK_STATUS bit 16 is read from the ``hclk`` side and is not a mirror. It is
the OR of a pending-write flag, the request and the synchronized acknowledge.
It becomes 1 at the ``hclk`` edge that ends the data phase of a configuration
write, or at which the ``hclk`` side sees a core reset, and it falls only when
a transfer taken after that edge has completed and the acknowledge is seen low.
A read in the cycle after a configuration write therefore returns 1, and a
read that returns 0 shows that every configuration write completed before it
has been loaded into the shadow registers.

Writing 0 to a track's enable bit sets its pending-disable bit. The enable
sent in the next transfer is forced to 0, and the bit is cleared when that
transfer completes. The core therefore sees every disable, even when software
enables the track again in the next cycle.

The counts, the armed and idle bits and the overflow events cross the other
way by the same four-phase scheme into mirror registers, one transfer after
another, so an AHB read never waits for the core. Every field of one mirror
comes from one transfer, so a count read while it is counting is a value it
really had. A mirror is at most about 1 us old.

The ``hclk`` side also synchronizes the core's reset state from a flip-flop
that the core reset clears. A stale flag is set while that side sees the core
in reset and is cleared by the first completed transfer after it. While the
flag is set, the read multiplexer gives the core's own reset state (armed bits
0, idle bits 1, counts 0) in place of the mirrors. The core's request falls
with the reset, so a transfer that began before the reset loads by the third
``hclk`` edge of the reset. The core is seen out of reset only after the
minimum reset length, so the transfer that clears the flag carries values from
after the reset.

Counts are 16 bits, saturate at 65535, and are cleared when the track leaves
idle and by a core reset.

Resets
------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``core_clk``. With ``test_mode`` at 1 the synchronizer is
bypassed. ``hresetn`` acts directly in the ``hclk`` domain. AHB releases it
synchronously to ``hclk``, so it is timed as a synchronous input with recovery
and removal checks, and a transfer in the first cycle after its release is
taken.

A core reset alone empties every track, buffer, queue and the link stage
(``link_valid`` is low during the reset and the two cycles after it), ignores
samples, and clears the counts. The ``hclk`` side acts at the start of the
reset, on a synchronized copy of the core's reset state. At the third ``hclk``
edge after ``core_rst_n`` falls, while the core may still be in reset, it
clears every enable bit, sets IRQ_STATUS bit 8 and starts a configuration
transfer, which the core loads once its reset has ended. A write to ENABLE at
that edge is lost. An ENABLE written after that edge, during the reset or
later, arms its tracks once the core has loaded it. A transfer whose held copy
was taken at or before that edge, such as one in flight when the reset began,
reaches the core with every enable at 0. A track therefore starts again only
when software enables it at a record boundary, and never frames a record on an
arbitrary sample.

From the fourth ``hclk`` edge after ``core_rst_n`` falls at the latest,
TRACK_STATUS reads every track idle and not armed, and every count reads 0.
These values hold until the first status transfer after the reset, which
completes about 5 ``core_clk`` and 4 ``hclk`` cycles after ``core_rst_n``
rises. A read before that fourth edge can return the values of the last
transfer before the reset. An armed bit therefore reads 1 only once the track
has been armed after the reset.

An ``hclk`` reset alone returns every register to its default, which disables
every track (they drain), clears the interrupt status and mirrors, and sends
the default configuration once the handshake has returned to rest. The
acknowledge synchronizer of the ``hclk`` side resets to the busy state, so a
new transfer waits until the core side has lowered its acknowledge. The
pending-write flag resets to 1, so TRACK_STATUS bit 16 reads 1 from the reset
until the default configuration has been loaded. The held copy has no reset.
When ``hresetn`` cuts a transfer short, the core loads that transfer's held
copy whole or not at all, depending on whether its synchronizer saw the
request, and then the default configuration.

Both handshakes are four-phase with level signals, so each returns to rest
after a reset of either side without a lost or doubled transfer. The enables
that a transfer carries across a core reset are forced to 0 as described
above.

==============  =============================================================
reset           minimum assertion
==============  =============================================================
``core_rst_n``  4 ``hclk`` cycles and 4 ``core_clk`` cycles (80 ns in
                function), so that the ``hclk`` side samples it twice
``hresetn``     2 ``hclk`` cycles (40 ns)
both together   the longer of the two; resets that overlap in time, in either
                order, give the reset state of both domains and no core-reset
                interrupt
==============  =============================================================

Interrupt
---------

``IRQ_STATUS`` holds one overflow bit per track, set when the track's dropped
count rises, and a core-reset bit. Each bit is cleared by writing 1.
``irq`` is the registered OR of the status bits that ``IRQ_ENABLE`` enables.

Latency and throughput
----------------------

Latency is counted in ``core_clk`` cycles from the rising edge that accepts a
sample to the rising edge that transfers the user word holding its bit on the
link. Its bound is 340 cycles, with a sample every cycle on every track and
``link_ready`` always high.

=====================================================  =======
budget item                                            cycles
=====================================================  =======
group starting at window position 0, bit 1 to bit 64   318
  (window ``v + 1`` position 0 is produced at the end
  of slot ``v + 4``)
sample pin to the reliability of that bit              at most 8
reliability to result and first codeword queued        at most 6
round-robin wait behind three tracks                   3
queue, link stage and transfer                         at most 3
total                                                  at most 338
=====================================================  =======

The bit at position 0 is the flag ``x[0]`` and carries no user bit, so the
first user bit of a group is bit 1. A group that starts later in a window
finishes sooner after its first bit, by 4 cycles for each position.

Throughput is 16 user bits for every 17 samples. Over any whole number of
1,088-cycle periods in steady state (17 windows, 16 groups, 64 user words) a
track delivers 1,024 user bits, which is 941 user bits per 1,000 cycles when
rounded down. The testbench reports the figure for the slowest track over at
least 16 periods, and the largest latency of any user bit, from the sustained
workload.

Link stall tolerance
--------------------

With every track at a sample per cycle, the link may hold ``link_ready`` low
for at least 700 consecutive cycles without a dropped group. The buffer's 11
free slots hold 748 cycles of one track's output, and the output queue and
link stage hold more. A longer stall drops whole groups as described above.
After a stall, 350 cycles with ``link_ready`` high are enough for the backlog
to leave, and the full tolerance holds again for the next stall. The link
alone needs about 220 of those cycles, with every track at full rate.

Clocks and modes
----------------

==========  ============  =========================================
clock       period        uncertainty (setup, hold)
==========  ============  =========================================
core_clk    11.764 ns     0.35 ns, 0.05 ns
hclk        20.0 ns       0.6 ns, 0.05 ns
==========  ============  =========================================

The clocks are asynchronous. In the shift mode (``test_mode`` and ``scan_en``
at 1) both clock ports carry the 20 MHz shift clock. There are eight scan
chains, all flip-flops of the ``hclk`` domain in one and those of the
``core_clk`` domain in seven of balanced length, so no chain crosses a clock.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper with
``scan_en`` on the test enable. The SRAM chip selects are held inactive while
``scan_en`` is 1.

Setup is closed at ss, 1.60 V, 100 C with 5% on-chip variation, and hold at ss
and ff. The SRAM has a typical view only. Its slow and fast views are scaled
from it by the delay ratios of comparable kit cells between the corners (2.46
for the slow corner, the largest ratio found, and 0.53 for the fast one, the
smallest), and the macro's instances are derated by a further 10% as model
margin. Every timing figure that rests on these views is an estimate.

Port budgets count from the mean clock arrival at the registers.

============================  =======================  ======================
ports                         budget                   driver, load
============================  =======================  ======================
sample_data, sample_valid     4.7 ns input             buf_2
link_*                        5.9 ns input and output  buf_4, 40 fF
ahb_*, irq                    9.0 ns input and output  buf_4, 20 fF
============================  =======================  ======================

Every port is registered next to its pin, with the AHB data phase as the
exception. The slave has no wait states, so write data is stored at the end of
the data phase and read data comes from a multiplexer on the registered
address, which leaves about 10.4 ns of path at 20 ns.

The ports that the specification leaves to the block have budgets of the
block's own. ``hresetn`` has 9.0 ns input delay on ``hclk``, as the AHB inputs,
because the fabric releases it on an ``hclk`` edge. ``scan_in`` and
``scan_out`` have 40% of their chain's clock period in both modes (20 ns in
shift), because the tester's chain drivers sit at the south edge next to the
pins. ``test_mode`` and ``scan_en`` are constant in each mode. ``core_rst_n``
is asynchronous and is bounded to one ``core_clk`` period into the reset
synchronizer.

Clock tree
~~~~~~~~~~

Every register of a clock is the same number of cells from its port. The
``core_clk`` tree starts at a root buffer beside the port, which feeds a node
at the middle channel in the south and middle bands. The south node feeds two
half nodes, at the channels between columns 0 and 1 and between columns 2 and
3. The middle node feeds four half nodes at the same two channels, two for the
middle band and two that drive straight up the channels into the north band,
so no trunk wire runs along the crowded north band and trunk wires cross the
memory rows only in the channels. Each half node feeds the taps of its two
columns, each tap up to eight tiles and each tile up to 16 leaves. Trunk
nodes, taps and tiles are ``clkbuf_16``.

A leaf drives registers directly. Each clock gate is copied until every copy
drives one cluster of at most 8 registers within 60 um of half perimeter, and
the copies share the gate's enable, which has a full cycle. Registers without a
gate are clustered by 12 within 80 um behind a ``clkbuf_8``. Each memory clock
pin has a ``clkbuf_8`` leaf of its own in the first row outside the macro
edge. Leaves, tiles and taps are grouped by band and column, so no leaf or
tile net crosses a memory row or a channel. The ``hclk`` tree has the same
leaves and tiles below a root buffer beside its port.

A ``core_clk`` register is thus six cells from the port (root, band node, half node, tap,
tile and leaf) before padding. The tree is balanced at the slow corner with the
calibrated wire estimate. The latest register of the first pass sets the
target. Early taps are padded first, then early tiles, then early leaves,
each by the latest register below it, with ``clkbuf_2`` cells ahead of its
input. Taps and tiles take whole pads of 0.2 ns only, and the leaves the
rest. The pads are clock buffers, so their delay scales between corners like
that of the rest of the tree, and a branch balanced at ss stays balanced at tt
and ff. A memory pin is balanced to the registers around it like any other
leaf.

The budgets below hold at every corner on the extracted wires. Skew is the
spread of the late rising arrival over every clock pin of the clock
(registers and memories), and insertion delay is the mean arrival at the
registers, from the clock port.

==========  =======  ===========  ==========================
clock       corner   skew         mean insertion delay
==========  =======  ===========  ==========================
core_clk    ss       0.50 ns      3.50 ns
core_clk    tt       0.28 ns      1.96 ns
core_clk    ff       0.15 ns      1.33 ns
hclk        ss       0.80 ns      6.00 ns
hclk        tt       0.45 ns      3.36 ns
hclk        ff       0.15 ns      2.28 ns
==========  =======  ===========  ==========================

The skew at ss is about 4% of the period (0.50 ns of 11.764 ns for
``core_clk``, 0.80 ns of 20 ns for ``hclk``). It is the setup slack that the
tree may take from a path between two registers, and it keeps every port
register within the sign-off offset of 0.5 ns from the mean arrival. The mean
insertion delay at ss is at most 30% of the period, because the port budgets
count from the mean arrival and the chip balances its own tree to it. The tt
and ff figures scale the ss ones by the delay ratio of ``clkbuf_16`` between
the corners, 0.56 and 0.38, which is also the ratio of the tree of run 07. At
ff, where hold is closed, the skew is held to 0.15 ns, the hold margin that
repair after the tree keeps, in place of the scaled 0.19 ns. The figures are
set in ``flow/clock_budget.tcl``, and the clock report fails above them.

Sizes and margins
-----------------

==================================  ============================================
quantity                            derivation
==================================  ============================================
state metric width                  9 bits, since candidates differ by at most
                                    189 and a modulo compare needs less than 256
metric difference width             8 bits signed, spread at most 126
reliability sum width               10 bits signed, range -384 to 445
metric store                        4 windows of 64 words, 256 words, exactly the
                                    schedule's windows in flight
reliability buffer                  14 slots of 18 words, 252 of 256 words
slots in progress                   at most 3, so 11 slots (748 cycles of one
                                    track's output) are slack for link stalls
link stall tolerance                700 cycles guaranteed
latency                             at most 338 cycles by the budget above,
                                    bound 340
sample store                        64 entries of 6 bits, one window
output queue                        4 words per track, one group
==================================  ============================================

Floorplan
---------

The outline is long east-west. The eight SRAMs form two rows of four, one
column per track, mirrored about the x axis (MX). Port 0, which writes, is
then on the north edge of each macro and port 1, which reads, on its south
edge, so data flows from north to south in every column. From north to south
the core holds these bands:

=======================  ==================================================
band                     contents
=======================  ==================================================
north band               sample pipelines, forward branch metrics and ACS
                         of each track under its column; AHB slave and
                         registers near the middle of the north edge
metric store row         four metric stores
middle band              sample store, acquisition and backward recursions,
                         reliability unit, post-processor, decoder and
                         output queue of each track; arbiter and link
                         stage at the east end; shadow registers of the
                         configuration crossing below the central channel
reliability buffer row   four reliability buffers
south band               read data captures of the reliability buffers,
                         core reset synchronizer
=======================  ==================================================

The columns are one macro width plus a 40 um channel apart, and the outer
columns keep a channel of the same width to the core edge. The channels hold
no rows. Every net between two bands passes through them, because the macros
obstruct met1 to met4 over their whole area, and a 40 um channel holds about
80 vertical routes after the global router's adjustments. Each macro's top
edge lies 0.6 um above a multiple of the global router's 6.9 um grid. The
router closes the vertical edge out of any grid cell that holds a macro
obstruction rectangle wholly inside it, and the mirrored macro's met4
obstruction has small rectangles between its pins along the top edge: from
0.1 to 0.7 um above the grid none of them lies wholly inside the cell that the
edge crosses, where at 0.8 um ten do and at 2.1 um 77, which cut the first
cell rows above each macro off from vertical routes. From 0.5 um the metric
store's bottom edge also clears the middle band's last row. The macros sit
flush with their band edges so that no row narrower than 14 um is left beside
one. Samples run east along the north and middle bands and user words east
along the middle band, both as narrow registered buses. The reliability
buffers' read data (32 bits a track) are the one wide bus through the
channels of the buffer row, because the decoders sit north of the row with
the post-processors, whose result and sequence signals to the decoder are
several times wider. The wide metric and
reliability wiring stays inside its column.

Each port register (a flip-flop that an input port reaches, or that reaches
an output port, through buffers only) is placed on the free site nearest its
pin and fixed before global placement. None may lie more than 50 um from its
pin, centre to centre, and the floorplan check measures every one. The shadow
registers of the configuration crossing are fixed the same way in the middle
band, below the central channel. Their 48 level bits go to a forward copy in
each track's north band and a backward copy in its middle band, and from there
neither copy's bus runs along the crowded north band.

Starting utilization is the standard-cell area over the area of the rows
actually created, with tap cells counted as cells, and with 500 cells of the
netlist's mean area added for the two ECOs. The outline is fixed at RTL freeze
at 48% of that measure.

The RTL is frozen at the netlist below. Any later RTL change needs a reason
from a report, the review table or a failing test. The outline follows from
the frozen netlist:

==============================  ================================================
quantity                        derivation
==============================  ================================================
core width                      four columns of 479.78 um and five channels of
                                40 um, 2,119.22 um on the site grid
cell area of the netlist        374,319 um2 (31,495 cells, each of the 7,392
                                flip-flops at its scan twin's area)
tap cells                       14,165 um2, one each 14 um of row
ECO reserve                     500 cells of the mean 11.89 um2, 5,943 um2
rows at 48%                     394,427 / 0.48 = 821,700 um2
band height                     821,700 / 2,119.22 = 387.7 um of rows, shared
                                by the bands' cell areas, the south band kept
                                at 7 rows for its pins and captures
bands as built                  north 99.10, middle 271.80 and south 20.02 um,
                                each macro row aligned to the 6.9 um grid and
                                the north band one 6.9 um routing row taller
                                than its share
rows                            142, 818,528 um2
core height                     two macro rows of 397.5 um and the bands,
                                1,185.92 um
core                            2,119.22 by 1,185.92 um, 2,513,221 um2
die                             10 um margin on each side, 2,139.46 by
                                1,207.68 um, 2,583,784 um2
starting utilization            48.2% at RTL freeze, 48.7% with the present
                                RTL (floorplan check)
==============================  ================================================

An earlier outline (2,139.46 by 1,221.28 um) was derived from the cell area of
the globally placed database, which also holds the buffers and sizes that
timing-driven placement keeps, and started at 46.6% by this measure. Its middle
band was 13.8 um taller.

The outline is 1.77 to 1, not about 1.5 to 1. The four macro columns fix the
width, and at that width a 1.5 to 1 core with row-free channels would hold
about 1,300,000 um2 of rows, which is 31% utilization. Two outlines near
1.5 to 1 at 48% with rows in the channels were built to global routing from
the frozen netlist. With the macros rotated in four columns (1.57 to 1), the
routes between the two data edges of each metric store, 397.5 um apart,
crossed or went around the store and left 5,094 overflow. With the macros
turned in two rows at the core's north and south edges and one band between
them (1.525 to 1), the centre channel was over capacity and 1,950 overflow
remained. Neither was adopted, so the outline keeps its columns, and the
aspect ratio is a missed target.

The bands' shares come from the cell area of the units placed in them. The
reliability buffer read captures and the core reset synchronizer are held in
the south band, and every other cell is kept out of it. The bands run out of
horizontal tracks (met1 and met3) before vertical ones, and the north band
first, because the register slave and the crossings sit in its middle and
every configuration and status bus runs along it. It is therefore one global
routing row taller than its share, at the middle band's expense.

Placement and routing
---------------------

A few cell pairs break the npc spacing rule (npc.2, 0.27 um) when they abut,
because their npc shapes step back from the shared edge by less than the
spacing. ``scripts/npc_padding.py`` abuts every pair of library cells and
checks the merged shapes. It finds 16 such pairs, which three paddings of one
site cover: ``and2_0`` on its left, and ``a21boi_0`` and ``conb_1`` on their
right. Every legalization applies them (``flow/npc_padding.tcl``).

``scan_en`` is constant under case analysis in both modes, so repair never
buffers it. Its tree is built by script after the clock tree: ``buf_8`` cells
for groups of 32 loads in 120 um tiles, then ``buf_16`` cells for groups of
four in tiles twice as wide at each level, and of two once a tile is 1,920 um
wide. A root buffer beside the port drives the top level.

Repair after detailed routing runs twice, each time on the extracted wires of
the routes before it. Its new nets are estimated from placement, and the
router takes those that cross a memory row through a channel, so some came out
longer than estimated and over the limit in run 12. The second round sees them
extracted. Nets that repair leaves over the slew limit, because its own
estimate of their wires finds them within it, are mended directly. A weaker
buffer that drives one becomes ``buf_16``, the loads over the limit on a
``buf_16`` net get a ``buf_16`` at their centre, and any other driver gets a
``buf_16`` beside it. Each round legalizes only new and changed cells, routes
their nets again, and ends with up to three antenna rounds.

Power
-----

Signals use met1 to met4. The chip owns met5, so the block's grid stops at
met4. It has met1 rails and vertical met4 strap pairs, which are the block's
supply pins. Each band's grid is an island, because met4 cannot cross the
macro rows. The SRAM supply rings (met3 horizontal, met4 vertical at the macro
edges) are joined from the band grids without met5, through openings in the
macros' met4 obstruction over their met3 rails. The integration notes give the
positions at which the chip's met5 straps must cross the block.

A strap that ends at a macro's pin edge within 1 um of a signal pin leaves
the router no room to leave that pin on met4. Such a strap ends two rows
short of the edge, at its next rail of the same net, and the rail it leaves
is fed by the straps beside it.

Test
----

Every flip-flop is replaced by its scan version after synthesis, and eight
chains are stitched by placement: chain 0 holds the ``hclk`` domain and chains
1 to 7 the ``core_clk`` domain, balanced in length. No chain ends on a
synchronizer's first stage. Clock gates gate each track's detector when its
sample is not valid, the sample store by rows, the shadow, held and mirror
registers, and the output queues.

ECO revisions
-------------

Two functional changes are made on the routed database of the base revision.
ECO 1 adds a ceiling on the reliability of the bit that parity correction may
flip, and ECO 2 lets the arbiter serve first the tracks whose reliability
buffer holds many words. The revisions are ``base``, ``eco1`` (ECO 1 on the
base) and ``eco2`` (ECO 2 on ``eco1``), and ``eco2`` is the delivered ECO
revision. Both registers sit at addresses that read as 0 and ignore writes in
the base revision.

As long as FLIP_CEILING and ARB_THRESHOLD are not written, both revisions
behave exactly as the base, in every output word, cycle and count. Only two
reads differ: 0x008 reads 0x3F in both revisions, and 0x00C reads 0xFF in
``eco2``. A write to FLIP_CEILING, or to ARB_THRESHOLD in ``eco2``, starts a
configuration transfer even when it writes the reset value, so a configuration
write that follows it within a round trip reaches the core one transfer later
than in the base. In ``eco1`` the address 0x00C reads 0, and a write to it is
ignored and starts no transfer.

=============  ==============  ========  =====  ==================
offset         name            bits      reset  revisions
=============  ==============  ========  =====  ==================
0x008          FLIP_CEILING    [5:0]     63     ``eco1``, ``eco2``
0x00C          ARB_THRESHOLD   [7:0]     255    ``eco2``
=============  ==============  ========  =====  ==================

Flip ceiling (ECO 1)
~~~~~~~~~~~~~~~~~~~~

Each track holds a copy ``C`` of FLIP_CEILING. Reliabilities are unsigned
6-bit numbers. A failed group is corrected only when the reliability of its
least reliable bit (the bit chosen as in the base revision, the lower group
position on a tie) is less than or equal to ``C``. When that reliability is
greater than ``C``, no bit of the group is flipped and the group stays
failed:

* it is counted in FAILED and not in CORRECTED,
* its user words are formed from the decisions as detected, with the
  substitution undone as usual,
* both erasure flags of each of its four user words are set, whatever the
  reliabilities of the bytes.

A group with even parity and the partial last group of a record are treated as
in the base revision. With ``C`` at 63 no reliability exceeds the ceiling, so
FAILED and CORRECTED stay equal.

The post-processor compares the closing group's least reliability with ``C``
when it forms the result word, and records the outcome in bit 16, which in the
ECO revisions means that the group is not corrected and every byte of it is
erased.

=========  =====================================================================
bits       result word field in the ECO revisions
=========  =====================================================================
0          group failed (odd parity), unchanged
16         uncorrected: the partial last group of a record, or a failed group
           whose least reliability is greater than ``C``
=========  =====================================================================

The decoder is unchanged. It flips the least reliable bit when bit 0 is 1 and
bit 16 is 0, and sets both erasure flags of every codeword of the group when
bit 16 is 1. The bit travels with the rest of the result, also when the
decoder takes the result directly from the post-processor, so codeword 0 of an
uncorrected group is erased and leaves in the same cycle as in the base. FAILED
counts the result words with bit 0 set except those of partial last groups,
which it tells apart by the track's partial-group signal and not by bit 16.
CORRECTED counts the result words with bit 0 set and bit 16 clear. Both counts
rise at the end of the cycle in which the post-processor writes the result
word, and the mirrors take both from one status transfer.

FLIP_CEILING follows the rule for the levels and the erasure threshold. A
write starts a configuration transfer, which carries the ceiling in the held
copy and loads it into a shadow register with the rest. Each track copies the
shadow in every cycle in which it is idle and keeps its copy while it is armed,
running or draining. A record is therefore corrected with the ceiling that the
shadow held in the track's last idle cycle, which includes a ceiling carried by
the same transfer as the track's enable. A write never changes the correction
of a record in progress, and it has reached every idle track once TRACK_STATUS
bit 16 reads 0.

A core reset sets the ceiling shadow to 63. The track copies have no reset of
their own, but every track is idle during a core reset and copies the shadow at
each ``core_clk`` edge, so the copies hold 63 from the first edge of the reset.
The ``hclk`` side then sends the register's value again, as it does for the
other configuration registers.

The change is a 6-bit register in the register slave, 6 bits in the held copy
and in the shadow registers, and in each track a 6-bit copy beside the
threshold copy on its clock gate, a 6-bit compare and one gate on bit 16 in the
post-processor, and a corrected pulse in place of the failed pulse at the
increment of the CORRECTED count. Its synthesis figures are given below with
those of ECO 2.

Arbiter threshold (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 compares the number of words in each track's reliability buffer with
ARB_THRESHOLD (``T`` below). Each track counts them (``W``), keeping
``255 - W`` in an 8-bit register, and ``W`` follows the buffer's two ports:

* ``W`` rises by one at the end of each cycle in which the post-processor
  writes a data word or a result word to the buffer, except a result word that
  the decoder takes directly from the post-processor in that cycle.
* ``W`` falls by one at the end of each cycle in which the read port reads a
  word, which is the cycle after the decoder issues the read.
* In a cycle with both a counted write and a read, ``W`` does not change.

Every data word of a kept group is read once. A result word is either read
once, after data word 4, or taken directly in the cycle of its write and then
never read, so ``W`` is the number of words that the buffer holds for the
decoder. It is 0 whenever the buffer is empty and at most 252.

* A group adds only the words written so far, so a group that has just opened
  adds nothing until its first data word is written.
* A dropped group writes no word, so a drop leaves ``W`` unchanged, and the
  placeholders of dropped groups are never counted.
* In a drain the same rule applies. The decoder reads all 17 data words of a
  partial last group, so its padding words count until they are read.
* Words in the decoder's pipeline, the output queue and the link stage are not
  counted.
* A core reset clears ``W``. A track becomes idle only once its buffer is
  empty, so ``W`` is 0 when a record starts, and it has no clear of its own.

A track is above the threshold when ``W`` is greater than ``T``, so each of the
256 values gives its own rule. With ``T`` from 252 to 255 no track is ever
above, which is the base behaviour, and with ``T`` at 0 a track is above
whenever its buffer holds a word.

Each track has an above flag, a register that is loaded in every cycle from the
comparison of ``W`` and the threshold in the core domain. The comparison is made
in the track and the flags are held in the arbiter, so that the run across the
die lies ahead of the flag, where it has a whole cycle, and not on the path from
the flag through the arbiter to the link stage. The flag that the arbiter uses
in cycle ``n`` is the comparison of the values in cycle ``n - 1``, so a word
written or read in cycle ``m`` is in ``W`` from cycle ``m + 1`` and first acts
on the arbitration of cycle ``m + 2``. A core reset clears the flags and sets
the threshold shadow to 255.

In every cycle the arbiter forms the set of tracks that have a word in their
output queue and whose above flag is set. If that set is not empty, the grant
goes to the first track of the set, counting upward from the track after the
last one granted. Otherwise the grant goes to the first track with a word,
counting the same way, as in the base revision. Both kinds of grant move the
same last-grant pointer, and each grant takes one word. No grant is made in a
cycle in which the link stage is not ready, and the set is formed again in
every cycle, so the grant that follows a link stall uses the flags of its own
cycle, which compare ``W`` of the cycle before. A draining track is served by
the same rule. A track below the threshold waits while any track with a word is
above it. The latency bound and
the link stall tolerance are specified with ARB_THRESHOLD at its reset value.

ARB_THRESHOLD takes effect in the arbiter as soon as it arrives, whether any
track is idle or not. A write starts a configuration transfer like any other
configuration write. The value crosses as 8 bits in the held copy, and its
shadow register (reset value 255) is what the tracks compare. Counting from the
``hclk`` edge that ends the data phase of the write, with the crossing at rest
(TRACK_STATUS bit 16 at 0) and synchronizers that settle in one cycle:

==================================================  ============================
event                                               time
==================================================  ============================
held copy taken and request raised                  next ``hclk`` edge
request seen by the first synchronizer stage        first ``core_clk`` edge after
                                                    that, edge ``E``
shadow register loaded                              ``E`` + 2 cycles
first arbitration that uses the new threshold       the cycle that begins at
                                                    ``E`` + 3 cycles
==================================================  ============================

At 50 and 85 MHz that cycle begins at the fifth or sixth ``core_clk`` edge after
the end of the data phase, depending on the phase of the clocks. A synchronizer
stage that resolves late adds one cycle of its clock. Only the request
synchronizer lies on this path, so the cycle begins by the seventh edge. A
write during a transfer, including a write in the cycle after the write that
started it, is taken by the next transfer. The first arbitration that uses it
then begins at most 10 ``core_clk`` and 6 ``hclk`` cycles after the end of the
data phase (by the 21st ``core_clk`` edge). That path crosses five synchronizers,
three on ``core_clk`` and two on ``hclk``, so late resolution adds at most 3
``core_clk`` and 2 ``hclk`` cycles (by the 27th edge). Once TRACK_STATUS bit
16 reads 0 after the write, every arbitration uses the new threshold.

The change is an 8-bit register in the register slave, 8 bits in the held copy
and the shadow registers, and in each track the count ``W`` and an 8-bit compare
of ``W`` with the threshold. The decoder brings out the signal that it takes a
result directly. The arbiter gains the four flag registers and one priority
stage ahead of its round robin. With ``NUM_TRACKS`` at 3 the rules are the same
over tracks 0 to 2.

Synthesis figures
~~~~~~~~~~~~~~~~~

Synthesis of the patched sources with the base script and settings
(``flow/synth.tcl``, 4 tracks) gives 31,820 cells for the base, 32,151 for
``eco1`` and 31,893 for ``eco2``, without the eight SRAM instances. Cells are
counted by the module path in their names.

====================================  ===========  ============  ============
modules (tracks counted together)     patched in   ``eco1`` -    ``eco2`` -
                                                   base          ``eco1``
====================================  ===========  ============  ============
register slave                        both         +27           +16
configuration crossing                both         +12           +16
arbiter                               ECO 2        -12           +39
track logic outside its submodules    both         +48           +190
post-processors                       ECO 1        +64           -27
decoders                              ECO 2        0             -64
detectors                             neither      +192          -428
total                                                +331          -258
====================================  ===========  ============  ============

ABC maps unchanged logic differently when names elsewhere in the design
change, which moves the detectors, which neither ECO touches, by 192 and -428
cells. The synthesized totals are therefore no measure of the changes.

The netlist patch that ``flow/eco_patch.py`` builds between the synthesized
``eco1`` and ``eco2`` netlists, with the ``eco1`` netlist standing in for the
routed one and the options of ``ECO2_PATCH_OPTIONS``, has 241 cells for ECO 2:
175 gates, 6 multiplexers and 60 flip-flops. The four tracks take 140 of the
gates and 32 of the flip-flops, the count with its compare (8 flip-flops and
35 gates a track). The register slave takes 22 gates, the 6 multiplexers and 8
flip-flops, the crossing 16 flip-flops and the arbiter 13 gates and 4
flip-flops. Each track keeps 255 less ``W`` in its register, so that the
compare with ARB_THRESHOLD is the borrow of one subtraction. The patch leaves 9 of the 250 cells that ECO 2 may
add or move for the repair cells that the layout adds, which numbered about 50
in ECO 1. Synthesis maps the decoders afresh once the signal that a result is
taken directly becomes their port. The generator's ``--new-leaves-only``
option keeps a cone that then names a register that its function does not
depend on, which it would otherwise build anew. The present netlists have no
such cone, and the patch has 241 cells with or without the option.

The figures come from ``make eco1-source eco2-source``, the synthesis command
of the ``eco_revision`` rule in ``mk/eco_flow.mk`` on each revision's
``src/rtl``, and ``flow/eco_patch.py --old`` on the ``eco1`` netlist,
``--new`` on the ``eco2`` netlist and ``--routed`` again on the ``eco1``
netlist, with ``--liberty`` set to ``ECO_LIBERTY``.
