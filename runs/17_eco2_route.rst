Run 17: ECO 2 on ECO 1's database, stopped in the ECO stage
============================================================

``make eco2`` with the ECO scripts of commit 20de71d applied ECO 2 (the arbiter
threshold) to the final database of ECO 1 as run 16 first built it, before the repair round on the
extracted wires was added to the ECO flow (see run 16). The patch was applied and
placed; the stage stopped in its timing repair. No routing, fill, extraction or
sign-off ran, and no read-path figures of ECO 2 exist.

Patch
-----

The arbiter keeps its logic: ``flow/eco_patch.py --cut`` takes the kept net
``u_arbiter.eligible[i]`` of the patched RTL as the signal that the arbiter's old
gates read where they read each track's ``word_valid``, and only the new mask is
built. A register behind a clock gate is no longer taken as changed where its D
input differs only while the gate is shut, and old signals that ECO 1's routed
database does not carry are built again rather than looked up.

Each step below was a trial run of the generator against ECO 1's routed netlist of
run 15's build, which carries the same patch as run 16's; run 17 is the last.

=====================================================  ===========
generator                                              cells of
                                                       the patch
=====================================================  ===========
no cut: the arbiter's word multiplexer is rebuilt,     424
since its select changes function
cuts at the arbiter's ``word_valid`` readers           254
outputs of ECO 1's netlist named by their routed       220
cells with supports compared by leaf cell (the read-
back multiplexer of the registers is found)
registers behind a clock gate judged only while the    160
gate is open (run 17)
=====================================================  ===========

The 160 cells are the 20 flip-flops (8 of ARB_THRESHOLD, 4 each in the held
copy and shadow of the slot limit, 4 track flags), the conversion
``floor(T / 18)`` (34 gates), the register's write and read-back (22), the mask
ahead of the arbiter (18), in each track the count of held slots and its compare
with the limit (15 each), and 6 multiplexers and inverters.

ECO stage
---------

``reports/eco2.txt``: the 20 flip-flops went on 20 leaves, one each; the chains
went from 365 1006 1005 1006 1010 1018 1018 1006 to 377 1006 1007 1008 1012 1019
1019 1006; 24 patch nets over 300 um got a ``buf_8`` beside their driver.

==========================  ==========  ==========  ======================
step                        setup, ss   hold, ss    pins over slew at ss
==========================  ==========  ==========  ======================
patched                     -2.939 ns   -0.088 ns   341 (10 over capacitance)
after ``repair_design``     -1.070 ns   -0.087 ns   110
==========================  ==========  ==========  ======================

The 28 failing endpoints were the link's output word register
(``u_link.out_word_q[*]``). In ECO 1 the worst path to it starts at a track's
``u_out_queue.occupied`` flip-flop (its ``word_valid``) and goes through the
arbiter's word multiplexer, at +0.820 ns of slack at ss on the extracted wires.
The mask adds three gate levels at the head of that path, and the track flags that
feed it were placed with their tracks, since a new flip-flop goes beside the
registers of its own unit on its clock.

``repair_timing -setup`` then stopped with ODB-0370 (a disconnect on the held
arbiter gate ``u_arbiter.cell18``). The stage holds every base cell during timing
repair, and this command tried to buffer in front of one instead of leaving it.

What the next run needs
-----------------------

- The flag registers beside the arbiter: in the RTL patch they would belong to
  the arbiter's unit, which puts them there. Their inputs, the compare in each
  track, have a whole cycle.
- Timing repair that may size the old arbiter gates on the path (cells that the
  ECO must change), and that does not stop on a held one.
- Both change ``flow/eco.tcl`` or the patch, and ECO 1's stage is keyed on the
  same script, so ECO 1 and ECO 2 run again in full (about three hours on
  12 threads with the repair rounds).
