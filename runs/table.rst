.. =====================================================================
.. table.rst  Layout runs of the replay engine partition
.. =====================================================================

===================================
Replay engine partition layout runs
===================================

1. Runs
=======

Each run of the partition flow is listed below. Slacks are at the slow
corner for setup and at the fast corner for hold, with 5% derates and
the setup uncertainty of 0.25 ns. Up to placement the clock is ideal,
after the tree it is propagated, and the routed slack uses extracted
wires. Area is that of all cells but fill, and utilization is that area
over the core.

====  ==============  ===========  ========  =======  ========  ========  =====  ============  =====
Run   RTL             Stage        WNS (ns)  TNS      Hold      Overflow  DRC    Area (um^2)   Util
====  ==============  ===========  ========  =======  ========  ========  =====  ============  =====
1     EQ_TAPS 12      3_2_place    +0.073    0.000    +0.087    --        --     478,183       59.9%
2     EQ_TAPS 8       3_2_place    +0.157    0.000    +0.086    --        --     396,143       59.8%
3     EQ_TAPS 8       3_2_place    +0.184    0.000    +0.087    --        --     398,413       58.6%
3     EQ_TAPS 8       4_cts        +0.192    0.000    +0.031    --        --     407,563       60.0%
3     EQ_TAPS 8       5_route      +0.242    0.000    +0.055    0         0      407,961       60.0%
4     EQ_TAPS 8       3_2_place    +0.209    0.000    +0.087    --        --     400,545       58.9%
4     EQ_TAPS 8       4_cts        +0.205    0.000    +0.031    --        --     408,833       60.1%
4     EQ_TAPS 8       5_route      +0.319    0.000    +0.075    0         0      408,832       60.1%
====  ==============  ===========  ========  =======  ========  ========  =====  ============  =====

The synthesized netlist had 29,763 cells and 3,400 registers in run 1,
and 23,856 cells and 2,985 registers in runs 2 to 4. Run 3 added the
placement growth to the outline, and run 4 spread the pins over the
whole of each edge. Both are described in ``replay_engine_outline.rst``.
