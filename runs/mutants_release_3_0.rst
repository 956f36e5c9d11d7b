.. =====================================================================
.. mutants_release_3_0.rst  Mutant draws on the 150 MHz grade
.. =====================================================================

======================================
Mutant draws on the 150 MHz grade
======================================

1. Runs
=======

The mutant draws ran on the frozen RTL of the grade (commit ``c686fab``
and later, whose RTL is the same) with the locked testbench at
6.667 ns. The default draws come from the whole sign-off runs of the
partition (run 16) and of the top (layout T25). The seeded draws of the
levels ran one at a time for each level as ``signoff run
signoff/LEVEL.toml --only mutants --seed N`` with two or three jobs,
each with an output folder of its own, and took 650 s to 1,110 s a draw
at the top and 210 s to 450 s at the partition. The bars are 26 of 30
over all modules and 14 of 20 in control logic.

The figures per draw are listed below against release 2.1's, as
mutants caught over all modules and in control logic.

=========  ========  ===============  ===============  =======
Level      Draw      Release 2.1      Release 3.0      Verdict
=========  ========  ===============  ===============  =======
partition  default   27 / 19          27 / 19          pass
partition  seed 2    30 / 20          30 / 20          pass
partition  seed 3    28 / 20          28 / 19          pass
partition  seed 4    30 / 19          30 / 19          pass
partition  seed 5    26 / 19          26 / 19          pass
partition  seed 6    29 / 18          29 / 18          pass
partition  seed 7    28 / 20          29 / 19          pass
partition  seed 8    28 / 19          28 / 19          pass
top        default   27 / 19          27 / 19          pass
top        seed 2    28 / 18          28 / 18          pass
top        seed 3    27 / 19          25 / 19          fail
top        seed 4    26 / 18          29 / 18          pass
top        seed 5    29 / 19          29 / 18          pass
top        seed 6    29 / 16          30 / 16          pass
top        seed 7    28 / 18          28 / 19          pass
=========  ========  ===============  ===============  =======

Seed 5 of the top counted 29 mutants over all modules. The draws after seed 7 of the top and
seed 8 of the partition were not finished for this release: the
machine's cores went to the layouts and the release run. Their release
2.1 figures stand in the records "Mutant draws of the top on the 2.1
testbench" and "Partition mutant draws for release 2.1", and they are
open for release 3.0.

2. Survivors in the grade's logic
=================================

Four survivors of the top's draws lie in the logic that the grade
added. The partition's seeds 3, 5, 7 and 8 each left one survivor in
the word reader (its reset of ``rd_req``, the flush terms of the FIFO
write and the drain, and the address update condition), none of them in
the request spacing that the grade added.
The testbench is locked for this release, so each is listed with the
test that would catch it. The verdicts come from reading the RTL; none
was simulated apart from the draw itself.

==============  ==========================================  ============================================
Draw, number    Mutant                                      Verdict, and the test that would catch it
==============  ==========================================  ============================================
seed 3, 14      ``read_q`` inverted in the reset branch of  Changes ``read_access`` and ``dout_load``
                ``read_access`` (bank 8)                    only while the core domain is in reset, so
                                                            the DOUT register takes one extra load that
                                                            no read uses. No port shows it; only the
                                                            register's activity does.
seed 2, 105     ``read_access`` inverted in the reset       The same, one stage later (bank 12).
                branch of ``dout_load`` (bank 12)
seed 2, 100     ``request_s1[e]`` stuck at 1 in the bank    Each bank that an engine last read is read
                select of the crossbar                      again every cycle, from the same address,
                                                            so returned words do not change; the
                                                            assertion ``no_back_to_back_read`` fires,
                                                            but mutants run without assertions. A
                                                            capture after a replay, replayed again,
                                                            would show the writes it blocks.
seed 3, 94      the crossbar's reset of ``engine_valid``    The valid tags are cleared by the next
                stuck inactive                              request anyway; a read link check in the
                                                            first cycles after a core reset would show
                                                            it.
==============  ==========================================  ============================================

3. Seed 3
=========

Seed 3 misses the bar over all modules at 25 of 30 (27 in release 2.1).
Besides survivor 14 above, its survivors are a lane 1 packer condition
on the high dropout flag (``slot != 4'd0`` inverted), an inverted clock
pin of an engine's result FIFO gate, the loop filter's update condition
stuck at 1 and the Viterbi branch valid stuck at 1 in engine 0. None of
them lies in logic that the grade changed, and no better test could be
added while the testbench is locked.
