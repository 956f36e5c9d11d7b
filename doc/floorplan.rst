.. =====================================================================
.. floorplan.rst  Top-level floorplan, clocking and budgets
.. =====================================================================

==================================
Pielinen-SRE top-level floorplan
==================================

1. Design
=========

The top level ``pielinen_sre`` holds 16 sample banks
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um, every signal
pin on one long edge), four copies of the hardened partition
``replay_engine`` and the top's own logic. The data flow sets the plan.
Samples enter at the south edge, cross to ``core_clk`` in the lane FIFOs,
travel north to the packers and are written into the banks at the north
edge. The engines read the banks through the crossbar, which lies between
the banks and the engines, and send their results south to the result
link.

Every size below is derived by ``flow/pielinen_sre/floorplan.tcl`` from
the LEF views of the bank and the partition and from the settings in
``flow/pielinen_sre/setup.tcl``. No coordinate is typed into the scripts.

2. Bands
========

The die is built in four bands from the south edge to the north edge.
They are listed below with the heights of release 3.0.

================  ==========  ================================================================================
Band              Height      Contents
================  ==========  ================================================================================
south band        181.44 um   pins, port flops, lane capture and FIFOs (west), command and result links (east)
partition row     703.08 um   ``u_engine0`` to ``u_engine3`` west to east, at the outline of their LEF
crossbar band     170.10 um   packers, bank write control, crossbar and its pipeline registers
bank row          784.48 um   16 banks turned by 90 degrees, in 8 facing pairs
north margin      28.22 um    placement blockage
================  ==========  ================================================================================

The die is 4014.24 x 1867.32 um (7,495,871 um2, about 2.15:1) for a
partition of 966.24 x 703.08 um, the outlines fixed at the grade's RTL
freeze (implementation plan, section 12.6). Up to release 2.1 the
partition was 966.24 x 718.20 um and the die 4014.24 x 1882.44 um.

