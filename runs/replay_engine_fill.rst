.. =====================================================================
.. replay_engine_fill.rst  Fill stage developed on copies of run 8 and T8
.. =====================================================================

========================================================
Fill stage developed on copies of partition run 8 and T8
========================================================

1. Layouts and method
=====================

The fill stage was developed on copies of the partition layout run 8
(commit f29eb81, top cell ``replay_engine``) and of the top layout T8
(commit a6eb847, top cell ``pielinen_sre``), in a folder outside the
build. The top copy's partition cell was given the partition's fill,
which gave the same cells and the same shape count on every layer as a
merge by ``flow/lib/gds.py`` with the filled partition GDS.

``flow/lib/fill.py`` reads a level's GDS and writes ``6_fill.gds`` beside
``6_final.gds``, with the fill on datatype 22 in the level's top cell.
For each layer it takes the room that the kit's fill rules leave. That is
the outline less an edge margin of 3 um, less every other shape of the
layer (pins and the banks' own purposes included) grown by the fill
space, less the other layers that the rules name. The room is cut by
gaps of the fill space at a pitch of the largest fill size plus that
space, so no piece can grow beyond the largest size, and each piece is
then opened to the smallest width. A piece thus takes the width of the
free strip that it stands in, from 1 to 5 um on the metals, where the
fixed shape sizes of the trial in the record "Metal fill trial on the
replay partition" left the narrow strips empty.

The layout is worked in tiles of 20 grid pitches (108.4 um on the
metals, 260 um on the top metals), four at a time. A tile keeps its
pieces in a fixed, scattered order until the shapes already present
(drawn shapes and the fill of the levels below) and the new fill reach
50% of its area, or 45% on Activ. Any piece that the kit's width or
space rule would mark is then dropped over the whole layer. The same
input gives the same file byte for byte, as two runs on the partition
showed.

Each level fills the layers that it owns, as listed below. The top
routes Metal5 over the partitions and runs its TopMetal1 and TopMetal2
supply straps across them, so those layers are the top's everywhere.

==================  ===============================  =======================================================
Level               Layers                           Area filled
==================  ===============================  =======================================================
``replay_engine``   Activ, Metal1 to Metal4          the outline less 3 um
``pielinen_sre``    Metal1 to Metal4                 outside the partitions and the banks
``pielinen_sre``    Metal5, TopMetal1, TopMetal2     the whole die, clear of every shape of the merged layout
``pielinen_sre``    Activ                            outside every instance that holds devices
==================  ===============================  =======================================================

2. Fill rules
=============

The fill keeps to the kit's fill rules, listed below with the shapes
that it keeps clear of. The width is the smallest, the size the largest
extent of a piece, and the space is kept between pieces.

==========================  ======  =======  ======  ===================================================================
Fill layer                  Width   Size     Space   Kept clear of
==========================  ======  =======  ======  ===================================================================
Metal1 to Metal5            1.0 um  5.0 um   0.42    the same metal 0.42 um, TRANS 1.0 um
TopMetal1, TopMetal2        5.0 um  10.0 um  3.0     the same metal 3.0 um, TRANS 4.9 um
Activ                       1.0 um  5.0 um   0.42    Activ 0.42 um, Cont and GatPoly 1.1 um, NWell and nBuLay 1.0 um,
                                                     PWell:block 1.5 um, TRANS 1.0 um
==========================  ======  =======  ======  ===================================================================

Neither layout holds TRANS, PWell:block or a nofill layer, so only the
first distances of each row came into play. The edge margin of 3 um
covers the band in which the top routes inside a partition's outline
(section 5).

3. Flow stage
=============

Each level's make recipe has a target ``fill-<level>`` that writes
``6_fill.gds`` from ``6_final.gds``. Its inputs are stamped like those of
the other stages, with the list of layers and, at the top, the cells
whose outlines close Metal1 to Metal4. The top merges the partition's
``6_fill.gds``, so the partition's fill reaches the top's GDS in the
partition cell. The runs on the copies took the times below, at four
threads.

=========  =========  ============  ===========
Level      Layers     Wall time     Peak memory
=========  =========  ============  ===========
run 8      5          33 s          0.53 GB
T8         8          4 min 43 s    1.07 GB
=========  =========  ============  ===========

The shapes added are listed below, with the share of the outline that
they cover and the share that passed the rules before the tiles' target
(room). The difference is what the target held back, most of it on
Metal4 of the partition and on Metal5 at the top. The partition found
no room for Activ inside its margin, because its cells fill the core and
the band outside the core is 3.78 to 4.80 um wide.

==========  ===============  ===============  ========  =================  =================  ========
Layer       run 8 shapes     run 8 fill       room      T8 shapes          T8 fill            room
==========  ===============  ===============  ========  =================  =================  ========
Activ       0                0.00%            0.00%     11,571             2.57%              2.94%
Metal1      13,928           13.58%           13.58%    75,716             10.28%             11.37%
Metal2      24,914           30.43%           30.45%    71,764             13.44%             16.51%
Metal3      19,799           25.38%           25.45%    62,519             11.03%             13.25%
Metal4      19,023           40.29%           52.16%    61,202             12.30%             16.62%
Metal5      top's            top's                      110,255            24.86%             42.44%
TopMetal1   top's            top's                      26,589             29.27%             29.27%
TopMetal2   top's            top's                      26,883             29.49%             29.49%
==========  ===============  ===============  ========  =================  =================  ========

At the top, seven Metal2 pieces were dropped by the whole-layer check::

    fill: Metal2, 7 pieces dropped by the width and space rules

4. Density
==========

The kit's density deck was run alone on each GDS with
``scripts/density.sh``, as in the record "Strict antenna check and
metal density of both levels" (section 1). The area is each layout's
extent (693,954 um2 for run 8, 7,562,528 um2 for T8). The figures over
the whole layout are compared below with the kit's limits.

==========  ===========  ===========  ===========  ===========  ===========
Layer       Limit        run 8        run 8        T8           T8
                         before       after        before       after
==========  ===========  ===========  ===========  ===========  ===========
Activ       35 to 55%    36.10%       36.10%       33.43%       36.00%
GatPoly     from 15%     22.15%       22.15%       22.03%       22.03%
Metal1      35 to 60%    29.91%       43.49%       29.53%       44.79%
Metal2      35 to 60%    9.95%        40.38%       17.72%       42.31%
Metal3      35 to 60%    13.91%       39.29%       21.60%       41.94%
Metal4      35 to 60%    9.58%        49.86%       21.21%       48.29%
Metal5      35 to 60%    10.48%       10.48%       24.66%       49.51%
TopMetal1   25 to 70%    0.00%        0.00%        16.08%       45.33%
TopMetal2   25 to 70%    0.00%        0.00%        15.92%       45.39%
markers                  7            3            98           0
==========  ===========  ===========  ===========  ===========  ===========

The top passes every density rule of the kit, the 800 um windows
included. The partition's three markers after fill are M5.j, TM1.c and
TM2.c, on the layers that the top fills. The partition alone cannot pass
them, so its density is judged in the top's GDS, where the four
partitions lie under the top's Metal5 and top-metal fill. No 800 um
window fits in the partition's height of 718.2 um, so the window rules
judge nothing there. Metal2 and Metal3 of the partition rose from the
trial's 32.23% and 31.83% to 40.38% and 39.29%.

5. Fill rules
=============

The kit's fill rules were run with ``scripts/fill_rules.sh``. It runs the
main deck's tables that read fill (Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2 fill, 22 rules), then the extra deck cut down at
run time to its layer definitions and its 30 fill rules. These are
AFil.a, a1, b and i, GFil.a, b, c, f and j, MnFil.a1, b and d on Metal1
to Metal5, and TMnFil.a, b and d on both top metals. The density deck's
runs of section 4 are listed with them below.

==========================================  ==========  ========  ===========  ===========
Run                                         Layout      Markers   Wall time    Peak memory
==========================================  ==========  ========  ===========  ===========
fill tables and extra fill rules            run 8       0         1 min 50 s   0.69 GB
fill, grid and angle tables                 run 8       0         13 min 19 s  2.23 GB
fill tables and extra fill rules            T8          0         12 min 53 s  4.03 GB
density deck, unfilled                      run 8       7         3 min 32 s   0.82 GB
density deck, filled                        run 8       3         3 min 23 s   0.88 GB
density deck, unfilled                      T8          98        38 min 23 s  2.20 GB
density deck, filled                        T8          0         19 min 8 s   2.20 GB
==========================================  ==========  ========  ===========  ===========

The main deck's grid and angle tables read every layer, not only fill,
and were run on the partition only. ``fill.py`` fails when a fill shape
is off the 5 nm grid or not rectilinear.

The first run on the top, with an edge margin of 2 um and no whole-layer
check, gave 289 markers, listed below.

==========  ========  ======================================================
Rule        Markers   Place
==========  ========  ======================================================
M2Fil.c     1         partitions' outlines, fill 0.22 um from a top wire
M3Fil.c     30        partitions' outlines, fill 0.26 um from a top via
M4Fil.c     244       partitions' outlines, fill 0.305 um from a top wire
M2Fil.a1    14        top channels, 7 pieces
==========  ========  ======================================================

The top routes Metal2 to Metal4 up to 2 um inside each partition's
outline, where its routing obstruction over the partitions stops so that
the pins stay reachable. A wire at 1.695 um inside the outline then came
0.305 um from the partition's fill at 2 um. The margin of 3 um leaves
at least 1 um. The width markers lay on pieces in which the opened room
formed two steps. The corners across the step lay 0.835 um and 0.55 um
apart, which is 0.9999 um and under the width of 1 um. KLayout's width
check marks such a pair of corners with two edges of no length, as a
two-step test shape showed, and a marker without area selects no piece.
The whole-layer check grows its markers by one database unit, and it
dropped the seven pieces.

6. Checks of density and fill
=============================

``scripts/density.sh`` fails on any marker and on a missing report. The
rules named after its arguments are listed and not counted, which the
partition uses for M5.j, TM1.c and TM2.c. ``scripts/fill_rules.sh``
fails on any marker of either deck, on a missing report, and when the cut
of the extra deck finds fewer than 30 fill rules. Both were seen to fail
on the layout of ``tests/cases/bad_fill.py``, 100 by 100 um with one wire
per metal and one broken fill shape per rule, as below.

::

    density: 9 markers
    fill_rules: 7 markers

The density script failed on the unfilled partition as well, with
M1.j to M4.j counted and the three rules of the top listed::

    FAIL  M1.j            1 markers
    FAIL  M2.j            1 markers
    FAIL  M3.j            1 markers
    FAIL  M4.j            1 markers
    density: 4 markers

A first top run of the density script wrote no report and failed after
the whole deck. KLayout had taken the relative report path from the
GDS's folder. Both scripts now resolve their paths first (commit
814a6fa).

