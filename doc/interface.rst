Greenlet-PRML interface
=======================

The top module is ``prml`` with the parameter ``NUM_TRACKS`` (3 or 4; 4 in the
released configuration). Track ``t`` uses bits ``6t + 5`` to ``6t`` of
``sample_data`` and bit ``t`` of ``sample_valid``.

Ports
-----

======================  =====  =============  =======  ========  ==================================
port                    dir    width          clock    side      function
======================  =====  =============  =======  ========  ==================================
core_clk                in     1                       south     detector, memories, arbiter, link
core_rst_n              in     1              async    south     core reset, active low
hclk                    in     1                       north     AHB and registers
hresetn                 in     1              hclk     north     AHB reset, active low, released
                                                                 synchronously
sample_data             in     6 NUM_TRACKS   core     west      samples, two's complement
sample_valid            in     NUM_TRACKS     core     west      one bit per track
link_valid              out    1              core     east      a user word is offered
link_ready              in     1              core     east      the formatter takes it
link_data               out    16             core     east      user word
link_erasure            out    2              core     east      bit 1 high byte, bit 0 low byte
link_track              out    2              core     east      track of the word
ahb_hsel                in     1              hclk     north      AHB-Lite
ahb_haddr               in     12             hclk     north
ahb_htrans              in     2              hclk     north
ahb_hwrite              in     1              hclk     north
ahb_hsize               in     3              hclk     north     not decoded
ahb_hburst              in     3              hclk     north     not decoded
ahb_hprot               in     4              hclk     north     not decoded
ahb_hwdata              in     32             hclk     north
ahb_hready              in     1              hclk     north
ahb_hreadyout           out    1              hclk     north     always 1
ahb_hresp               out    1              hclk     north     always 0 (OKAY)
ahb_hrdata              out    32             hclk     north
irq                     out    1              hclk     north     interrupt, active high
test_mode               in     1              static   south     bypasses the core reset synchronizer
scan_en                 in     1              static   south     scan shift enable
scan_in                 in     8              shift    south     chain inputs (chain 0 is hclk)
scan_out                out    8              shift    south     chain outputs
======================  =====  =============  =======  ========  ==================================

In the RTL ``scan_in`` drives nothing and ``scan_out`` is 0. The chains are
stitched after placement.

Sample input
------------

A sample is accepted at a rising edge of ``core_clk`` at which its
``sample_valid`` bit is 1. There is no backpressure. Samples of a track that is
idle or draining, or that arrive while the core is in reset, are ignored. The
first sample accepted while the track is armed is bit 0 of a record.

Link
----

A word is transferred at a rising edge at which ``link_valid`` and
``link_ready`` are both 1. While ``link_valid`` is 1 and ``link_ready`` is 0 the
word and its track number stay unchanged. ``link_valid`` is 0 during a core
reset and the two cycles after it. Placeholders for dropped groups have data 0
and both erasure bits set.

When two or more tracks have words in the same cycle, the first of them
counting upward from the track after the last one granted is served.

AHB-Lite slave
--------------

A transfer is taken in the address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. The slave never inserts wait states and never answers
with an error. Every access is a word access: ``ahb_haddr[1:0]``,
``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a narrower
write writes the whole word from ``ahb_hwdata``. Write data is stored at the end
of the data phase. Read data is driven during the data phase from the address
registered at the end of the address phase.

Addresses that the map does not list read as 0 and ignore writes.

Registers
---------

Offsets are byte addresses. Fields not listed read as 0.

===========  ==============  ======  ===========  ===================================================
offset       name            access  reset        fields
===========  ==============  ======  ===========  ===================================================
0x000        ENABLE          RW      0x0          [NUM_TRACKS-1:0] track enable
0x004        THRESHOLD       RW      0x8          [5:0] erasure threshold
0x008        FLIP_CEILING    RAZ/WI  0x0          reserved for the flip ceiling
0x00C        ARB_THRESHOLD   RAZ/WI  0x0          reserved for the arbiter threshold
0x010        LEVELS_LO       RW      0x0C003428   [5:0] L0, [13:8] L1, [21:16] L2, [29:24] L3
0x014        LEVELS_HI       RW      0x180C0034   [5:0] L4, [13:8] L5, [21:16] L6, [29:24] L7
0x018        IRQ_STATUS      W1C     0x0          [NUM_TRACKS-1:0] overflow, [8] core reset
0x01C        IRQ_ENABLE      RW      0x0          same bits as IRQ_STATUS
0x020        TRACK_STATUS    RO      0x10000      [NUM_TRACKS-1:0] armed, [NUM_TRACKS+7:8] idle,
                                                  [16] configuration transfer in progress
                                                  (running or draining: armed and idle read 0)
0x040+16t    FAILED          RO      0x0          [15:0] groups of track t that failed parity
0x044+16t    CORRECTED       RO      0x0          [15:0] groups of track t that were corrected
0x048+16t    DROPPED         RO      0x0          [15:0] groups of track t dropped on overflow
===========  ==============  ======  ===========  ===================================================

Levels are 6-bit two's complement. Level ``Lp`` is the ideal sample of the
pattern ``p = 4 b[n] + 2 b[n-1] + b[n-2]``.