The bands are stacked from their settings (180 um, the partition's
height, 170 um, the bank's length and 25 um) and each edge is rounded up
to whole rows of 3.78 um. The die is as wide as the wider of the bank row
and the partition row with their side margins. With the partition at its
planned 900 x 670 um, the die would be 3979.68 x 1837.08 um.

3. Bank row
===========

Each bank is turned so that it stands 191.34 um wide and 784.48 um tall,
with its pin edge upright. Bank t holds track t and the banks stand west
to east in track order, so lane N feeds the four banks above
``u_engineN``. In each pair the even bank is placed R90 (pins east) and
the odd bank MXR90 (pins west). Both banks of a pair face one pin
channel, and every pin of the odd bank lies at the same height as the
same pin of the even bank, so the shared write bus crosses the channel
straight.

The width of the row is derived below.

========================  ==========  ====================
Item                      Count       Width
========================  ==========  ====================
bank depth (191.34 um)    16          3061.44 um
pin channel (100 um)      8           800.00 um
back-to-back gap (10 um)  7           70.00 um
bank row                              3931.44 um
side margins (24 um)      2           48.00 um
bank row with margins                 3979.44 um
========================  ==========  ====================

The partition row sets the width at present. Four partitions of
966.24 um on a pitch of 996.00 um and two side margins of 30 um give
4014.24 um, so the bank row is centred with 41.4 um at each side.

A pin channel carries the write bus of its pair (64 data, 9 address and
the write enables), two read buses of 64 bits from the DOUT registers at
the pins, and two read addresses with their enables, about 230 wires in
all. Vertical wires run on Metal2 and Metal4 at a pitch of 0.48 um, which
gives 416 tracks in 100 um, so the channel is used at about 55%. The back
gap of 10 um is covered by the 5 um halos of both banks and holds no
cell.

4. Partition row and channels
=============================

The partitions stand on a pitch of the partition width plus 30 um,
rounded down to the site grid, so each channel is 29.76 um wide and
never wider than 30 um. The row is centred, which leaves 30 um at each
side of the die at the present partition width (145 um at the planned
900 um). The channels and the side margins are the only way
from the south band to the crossbar band. Lane samples travel north
through them in the core domain, 26 wires a lane, on Metal2 and Metal4.
A channel offers 124 vertical tracks, of which a 5 um halo on each side
leaves 20 um for repeaters.

The partitions route on Metal1 to Metal4 and have their grid on Metal5.
Their views obstruct only the shapes that they hold, so the top's router
would also take free Metal4 and Metal5 tracks over a partition (152 nets
in layout T5). It keeps only the least spacing to these obstructions,
while the rule deck asks for 0.24 um beside a wide shape on Metal4. The
top therefore blocks Metal2 to Metal4 over each partition, 2 um inside
its outline so that the pins stay reachable. Metal5 stays open, since
the Metal5 wires of layout T5 over the partitions gave no marker, and
with Metal5 blocked too the clock trunk went round the partitions and
reached their clock pins 0.11 ns later (layout T6).

5. Crossbar band
================

The crossbar band carries the horizontal traffic between the pin
channels and the partitions' north edges on Metal3 and Metal5, at a
pitch of 0.42 um. Its 170 um give about 405 tracks on each layer. The
read data of 16 banks (64 bits each) reach the crossbar, and four read
words of 64 bits, with their bank and address, leave it for the engines.

5.1 South band units
--------------------

The south band's units are placed by the placer, not by region. The
command link's units stand in the east half, as listed below for layout
T20 (release 1.1). Every one lies within 180 um of the south edge.

===========================================  ==============  ==========================
Unit                                         x range (um)    Cells
===========================================  ==============  ==========================
command port flops (``u_cmd.command_word``)  2857 to 3199    31 flops
configuration registers (``u_cmd``)          2700 to 3483    196 flops
seed table (``u_scheduler.g_seed``)          3280 to 3586    192 flops
pass copies (``u_scheduler.shadow_*``)       2696 to 3505    204 flops
status queue (``u_cmd.queue``)               1479 to 2014    128 flops
===========================================  ==============  ==========================

The status queue stands in lane 3's quarter, about 1.2 mm west of the
registers, because its words leave through the result link's pins. The
read-back path of READ (interface datasheet, section 4.3) therefore runs
from the command port flops through the address decode and a multiplexer
over the registers to the queue, 1.2 to 2.1 mm in all.

6. Pins
=======

Every signal pin is on the south edge, on Metal2, every 4.8 um within a
group. The lanes come first, in the pad ring's order with lane 0 at the
west end, then the clock and the links, and every scan port last. The
groups are listed below from west to east.

=============  =============================================================  ==========================================
Group          Order within the group                                         Place
=============  =============================================================  ==========================================
lane 0 to 3    ``laneN_data[0:11]``, ``rx_clkN``, ``laneN_data[12:23]``,      each centred on its own quarter of the
               ``laneN_frame``                                                west half
links          ``core_clk``, ``rst_n``, ``cmd_valid``, ``cmd_data``,          centred on three quarters of the width
               ``cmd_ready``, ``res_valid``, ``res_data``, ``res_ready``
scan           ``scan_mode``, ``scan_en``, then ``scan_in``/``scan_out``      four pitches east of the links
               pairs of chains 0 to 11
=============  =============================================================  ==========================================

Scan ports carry no transfer in functional operation, so the functional
constraints give them no budget beyond the clock edge, and only the
shift mode (40 ns, 10 ns at each port) times their routes. The chains of
the partitions (0 to 7) then run up to 3 mm from their ports to the
partitions' scan pins. Their shift slack at both corners is measured on
the final layout by the scan port timing check.

The flops wired straight to a port are held in a strip 40 um tall over
their pins, 40 um wider than the group at each side. Other cells may not
enter these strips, so they are drawn no larger than the flops need.

7. Clocks and timing budgets
============================

7.1 Clocks
----------

The clocks are listed below with the insertion targets of the tree.

============  ==========  ===================  ======================================
Clock         Period      Insertion            Skew
============  ==========  ===================  ======================================
core_clk      6.667 ns    5.1 ns at most       0.8 ns at most across the four engines
rx_clk0..3    12.5 ns     2.7 ns at most       0.5 ns at most
============  ==========  ===================  ======================================

Within each lane, data arrival at the capture flops against the lane
clock may spread by 0.6 ns at most. The capture flops therefore stand in
their strip over the lane's pins, on a short lane tree.

7.2 Port budgets
----------------

Port budgets are measured against the clock pin, so the tree's insertion
counts against the outputs. The link budgets are shares of the period,
computed in the SDC: 45.0% at the inputs and 50.4% at the outputs, which
were 3.75 and 4.2 ns at 8.333 ns. The budgets are listed below at the
slow corner and 6.667 ns.

=====================  ========  ==========================================================
Ports                  Budget    Consequence
=====================  ========  ==========================================================
``res_*``, cmd_ready   3.360 ns  data at the pin by 6.667 - 3.36 - 0.25 = 3.057 ns
``cmd_*``, res_ready,  3.000 ns  input captured one period after the pin edge, plus insertion
rst_n
lanes                  6.5/2.0   setup 12.5 - 6.5 - 0.4 = 5.6 ns plus insertion
=====================  ========  ==========================================================

The link and reset port flops stand on an early branch of the
``core_clk`` tree, clocked 0.45 ns ahead of the core registers' mean
(section 10.1). The 34 flops that drive ``cmd_ready``, ``res_valid`` and
``res_data`` are plain ``sg13g2_dfrbpq_2`` with a scan mux ahead of D
(section 9), because the plain flop's clock-to-output is about 0.07 ns
shorter than its scan twin's at the slow corner. Each output buffer is
moved beside its flop after the tree and set to ``sg13g2_buf_16``, so
the flop drives a few micrometres of wire and the buffer drives the
long wire to the pin. The flop's clock to pin then takes about 0.51 ns
(layout T34: 0.349 ns in the flop and 0.160 ns in the buffer at
sign-off), and the port flops must be clocked by about 2.4 ns for
``res_data`` to leave in time (implementation plan, section 12.5).

Up to release 2.1 the output buffers were set to ``sg13g2_buf_8``, and
timing repair could size them down again. Layout T20 kept 15 of the 34
at ``sg13g2_buf_8`` and 19 at ``sg13g2_buf_4``, its flop's
clock-to-output was 0.396 ns and the buffer's 0.233 ns at sign-off, and
the outputs kept +0.526 ns at 8.333 ns.

The input port flops on the same branch gain the insertion on setup and
lose it on hold, so their inputs receive hold delay. A lane input
arrives 2.0 ns after its clock at the earliest, and the lane tree of
up to 2.7 ns needs about 0.8 ns of hold delay on each lane input.

7.3 Bank read margin
--------------------

The read access of a bank is 6.42 to 6.73 ns at the slow corner. Up to
release 2.1 one cycle of 8.333 ns left 8.333 - 0.25 - 1.05 x 6.73 =
1.02 ns with the 5% derate and the setup uncertainty, and the setup time
of a scan flop (about 0.3 ns) left 0.7 ns. At 6.667 ns one cycle fails,
so the read takes two cycles. The functional SDC holds a multicycle path
of setup 2 and hold 1 from each bank macro's clock pin to its DOUT
registers (implementation plan, section 12.2). The DOUT register still
stands at the pin with no logic in between, and the bank clock pins are
fed from an earlier tap of the tree than their registers. The early tap
also helps hold into the bank inputs, whose hold requirement reaches
1.4 ns at the slow corner.

7.4 Crossings
-------------

Every lane crossing is bounded by 6.5 ns from the source flop to the
first synchronizer stage or to the reading flop, without clock latency,
and has no hold check in the functional mode. In scan capture all five
domains run on ``core_clk`` and the crossings are ordinary paths. A FIFO
word flop on a short lane tree (about 2.5 ns) can then reach a core flop
clocked up to 5 ns later, so hold is repaired in that mode too. The hold
delay added there is well within the 6.5 ns bound of the functional
mode.

8. Power
========

The static IR-drop limit of 3% of each rail is split into 1.5% in the
partition and 1.5% in the top, which is 18 mV at 1.2 V. The top's grid
is listed below.

=============  ===========================  =========================================
Layer          Shape                        Purpose
=============  ===========================  =========================================
Metal1         rails, 0.44 um               standard cell rows
TopMetal1      4.0 um every 50.4 um         upright straps, reach banks and partitions
TopMetal2      4.0 um every 50.4 um         flat straps, supply pins of the top
Metal5         on each bank supply pin      bank grid
=============  ===========================  =========================================

A turned bank has its Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) running east to west, 2.81 um wide every 5.62 um, power and
ground in turn. Metal5 straps lie on each of them and are joined to them
along their length. The TopMetal1 straps cross these Metal5 straps and
reach them by short stacks. ``VDDARRAY!`` joins ``VDD`` at the top. A
partition's supply pins are its Metal5 straps, which the TopMetal1 straps
reach in the same way. Metal2 to Metal5 stay free for signals but for
the vias of the stacks from Metal1 to TopMetal1.

