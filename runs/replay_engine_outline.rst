.. =====================================================================
.. replay_engine_outline.rst  First placements and the partition outline
.. =====================================================================

==============================================
First placements and the partition outline
==============================================

1. Utilization
==============

The first two runs sized the core as the netlist area with scan twins
over 0.58. Both met timing at placement, but the placed design came out
near the upper end of the 2-point band of the floorplan check, as the
lines below from the placed reports show.

::

    run 1   stage 3_2_place   setup_wns_ns 0.073   area_um2 478183.3
    run 2   stage 3_2_place   setup_wns_ns 0.157   area_um2 396143.4
    run 2   PASS utilization  59.8% of a 942.2 x 703.1 um core, planned 58 +- 2 points

Placement adds about 150 port buffers, the buffer trees of the
constant-high reset pins and of ``scan_en`` (2,985 loads each), and the
sizing of timing-driven placement. In run 2 these came to 3.3% of the
netlist area (383,475 to 396,143 um^2). From run 3 on, the outline is
derived from the netlist area grown by 3%, which brought the placed
utilization to 58.6%.

The results are compared below.

=====================  =============  =============
Figure                 Run 2          Run 3
=====================  =============  =============
core                   942.2 x 703.1  956.6 x 710.6
placed utilization     59.8%          58.6%
placed WNS             +0.157 ns      +0.184 ns
=====================  =============  =============

2. Pins
=======

A picture of run 3 showed both rows of pins ending at about four fifths
of the edge, because the least spacing was taken as 0.8 of the edge over
the pin count. Run 4 takes the whole edge without 10 um at each corner,
which gives 11.52 um between pins and spreads the 79 north pins to within
a few um of the east corner. Placed slack moved from +0.184 to +0.209 ns
and the routed slack from +0.242 to +0.319 ns, within the spread that a
new draw of the placement gives.

3. Outline against the plan
===========================

The engine synthesizes to 23,856 cells at ``EQ_TAPS`` = 8, against the
17,000 of the plan, so the outline is 966.24 x 718.20 um instead of the
planned 900 x 670 um. Run 1, at ``EQ_TAPS`` = 12, would have needed
1044.96 x 778.68 um.

4. Worst paths
==============

No path misses at placement, so none went back to the RTL. The worst
paths of run 4 at placement are listed below (cells between the
launching and the capturing flop, buffers and inverters included).

========  ======  ============================================================
Slack     Cells   Path
========  ======  ============================================================
+0.21 ns  13      ``scan_en`` to the scan enables of ``u_result_sender.fifo``
+0.34 ns  38      ``u_interpolator.sum_4`` to ``u_interpolator.sample``
+0.52 ns  31      ``u_lms.error`` to ``u_lms.product``
+0.71 ns  30      ``u_track_control.lms_step`` to ``u_lms.delta``
+0.79 ns  38      ``u_track_control.kp_shift`` to ``u_loop_filter.correction``
========  ======  ============================================================

The scan enable is timed as a functional input with the budget of 6.0 ns
in the functional mode, so its buffer tree of up to 13 levels heads the
list.

5. Not checked
==============

Runs 3 and 4 went on through the clock tree and routing with the plain
scripts of those stages, to see that they run. Their routed figures are
from the flow's own extraction, not from sign-off. Fill was placed, but
the partition's abstract and GDS were not written, and no full sign-off
run was made.
