.. =====================================================================
.. release_3_0.rst  Release run of Pielinen-SRE 3.0
.. =====================================================================

===============================
Release run of Pielinen-SRE 3.0
===============================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``6872cd3`` in a folder
of its own, with an empty home folder, an empty ``build/`` and four
threads for the flow, in the normal environment, with the locked
limits visible beside the clone. It rebuilt the partition (on 191
rows, run 17's outline) and the top (layout T28, the settings of T27
on that outline) from their RTL to filled GDS, signed off the
partition whole beside the top's layout, ran the partition's own
checks, ran the kit's fill rules on the top's filled GDS beside the
top's whole sign-off, ran the top's own checks and wrote the release
3.0 hand-off views. It started at 23:08 UTC and ended at 00:56 UTC (107 minutes) with::

    signoff: every configuration gave SIGNOFF PASS and every own check passed

The hand-off check passed 53 of 53 items.

The run was made with ``SIGNOFF_RECORD=1``, so both sign-off runs wrote
their figures to ``runs/signoff.csv`` in place of comparing them: the
outline had changed after the working tree's record runs, and the
record of the 191-row layouts did not exist yet. The file that the run
wrote is committed after the release commit, and later runs compare
against it.

2. Report lines
===============

The last lines of each sign-off report were these::

    PASS  lvs          9 of 9 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  drc          3 of 3 items passed, 941 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_cycles=20627 synth_cells=22791 die_area_um2=7.0491e+05 ...
             power_mw=26.218 period_ns=6.667 setup_slack_ns=0.27331 hold_slack_ns=0.07804
    SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    PASS  lvs          11 of 11 items passed, 3313 s
    PASS  drc          3 of 3 items passed, 3840 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_cycles=20627 synth_cells=23538 die_area_um2=7.6021e+06 ...
             power_mw=149.43 period_ns=6.667 setup_slack_ns=0.12581 hold_slack_ns=0.089249
    SIGNOFF PASS pielinen_sre: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks gave these lines, among others::

    PASS  utilization            59.55 %  limit 58 +- 3 %   26441 cells, 411321 um2 in a core of 956.64 x 721.98 um
    PASS  all/setup/slow          0.125 ns  limit >= 0 ns   worst u_result.res_data[6]$_DFFE_PP_/Q -> res_data[6]
    PASS  all/hold/fast           0.078 ns  limit >= 0 ns
    PASS  core_clk/skew/slow      0.286 ns  limit <= 0.8 ns  12060 flops of 4 partitions together
    PASS  lane3/spread/slow       0.238 ns  limit <= 0.6 ns
    PASS  sum/VSS                 0.250 %   limit <= 3 %     replay_engine 0.132 + pielinen_sre 0.118
    PASS  slow/setup/estimate     0.090 ns  limit >= 0 ns    worst res_data[6] (output setup)
    fill_rules: 0 markers

3. Figures
==========

The figures of the release are listed below against release 2.1's, at
the slow corner unless stated.

==============================  ======================  ======================
Figure                          Release 2.1 (120 MHz)   Release 3.0 (150 MHz)
==============================  ======================  ======================
Block power at the workload     121.08 mW               149.43 mW (goal 166.4)
Partition power                 22.35 mW                26.22 mW (goal 30.7)
Top's own cells and banks       29.60 mW (2.0)          44.56 mW
Setup / hold, top               +0.276 / +0.095 ns      +0.126 / +0.089 ns
Setup / hold, partition         +0.204 / +0.076 ns      +0.273 / +0.078 ns
Synthesized cells, part. / top  22,556 / 22,694         22,791 / 23,538
Partition outline               966.24 x 718.20 um      966.24 x 729.54 um
Top outline                     4014.24 x 1882.44 um    4014.24 x 1893.78 um
Bench pass cycles               20,624                  20,627
==============================  ======================  ======================

4. What was not run or not met
==============================

- The record check of both sign-off runs was not compared, as section 1
  says.
- The top's seeded mutant draws after seed 7 and the partition's after
  seed 8 were not finished, and seed 3 of the top misses the all-modules
  bar (record "Mutant draws on the 150 MHz grade").
- The partition's density in its own GDS stays pending, and the kit's
  extra rules stay off at the top.
- Power was not recovered by sizing down after routing, and the top's
  clock tree draws more than in release 2.1.
