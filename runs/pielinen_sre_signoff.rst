.. =====================================================================
.. pielinen_sre_signoff.rst  Sign-off of the top-level layout
.. =====================================================================

================================
Sign-off of the top-level layout
================================

1. Layout
=========

The release 1.0 (layout T17) is recorded in ``release_1_0.rst``. The
sections below describe the earlier layouts T8 and T5.

The layout of run T8 was signed off by ``make signoff`` on a fresh
clone of commit ``a6eb847``, with an empty home folder and an empty
``build/``. The target rebuilt the partition and the top from their RTL
at four threads, ran ``signoff run`` on each level with ``-j 8``, the
project's own checks of each level and the hand-off views. It ended with
``signoff: every level gave SIGNOFF PASS and every own check passed``
at 00:45, 81 minutes after it started.

The top is built on the partition views of the same run, whose own
whole run said PASS, and is timed in the func, shift and capture modes
at the three corners of the kit. Its final DEF equals that of the
layout T8 built beside it in the working tree, which the partial runs
of ``pielinen_sre_route.rst``, section 5, judged.

2. Figures
==========

The main figures of the run are listed below. Slacks are the worst over
the modes at each corner, and clock arrivals are means over the
registers of a clock at the slow corner.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
setup slack, func, slow/typ/fast       +0.127 / +1.472 / +2.232 ns
setup slack, shift and capture, slow   +17.498 ns
hold slack, func and shift             +0.251 / +0.169 / +0.094 ns
hold slack, capture                    +0.234 / +0.142 / +0.088 ns
``core_clk`` arrival, slow/typ/fast    2.953 / 1.903 / 1.300 ns
``core_clk`` skew                      0.535 ns
port register skew                     0.257 ns (at most 0.5)
partition flops, flat view             2.780 to 2.895 ns, skew 0.115 ns
``rx_clk0`` to ``rx_clk3`` arrival     0.827, 1.153, 1.461, 1.617 ns
lane spread, flat view                 0.036, 0.071, 0.334, 0.361 ns (at most 0.6)
clock pin slew, typical                66.0 ps
router and rule deck markers           0 and 0
LVS                                    11 of 11 items clean
static drop                            1.428 mV (0.119%) on ``VSS``, 1.42 mV on ``VDD``
power, typical corner                  135.87 mW, of which 106.12 mW in macros
synthesized cells                      23,119 (7,263 registers)
placed cells, utilization              39,105, 78.6%
wire length                            4.51 m, 337,745 vias
=====================================  ==============================================

The partition flops and the lane spreads are those of the project's
own flat checks, which read sign-off's netlists and parasitics of both
levels.

3. Report
=========

The lines below are taken from the report of the run.

