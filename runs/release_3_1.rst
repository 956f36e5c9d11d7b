.. =====================================================================
.. release_3_1.rst  Release run of Pielinen-SRE 3.1
.. =====================================================================

===============================
Release run of Pielinen-SRE 3.1
===============================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``99ca1e4`` in a folder
of its own, with an empty home folder, an empty ``build/`` and four
threads for the flow, with the locked limits visible beside the clone
and ``SIGNOFF_RECORD=1``. It rebuilt the partition (run 23, 184 rows)
and the top (layout T31) from their RTL to filled GDS on the outlines
fixed at RTL freeze, signed both off whole, ran every own check and
wrote the hand-off views. It started at 09:56 UTC and took 52 min 37 s,
and ended with::

    signoff: not signed off; failed steps: top checks
    signoff: replay_engine SIGNOFF PASS, pielinen_sre SIGNOFF PASS

The failed step is the top's fill margin estimate (section 3). The
hand-off check passed 53 of 53 items. The DEFs of both levels equal
those of the working tree's builds of the same sources (record
"Release 3.1 layouts").

Because ``SIGNOFF_RECORD=1`` was set, both sign-off runs wrote their
figures to ``runs/signoff.csv`` and did not compare them (record check
N/A). The file is committed from this run.

An earlier start of the same run was stopped and its folder removed,
but processes of that start wrote into the next start's folder, whose
top sign-off then stopped with::

    SIGNOFF ERROR: .../signoff/pielinen_sre holds files that signoff did not write; give another --out

The run above was started again in a new clone and a new folder.

2. Report lines
===============

The verdicts of the two sign-off runs were::

    SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS pielinen_sre: 30 passed; not applicable: frozen, rebuilt, faults, record

with these figures and lines::

    replay_engine: die_area_um2=6.7934e+05 cell_area_um2=4.0517e+05 power_mw=25.093 setup_slack_ns=0.3539 hold_slack_ns=0.08859
    pielinen_sre:  die_area_um2=7.4959e+06 synth_cells=23459 power_mw=145.6 setup_slack_ns=0.018101 hold_slack_ns=0.040203
    output_setup/func/slow_1p08V_125C 0.018101 ns, u_cmd.cmd_ready$_DFF_P_/Q to cmd_ready
    setup/func/slow_1p08V_125C 0.16481 ns, cmd_data[22] to u_cmd.command_word[22]$_DFF_P_/D
    hold/capture/fast_1p32V_m40C 0.040203 ns, g_lane[3].u_capture.write_gray[2] to its synchronizer
    port_skew/func/slow_1p08V_125C/core_clk 0.47658 ns (at most 0.5), u_result.res_data[9] at 2.327, mean 2.804

3. Own checks
=============

Every own check of the partition passed, and every one of the top but
the fill margin estimate::

    FAIL  slow/setup/estimate  -0.021 ns  limit >= 0 ns  2 of 17387 endpoints below 0, worst cmd_ready (output setup), sign-off 0.018 less loss 0.039
    NOTE  slow/setup:     0.032     0.039    -0.007  output setup   res_data[19]
    PASS  fast/hold/estimate    0.100 ns  limit >= 0 ns

Grounded fill adds 0.039 ns to every link output wire, and the outputs
kept +0.018 to +0.049 ns in sign-off. The port flops sit at 2.327 ns
against a core mean of 2.804 ns, 0.023 ns inside the port skew bound,
and the pad buffers that place them move them in steps of about
0.1 ns, so there was no room to clock them earlier. The item stands in
``signoff/pending`` (``fill-margin``). The partition's estimate read
+0.274 ns of setup and +0.091 ns of hold.

The other figures of the top's checks were:

- flat timing: +0.017 ns setup and +0.089 ns hold over the block, +1.285
  and +0.205 ns through the partition pins;
- scan_en in capture: +22.938 / +0.812 ns (slow) and +27.060 / +0.277 ns
  (fast), 19,894 ends reached and timed;
- scan ports in shift: +23.244 ns worst setup (``scan_out[8]``);
- lane spreads 0.058, 0.170, 0.215 and 0.233 ns, core_clk skew over the
  partitions 0.323 ns, insertion to partition flops 2.426 to 2.749 ns,
  rx_clk insertion 1.787 ns at most and skew 0.054 ns at most;
- static drop 0.109% + 0.119% (sum 0.228%) on VDD;
- channels 29.76 um; partition utilization 60.89% (59.1% placed);
- kit fill rules on the top's filled GDS: 0 markers.

4. Continuous integration
=========================

``.ci/run`` on a clean clone of ``99ca1e4`` with an empty home folder,
at the lowest priority beside the release run, passed its 9 steps in
16 min 1 s.