Sign-off's static analysis of the routed top, with the workload's
activity and each partition at the power of its own run, gives a worst
drop of 1.42 mV on ``VDD`` and 1.43 mV on ``VSS`` (0.12%), well inside
the top's share of 18 mV.

9. Scan
=======

The top's flops form chains 8 to 11. The core flops are split by x into
four equal parts and each part is ordered in a serpentine of four
columns. The lane flops of lane c then end chain 8 + c behind a lockup
latch (``sg13g2_dllrq_1``), which holds the last core bit for half a
clock. First synchronizer stages are not scan flops, so no chain ends on
one.

The flops that drive the link outputs keep their plain cell. Each takes
its scan input through a ``sg13g2_mux2_1`` named after the flop
(``FLOP__scan_mux``), whose select is ``scan_en``, and is stitched like
any other scan flop. The chain trace of the scan check follows the mux
from its A1 input to the flop's D pin.

``scan_en`` is held at 0 in the functional constraints and at 1 in the
shift constraints, in the layout flow as in sign-off. Hold on the shift
paths is repaired in the shift and capture modes, which the flow times
beside the functional mode from the clock tree on. ``scan_en`` receives
its buffer tree from the electrical repair like any other net.

10. Clock trees
===============

10.1 Construction
-----------------

The tree builder makes one tree for ``core_clk`` and one for each lane
clock. Four groups of sinks are treated apart, as listed below.

