.. =====================================================================
.. eq_taps_cell_counts.rst  Replay engine cell counts against EQ_TAPS
.. =====================================================================

=====================================
Replay engine cell counts by EQ_TAPS
=====================================

1. Run
======

The replay engine RTL was synthesized once for each legal ``EQ_TAPS``
at the slow corner (1.08 V, 125 C), with the technology LEF so that wires
are estimated from the layers. The constraints held only the clock
(8.333 ns, 0.25 ns setup uncertainty) and port delays of 1.0 ns. The
synthesis command and its version are kept with the tool notes in
``tools/README.rst``.

2. Counts
=========

The counts of the first synthesis are listed below.

=========  ======  =========  =============  ==================
EQ_TAPS    Cells   Registers  Area (um^2)    Slack by estimate
=========  ======  =========  =============  ==================
8          23,544  2,906      333,988        0.05 ns
9          25,198  3,025      354,563        0.03 ns
10         26,358  3,124      369,635        0.05 ns
11         27,917  3,223      387,928        0.03 ns
12         29,299  3,321      405,499        0.09 ns
13         30,881  3,440      425,132        0.04 ns
14         32,491  3,539      444,281        0.07 ns
=========  ======  =========  =============  ==================

Each tap adds about 1,500 cells, most of them in the FIR product and the
LMS product of that tap. The rest of the engine is about 11,600 cells.
Separate runs of the large units at 10 taps gave 8,656 cells for
``equalizer_lms``, 5,384 for ``equalizer_fir``, 3,005 for
``viterbi_detector`` and 2,195 for ``timing_interpolator``.

3. Result
=========

No legal value reaches the planned 17,000 cells. ``EQ_TAPS`` is set to
8, the value nearest the plan, and the partition must be planned at about
23,500 cells, 38% above the estimate. No logic was added or removed to
approach the plan.

4. Timing
=========

The synthesis trades spare time for area, so every run ends just inside
the clock. At 8 taps the latest path runs from the interpolator sum
register through the multiplication by 683, the rounding and the
saturation to the interpolated sample, arriving at 7.89 ns against 7.94
ns needed. The same RTL synthesized against a 6.5 ns clock met it by
estimate with 23,510 cells, its latest path being the LMS product
(11 by 9 bits). The logic between flops is therefore within about 6.2 ns,
and no stage was split.

5. Not checked
==============

The counts are from synthesis alone, before scan insertion, placement and
repair. The design was not placed.