7. Timing estimate
==================

Sign-off extracts from the DEF and does not see fill. The effect on the
partition was estimated in OpenROAD sessions, one corner each, that read
run 8's DEF and added the fill as special wires of one grounded net. The
fill was the partition's own with the top's Metal5 and top-metal fill
over ``u_engine0``, 146,901 boxes. Each session extracted with the
platform's rules, wrote and read the SPEF, and read the functional
constraints. The same sessions without fill gave the reference. Fill
tied to ground couples more than floating fill, so the figures are the
pessimistic case. They are compared below (slack in ns).

==============================  ======  =============  ==========
Figure                          Corner  Without fill   With fill
==============================  ======  =============  ==========
capacitance of all nets         slow    144.4 pF       167.5 pF
setup slack                     slow    0.2876         0.1716
setup slack, register to reg.   slow    0.4449         0.3873
hold slack                      fast    0.0791         0.0771
hold slack, register to reg.    fast    0.0993         0.1071
total negative slack            both    0              0
==============================  ======  =============  ==========

The worst setup path of both runs leads from ``scan_en`` to the clock
gate ``u_datapath_gate.u_cell``. Its port budget counts from the mean
clock arrival, which the fill moved from 1.4917 to 1.5908 ns, so the
slower tree accounts for 0.099 ns of the 0.116 ns lost. The sessions
took 1 to 1.5 minutes and at most 0.53 GB each. The top was not
estimated.

8. Not checked
==============

The main deck's other tables and the extra deck's other rules read no
fill layer and were not run on the filled layouts. The grid and angle
tables were not run on the top. LVS with fill and sign-off's comparison
of a filled GDS with its database were not part of these runs. The
timing of section 7 is an estimate for the partition alone, from
sessions and a box export that lie outside the repository, and the
partition's timing views do not carry it to the top. The figures are
those of the copies of run 8 and T8. The fill of the later layouts,
partition run 10 and T17, is recorded in "Activ and metal fill of both
levels".