=====================  ==============================================================
Sinks                  Treatment
=====================  ==============================================================
bank clock pins        off the tree while it is built, then hung through a buffer of
                       their own on the tap that leads the bank's DOUT registers by
                       1.0 ns
lane mux test inputs   off the tree while it is built, then hung on the tap where
                       the lane registers in scan modes land at the mean arrival of
                       the core registers
link and reset flops   one branch behind a buffer of their own, hung once the tree
                       stands one level ahead of the core registers' mean less
                       0.45 ns, brought to that target by pad buffers, and
                       trimmed after repair to a port skew of 0.45 ns
partition clock pins   on the tree, balanced by the builder against the insertion
                       of the partition's view
=====================  ==============================================================

The builder would put the banks on one macro tree with the partitions,
and would build the lane trees from ``core_clk`` through the test input
of each clock mux, so those pins are disconnected during the build.
Clock gates are not copied by the builder, so the port branch keeps one
root. A tap is a net of the tree whose driver's clock edge arrives in
time and which has room for one more load under the fanout limit of 8.

The ``core_clk`` tree has a ``sg13g2_buf_16`` root and is built of
``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone. Leaving out
``sg13g2_buf_4`` lowers the mean insertion of the core registers, and
with it the clock of the port flops. Each buffer of the common trunk,
which every sink lies below, is given the root's cell once the tree is
built. A tap lands up to one tree level
(up to 0.4 ns on the trunk) ahead of its target, so a port branch hung
on the nearest tap came out either 0.545 ns ahead of the mean (layout
T24), past the 0.5 ns bound, or too late for ``res_data`` (layout T26,
2.416 ns against a mean of 2.757 ns). The branch is therefore hung one
level early, and ``sg13g2_buf_2`` pad buffers are then put in front of
its root, one at a time, until its flops reach the target within
0.02 ns.

