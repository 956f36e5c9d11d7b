.. =====================================================================
.. release_3_1_layouts.rst  Release 3.1 layouts
.. =====================================================================

===================
Release 3.1 layouts
===================

1. Changes laid out
===================

Release 3.1 lays out three repairs of release 3.0 once, at both levels,
on the outlines fixed at the grade's RTL freeze:

- the command decoder's accept is qualified by the core reset, so a
  ``START`` accepted in the first reset cycle no longer loads the pass
  copies (design review G6, run ``start_in_reset``);
- the lane FIFO assertions wait for each pointer's first clear, which
  changes no gate (G7, ``make bench-random-start``);
- ``scan_en`` is timed as a tester input in scan capture (G8, ``make
  checks-scanen-pielinen_sre``).

Slacks below are the flow's at 6.667 ns unless marked as sign-off's.

2. Partition on the freeze outline
==================================

Run 15 of release 3.0 had read 62.24% on the freeze outline of 184 rows
(core 956.64 x 695.52 um, 665,362 um2) in the utilization check, whose
bar of 58 +- 3 points allows at most 405,872 um2 of cells. The run was
rebuilt and gave the same figures, and its cells were counted by kind::

    synthesized logic and flops   373,801 um2
    rebuffer cells                 21,408 um2  (2,758, timing-driven placement and repair)
    clock tree                     14,169 um2  (811 buffers, 573 leaves of sg13g2_buf_4)
    spare cells                     4,518 um2  (330)
    fanout buffers                  3,707 um2  (426)

Each change below was judged on the final layout of the partition alone
(a flow of under a minute). Runs 18 to 24 share run 15's netlist.

=====  ==================================================  ============  ===========  ==============
Run    Change against run 15                               Final area    Utilization  Setup / hold
=====  ==================================================  ============  ===========  ==============
15     none (release 3.0)                                  414,150 um2   62.24%       +0.265 / +0.077
18     power recovery after the tree's setup repair        415,919 um2   62.5%        +0.263 / +0.078
19     placement without netlist changes                   413,357 um2   62.1%        +0.255 / +0.073
20     leaf buffers of ``sg13g2_buf_2``                    410,575 um2   61.7%        +0.256 / +0.066
21     run 20, no setup margin at the tree                 412,872 um2   62.1%        +0.236 / +0.078
22     run 20, no setup repair at global route             409,398 um2   61.5%        +0.099 / +0.060
24     slack beyond the targets given back for area        410,795 um2   61.7%        +0.201 / +0.073
23     runs 20 and 24 together                             405,168 um2   60.89%       +0.251 / +0.059
=====  ==================================================  ============  ===========  ==============

Power recovery found no slack to spend behind the tree (0.1%). Without
netlist changes in placement, design repair added 3.5% afterwards, 374
buffers of it behind the tie cells, and the tree's repair took the
rest. The leaves of eight sinks within 60 um need no more than
``sg13g2_buf_2``; they lengthen the tree's latency from 1.56 to 1.64 ns
to 1.69 to 1.77 ns and raise the worst clock slew at a register from 83
to 137 ps. Setup repair at global route works on estimates about
0.35 ns worse than the extracted wires, so leaving it out saved area but
cost setup after routing. ``set_opt_config -spend_slack 1`` at
placement, tree and route lets each repair give back the slack beyond
its target for area, and with the smaller leaves the final layout came
to 60.89%. Run 23 is built with both::

    PASS  utilization  60.89 %  limit 58 +- 3 %  25943 cells, 405157 um2 in a core of 956.64 x 695.52 um
    PASS utilization   59.1% of a 956.6 x 695.5 um core, planned 58 +- 2 points

A sign-off of run 23 limited to placement, electrical, slack, power,
clocks, sdc, ir and goals passed every item, with 25.09 mW, setup
+0.354 ns and hold +0.089 ns, and the die area of 679,340 um2 within
the goal of 679,345 um2.

3. Top: the port window
=======================

The decoder's reset qualifier changed the top's synthesized netlist by
about 40 cells, and the tree built on it was later as a whole. Layout
T29, the first top with the three repairs (on release 3.0's 191-row
outline), failed sign-off's port skew bound by 0.9 ps, with the link
outputs at +0.010 ns::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.50089 ns (at most 0.5),
         u_cmd.command_word[23]$_DFF_P_/CLK at 2.344, mean 2.845; 3 of 75 port registers over
    pass output_setup/func/slow_1p08V_125C: 0.009982 ns, u_cmd.cmd_ready$_DFF_P_/Q to cmd_ready

