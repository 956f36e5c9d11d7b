.. =====================================================================
.. integration.rst  Notes for chip integration
.. =====================================================================

==============================
Pielinen-SRE integration notes
==============================

1. Hand-off views
=================

The block is handed to chip integration as the views listed below. Each
is rebuilt by ``make`` from the repository and is never committed.

==========================================  ==================================================
View                                        Path after ``make handoff``
==========================================  ==================================================
GDS of the top, partitions merged           ``build/handoff/pielinen_sre.gds``
Abstract LEF of the top                     ``build/handoff/pielinen_sre.lef``
Liberty of the top, slow, typical, fast     ``build/handoff/pielinen_sre_<corner>.lib``
Final netlist                               ``build/handoff/pielinen_sre.v``
Parasitics, slow and fast                   ``build/handoff/pielinen_sre_<corner>.spef``
Constraints by mode                         ``constraints/pielinen_sre_<mode>.sdc``
GDS, LEF and Liberty of ``replay_engine``   ``build/handoff/replay_engine.*``
Per-lane skew report                        ``build/handoff/lane_skew.rpt``
==========================================  ==================================================

2. Placement in the chip
========================

Every signal pin is on the south edge. The lane groups come first from
the west, in the pad ring's order with lane 0 at the west end and each
lane's clock in the middle of its group. Then follow ``core_clk``,
``rst_n``, the command link, the result link, ``scan_mode``, ``scan_en``
and the ports of the top's chains 8 to 11, in the format controller's
pin order. The ports of the partitions' chains 0 to 7 stand apart,
four below each partition, between and beside the lane groups, because
a partition's scan output reaches its pin late in the cycle. The lane clocks and their data must be
routed to the block as matched groups, because the lane skew budget of
0.6 ns is spent inside the block.

The block routes signals up to Metal5. TopMetal1 and TopMetal2 carry its
power grid, and the chip's grid connects to its TopMetal2 straps.

3. Clocks and resets
====================

``core_clk`` comes from the controller's clock generator at 120 MHz.
Each ``rx_clkN`` is forwarded by the front end with its lane at 80 MHz,
with any phase. A lane clock may stop. The lane is then held in reset
and named in the ``STATUS`` word, and the command link keeps working.

``rst_n`` is synchronous to ``core_clk`` and may be as short as one
cycle, because the block stretches it. After ``rst_n`` the banks must be
filled by a new capture before a pass is accepted.

In the scan modes ``scan_mode`` must be held high for the whole test, so
that every domain is clocked from ``core_clk``. The chains are listed in
the implementation plan, section 9.

4. Timing at the boundary
=========================

The port budgets at the block pins are listed below. They are measured
against the clock pin, not against the mean arrival inside the block.

=====================================  ======================  ============================
Ports                                  Clock                   Budget
=====================================  ======================  ============================
``laneN_data``, ``laneN_frame``        ``rx_clkN``             input 2.0 ns min, 6.5 ns max
``cmd_*``, ``rst_n``, ``res_ready``    ``core_clk``            input 3.75 ns
``res_*``, ``cmd_ready``               ``core_clk``            output 4.2 ns
``scan_*`` (shift)                     ``core_clk`` at 40 ns   input and output 10 ns
=====================================  ======================  ============================

The shift procedure of the test program must hold ``laneN_data`` and
``laneN_frame`` at 0. Their timing in shift is not checked.