Timing repair after the tree moves the core mean (by 0.054 ns on layout
T31), and a pad moves the branch by about 0.1 ns, so the branch is set
again at the end of the tree stage. The pads are chosen by count and by
cell, since an ``sg13g2_buf_4`` pad is slower than an ``sg13g2_buf_2``
one (0.022 ns in the library at a light load, 0.029 ns measured on T34). Each round predicts the port skew of every choice
of up to two pads more or fewer from these steps, applies the nearest,
and measures. It stops within 0.008 ns of a port skew of 0.45 ns,
measured from the core mean to the earliest port flop, or keeps the
nearest choice measured. Sign-off read the port skew 0.005 ns below the
tree stage's figure on T31 and 0.017 ns above it on T33, so the goal
leaves 0.05 ns to the bound. Layout T34 trimmed three pads, two of them
``sg13g2_buf_4``, from 0.501 to 0.444 ns at the tree, and sign-off read
0.460 ns.

10.2 Targets
------------

The targets at the slow corner are listed below.

=============================  ===========================  ================================
Group                          Insertion                    Spread
=============================  ===========================  ================================
partition flops (pin + view)   5.1 ns at most               0.8 ns at most over the four
link and reset flops           core mean less 0.45 ns       within 0.5 ns of the core mean
                               (earliest flop)
bank clock pins                about 1.0 ns before DOUT
rx_clk0 to rx_clk3 registers   2.7 ns at most               0.5 ns at most
lane capture window            data minus clock             0.6 ns at most in each lane
=============================  ===========================  ================================

10.3 Repair in the test modes
-----------------------------

Setup and hold are repaired in the func, shift and capture modes
together, at the slow and fast corners. In capture the lane registers
run from ``core_clk`` through the mux, so the lane crossings are timed as
plain paths and get hold delay there. That delay stays far inside the
6.5 ns bound of the functional mode. The hold margin is 0.08 ns, since
hold into the banks needed a margin of about 0.1 ns on this kit.

In shift the lane inputs are held at 0 by the shift procedure and set
constant in the shift constraints. No scan flop takes its data input in
shift, so their hold check against ``core_clk`` has no use, and its
repair had put about 4 ns of delay cells in each lane path (layouts T2
to T5), which made the lane windows 0.68 to 0.73 ns wide at the slow
corner.

In capture the tester is taken to hold the lane inputs for 4 ns after
the clock edge, because the lane capture flops then run on the core
tree and hold delay for a hold of 0 ns would break their functional
setup. The lockup latch at the end of each top chain feeds the scan
input of a lane flop. In the functional mode that path is bounded like
the lane crossings.

10.4 Output hold in capture
---------------------------

Capture counts the output budgets from the mean clock arrival, while
the output flops stand on the early port branch. The tester strobes the
outputs 10 to 8 ns before the next capture edge (integration datasheet,
section 8.3), so the capture constraints give the outputs ``-max 10.0
-min 8.0``, and an output needs no hold delay in capture. The earlier
constraints counted hold from the edge itself (``-min 0``), and hold
repair padded every link output with a delay cell that cost its
functional setup (0.477 ns on ``res_data[26]`` in layout T17).

The last timing round still takes hold cells off each output with less
than 0.5 ns of setup slack, down to 0.03 ns of hold slack in the flow's
own view, and where hold repair has sized an output buffer to a delay
cell, the buffer goes back to ``sg13g2_buf_2`` if the hold slack stays
above that margin. In layout T20 it found none to take off.

10.5 Lane capture window
------------------------

Hold repair in the test modes pads the lane inputs unevenly. The last
timing round on the routed layout takes padding off each lane input as
far as its hold slack in every mode allows, and then pads the other bits
of a lane until the earlier of each bit's rising and falling arrivals
lies within 0.25 ns of the lane's latest edge. A bit takes the smallest
delay cell (0.27 ns) while its later edge stays that far behind the
latest one, and then buffers of about 0.1 ns, since the window is
narrower than a delay cell. A bit still outside the window is listed in
the round's log. With the lane inputs constant in shift the lane paths
carry little padding, and layout T8 padded 17 bits.

Once padded, every cell and net from a lane pin to its capture flop is
kept (dont_touch), so that the hold repair after routing cannot resize
them. Release 1.1's round had resized twelve lane 3 cells after the
window was set, which took lane 3 from 0.336 to 0.503 ns.

11. Routing
===========