::

    PASS  slack        54 of 54 items passed, 469 s
    PASS  clocks       27 of 27 items passed, 783 s
    PASS  electrical   28 of 28 items passed, 464 s
    PASS  mutants      2 of 2 items passed, 1849 s
    PASS  drc          3 of 3 items passed, 2300 s
            note: black boxes, not checked inside: replay_engine (passed in build/signoff/replay_engine/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 2986 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pielinen_sre: 31 passed; not applicable: frozen, rebuilt, faults

The checks lock, design, size, structure, bench, placement, antenna,
grid, crossings, equiv, coverage, parasitics, corners, macros, rtl,
gatesim, exceptions, constrained, power, sdc, ir, routing and goals
passed as well. The record check compared the run with the figures that
a partial run on T8 had written to ``runs/signoff.csv``. The project's
own checks after the run gave the results below.

==============================  =======  ==========================================
Check                           Result   Note
==============================  =======  ==========================================
scan shift                      PASS     12 chains, 0 wrong bits
four-state reset                PASS     0 unknown cycles in 996 watched
flat timing                     PASS     setup +0.090 ns (``scan_out[7]``), hold
                                         +0.075 ns
clock trees                     PASS     lane spread 0.036 to 0.361 ns at slow
channels                        PASS     29.76 um between the partitions
IR split                        PASS     0.212% on ``VDD`` over both levels
grid currents                   PASS     worst 0.48 mA/um on a partition's Metal5
                                         pin, 0 segments unmatched
==============================  =======  ==========================================

4. Earlier runs
===============

4.1 Run T5
----------

The layout of run T5 (commit ``79eb39b``) was judged with
``signoff run signoff/pielinen_sre.toml -j 12 --record`` in the working
tree. It was built on the partition views of run 8, whose own whole run
said PASS.

The run ended in FAIL on a single check, the rule deck, with two
spacing markers on Metal4 beside a partition. Every other check passed,
and the Metal4 markers stood in ``signoff/pending`` until layout T8.

The main figures of the run are listed below. Slacks are the
worst over the modes at each corner, and clock arrivals are means over
the registers of a clock at the slow corner.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
setup slack, func, slow/typ/fast       +0.021 / +1.373 / +2.159 ns (``scan_out[4]``)
setup slack, other than outputs        +0.408 ns (``res_ready`` to a result register)
setup slack, shift and capture, slow   +17.565 ns
hold slack, func and shift             +0.254 / +0.171 / +0.085 ns
hold slack, capture                    +0.219 / +0.132 / +0.082 ns
``core_clk`` arrival, slow/typ/fast    2.961 / 1.913 / 1.309 ns
``core_clk`` skew                      0.563 ns
port register skew                     0.267 ns (at most 0.5), earliest 2.693 ns
partition flops, flat view             2.760 to 2.896 ns, skew 0.136 ns
``rx_clk0`` to ``rx_clk3`` arrival     0.830, 1.141, 1.457, 1.613 ns
lane spread, flat view                 0.675, 0.678, 0.725, 0.720 ns (at most 0.6)
clock pin slew, typical                59.0 ps
global route overflow                  0 gcell edges
router and rule deck markers           0 and 2 (M4.e)
LVS                                    11 of 11 items clean
antenna markers                        0
static drop                            1.428 mV (0.119%) on ``VSS``, 1.42 mV on ``VDD``
power, typical corner                  136.44 mW, of which 106.12 mW in macros
synthesized cells                      23,119 (7,263 registers)
placed cells, utilization              40,145, 78.8%
wire length                            4.51 m, 337,250 vias
=====================================  ==============================================

The partition flops and the lane spreads are those of the project's
own flat checks (``make checks-pielinen_sre``), which read sign-off's
netlists and parasitics of both levels.


The lines below are taken from its report.

::

    PASS  slack        54 of 54 items passed, 353 s
    PASS  clocks       27 of 27 items passed, 457 s
    PASS  electrical   28 of 28 items passed, 290 s
    PASS  routing      6 of 6 items passed, 1704 s
    FAIL  drc          3 of 4 items passed, 2482 s
            fail rule/M4.e: 2 of '5.17. M4.e Min. space of Metal4 lines if, at least one line is wider
                 than 0.195 µm and the parallel run is more than 1.0 µm is 0.24 um' at (71.65, 886.25)
                 in pielinen_sre, (978.85, 263.88) in pielinen_sre
    PASS  lvs          11 of 11 items passed, 3300 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pielinen_sre (not signed off): 29 passed; failed: drc; not applicable: frozen,
                 rebuilt, faults, record

The checks lock, design, size, bench, placement, structure, antenna,
grid, crossings, coverage, equiv, macros, parasitics, corners,
exceptions, constrained, sdc, gatesim, rtl, power, mutants, ir and goals
passed as well. The project's own checks after the run gave the results
below.

==============================  =======  ==========================================
Check                           Result   Note
==============================  =======  ==========================================
scan shift                      PASS     12 chains, 0 wrong bits
four-state reset                PASS     0 unknown cycles
channels                        PASS     29.76 um between the partitions
IR split                        PASS     0.212% on ``VDD`` over both levels
flat timing                     FAIL     -0.055 ns at ``scan_out[4]``, hold +0.062 ns
clock trees                     FAIL     lane spread 0.675 to 0.725 ns, lane 3
                                         diodes read as flops
grid currents                   FAIL     banks' Metal4 pins unmatched, all matched
                                         segments within their limits
==============================  =======  ==========================================

4.2 Run T2
----------

The layout of run T2 was first judged with ``--only slack,electrical``.
Its first ECO layout broke four slew and load limits on long nets and
timed a path from a lockup latch to the scan input of a lane flop that
the flow had excluded. Both are treated in ``pielinen_sre_route.rst``.
On the rebuilt layout two slack items failed, as below::

    FAIL  slack        52 of 54 items passed, 366 s
            fail setup/func/slow_1p08V_125C: -0.032314 ns (at least 0), u_crossbar.bank_s4[0][0]$_DFF_P_/Q to
                 u_crossbar.g_return[0].word_q[27]$_DFF_P_/D; 1 of 16172 endpoints miss
            fail output_setup/func/slow_1p08V_125C: -0.1836 ns (at least 0), u_engine2/scan_out[1] to scan_out[5];
                 5 of 42 endpoints miss

Two starts of the whole run on T2 stopped early on the configuration.
The capture mode's port entries set ``against``, which only the locked
limits may do, and an unread command bit (``cmd_data[27]``) was not
listed. The capture constraints went back to budgets from the mean
clock arrival, and the bit is listed under ``[[allow]]``.

The third start (18:37) stopped at 19:11 without a verdict, when the
session that had started it ended. Its results up to then are listed
below.

======================  =======  ==============================================
Check                   Result   Note
======================  =======  ==============================================
lock, design, size      PASS
structure, placement    PASS     4 lockup latches and one input listed
antenna, grid           PASS
equiv, rtl              PASS     with ``scan_en`` and ``scan_mode`` at 0
bench, coverage         PASS
crossings               PASS     the chain ends to ``scan_out`` are listed
power, ir               PASS     worst drop on ``VDD`` 1.42 mV (0.12%)
parasitics, corners     PASS
electrical, clocks      PASS
constrained, sdc        PASS
exceptions, macros      PASS
slack                   FAIL     as above, hold +0.09 ns
routing                 stopped  only markers at the checker's tile edges
drc, lvs                stopped  the rule decks and the extraction were running
gatesim                 stopped  31 runs of the final netlist passed, none failed
mutants                 stopped  the runs done had killed their mutants
levels, record          not run
======================  =======  ==============================================

The final netlist now flattens for the gate-level runs, so the pending
row on its build was removed. The router's checker had found 51 to 114
markers in each strip of one tiling, none of them at the place of a
marker of the other tiling, which makes them edge markers that the
check leaves out.

4.3 Crossbar path
-----------------

The crossbar path of T2 runs through an ``and2_2`` on 230 fF, a
``nand2_1`` on 108 fF and two inverters of setup repair on 265 fF and
206 fF. The flow's extraction reads about a tenth less wire capacitance
than sign-off's, and cells this weak turn that into their own delay::

    1  264.5622    1.3609    0.9736    7.9234 v rebuffer12557/Y (sg13g2_inv_1)
    1  206.0381    0.9372    1.3708    9.2942 ^ rebuffer12556/Y (sg13g2_inv_2)
    1  133.9478    0.8487    1.0032   10.2974 ^ _22880_/X (sg13g2_or2_1)

The ECO round now takes each driver with a slew over 0.5 ns at the slow
corner, on a path with less than 1.0 ns of setup slack, to size 4 where
the library has it. The path is compared below at the slow corner.

===================================  ===============  =====================
Layout                               Flow extraction  Sign-off parasitics
===================================  ===============  =====================
T2                                   +0.531 ns        -0.144 ns (-0.031 in
                                                      sign-off's own report)
T2 with its 83 drivers sized         +2.665 ns        +2.156 ns
===================================  ===============  =====================

The figures with sign-off's parasitics were read in the flow's timer,
which reads this path 0.1 ns worse than sign-off does. On T3 to T5 the
round sized 28 to 53 drivers, and sign-off's setup item no longer
names a crossbar path.

4.4 Partition scan outputs
--------------------------

The partition now ends each chain on a flop beside its ``scan_out`` pin,
with a strong buffer on the pin. Its clock-to-output arc fell from 2.29
to 2.45 ns to 1.84 to 1.90 ns at the slow corner. With the partition
pins clocked at 1.33 to 1.40 ns, ``scan_out[4]`` ends with +0.021 ns
in T5, the worst output of the func mode.

4.5 Link outputs and the port branch
------------------------------------

The first sign-off of T3 met the partitions' scan outputs and the
crossbar, and found two new faults::

    fail output_setup/func/slow_1p08V_125C: -0.000245 ns (at least 0), u_result.res_valid$_DFFE_PP_/Q to res_valid
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.57155 ns (at most 0.5), u_result.res_data[22]$_DFFE_PP_/CLK
         at 2.392, mean 2.964; 71 of 75 port registers over

Capture now counts the output budgets from the mean clock arrival, so
hold repair pads the link outputs (0.62 ns of hold cells on
``res_valid``). Sign-off reads the port branch 0.2 ns later than the
flow does and the capture hold of these outputs about 0.1 ns better.
Run T4 takes hold cells off each output with little setup slack, down to
0.03 ns of hold in the flow's view. The port branch stood at a fixed
2.5 ns while the core registers' mean arrival had risen to 2.96 ns at
sign-off. Run T5 hangs it 0.2 ns ahead of that mean instead.

The three layouts are compared below at sign-off (setup at the slow
corner, hold at the fast one).

=====  ============================  ===========  ==================
Run    Worst setup                   Worst hold   Port register skew
=====  ============================  ===========  ==================
T3     -0.0002 ns (``res_valid``)    +0.102 ns    0.572 ns
T4     +0.057 ns                     +0.102 ns    0.572 ns
T5     +0.021 ns (``scan_out[4]``)   +0.082 ns    0.267 ns
=====  ============================  ===========  ==================

4.6 Metal4 spacing beside the partitions
----------------------------------------

The two markers of the rule deck lie inside ``u_engine0``, between a top
wire and a wide Metal4 shape of the partition::

    edge-pair: (978.735,292;978.735,235.765)/(978.96,235.681;978.96,292.084)
    NEW Metal4 ( 978635 235620 ) ( * 291900 )      net g_lane[1].u_capture.capture_data[10]

The partition's view obstructs only the shapes that it holds, so the
top's router takes free Metal4 and Metal5 tracks over the partitions
(152 nets, 46 mm on Metal4 and 38 mm on Metal5). It keeps only the least
spacing of 0.21 um to an obstruction, while the deck asks for 0.24 um
beside a wide shape. The router's own checker therefore saw no fault.

Two trials of the next layout were run from the clock tree of T5 and
were not signed off. The first gave the global router no capacity over
the partitions on Metal2 to Metal5, and the second placed routing
obstructions there, 2 um inside each outline so that the pins stay
reachable. They are compared below.

=====================  ==========================  ======  ==========
Layout                 Top wires over partitions   Router  Flow setup
=====================  ==========================  ======  ==========
T5, signed             152 nets, 46 mm on Metal4   0       +0.168 ns
no capacity            99 nets, 19 mm on Metal4    0       -0.034 ns
obstructions           none deeper than 2.1 um     0       -0.082 ns
=====================  ==========================  ======  ==========

Only the obstructions keep the wires off, so the next layout is to
place them at global routing. The nets then take the channels, and global
routing ended with 20 gcell edges over the adjusted capacity (all with
free tracks). The setup miss of the obstruction trial lies on two inputs
of lane 2, which the lane padding of the trial had padded too far.

A third trial repeated only the ECO round of T5. It restored the output
buffers that hold repair had sized to delay cells (36 ports), where the
capture hold stays above 0.03 ns, and padded each lane to 0.25 ns on the
late rising arrival. Read with sign-off's extraction rules, the flat
setup of ``scan_out`` rose to +0.165 ns, and the lane spreads of lanes 0
to 2 fell to 0.52 to 0.57 ns. Lane 3 stayed at 0.716 ns, because two of
its bits arrive late on the falling edge. The routing trials padded on
both edges to 0.4 ns instead, which padded lane 2 too far. Layouts T6
to T8 took up the obstructions and the restored buffers, and the shift
constraints that took the hold cells out of the lane paths settled the
lane padding (``pielinen_sre_route.rst``, section 5).

5. Open and unchecked
=====================

The open items are listed below. Each stands in ``signoff/pending``
under a key of the project's own, since sign-off does not judge it.

======================  ==================================================
Item                    Cause
======================  ==================================================
metal density           neither level has fill, and the kit's density
                        rules fail on both (``pielinen_sre_antenna_density.rst``)
planned cell counts     the locked limits plan twice the requirements'
                        cell counts, and are kept unchanged
======================  ==================================================

The stricter antenna deck of the kit found no marker on layout T8, on
layout T5 or on the partition's run 8. The kit's extra rules were
left out of the top's rule deck run, as the configuration states.
