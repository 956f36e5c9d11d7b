.. =====================================================================
.. integration.rst  Pielinen-SRE integration datasheet
.. =====================================================================

==================================
Pielinen-SRE integration datasheet
==================================

1. Design
=========

Pielinen-SRE is handed to chip integration as one hard block,
``pielinen_sre``, which holds 16 SRAM banks and four instances of the
hardened partition ``replay_engine``. The chip places the block, joins
its grid, routes its south-edge pins and times it from the views of
section 2. The partition's views are handed off as well, so that the
block can be timed or checked flat.

Release 2.0 hands off layout T23 of the top with partition run 14.
Both are new base layouts, built from the RTL and signed off whole:
SIGNOFF PASS in 29 checks at the partition and in 31 at the top, and
every check of the project's own passed after them. The ``READ``
command of the command link (interface datasheet, section 4.3) is a
base function of the RTL. Clock gates in front of the registers that
hold their value for most of the workload bring the block's power at
the workload down to 118.98 mW, against a goal of 121.5 mW
(implementation plan, section 8). Both levels carry spare cells for
metal-only changes (floorplan datasheet, section 13). The top's last
timing round keeps the lane paths untouched after their padding, with
a lane window of 0.25 ns, and lane 3's capture spread is 0.196 ns
(section 5.3). The outlines, the top's pins, the supply straps and the
port budgets are those of release 1.2. The partition's pins keep their
edges, layer and count, but were placed again (section 3.3).

Release 2.1 (commit ``a23c067``) handed off the ECO 2 level of layout
T23 with partition run 14 of release 2.0. The ECO refuses an ``ABORT``
decoded in the abort state with ``CMD_REFUSED`` reason 7 (interface
datasheet, section 3.3). It wired 13 spare cells of the south band in on
Metal1 to Metal3 and changed no base layer and no layer from Via3 up
(record "ECO 2 on the release 2.0 top"). The ECO level is no longer
built from this tree, so release 2.1's views are rebuilt from that
commit. The refusal is base function of the RTL from release 3.0 on.