Signals route on Metal2 to Metal5. The supply uses TopMetal1 and
TopMetal2, with Metal5 only on the bank straps.

The partition views carry no antenna areas, so a net that crosses a
partition edge can break the antenna rule while the checker passes. An
``sg13g2_antennanp`` is therefore placed beside each partition input pin
and beside each gate that a partition output drives, before global
routing.

The bank's LEF gives each address pin 7.8 to 13.9 um2 of Metal2 inside
the macro for a gate of 0.2 um2, so the pin alone stands at a ratio of
about 130 against the limit of 200, and a short Metal4 wire breaks the
rule (264.9 at bank 8 in layout T25). The router's own check does not
see it. An ``sg13g2_antennanp`` is therefore placed just outside the pin
edge of its bank beside every bank address pin before global routing,
144 in all.

The global router keeps no reserve on Metal2 to Metal5 over most of the
die, because the bank pin channels and the crossbar band need every
track. With the usual reserve (65% of Metal2, 50% of Metal3, 15% above)
6,080 gcell edges overflowed, almost all upright in the bank pin
channels near the crossbar band and flat in the north margin, where
wires detoured over the banks. The south band and the partition row
keep 20% of Metal2 for the detailed router. Global routing then ends
without overflow.

12. Timing after routing
========================

The flow's extraction reads about a tenth less wire capacitance than
sign-off's. A size-1 or size-2 cell on a long net turns that difference
into its own delay, and one crossbar path that the flow saw met by
0.53 ns failed sign-off by 0.03 ns. The last timing round therefore
takes every driver whose slew exceeds 0.5 ns at the slow corner, on a
path with less than 1.0 ns of setup slack, to the smallest size of 4 or
more that the library holds, or else to its largest size. Registers and
cells that are not to be touched keep their size.

13. Spare cells
===============

13.1 Groups
-----------

Both levels carry groups of spare cells, so that a logic change after
release can be made in the metal layers alone. Every group holds the
cells listed below, and every cell is named ``spare_ROW_COLUMN_KIND``
after its place in the level's grid. Each tie net takes the name of its
tie cell with ``_net`` added, since a net and a cell of one name stop
sign-off's netlist readers. The flow, the checks and any later change
find the spares by these patterns alone.

========  ====================  =====================================================
Kind      Cell                  Inputs
========  ====================  =====================================================
inv0      ``sg13g2_inv_2``      ``tielo0``
inv1      ``sg13g2_inv_2``      ``tielo0``
nand      ``sg13g2_nand2_1``    ``tielo0``
nor       ``sg13g2_nor2_1``     ``tielo0``
mux       ``sg13g2_mux2_1``     S on ``tielo0``, A0 and A1 on ``tielo1``
aoi       ``sg13g2_a21oi_1``    ``tielo1``
buf       ``sg13g2_buf_2``      ``tielo0``
flop      ``sg13g2_sdfrbpq_1``  D, SCD and SCE on ``tielo1``, RESET_B on ``tiehi``,
                                CLK on ``core_clk``
tielo0    ``sg13g2_tielo``
tielo1    ``sg13g2_tielo``
tiehi     ``sg13g2_tiehi``
========  ====================  =====================================================

The eight spare cells of a group have 17 inputs to tie, and the Liberty
fanout limit is 8, so each group has two low ties and one high tie,
and no tie net drives more than 8 pins. Every output is left open. The
flop's clock pin is a sink of the ``core_clk`` tree like any other
flop, its reset is held inactive, and it takes a 0 in both modes. It
stands in no scan chain. A change that uses a spare cuts its inputs from
the tie net and joins them to the logic in metal, and a spare flop is
brought into the function the same way.

The cells of a group are set side by side in rows no wider than the
flop (16.8 um), centred on the group's grid point, so that a group also
fits in a channel.

13.2 Grid and count
-------------------

The spare cells make up about 1% of each level's synthesized cells. The
grids are listed below with the counts of the synthesized netlists at
hand.

===============================  ======================  ======================
Quantity                         ``replay_engine``       ``pielinen_sre``
===============================  ======================  ======================
synthesized cells                23,955                  23,271
groups                           30                      29
spare cells (8 a group)          240 (1.00%)             232 (1.00%)
tie cells (3 a group)            90                      87
spare flops                      30                      29
cell area (150.6 um^2 a group)   4,518 um^2              4,367 um^2
===============================  ======================  ======================

