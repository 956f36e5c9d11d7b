.. =====================================================================
.. release_2_1.rst  Release run of Pielinen-SRE 2.1
.. =====================================================================

===============================
Release run of Pielinen-SRE 2.1
===============================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``a23c067`` in a folder
of its own, with an empty home folder, an empty ``build/`` and four
threads for the flow, in the normal environment. It rebuilt the
partition (run 14) and the base top (layout T23) from their RTL to
filled GDS, signed off both base levels whole (``-j 8``) and ran the
project's own checks on them, then ran ECO 2 (``make eco2``: the
patched sources, the top resynthesized from them, the metal-only stage
on T23, GDS, fill of the changed layers and the mask comparison),
ran the kit's fill rules on both tops' filled GDS, signed off the ECO
level whole, ran every own check of the top on the ECO level, held the
base levels to release 2.0's checksums and wrote the release 2.1
hand-off views. The locked limits were visible beside the clone. It
started at 11:06 UTC and ended at 12:46 UTC (100 minutes) with::

    signoff: every configuration gave SIGNOFF PASS and every own check passed

The base levels' DEFs, databases, filled GDS and the partition's views
equal release 2.0's (``runs/release_2_0.sha256``, printed as ``OK`` in
the run). The ECO level's DEF, database, netlists and filled GDS equal
those of the working tree at the same commit.

An earlier run of the same kind on commit ``2cf1d63`` (05:25 to 07:29
UTC) also gave SIGNOFF PASS at all three levels with every own check
passed and the same figures. Its ECO filled GDS held the same shapes
on every layer as the working tree's, but the file differed in 1,416
bytes of GDS date records, since the step that merges the held layers'
fill wrote time stamps. Commit ``a23c067`` writes that file without
them, and the run above is the release run.

2. Report lines
===============

The last lines of each sign-off report were these::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=22.346 period_ns=8.333 setup_slack_ns=0.20396 hold_slack_ns=0.07559 ...
    SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  lvs          11 of 11 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 1795 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=121.08 period_ns=8.333 setup_slack_ns=0.27612 hold_slack_ns=0.094549 ...
    SIGNOFF PASS pielinen_sre: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  frozen       15 of 15 items passed, 271 s
    PASS  lvs          11 of 11 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 1706 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_cycles=20624 synth_cells=22694 ... power_mw=121.08 period_ns=8.333 setup_slack_ns=0.27602 hold_slack_ns=0.094548 ...
    SIGNOFF PASS pielinen_sre_eco2: 32 passed; not applicable: rebuilt, faults

The ECO level's goals and their figures were:

====================  ========  =====================
Goal                  Figure    Limit
====================  ========  =====================
cells_added           0         at most 0
cells_removed         0         at most 0
cells_moved           0         at most 0
cells_resized         0         at most 0
nets_rerouted         29        at most 29
power_mw              121.08    at most 121.5
bench_pass_cycles     20624     at most 21000
die_area_um2          7.5566e6  at most 7.5566e6
====================  ========  =====================

Its frozen check found 0 changes in ports, pins, pin order, outline,
clock tree, placement and base layers, and in each held layer from Via3
to TopMetal2. The fill rules on the base top's and on the ECO level's
filled GDS each gave::

    main_fill.lyrdb: 22 rules
    extra_fill.lyrdb: 30 rules
    fill_rules: 0 markers

The mask comparison of the two filled GDS files printed::

    gds_layers: changed masks: Metal1, Metal2, Metal3, Via1, Via2

3. Power at the workload
========================

The base top reads 121.08 mW in this run against 118.98 mW in release
2.0's, on a layout whose DEF, database and filled GDS are release
2.0's. The difference is the workload's activity: the 2.1 testbench
drives a new random word on ``cmd_data`` in every cycle in which
``cmd_valid`` is low, in every run, the workload included, so that
logic which decodes a word without its valid shows. Sign-off's instance
power of the two runs differs only in the top's own cells: the command
decoder 0.255 to 0.906 mW, the scheduler 1.053 to 1.516 mW and the
unnamed cells (clock tree, buffers) 13.265 to 14.230 mW; the lanes,
banks and partitions are unchanged. On the same testbench the ECO level
takes 0.003 mW more than T23 (spare cells 0.150 to 0.152 mW). Both stay
under the goal of 121.5 mW. The idle words toggle each bit of
``cmd_data`` with a chance of one half per cycle, more than a firmware
bus at rest would, so 121.08 mW is the higher of the two estimates.

4. Own checks
=============

Every own check passed on both base levels and on the ECO level, the
gate enable proofs included (on the ECO level, the netlist written
after the metal stage against the ungated RTL of ``6a4110a`` with
``eco/01_rtl.patch`` applied). The ECO level's main figures are listed
below; the base levels' are those of release 2.0.

==============================  =======  ==================================================
Check on the ECO level          Result   Figures
==============================  =======  ==================================================
scan shift                      PASS     12 chains, 0 wrong bits; 149 spare flops in no
                                         chain
four-state reset                PASS     0 unknown cycles in 996
flat timing                     PASS     setup +0.276 ns (``res_data[28]``), hold
                                         +0.075 ns; through the partition pins +2.760 /
                                         +0.165 ns
clock trees and lane spreads    PASS     core_clk skew 0.196 / 0.120 ns (slow / fast),
                                         lanes 0.066, 0.078, 0.148, 0.196 ns at slow
scan ports                      PASS     48 of 48 items; scan_in hold +0.288 ns at least
channels                        PASS     29.76 um between each pair of partitions
IR split                        PASS     partition 0.082 / 0.083%, top 0.100 / 0.101%
                                         (VDD / VSS)
grid currents                   PASS     24 of 24 items; Metal5 0.404 mA/um at most
fill margin (estimate)          PASS     +0.233 / +0.096 ns (setup / hold)
gate enables                    PASS     ``build/eco2/6_final.v`` equal to the RTL of
                                         ``6a4110a`` with ``eco/01_rtl.patch``
base levels                     PASS     10 files equal to ``runs/release_2_0.sha256``
hand-off                        PASS     55 of 55 items, four SDC files timed alike
==============================  =======  ==================================================

5. Not checked
==============

The partition's density in its own GDS stays pending, and the kit's
extra rules stay off in the top's and the ECO level's sign-off with
their fill rules run instead, as in release 2.0. Timing with fill is
the project's estimate. The router's own check of the ECO layout lists
dead ends and joins by overlap at the taps (record "ECO 2 on the
release 2.0 top", section 7); sign-off's routing, DRC and LVS checks
passed with them. The unfilled GDS files of the flow carry time
stamps, so only the filled GDS files are compared byte for byte.
