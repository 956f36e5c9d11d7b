.. =====================================================================
.. release_2_0.rst  Release run of Pielinen-SRE 2.0
.. =====================================================================

===============================
Release run of Pielinen-SRE 2.0
===============================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``8bf6774`` in a folder
of its own, with an empty home folder, an empty ``build/`` and four
threads for the flow, in the normal environment. It rebuilt the
partition (run 14) and the top (layout T23) from their RTL to filled
GDS, signed off each level whole (``-j 8``), ran the project's own
checks of both levels and the kit's fill rules on the top's filled GDS,
and wrote the hand-off views. The locked limits were visible beside the
clone. It started at 01:04 UTC and ended at 02:04 UTC (60 minutes)
with::

    signoff: every configuration gave SIGNOFF PASS and every own check passed

The clone's DEFs, filled GDS and top netlist are identical to those of
the working tree at the same commit, on which the first whole sign-off
runs of run 14 and T23 wrote the record rows.

2. Report lines
===============

The last lines of each sign-off report were these::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=22.346 period_ns=8.333 setup_slack_ns=0.20396 hold_slack_ns=0.07559 ...
    SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  power        7 of 7 items passed, 491 s
    PASS  lvs          11 of 11 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 1819 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=118.98 period_ns=8.333 setup_slack_ns=0.27612 hold_slack_ns=0.094549 ...
    SIGNOFF PASS pielinen_sre: 31 passed; not applicable: frozen, rebuilt, faults

The top's goals are the power goal of at most 121.5 mW, the bench's
pass time and the outline. The partition's are its power share of at
most 22.7 mW and its outline. The fill rules on the top's filled GDS
gave::

    main_fill.lyrdb: 22 rules
    extra_fill.lyrdb: 30 rules
    fill_rules: 0 markers

3. Own checks
=============

Every own check passed at both levels, the gate enable proofs against
the RTL from before the gates included. Their main figures are listed
below.

==============================  =======  ==================================================
Check                           Result   Figures
==============================  =======  ==================================================
scan shift, both levels         PASS     12 chains, 0 wrong bits; 30 and 149 spare flops
                                         in no chain
four-state reset                PASS     0 unknown cycles
flat timing                     PASS     setup +0.276 ns (``res_data[28]``), hold
                                         +0.075 ns; through the partition pins +2.760 ns
clock trees and lane skew       PASS     core_clk skew 0.196 / 0.120 ns (slow / fast),
                                         lanes 0.066, 0.078, 0.148, 0.196 ns at slow
IR split                        PASS     partition 0.083%, top 0.101%
fill margin (estimate)          PASS     partition +0.168 / +0.077 ns, top +0.233 /
                                         +0.096 ns (setup / hold)
gate enables                    PASS     both placed netlists equal to the RTL of
                                         ``6a4110a``
hand-off                        PASS     53 of 53 items
==============================  =======  ==================================================

4. Not checked
==============

The partition's density in its own GDS stays pending, and the kit's
extra rules stay off in the top's sign-off with their fill rules run
instead, as in release 1.2. Timing with fill is the project's estimate.