The port flops must be clocked by about 2.35 ns for the outputs and
within 0.5 ns of the core registers' mean, so that mean may not exceed
about 2.85 ns. The tree of T29 had a mean of 2.904 ns at the tree stage,
against 2.677 ns for the release 3.0 netlist rebuilt in the same way.
A top built from the release commit's capture constraints gave the same
tree as T29 (mean 2.817 ns when the port branch was hung), so the
constraints were not the cause. The difference lay at the root: the
tree builder had sized the single level-1 trunk buffer
(``clkbuf_1_0_0_core_clk``) as ``sg13g2_buf_8`` on 0.17 pF (0.341 ns),
where the release netlist's tree had ``sg13g2_buf_16`` (0.188 ns). A
tree of ``sg13g2_buf_16`` alone above the leaves came out later still
(mean 2.960 ns). From T30 on, every buffer of the common trunk, above
the first branch, takes the root's ``sg13g2_buf_16``. That buffer lies
on every sink's path, so skew is unchanged. T30 on the 191-row outline
passed sign-off's slack, clocks and sdc groups::

    output_setup/func/slow_1p08V_125C: 0.088912 ns, u_result.res_data[8]$_DFFE_PP_/Q to res_data[8]
    port_skew/func/slow_1p08V_125C/core_clk: 0.47369 ns, u_cmd.command_word[26]$_DFF_P_/CLK at 2.285, mean 2.759

T31 is the top on the freeze outline (4014.24 x 1867.32 um) with run
23's partition. Its tree already had ``sg13g2_buf_16`` on the trunk.
The port branch landed at 2.321 ns with three pad buffers, against a
target of 2.299 ns and a core mean of 2.749 ns. The same three groups
of sign-off passed with less room on the outputs::

    output_setup/func/slow_1p08V_125C: 0.018101 ns, u_cmd.cmd_ready$_DFF_P_/Q to cmd_ready
    port_skew/func/slow_1p08V_125C/core_clk: 0.47658 ns, u_result.res_data[9]$_DFFE_PP_/CLK at 2.327, mean 2.804
    hold/capture/fast_1p32V_m40C: 0.040203 ns, g_lane[3].u_capture.write_gray[2] to its synchronizer

A pad buffer moves the port flops by about 0.1 ns, so the branch can
land up to 0.08 ns past its target, and the outputs then keep only a
few tens of picoseconds.

The release run's estimate of setup with grounded fill then failed at
two link outputs (record "Release run of Pielinen-SRE 3.1"), because
fill adds 0.039 ns to each. A trial after the release (T32) kept the
link output buffers at ``sg13g2_buf_16`` against the repairs, which had
sized them down to ``sg13g2_buf_8``. Sign-off's slack, clocks and sdc
groups passed with the outputs at +0.026 ns (``res_data[8]``), port skew
0.465 ns and hold +0.061 ns, which leaves about -0.013 ns with fill, so
the change was not taken into the release.

4. scan_en in capture
=====================

With ``scan_en`` free in capture, the flow's capture scenes repaired its
hold: a delay cell now stands at the pin. The flat check on T29 read
setup +22.812 ns and hold +1.068 ns at the slow corner, +26.808 ns and
+0.432 ns at the fast corner, with all 19,894 ends reached by
``scan_en`` timed. The check first read a hold of -1.321 ns, because the
flat view read the capture constraints before the tree was known as
built and their budgets then counted from the clock edge at the pin,
not from the mean arrival; the flat view now sets that before reading.
On the release 3.0 capture constraints the check fails with no timed
path and no end reached.

5. Runs
=======

The flow's figures of the layouts are listed below. The top's area is
its own cells (the die less the banks and the four partitions).

====  ==================  ===========  ========  ========  ========  ============
Run   Change              Stage        WNS (ns)  TNS       Hold      Area (um^2)
====  ==================  ===========  ========  ========  ========  ============
23    freeze outline      3_2_place    -0.013    -0.099    +0.087    393,344
23    freeze outline      4_cts        +0.111    0.000     +0.061    404,029
23    freeze outline      6_final      +0.251    0.000     +0.059    405,168
T29   three repairs       3_2_place    +0.438    0.000     -0.284    --
T29   three repairs       4_cts        +0.033    0.000     +0.080    --
T29   three repairs       5_2_route    -0.688    -1.310    +0.053    --
T29   three repairs       6_final      +0.068    0.000     +0.112    849,463
T30   trunk buf_16        6_final      +0.164    0.000     +0.110    859,262
T31   freeze outline      3_2_place    -0.022    -0.022    -0.298    718,633
T31   freeze outline      4_cts        +0.147    0.000     +0.080    810,716
T31   freeze outline      5_1_grt      -0.101    -2.754    +0.080    839,017
T31   freeze outline      5_2_route    -0.339    -7.672    +0.055    839,017
T31   freeze outline      6_final      +0.022    0.000     +0.121    878,306
====  ==================  ===========  ========  ========  ========  ============

T29 and T30 were built with run 17's partition (191 rows), T31 with run
23's. Their sign-off groups above were run in the working tree; the
whole sign-off of the release is taken by the release run.
