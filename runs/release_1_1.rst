.. =====================================================================
.. release_1_1.rst  Release run of Pielinen-SRE 1.1
.. =====================================================================

===============================
Release run of Pielinen-SRE 1.1
===============================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``28dc63a`` in a folder
of its own, with an empty home folder, an empty ``build/`` and four
threads for the flow. It rebuilt the partition (run 10) and the top
(layout T20) from their RTL to filled GDS, ran the kit's fill rules on
the top's filled GDS, ran ``signoff run`` on each level with ``-j 8``,
the project's own checks of each level and ``make handoff``. The locked
limits were visible beside the clone from the start, so both levels
checked them. It started at 14:58 UTC and ended at 16:11 UTC (73
minutes) with::

    signoff: every level gave SIGNOFF PASS and every own check passed

The clone's final DEFs and filled GDS of both levels are identical to
those of the working tree at the same commit (SHA-256 compared), on
which the partition's whole sign-off run and the top's partial runs
behind ``runs/signoff.csv`` and ``pielinen_sre_fill_margin.rst`` were
made.

2. Report lines
===============

The fill rules on the top's filled GDS (``make
checks-fillrules-pielinen_sre``, after the top's fill) gave::

    main_fill.lyrdb: 22 rules
    extra_fill.lyrdb: 30 rules
    fill_rules: 0 markers

The last lines of each level's sign-off report were these::

    PASS  mutants      2 of 2 items passed, 642 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1499 s
    PASS  lvs          11 of 11 items passed, 1780 s
    PASS  drc          3 of 3 items passed, 2133 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pielinen_sre: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the top's run::

    setup_slack_ns=0.42338 hold_slack_ns=0.11052 cell_area_um2=7.8929e+05
    wire_length_um=4.9245e+06 power_mw=135.02 die_area_um2=7.5566e+06

3. Worst paths
==============

The worst path of each level in each mode and corner is listed below
(slack in ns, setup and hold, register paths and port paths together).

=============  =======  ==========================  =========  ==========================================
Level          Mode     Corner                      Setup      Hold
=============  =======  ==========================  =========  ==========================================
partition      func     slow / typical / fast       +0.318 /   +0.251 / +0.141 / +0.077
                                                    +0.976 /
                                                    +1.352
partition      shift    slow / typical / fast       +28.512 /  +0.251 / +0.141 / +0.077
                                                    +29.033 /
                                                    +29.301
top            func     slow / typical / fast       +0.423 /   +0.290 / +0.202 / +0.111
                                                    +1.740 /
                                                    +2.423
top            shift    slow / typical / fast       +15.631 /  +0.290 / +0.192 / +0.111
                                                    +17.349 /
                                                    +18.279
top            capture  slow / typical / fast       +15.631 /  +0.290 / +0.192 / +0.111
                                                    +17.349 /
                                                    +18.279
=============  =======  ==========================  =========  ==========================================

At the top the functional setup is led by the bank address register
``g_bank[12].u_bank.address_q[4]`` from the crossbar, and the result
link's outputs keep +0.526 ns (``res_data[12]``), against +0.105 ns in
release 1.0. Hold is led by a lane packer's scan data input at fast
(+0.111 ns). The partition is unchanged from release 1.0.

4. Own checks
=============

The project's own checks after the sign-off runs gave the results
below.

==============================  =======  ==================================================
Check                           Result   Figures
==============================  =======  ==================================================
scan shift, partition           PASS     2 chains of 1,492 and 1,493 flops, 0 wrong bits
utilization, partition          PASS     60.02% (58% within 3 points)
grid currents, partition        PASS     worst 0.087 mA/um on Metal5
fill margin, partition          PASS     setup +0.274 ns (``u_datapath_gate.u_cell/SCE``),
                                         hold +0.080 ns, 8,999 endpoints
scan shift, top                 PASS     12 chains, 0 wrong bits
four-state reset                PASS     0 unknown cycles
flat timing                     PASS     setup +0.422 ns, hold +0.111 ns; through the
                                         partition pins +2.066 and +0.234 ns
clock trees and lane skew       PASS     lane spread 0.169, 0.085, 0.360, 0.503 ns at slow,
                                         ``core_clk`` skew over the partitions 0.072 ns
scan port timing, shift         PASS     setup at least +23.578 ns (``scan_out[8]``), hold
                                         at least +0.299 ns (``scan_in[4]``)
channels                        PASS     29.76 um between the partitions
IR split                        PASS     0.196% on ``VDD`` over both levels
grid currents, top              PASS     worst 0.476 mA/um on Metal5
fill margin, top                PASS     setup +0.188 ns (``g_bank[12].u_bank.address_q[4]``),
                                         outputs +0.493 ns, hold +0.110 ns, 16,214 endpoints
==============================  =======  ==================================================

``make checks-bad-cases`` was run on the working tree after the release
run, with the partition's whole sign-off run and the top's partial run
behind ``runs/signoff.csv``, and ended with::

    bad cases: every check failed where it must

5. Hand-off
===========

``make handoff`` wrote 23 views and the lane skew reports at slow and
fast, with a list of their sources and their checksums: GDS (filled),
LEF, Liberty at three corners, netlist, SPEF at three corners and the
constraints of each mode for both levels. Each of the five written SDC
files read back with the same slack at every endpoint and port as its
source constraints (10 of 10 items each), and the final check of the
views passed 53 of 53 items.

6. Continuous integration
=========================

``.ci/run`` on a clean clone of the same commit, with an empty home
folder, ran from 15:03 to 15:14 UTC (11 minutes) and ended with::

    ci: 8 passed, 0 failed

7. Not checked
==============

The kit's extra rules were not run in the top's sign-off (over 10,000
cells), as configured; their fill rules ran on the top's filled GDS
(section 2). The partition's density is judged in the top's GDS
(``signoff/pending``). Sign-off's parasitics hold no fill; the timing
with fill is the layout's own estimate with grounded fill (section 4,
``pielinen_sre_fill_margin.rst``).