The partition spreads its groups over the whole core, on 5 rows by 6
columns. The pitch is 159.44 um in x and 142.13 um in y, and each group
stands in the middle of its pitch, so no cell of the core is more than
about 80 um across and 71 um up or down from a group. The groups take
0.66 points of the core's utilization.

The top's logic stands in the south band, the crossbar band and the
channels, so its groups stand there alone, as listed below. Rows run
from the south edge (0) to the crossbar band (2), and columns from the
west edge.

=====  =================  ==================================================  =======
Row    Band               Places                                              Groups
=====  =================  ==================================================  =======
0      south band         12 columns at a pitch of 334.52 um, at y 108.22 um  12
                          midway between the port flop strip and the
                          partitions' halo
1      partition row      middle of each side margin and channel, at y        5
                          540.54 um
2      crossbar band      the same 12 columns, at y 984.69 um midway between  12
                          the partitions' and the banks' halos
=====  =================  ==================================================  =======

The top's netlist holds 149 spare flops in all, its own 29 and 30 in
each engine. These are the counts that the scan check holds the
netlists to.

13.3 Flow
---------

The groups are created at the end of global placement, after the scan
chains are stitched and the design is repaired, so that no chain takes a
spare flop and no repair sees the groups until they stand. Detailed
placement then legalizes them with the other cells. The gates, the tie
cells and the tie nets are marked dont_touch, so that no later repair
resizes, removes or buffers them. The flops are left free, because the
tree builder cannot hang a dont_touch sink. Global connection joins
their supply pins, so the final DEF and netlist hold every spare with
its tie nets for sign-off's LVS. The layout pictures outline each group
in cyan.

The first layout with spare cells was rebuilt from synthesis at both
levels. Its figures are listed below.

=================================  ==========================  ==========================
Figure                             ``replay_engine``           ``pielinen_sre``
=================================  ==========================  ==========================
spare cells in the final netlist   330 of 330                  319 of 319
spare flops hung on the tree       30, on ``sg13g2_buf_4``     29, on ``sg13g2_buf_4``
                                   leaves                      leaves
largest tie net                    8 pins, unbuffered          8 pins, unbuffered
widest group after legalization    38.4 um                     75.6 um (channel)
placed utilization                 59.2% (58.5% without)       77.6% (77.5% without)
=================================  ==========================  ==========================

No spare cell changed its size or lost its dont_touch mark between
placement and the final database. A channel group is spread up and
down the channel by legalization, because repeaters take the rows beside
the grid point.

Sign-off of the partition in this layout passed every check but the
record. Its cell area of 417,050 um^2 lies 9,030 um^2 above the recorded
408,022 um^2, past the record's bound of 2%. The spare cells take
4,518 um^2 of that, and the clock tree and the repairs the rest.

Sign-off of the top in the same layout passed every check but two. The
levels check follows the partition's verdict, and the record holds 22,795
synthesized cells and 4.92 m of wire, where this layout has 23,251 cells
and 4.82 m. The spare cells are created after synthesis and are not
counted in the first figure.

13.4 Spares used by release 2.1
-------------------------------

ECO 2 (release 2.1, commit ``a23c067``) took its cells from the two
top groups nearest the status queue logic in the south band,
``spare_0_6`` and ``spare_0_7``, in their places and sizes. The cells
that it used and those left are listed below. Every other group of both
levels stayed whole. The refusal is now in the RTL, so a new base
layout has every group whole.

=============  ==========================================  =======================
Group          Used                                        Left
=============  ==========================================  =======================
``spare_0_6``  inv0, inv1, nand, nor, mux, aoi, buf        flop
``spare_0_7``  inv0, inv1, nand, nor, mux, aoi             buf, flop
=============  ==========================================  =======================

Release 2.1's top kept 27 whole groups and three single cells, the
partition its 30 groups. A later change by the command decoder would reach
``spare_0_5`` (x about 1,832 um) or ``spare_0_8`` (x about 2,842 um) in
the south band next.
