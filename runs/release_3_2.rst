.. =====================================================================
.. release_3_2.rst  Release run of Pielinen-SRE 3.2
.. =====================================================================

===============================
Release run of Pielinen-SRE 3.2
===============================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``abea3f8`` in a folder
of its own, with an empty home folder, an empty ``build/`` and four
threads for the flow, with the locked limits visible beside the clone.
It rebuilt the partition (run 23) and the top (layout T34) from their
RTL to filled GDS on the outlines fixed at RTL freeze, signed both off
whole against the committed record, ran every own check and wrote the
hand-off views. It started at 17:42 UTC and took 64 min 10 s, beside
the continuous integration run at the lowest priority, and ended with::

    signoff: every configuration gave SIGNOFF PASS and every own check passed

The hand-off check passed 53 of 53 items. The DEFs of both levels
equal those of the working tree's builds of the same sources (record
"Release 3.2 layouts").

The record ``runs/signoff.csv`` was written before, by a ``make
signoff`` of commit ``efb7d70`` in the working tree with
``SIGNOFF_RECORD=1``, which also passed every step; only the top's
rows changed. This run compared its figures with that record.

2. Report lines
===============

The verdicts of the two sign-off runs were::

    SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pielinen_sre: 31 passed; not applicable: frozen, rebuilt, faults

with these figures and lines::

    replay_engine: die_area_um2=6.7934e+05 cell_area_um2=4.0517e+05 power_mw=25.093 setup_slack_ns=0.3539 hold_slack_ns=0.08859
    pielinen_sre:  die_area_um2=7.4959e+06 synth_cells=23459 power_mw=145.39 setup_slack_ns=0.29621 hold_slack_ns=0.086806
    output_setup/func/slow_1p08V_125C 0.29621 ns, u_result.res_data[2]$_DFFE_PP_/Q to res_data[2]
    setup/func/slow_1p08V_125C 0.36709 ns, res_ready to u_result.res_data[18]$_DFFE_PP_/D
    hold/shift/fast_1p32V_m40C 0.086806 ns, g_lane[3].u_capture.write_gray[2] to its synchronizer
    port_skew/func/slow_1p08V_125C/core_clk 0.46039 ns (at most 0.5), u_cmd.cmd_ready$_DFF_P_/CLK at 2.128, mean 2.589
    PASS  record       17 of 17 items passed

3. Own checks
=============

Every own check passed at both levels. The fill margin estimate of the
top, which failed in release 3.1, read::

    PASS  slow/setup/estimate  0.271 ns  limit >= 0 ns  0 of 17353 endpoints below 0, worst res_data[2] (output setup), sign-off 0.296 less loss 0.025
    PASS  fast/hold/estimate   0.120 ns  limit >= 0 ns  0 of 17309 endpoints below 0

The partition's estimate read +0.274 ns of setup and +0.091 ns of
hold. The other figures of the top's checks were:

- scan shift: 12 chains, every bit out in place, the 34 plain link
  output flops traced through their scan muxes;
- flat timing: +0.295 ns setup and +0.089 ns hold over the block, +1.429
  and +0.186 ns through the partition pins;
- scan_en in capture: +24.197 / +0.677 ns (slow) and +27.410 / +0.224 ns
  (fast), 19,894 ends reached and timed;
- scan ports in shift: +23.587 ns worst setup (``scan_out[8]``);
- lane spreads 0.082, 0.076, 0.138 and 0.214 ns, core_clk skew over the
  partitions 0.305 ns, insertion to partition flops 2.287 ns (earliest)
  to 2.592 ns (largest mean), rx_clk insertion 1.598 ns at most and skew
  0.064 ns at most;
- static drop 0.109% + 0.119% (sum 0.228%) on VDD;
- channels 29.76 um; partition utilization 60.89%;
- kit fill rules on the top's filled GDS: 0 markers.

4. Continuous integration
=========================

``.ci/run`` on a clean clone of ``abea3f8`` with an empty home folder,
at the lowest priority beside the release run, passed its 9 steps in
15 min 48 s.