Release 3.0 is the 150 MHz grade of the block: ``core_clk`` runs at
6.667 ns and the link budgets keep their shares of the period
(section 7.1). The outlines were derived again twice after RTL freeze,
from the grade's first partition layouts (section 3.1). The engine's bank read link has a
latency of 8 cycles at the partition pins, and the workload's pass
takes 20,627 cycles at 6.667 ns. The release run of commit
``6872cd3`` rebuilt both levels on the current outline (partition run
17's, layout T28) and gave SIGNOFF PASS at both, with every own check
passing (record "Release run of Pielinen-SRE 3.0"). Figures that name
an earlier layout of the grade say so.

Every figure below names the run that produced it. Figures that name
partition runs 15 to 17 or layouts T24 to T27 are release 3.0's.
Figures that name layout T23 or partition run 14 are release 2.0's,
taken by the whole sign-off of each level and by the project's own
checks after it, at 8.333 ns. The few figures that were not taken again
on the new layouts name the earlier run that they come from, and the
text says so.

Release 1.2 (commit ``a978ba3``) handed off layout E1f, which added
``READ`` to layout T20 of release 1.1 by a functional ECO, with
partition run 10 (record "ECO 1: read-back on the release 1.1 top").
The ECO level is history. It is no longer built from this tree, so
release 1.2's views are rebuilt from its own commit (``git checkout
a978ba3; make signoff``). Release 1.1 (commit ``28dc63a``, layout T20)
and release 1.0 (commit ``6fe85ea``, layout T17) used partition run 10
as well (records "Release run of Pielinen-SRE 1.1" and "Release run of
Pielinen-SRE 1.0"). Figures of these layouts are given below for
comparison only.

2. Hand-off views
=================

2.1 Files
---------

``make handoff`` builds both levels to GDS and views and then writes
the files below into ``build/handoff/``. ``make handoff-views`` writes
them from the layouts and sign-off runs at hand without building. LEVEL
is ``pielinen_sre`` or ``replay_engine``, CORNER one of
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

==============================  ======================================  ============================================
File                            Contents                                Source
==============================  ======================================  ============================================
``LEVEL.gds``                   layout with its fill, the top with its  ``build/LEVEL/6_fill.gds``
                                partitions and banks merged
``LEVEL.lef``                   abstract LEF                            ``build/pielinen_sre/views``,
                                                                        ``build/replay_engine/abstract``
``LEVEL_CORNER.lib``            timing view of one corner               as the LEF
``LEVEL.v``                     final netlist                           ``build/signoff/LEVEL/layout/final.v``
``LEVEL_CORNER.spef``           parasitics of one corner                ``build/signoff/LEVEL/parasitics``
``pielinen_sre_MODE.sdc``       constraints of func, shift, capture     ``constraints/pielinen_sre_MODE.sdc``,
                                                                        values written out
``replay_engine_MODE.sdc``      constraints of func and shift           ``constraints/replay_engine_MODE.sdc``,
                                                                        values written out
``lane_skew_slow.rpt``,         lane capture window, pin by pin, at     ``build/checks/pielinen_sre/flat``
``lane_skew_fast.rpt``          the slow and the fast corner
``sources.tsv``                 source of every file above
``SHA256SUMS``                  checksum of every file above
==============================  ======================================  ============================================

The GDS of each level is named by one variable, ``HANDOFF_GDS_LEVEL``
in ``mk/handoff.mk``. It names the filled layout, ``6_fill.gds``, which
sign-off reads as well, and the top's GDS holds the partitions' filled
layouts. The netlist and the parasitics are those that sign-off wrote
from the layout's DEF and timed, so they match each other and, through
the check of section 2.3, the layout that is handed off.

Each timing view is written in a layout session that holds only its own
corner's libraries, from the functional constraints without their
``set_driving_cell`` lines. The libraries are the platform's copies of
the cell and SRAM libraries, which sign-off times with. The views
describe the functional mode only. Shift and capture must be timed on
the netlist with the parasitics and the constraints of that mode.

2.2 Constraints
---------------

Sign-off read the files in ``constraints/``. The partition's constraints
and the top's capture constraints source a helper of the sign-off
command and count port budgets from the mean clock arrival of the
routed tree, so they cannot be read without that command. Each hand-off
file is the constraints file that sign-off read, with those budgets
written out as plain values. Its header names its source.

``scripts/handoff_sdc.tcl`` reads the netlist, the parasitics of all
three corners and the platform libraries that sign-off times with, reads
the source constraints, propagates every clock and writes the result
with ``write_sdc``. A budget counted from the mean arrival then names
the register nearest that mean at every corner (``-reference_pin``).
Sign-off picks that register at each corner in a session of its own.
On partition run 8 the two choices moved the worst hold slack at the
fast corner by 0.8 ps (hand-off session, +0.1048 ns, against
+0.1056 ns at sign-off). This was not measured again on partition
runs 10 or 14.

The written file is read back in a session of its own, without the
helper, and ``scripts/handoff_sdc.py`` judges it by the items below. A
file that fails is not handed off.

======================  ===========================================================
Item                    Requirement
======================  ===========================================================
``plain/FILE``          every command is an SDC command, every object an object
                        query, and no variable or procedure is left
``read/FILE``           read without a warning or an error
``slack/CHECK/CORNER``  worst and total slack of setup and hold at each corner
                        equal to those of the source, within 0.001 ns
``endpoints``           the same slack at every endpoint, setup and hold
``ports``               the same slack through every port, setup and hold
======================  ===========================================================

2.3 Hand-off check
------------------

``scripts/handoff_views.py`` checks the hand-off folder against
``sources.tsv`` and fails ``make handoff``, naming the view, on any item
below.

=====================  ===================================================================
Item                   Requirement
=====================  ===================================================================
``view/FILE``          the file is present and not empty
``signoff/RUN``        the sign-off run of the level gave SIGNOFF PASS
``judged/FILE``        the GDS, the DEF and the constraints are the files that the run
                       read, and the partition's GDS, LEF and timing views those that
                       the top's run read
``fresh/FILE``         a view or a lane skew report is not older than the layout or the
                       parasitics it was made from
``corners/LEVEL``      the mean delay of the timing views falls from slow to typical to
                       fast, which a view written with another corner's libraries breaks
=====================  ===================================================================

``make handoff-bad-cases`` runs each check on bad inputs made by
``tests/cases/handoff_faults.py``: an empty and a missing view, a fast
timing view copied from the slow one, a GDS that no run read, a written
SDC with one input budget moved by 0.5 ns, and a source SDC that still
calls the helper.

3. Outline and placement
========================

3.1 Outline
-----------

The outlines are listed below. They are the outlines fixed at the
grade's RTL freeze (implementation plan, section 12.6), and the outline
limits in sign-off.

=================  ===================  ==================  ============  ==============================
Cell               Outline (um)         Area (um2)          Orientation   Signal pins
=================  ===================  ==================  ============  ==============================
``pielinen_sre``   4014.24 x 1867.32    7,495,871           R0            south edge, Metal2
``replay_engine``  966.24 x 703.08      679,345             R0            south and north edges, Metal4
=================  ===================  ==================  ============  ==============================

Up to release 2.1 the outlines were 4014.24 x 1882.44 um
(7,556,566 um2) for the block and 966.24 x 718.20 um (693,954 um2) for
the partition. The partition's width and pins and the block's width and
pins are the same in every outline.

The block is placed in R0 with its pin edge toward the pad ring, since
its lane order follows the ring only in that orientation. The
partitions stand in R0 at x = 29.76, 1025.76, 2021.76 and 3017.76 um
and y = 181.44 um in the top (``u_engine0`` to ``u_engine3``, layout
T23 as T17).

3.2 Top pins
------------

Every signal pin of the top is on the south edge, on Metal2, 0.20 um
wide and 0.72 um deep, every 4.80 um within a group. The lane groups
come first from the west, in the pad ring's order with lane 0 at the
west end, each centred on its own quarter of the west half with its
lane clock in the middle. ``core_clk``, the reset and the command and
result links follow, centred on three quarters of the die width, and
every scan port stands east of them. The groups are listed below from west to
east.

==========  ==============================================================  =====  ==============  =============  ===============
Group       Pins, west to east                                              Count  First pin (um)  Last pin (um)  Source
==========  ==============================================================  =====  ==============  =============  ===============
lane 0      ``lane0_data[0:11]``, ``rx_clk0``, ``lane0_data[12:23]``,       26     190.56          310.56         layout T23
            ``lane0_frame``
lane 1      as lane 0, for lane 1                                           26     692.64          812.64         layout T23
lane 2      as lane 0, for lane 2                                           26     1194.24         1314.24        layout T23
lane 3      as lane 0, for lane 3                                           26     1695.84         1815.84        layout T23
links       ``core_clk``, ``rst_n``, ``cmd_valid``, ``cmd_data[0:31]``,     70     2844.96         3176.16        layout T23
            ``cmd_ready``, ``res_valid``, ``res_data[0:31]``,
            ``res_ready``
scan        ``scan_mode``, ``scan_en``, then ``scan_in[n]`` and             26     3200.16         3320.16        layout T23
            ``scan_out[n]`` for n = 0 to 11
==========  ==============================================================  =====  ==============  =============  ===============

Every signal pin of layout T23 stands where layout T20 has it, and
so where T17 placed it (all 200 pins compared in the two final DEFs).

The x figures are the pin centres in the PINS section of the final
DEF, all at y = 0.36 um. Four pitches are left free between
``res_ready`` and ``scan_mode``. The scan ports of chains 0 to 7 stand
up to 3 mm from the partitions' scan pins, and their shift timing is
given in section 7.2.

3.3 Partition pins
------------------

The partition's pins are listed below (partition run 14). They are
0.20 um wide and 0.72 um deep, at least 11.52 um apart.

======  =======  ====================================================================  =====  ================
Edge    Layer    Ports                                                                 Count  x (um)
======  =======  ====================================================================  =====  ================
south   Metal4   ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``,               76     10.56 to 874.56
                 ``scan_out[1:0]``, ``job_*``, ``out_*``
north   Metal4   ``rd_req``, ``rd_bank[3:0]``, ``rd_addr[8:0]``, ``rd_valid``,         79     10.56 to 909.12
                 ``rd_word[63:0]``
======  =======  ====================================================================  =====  ================

Run 14 placed the pins again on the same edges and layer. 146 of the
155 pins stand elsewhere than in run 10, and the south edge now ends at
874.56 um (955.20 um in run 10). The top of release 2.0 is laid out
with run 14's abstract, so the partition's views fit only the top
of the same release.

3.4 Routing over the block
--------------------------

The use of each layer over the block is listed below.

=============  ======================================  ======================================
Layer          Over ``pielinen_sre``                   Over ``replay_engine`` in the top
=============  ======================================  ======================================
Metal1         cell rails                              cell rails
Metal2-Metal4  the block's signals                     partition signals, blocked to the top
                                                       2 um inside the outline
Metal5         the block's signals                     partition grid, top signals between
                                                       its straps
TopMetal1      block grid, upright straps              top grid
TopMetal2      block grid, flat straps                 top grid
=============  ======================================  ======================================

Fill stands in the top cell of each level's GDS (section 9). Over the
partitions the top's GDS adds fill on Metal5, TopMetal1 and TopMetal2
only, and the partition's own fill of Activ and Metal1 to Metal4 keeps
3 um inside its outline.

The chip routes no signal over the block. The abstract LEF obstructs
only the shapes that the block holds, and a router keeps only the least
spacing to such an obstruction, while the rule deck asks for more beside
a wide shape (M4.e, floorplan datasheet, section 4). The chip must
therefore place a routing blockage over the outline on every layer.

4. Power
========

4.1 Supply pins
---------------

The block has one supply, ``VDD`` at 1.20 V, and its ground ``VSS``.
``VDDARRAY!`` of the banks joins ``VDD`` inside the block. The chip's
grid connects to the block's TopMetal2 straps, which run the full width
of the block and end at its east and west edges. The straps of both
levels are listed below (layouts T31 and T34, whose straps are equal,
and partition run 23).

==================  =====  =========  =======  ========  ==================================
Level               Net    Layer      Width    Pitch     Centres
==================  =====  =========  =======  ========  ==================================
``pielinen_sre``    VDD    TopMetal2  4.0 um   50.4 um   y = 37.8 to 1852.2 um, 37 straps
``pielinen_sre``    VSS    TopMetal2  4.0 um   50.4 um   y = 12.6 to 1827.0 um, 37 straps
``pielinen_sre``    VDD    TopMetal1  4.0 um   50.4 um   x = 37.8 to 3969.0 um, 79 straps
``pielinen_sre``    VSS    TopMetal1  4.0 um   50.4 um   x = 12.6 to 3994.2 um, 80 straps
``replay_engine``   VDD    Metal5     2.0 um   37.8 um   y = 32.13 to 674.73 um, 18 straps
``replay_engine``   VSS    Metal5     2.0 um   37.8 um   y = 13.23 to 693.63 um, 19 straps
==================  =====  =========  =======  ========  ==================================

The partition's supply sources in the sign-off configuration end at
the same heights, y = 674.73 um (VDD) and 693.63 um (VSS).

The TopMetal2 straps run east to west and the TopMetal1 straps north to
south. The top reaches the partition's Metal5 straps from its TopMetal1
straps by short stacks.

4.2 Rail current
----------------

Sign-off computes the power of each level at the typical corner with
the activity of the workload run. The current of each rail is that power
over 1.20 V. It is an average over the workload and an estimate, since
it rests on the typical corner alone, leaves out glitch power (the
activity comes from a run without cell delays) and, at the top, counts
each partition at the power of its own run.

===================  ============  =================  ==========================  ==================
Level                Power         Current per rail   Run                         Estimate
===================  ============  =================  ==========================  ==================
``pielinen_sre``     118.98 mW     99.2 mA            layout T23                  yes, typical only
``replay_engine``    22.35 mW      18.6 mA            partition run 14            yes, typical only
===================  ============  =================  ==========================  ==================

The block meets the goal of 121.5 mW in the top's sign-off. Release 1.2
took 135.05 mW (layout E1f) and 26.11 mW in each partition (run 10).

The goals of the 150 MHz grade at the workload are 166.4 mW for the
block and 30.7 mW for each partition (implementation plan, section
12.7). The figures of release 3.2 are listed below, from its release
run's sign-off (layout T34 with partition run 23): the top's own
45.0 mW with four times 25.09 mW.

===================  ============  =================  ================================  ==========
Level                Power         Current per rail   Run                               Goal
===================  ============  =================  ================================  ==========
``pielinen_sre``     145.4 mW      121.2 mA           layout T34 on partition run 23    166.4 mW
``replay_engine``    25.09 mW      20.9 mA            partition run 23                  30.7 mW
===================  ============  =================  ================================  ==========

Sign-off's macro share of the top (89.95 mW) holds the four partitions
and the banks together. They are given apart below with the top's own
cells (layout T23, partition run 14). The banks are the power of the 16
macro instances in sign-off's instance report, and the top's own cells
the rest of the top, with its units as ``scripts/power_breakdown.py``
counts them.

========================  ===========  ============  ==========================================
Part                      Power        Current       Basis
========================  ===========  ============  ==========================================
four partitions           89.38 mW     74.5 mA       4 x 22.346 mW, partition run 14
16 banks                  0.57 mW      0.5 mA        SRAM macros at the workload's activity
top's own cells           29.03 mW     24.2 mA       logic, lanes, clock tree and gates
                                                     (10.43 mW), hold buffers, spare cells
                                                     (0.15 mW)
block                     118.98 mW    99.2 mA
========================  ===========  ============  ==========================================

4.3 IR drop
-----------

The static IR-drop limit of 3% of each rail is shared out as 1.5% in
each level, because the drops of the two levels add. The drops below
are sign-off's static analysis of the workload at the typical corner.
The top is fed ideally over its TopMetal2 straps, and the partition at
one crossing in four of the top's TopMetal1 straps with its Metal5
straps. The chip's own drop down to the TopMetal2 straps comes on top
of them.

===================  ============  =========================  ===================================
Level                Share         Worst drop                 Run
===================  ============  =========================  ===================================
``pielinen_sre``     1.5% (18 mV)  1.21 mV (0.101%) on VSS,   layout T23
                                   1.20 mV (0.100%) on VDD
``replay_engine``    1.5% (18 mV)  0.996 mV (0.083%) on VSS,  partition run 14
                                   0.984 mV (0.082%) on VDD
both, summed         3% (36 mV)    0.184% on VSS, 0.182% on   layout T23 on partition run 14
                                   VDD
===================  ============  =========================  ===================================

The sum comes from ``scripts/ir_split.py`` (``make
checks-ir-pielinen_sre``). It is an upper bound, since the worst points
of the two levels need not lie on one path. Release 1.2 gave 1.414 mV
(0.118%) at the top (layout E1f) and 0.953 mV (0.079%) in the partition
(run 10).

4.4 Electromigration
--------------------

The grid currents of the sign-off workload are held to the
``DCCURRENTDENSITY`` limits of the technology LEF, listed below, by
``scripts/grid_current.py`` (``make checks-em-LEVEL``). The limits are
for average current only.

=====================  ======================  =========================================
Layers                 Limit                   Worst segment
=====================  ======================  =========================================
Metal1                 1 mA/um                 0.27 mA/um in the top, 0.086 mA/um in
                                               the partition
Metal2 to Metal5       2 mA/um                 0.40 mA/um on a partition's Metal5 pin in
                                               the top, 0.087 mA/um in the partition
Via1 to Via4           0.4 mA per cut          0.0060 mA per cut in the top, 0.012 mA
                                               per cut in the partition
TopVia1, TopVia2       1.4 and 10 mA per cut   0.15 and 0.16 mA per cut
TopMetal1, TopMetal2   15 and 16 mA/um         0.16 mA/um on TopMetal1, none on the
                                               TopMetal2 straps that sign-off feeds
=====================  ======================  =========================================

The figures of the top are those of layout T23 and those of the
partition those of partition run 14. In release 1.2 the worst segments
took 0.48 mA/um in the top (layout T20) and 0.087 mA/um in the
partition (run 10). The currents are those of the typical corner, so
the worst segments are estimates for the other corners.

5. Clocks
=========

5.1 Clock ports
---------------

The clocks are listed below. The lane clocks are asynchronous to
``core_clk`` and to each other.

==========================  ===============  ======================================================
Clock                       Period           Use
==========================  ===============  ======================================================
``core_clk``                6.667 ns         every domain but the lane write sides, 150 MHz
``core_clk`` in test        40 ns            shift and capture, every domain
``rx_clk0`` to ``rx_clk3``  12.5 ns          lane capture and FIFO write side, 80 MHz, any phase
==========================  ===============  ======================================================

Up to release 2.1 ``core_clk`` ran at 8.333 ns (120 MHz). A lane clock
may stop. The lane is then held in reset and named in the
``STATUS`` word (interface datasheet, section 7.2). In the scan modes
every lane domain is clocked from ``core_clk`` through its clock mux.

5.2 Insertion delay
-------------------

The insertion delays below are the mean clock arrival over the top's
registers of each clock, from the clock pin, as sign-off reports them
in func. The chip balances its own clock trees against them.

==============  =========  ==========  =========  ===========  ===========
Clock           Slow       Typical     Fast       Run          Release 1.2
                                                               (T20), slow
==============  =========  ==========  =========  ===========  ===========
``core_clk``    2.589 ns   1.664 ns    1.135 ns   layout T34   2.937 ns
``rx_clk0``     1.148 ns   0.733 ns    0.498 ns   layout T34   1.257 ns
``rx_clk1``     1.073 ns   0.685 ns    0.463 ns   layout T34   1.119 ns
``rx_clk2``     1.587 ns   1.030 ns    0.710 ns   layout T34   1.450 ns
``rx_clk3``     1.471 ns   0.958 ns    0.660 ns   layout T34   1.687 ns
==============  =========  ==========  =========  ===========  ===========

The port flops of the links are clocked ahead of the mean (sign-off's
``port_skew``, limit 0.5 ns). The port branch is trimmed to a port skew
of 0.45 ns at the end of the tree stage, and sign-off read 0.460 ns on
layout T34 (earliest port flop at 2.128 ns against a core mean of
2.589 ns at the slow corner). The lane capture flops stay within
0.047 ns of their lane clock's mean.

Inside the partitions ``core_clk`` reaches the flops 1.514 ns after the
partition's clock pin at the slow corner on average, with a skew of
0.128 ns (partition run 14, 1.406 and 0.059 ns in run 10). The flat
view of the top, with the partitions' netlists and parasitics in place,
gives the earliest and latest arrival at every flop of each clock,
listed below. The figures come from ``scripts/clock_tree.tcl`` (``make
checks-clocks-pielinen_sre``, layout T23 on partition run 14) and use
nominal delays without the OCV derates. No flat figure was taken at the
typical corner.

=========================================  ==================  ==================
Clock and flops                            Slow                Fast
=========================================  ==================  ==================
``core_clk``, 12,060 partition flops       2.838 to 3.034 ns   1.286 to 1.406 ns
``rx_clk0``, 245 flops                     1.026 to 1.051 ns   0.444 to 0.469 ns
``rx_clk1``, 245 flops                     1.120 to 1.143 ns   0.489 to 0.509 ns
``rx_clk2``, 245 flops                     1.331 to 1.393 ns   0.573 to 0.600 ns
``rx_clk3``, 245 flops                     1.744 to 1.810 ns   0.745 to 0.762 ns
=========================================  ==================  ==================

The ``core_clk`` skew over the partition flops of the four instances is
thus 0.196 ns at the slow corner and 0.120 ns at the fast one, against
a limit of 0.8 ns. The partition flops include the 30 spare flops of
each instance. The clock gates of release 2.0 stay inside the block. In
the flow's own extraction the gated groups arrive within -0.310 to
+0.233 ns of the mean of all ``core_clk`` flops at the slow corner in
layout T23, and within -0.015 to +0.065 ns in partition run 14 (flow
reports of the gated arrivals). Sign-off times every gated path, so
the chip needs no figure of them beyond the mean insertion above.

5.3 Lane clocks and data
------------------------

Each lane clock is forwarded by the front end with its lane, and the
lane's data and frame strobe are timed against it at the block's pins.
The chip must route each lane clock and its 25 data and frame pins as a
matched group, so that at every corner each data pin arrives within the
window below after the rising lane clock at the pin. The block spends
the lane skew budget of 0.6 ns inside itself, so nothing of it is left
for the chip. Lanes need no matching to one another or to ``core_clk``.

=========================================  ===============  ========  ==========================
Figure                                     Value            Limit     Run
=========================================  ===============  ========  ==========================
data after the lane clock, earliest        2.0 ns                     functional constraints
data after the lane clock, latest          6.5 ns                     functional constraints
lane spread in the block, slow, lane 0     0.066 ns         0.6 ns    layout T23
lane spread in the block, slow, lane 1     0.078 ns         0.6 ns    layout T23
lane spread in the block, slow, lane 2     0.148 ns         0.6 ns    layout T23
lane spread in the block, slow, lane 3     0.196 ns         0.6 ns    layout T23
lane spread in the block, fast, each lane  0.02 to 0.09 ns  0.6 ns    layout T23
=========================================  ===============  ========  ==========================

The lane spread is the data arrival at each lane's capture flops less
the lane clock there, over the lane's pins, from ``scripts/clock_tree.tcl``
(``make checks-clocks-pielinen_sre``). The pin-by-pin figures are in
``lane_skew_slow.rpt`` and ``lane_skew_fast.rpt`` of the hand-off. They
use nominal delays without the OCV derates, and pin and package skew
outside the block are not seen. On layout T20 of release 1.1, which E1f
kept within 0.007 ns, the slow spreads were 0.169, 0.085, 0.360 and
0.503 ns. Lane 3 had grown because the post-route hold repair resized
its cells after the lane window was set (record "Lane 3 capture spread,
T17 to T20 and ECO 1"). The last timing round of T23 marks the cells
and nets from each lane pin to its capture flop dont_touch after the
lane padding and sets the lane window to 0.25 ns, so lane 3 now keeps
0.404 ns of the 0.6 ns (record "Replay engine partition layout runs",
section 3).

6. Resets
=========

The block has one reset input, listed below with the reset behaviour
that the chip sees (interface datasheet, section 7).

=============  =====================================================================
Item           Behaviour
=============  =====================================================================
``rst_n``      synchronous to ``core_clk``, active low, timed as a link input
stretch        each reset lasts at least 16 cycles inside the block, so one low
               sample is enough
release        engines first, the links 4 cycles later, ``cmd_ready`` low until then
banks          kept, but a pass is refused until a new capture completes
lane reset     by ``rst_n`` and by ``LANE_RESET``, through a handshake inside the
               block, never by a pin
=============  =====================================================================

Every flop has a synchronous reset, so the block has no asynchronous
reset for the chip to sequence or to hold in the scan modes.

7. Port timing
==============

7.1 Budgets
-----------

The budgets of every mode are listed below. Delays are measured from the
clock edge at the clock pin in the functional and shift modes, and from
the mean clock arrival at the registers in capture (section 5.2). Each
port sees a ``sg13g2_buf_2`` driver and each output a load of 20 fF.
Uncertainty is 0.25 ns for setup and 0.05 ns for hold on ``core_clk``,
0.40 and 0.05 ns on the lane clocks, with derates of 0.95 and 1.05.

=======  ============================================  ============  ==============  ==============
Mode     Ports                                         Clock         Input min/max   Output min/max
=======  ============================================  ============  ==============  ==============
func     ``laneN_data``, ``laneN_frame``               ``rx_clkN``   2.0 / 6.5 ns
func     ``rst_n``, ``cmd_valid``, ``cmd_data``,       ``core_clk``  0 / 3.000 ns
         ``res_ready``
func     ``cmd_ready``, ``res_valid``, ``res_data``    ``core_clk``                  0 / 3.360 ns
func     ``scan_en``, ``scan_in``, ``scan_out``        ``core_clk``  0 / 0 ns        0 / 0 ns
shift    every input but the clocks, ``scan_mode``,    ``core_clk``  0 / 10 ns
         ``scan_en`` and the lanes
shift    every output                                  ``core_clk``                  0 / 10 ns
shift    ``laneN_data``, ``laneN_frame``               held at 0
capture  ``laneN_data``, ``laneN_frame``               ``core_clk``  4.0 / 10 ns
capture  other inputs but the clocks and               ``core_clk``  0 / 10 ns
         ``scan_mode``, ``scan_en`` included
capture  every output                                  ``core_clk``                  8 / 10 ns
=======  ============================================  ============  ==============  ==============

The link budgets are computed in the SDC as 45.0% and 50.4% of the
period (3.00015 and 3.36017 ns at 6.667 ns). Up to release 2.1 they
were 3.75 and 4.2 ns at 8.333 ns. Every lane crossing is bounded by
6.5 ns without clock latency.

In func ``scan_mode`` and ``scan_en`` are held at 0, in the layout flow
as in sign-off, and the scan ports carry no transfer, so they have no
budget beyond the clock edge. In shift ``scan_mode`` and ``scan_en`` are
1, and the shift mode budgets ``scan_in`` and ``scan_out``. In capture
``scan_mode`` is 1 and ``scan_en`` is a timed input like the others,
because the tester switches it between the last shift edge and the
capture edge and back (section 8.3). The capture budgets follow the
tester's capture cycle. The tester holds the lane inputs for 4 ns after the
capture edge, because the lane capture flops then run on the core tree
and hold delay for a hold of 0 ns would break their functional setup.

The partition's own budgets, counted from its mean clock arrival, are
listed below. Up to release 2.1 they were 6.0 and 5.5 ns in func.

=======  ==============  ==============
Mode     Input min/max   Output min/max
=======  ==============  ==============
func     0 / 4.333 ns    0 / 3.833 ns
shift    0 / 10 ns       0 / 10 ns
=======  ==============  ==============

7.2 Slack at sign-off
---------------------

The worst slacks of each mode are listed below. Setup is read at the
slow corner and hold at each corner.

====================  ==========  ===========================  ==========================
Level, mode           Setup       Hold, slow / typ / fast      Run
====================  ==========  ===========================  ==========================
top, func             +0.276 ns   +0.354 / +0.196 / +0.095 ns  layout T23
top, shift            +16.878 ns  +0.348 / +0.196 / +0.095 ns  layout T23
top, capture          +16.878 ns  +0.348 / +0.196 / +0.095 ns  layout T23
partition, func       +0.204 ns   +0.311 / +0.167 / +0.076 ns  partition run 14
partition, shift      +28.582 ns  +0.311 / +0.167 / +0.076 ns  partition run 14
partition, func       +0.322 ns   +0.316 / +0.177 / +0.088 ns  partition run 16
partition, shift      +28.440 ns  +0.316 / +0.177 / +0.088 ns  partition run 16
====================  ==========  ===========================  ==========================

Partition run 16 is timed at 6.667 ns (release 3.0), the other rows at
8.333 ns (release 2.0).

On T23 the top's worst setup in func is the output ``res_data[28]``,
+0.276 ns. The worst register path is the ``READ`` answer from
``u_cmd.command_word[18]`` into the status queue, +0.657 ns, and the
worst hold is the bank write strobe ``g_bank[3].u_bank.write_q`` into
its macro's ``A_WEN`` at the fast corner. The partition's worst setup is
its ``scan_en`` pin into the test enable of the datapath clock gate, and
its worst hold is a scan path into the result FIFO. In release 1.2
(layout E1f, partition run 10) the top kept +0.342 ns of setup at
``cmd_ready`` and +0.111 ns of hold, the partition +0.318 and
+0.077 ns. Each result link output has its buffer beside its port flop,
so the flop drives a short wire and the buffer the long one to the pin,
and the outputs carry no capture hold delay (section 8.3). In shift and
capture the worst setup is the half-cycle path from the lockup latch of
chain 11 to its first lane flop. These slacks are without fill
(section 9.3).

The worst port of each mode at the top is listed below: setup at the
slow corner, hold at the worse of the slow and fast corners, inputs to
their first register and outputs from their flop (sign-off, layout
T23).

============  ==========================  ==========================  ===========================  ==========================
Mode, run     Input setup                 Input hold                  Output setup                 Output hold
============  ==========================  ==========================  ===========================  ==========================
func, T23     +0.675 ns ``res_ready``     +0.323 ns ``scan_in[7]``    +0.276 ns ``res_data[28]``   +1.339 ns ``res_data[20]``
shift, T23    +25.527 ns ``scan_in[8]``   +0.323 ns ``scan_in[7]``    +23.075 ns ``scan_out[8]``   +1.339 ns ``res_data[20]``
capture, T23  +22.273 ns ``scan_in[8]``   +1.654 ns ``scan_in[7]``    +26.329 ns ``scan_out[8]``   +8.007 ns ``res_data[20]``
============  ==========================  ==========================  ===========================  ==========================

Flat timing in func on T23, with the netlists and parasitics of
partition run 14 in place, gave +0.276 ns of setup (``res_data[28]``)
and +0.075 ns of hold (inside ``u_engine0``'s result FIFO) over the
block, and +2.760 ns and +0.165 ns on the paths through the partition
pins (``scripts/flat_timing.tcl``, ``make checks-flat-pielinen_sre``).
On E1f the same check gave +0.341, +0.111, +2.015 and +0.236 ns.

Every scan port is timed in shift on the same flat view, setup at the
slow corner and hold at the fast one (``scripts/scan_port_timing.tcl``,
``make checks-scanports-pielinen_sre``, layout T23 on partition run
14). The worst port of each kind is listed below.

==============  ============  =================  ===========  ==========================
Ports           Check         Worst port         Slack        Run
==============  ============  =================  ===========  ==========================
``scan_in``     setup, slow   ``scan_in[8]``     +25.529 ns   layout T23
``scan_out``    setup, slow   ``scan_out[8]``    +23.083 ns   layout T23
``scan_in``     hold, fast    ``scan_in[7]``     +0.288 ns    layout T23
``scan_out``    hold, fast    ``scan_out[6]``    +1.490 ns    layout T23
==============  ============  =================  ===========  ==========================

8. Scan
=======

8.1 Chains
----------

The block has 12 scan chains, listed below. A lockup latch
(``sg13g2_dllrq_1``) at the end of each top chain holds the last core
bit for half a clock before the lane flops that end the chain.

=========  ====================================  =================  ============  ==================
Chains     Contents                              Length (flops)     Lockup latch  Run
=========  ====================================  =================  ============  ==================
0 to 7     chain C of ``u_engineE`` is chain     1,492 (C = 0),     none          partition run 14
           2E+C                                  1,493 (C = 1)
8 to 11    top flops, then lane c's flops        1,806 each         one each      layout T23
           for chain 8+c
=========  ====================================  =================  ============  ==================

The lengths are those that the stitch printed in the layout log and
that ``scripts/scan_chains.py`` traced in the final netlists (``make
checks-scan-LEVEL``). The longest chain takes 1,806 shift cycles, which
is 72.24 us at 40 ns. Chain 8 had 1,805 flops on layout T17.

Every clock gate takes ``scan_en`` as its test enable, so shift clocks
the flops behind the gates too. The same check shifted a pattern
through every chain of the final netlists of T23 and run 14 with no
wrong bit. The block's 149 spare flops, 29 in the top and 30 in each
partition, stand in no chain.

8.2 Shift procedure
-------------------

The signals of the test procedure are listed below.

======================  ============  ============  ============================================
Signal                  Shift         Capture       Note
======================  ============  ============  ============================================
``scan_mode``           1             1             held for the whole test
``scan_en``             1             0             switched by the tester in the window of
                                                    section 8.3
``core_clk``            40 ns         40 ns         clocks every domain in both
``laneN_data``,         0             driven        held at 0 in shift, held 4 ns after the
``laneN_frame``                                     capture edge
``scan_in[11:0]``       data          not used      chain n from ``scan_in[n]``
``scan_out[11:0]``      data          not used      chain n to ``scan_out[n]``
======================  ============  ============  ============================================

The lane inputs must be 0 throughout shift. The shift constraints set
them constant, so their timing in shift is not checked, and a lane pin
that moves in shift reaches the lane capture flops untimed.

8.3 Capture cycle
-----------------

Each capture cycle lasts 40 ns. Its times count from the ``core_clk``
edge as the registers see it on average, which is the reference of the
capture constraints (section 7.1), and the tester keeps to them as
listed below. The order is that of a stuck-at scan test: the tester
applies the inputs, strobes the outputs, and then pulses the capture
clock. The lane inputs are ``laneN_data`` and ``laneN_frame``.

==============================  ===========================================  ==========================
Event                           Time in the cycle                            Capture constraint
==============================  ===========================================  ==========================
inputs change                   at the capture edge or later                 input ``-min 0``
lane inputs change              4 ns after the capture edge or later         input ``-min 4.0``
inputs stable                   10 ns after the capture edge                 input ``-max 10.0``
``scan_en`` changes             from the last shift edge or the capture      input ``-min 0``,
                                edge to 10 ns after it                       ``-max 10.0``
output strobe window            30 ns to 32 ns, which is 10 ns to 8 ns       output ``-max 10.0``,
                                before the next capture edge                 ``-min 8.0``
capture pulse                   at the next capture edge, 40 ns
==============================  ===========================================  ==========================

An output that an edge launches must therefore be stable 10 ns before
the next edge. The value that it replaces was read until 8 ns before the
launching edge, so an output may change at once after that edge, and
the outputs carry no hold delay for capture. A tester that strobes the
outputs later than 8 ns before the capture edge, or at the edge itself,
is outside these constraints.

The tester switches ``scan_en`` to 0 within 10 ns of the last shift
edge and back to 1 within 10 ns of the capture edge. The capture
constraints time it from its pin to the scan enables of every flop, the
test enables of the clock gates and the partitions' ``scan_en`` pins,
with setup and hold at both corners.

9. Fill and density
===================

9.1 Fill and keep-outs
----------------------

Both levels carry Activ and metal fill in the top cell of their GDS,
``6_fill.gds``. The partition fills Activ and Metal1 to Metal4, kept
3 um inside its outline. The top fills Metal1 to Metal4 outside the
partitions and banks, Activ outside every cell, and Metal5, TopMetal1
and TopMetal2 over the whole block, the partitions included.

Fill keeps away from the clock wires and the output wires of each level,
listed from its final layout by ``flow/lib/fill_keepout.tcl``: every
clock net, every net on an output port and the net into the buffer that
drives that port. The keep-outs are listed below. A chip that fills
over the block, or refills it, should keep the same distances from the
block's clock and output wires near its edge.

=============================  =======================================  ==========================
Shapes kept clear              Keep-out                                 Run
=============================  =======================================  ==========================
clock and output wires, same   1.0 um (the kit's smallest space is      partition run 14, layout
layer                          0.42 um)                                 T23
clock and output wires, metal  0.5 um beyond the wire's edges: no       partition run 14, layout
layer above and below          fill over or under them                  T23
partitions' pins, top's wires  3 um inside the partition's outline      partition run 14
=============================  =======================================  ==========================

The top kept 29,740 clock and 1,125 output wire shapes clear, the
partition 10,166 and 869 (28,892 and 962, 8,978 and 768 in release
1.2).

9.2 Density
-----------

The densities are listed below against the kit's limits for the whole
layout. They are the sums that the fill stage printed for partition run
14 and layout T23. The partition's fill stage leaves Metal5 and the top
metals alone and prints no figure for them. There the partition holds
only its grid straps, which run 14 keeps from run 10, where
``scripts/density.sh`` measured 10.48% on Metal5 and nothing on the top
metals in its filled GDS.

==========  ===========  ============  ============  ============  ============
Layer       Limit        Partition,    Partition,    Top, before   Top, with
                         before fill   with fill     its own fill  its own fill
==========  ===========  ============  ============  ============  ============
Activ       35 to 55%    36.29%        36.29%        33.61%        36.18%
Metal1      35 to 60%    29.76%        44.38%        34.98%        44.85%
Metal2      35 to 60%    9.34%         37.73%        28.14%        40.81%
Metal3      35 to 60%    13.34%        37.26%        30.70%        40.35%
Metal4      35 to 60%    9.28%         49.26%        36.13%        47.46%
Metal5      35 to 60%    --            --            25.21%        49.09%
TopMetal1   25 to 70%    --            --            16.09%        43.84%
TopMetal2   25 to 70%    --            --            15.94%        45.43%
==========  ===========  ============  ============  ============  ============

The top's "before" column already holds the partitions' fill. The
top's sign-off runs the kit's density rules on its filled GDS. Its
extra rules stay off there, as configured (over 10,000 cells), so the
fill rules of both the main and the extra deck are run on the top's
filled GDS by ``scripts/fill_rules.sh`` in ``make signoff`` after the
top's fill. On layout T23 they gave 0 markers in 52 rules (22 of the
main deck, 30 of the extra one), as on T20. The partition's Metal5 and
top metals stay below their minimum in its own GDS, because the top
routes and runs its straps there and fills them, so the partition's
sign-off leaves the density rules off.

9.3 Timing with fill
--------------------

Sign-off extracts its parasitics from the DEF, which holds no fill, so
the slacks of section 7.2 are without fill. The fill's effect is
estimated with the layout's own extraction at each corner's wire
capacitance, the fill taken as grounded metal, which bounds the added
capacitance from above (``scripts/fill_timing.tcl``). ``make
checks-fillmargin-replay_engine`` and ``checks-fillmargin-pielinen_sre``
take each endpoint's loss from the slack that sign-off gave it, and
fail if any endpoint's estimate is negative. The worst endpoints are
listed below, from the checks after the sign-off of partition run 14
and layout T23.

================  ===========  =========================================  ========  ======  ========
Level             Check        Worst endpoint                             Sign-off  Loss    Estimate
================  ===========  =========================================  ========  ======  ========
partition run 14  setup, slow  ``u_datapath_gate.u_cell/SCE``             +0.204    0.036   +0.168
partition run 14  hold, fast   ``u_result_sender.fifo[88]`` SCD           +0.076    -0.002  +0.077
layout T23        setup, slow  ``res_data[28]`` (worst output)            +0.276    0.043   +0.233
layout T23        setup, slow  ``g_bank[12].u_bank.read_q`` D (worst      +0.982    0.516   +0.466
                               register)
layout T23        setup, slow  ``u_cmd.queue[5]`` D (``READ`` path)       +0.657    0.179   +0.479
layout T23        hold, fast   ``u_result.sent_code[3]`` SCD              +0.097    0.001   +0.096
layout T23        hold, fast   ``g_bank[3].u_bank.u_macro/A_WEN`` (worst  +0.095    -0.013  +0.107
                               at sign-off)
================  ===========  =========================================  ========  ======  ========

Every functional endpoint of both levels keeps positive setup slack at
the slow corner and hold slack at the fast one in this estimate
(figures in ns). In release 1.2 (layout E1f, partition run 10) the
estimate left +0.124 ns of setup at the bank address register
``g_bank[12].u_bank.address_q[4]`` and +0.110 ns of hold at the top,
and +0.274 and +0.080 ns in the partition.

10. Not checked
===============

The items below were not checked, or rest on a model that is only an
estimate.

================================  ======================================================================
Item                              State
================================  ======================================================================
kit's extra rules, top            not run in the top's rule deck (``extra_rules = false`` in its
                                  sign-off configuration)
partition density alone           Metal5, TopMetal1 and TopMetal2 below the kit's minimum in the
                                  partition's own GDS, filled and checked only in the top (section 9)
partitions in top DRC and LVS     taken from the partition's own run, as black boxes
top timing                        the partitions as their Liberty views, with flat timing in func, and
                                  in shift for the scan ports only
timing with fill                  not in sign-off's extraction. The loss with fill is an estimate from
                                  the layout's extraction with grounded fill (section 9.3); floating
                                  fill, Activ fill and the test modes were not timed with fill
timing views                      functional mode only, from the layout's own extraction and without
                                  fill
rail current, IR drop, EM         typical corner and the workload's average only, without glitch power,
                                  estimates
partition power in the top        the power of the partition's own run, an estimate
gated clock arrivals              the gated groups' offsets from the mean come from the layout's own
                                  extraction (section 5.2)
spare cells                       tied off and in no scan chain, so untested until a change uses them
lane spread                       nominal delays without derates, no package or board skew
crosstalk                         not counted in any timing figure
shift timing of the lane pins     not timed, held at 0 by the procedure
hand-off constraints              one reference register for all three corners, where sign-off picks
                                  one at each corner (section 2.2), measured on partition run 8 only
================================  ======================================================================