The armed and idle bits and the counts are mirrors of the core. They read 0
after an ``hclk`` reset until the first transfer from the core, which follows
within about 1 us. During a core reset they read the core's reset state (armed
0, idle 1, counts 0) until the first transfer after the reset, so an armed bit
reads 1 only when its track is armed. TRACK_STATUS bit 16 is not a mirror. It
reads 1 from the end of the data phase of a configuration write (ENABLE,
THRESHOLD, the levels, and the ECO registers below) until the core has loaded
that write and the handshake is back at rest, and from an ``hclk`` reset until
the core has loaded the default configuration.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - write, then read of the same register in the next cycle
     - the read returns the written value
   * - reads in consecutive cycles
     - each returns its own address's value
   * - write of 1 to an IRQ_STATUS bit in the cycle that hardware sets it
     - the bit stays set
   * - configuration write during a transfer
     - taken by the next transfer
   * - two configuration writes in consecutive cycles, crossing at rest
     - the first is taken by a transfer that starts at once, the second by the next transfer
   * - configuration write, then read of TRACK_STATUS in the next cycle
     - bit 16 reads 1
   * - read of TRACK_STATUS after an ``hclk`` reset
     - bit 16 reads 1 until the default configuration is loaded, armed and idle read 0 until the first mirror transfer
   * - read of TRACK_STATUS or a count during a core reset
     - armed 0, idle 1 and counts 0 from the fourth ``hclk`` edge after ``core_rst_n`` falls until the first transfer after the reset, and before that edge the values of the last transfer
   * - ``hclk`` reset during a configuration transfer
     - the core loads that transfer's values whole or not at all, then the defaults
   * - ENABLE bit written 0 then 1 before the first transfer ends
     - the core sees the track disabled, then enabled
   * - count read while it counts
     - a value the count had within the last 1 us
   * - two tracks with words for the link
     - round robin, as above
   * - buffer read and write in one cycle
     - never to one address, by the schedule
   * - enable written while the track drains
     - applied when the track is idle

Software sequence for a record
------------------------------

1. Write the levels and the threshold while the track is idle.
2. Write its ENABLE bit to 1 and wait until its armed bit reads 1.
3. Start the record's samples.
4. After the last sample, write the ENABLE bit to 0. The track drains and its
   idle bit reads 1 once every word has left.

ECO revisions
-------------

The revisions ``eco1`` and ``eco2`` give two reserved addresses a register
each. The ports do not change. Fields not listed read as 0, and both registers
start a configuration transfer when written, as ENABLE, THRESHOLD and the
levels do, even when the value written is the reset value.

===========  ==============  ======  =====  ============  ======================================
offset       name            access  reset  revisions     fields
===========  ==============  ======  =====  ============  ======================================
0x008        FLIP_CEILING    RW      0x3F   eco1, eco2    [5:0] largest reliability that parity
                                                          correction may flip
0x00C        ARB_THRESHOLD   RW      0xFF   eco2          [7:0] words in a track's reliability
                                                          buffer above which it is served first
===========  ==============  ======  =====  ============  ======================================

In ``eco1`` the address 0x00C still reads as 0, ignores writes and starts no
transfer. A failed
group whose least reliable bit has a reliability above FLIP_CEILING is not
corrected: it counts in FAILED and not in CORRECTED, and every user word of
it has both erasure bits set. A track takes FLIP_CEILING while it is idle, as
it takes the levels and THRESHOLD, so it is written in step 1 of the software
sequence below. In ``eco2`` the arbiter first serves, round
robin, the tracks with a word whose reliability buffer holds more than
ARB_THRESHOLD words, and otherwise the round robin of the base revision
applies. The words counted are the data and result words written to the buffer
and not yet read, less a result that the decoder takes directly from the
post-processor, so the count is 0 when the buffer is empty and never above 252.
The specification gives the rules and cycle counts.

As long as FLIP_CEILING and ARB_THRESHOLD are not written, both revisions
deliver the same words, in the same cycles, with the same counts as the base
revision, and differ from it only in the reads of 0x008 (0x3F) and, in
``eco2``, 0x00C (0xFF). A configuration write that follows a write to either
register within a round trip is taken by the next transfer, later than in the
base.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case (ECO revisions)
     - outcome
   * - FLIP_CEILING written while a track runs or drains
     - the record in progress keeps the ceiling it started with, and the next record uses the new one
   * - FLIP_CEILING written before ENABLE, or carried by the same transfer
     - the record uses the new ceiling
   * - reliability equal to FLIP_CEILING
     - the bit is flipped and the group is corrected
   * - ARB_THRESHOLD written in the cycle of a grant, crossing at rest
     - that grant and the grants until the new value arrives use the old threshold, and from the fifth or sixth core_clk edge after the write all use the new one (by the seventh when the request synchronizer resolves late)
   * - ARB_THRESHOLD written during a configuration transfer
     - taken by the next transfer and used from the 21st core_clk edge after the write at the latest (27th when synchronizers resolve late)
   * - ARB_THRESHOLD written while tracks run, arm or drain
     - applied to the running tracks, with no wait for idle
   * - two or more tracks above the threshold with words
     - round robin among them, from the track after the last one granted
   * - a track above the threshold with an empty output queue
     - no priority, and the others are served as in the base revision
   * - link stage not ready
     - no grant, and the first grant after the stall uses the above flags of its own cycle (buffer words of the cycle before)
   * - a drop while ARB_THRESHOLD is low
     - the drop rule does not change, and a dropped group adds no word to the count
