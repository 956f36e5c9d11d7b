.. =====================================================================
.. metal_fill.rst  Activ and metal fill of both levels
.. =====================================================================

===================================
Activ and metal fill of both levels
===================================

1. Method
=========

Fill is written into the top cell of each level's GDS alone by
``flow/lib/fill.py`` (the flow datasheet, section 10). The earlier trial
with the layout tool's own fill placed shapes of fixed sizes and left
Metal2 and Metal3 of the partition at 31 to 32% against 35%
(``replay_engine_fill_trial.rst``). The room on those layers lies mostly
in strips between routed wires, 1 to 3 um wide, where a fixed shape of
1 or 2 um wastes the rest of the strip. The script therefore cuts the
free room of a layer every 5.42 um by gaps of 0.42 um, opens it to the
smallest width of 1 um, and keeps each piece as it stands, so a piece
takes the width of its strip up to 5 um. Pieces are kept in a scattered
order in tiles of 108 um until the layer reaches 50% (Activ 45%), and a
piece that the kit's width or space rule would mark over the whole layer
is dropped (10 pieces of Metal2 at the top).

The layers of each level are listed below.

=============  ==============================  ==================================================
Level          Layers                          Kept clear
=============  ==============================  ==================================================
partition      Activ, Metal1 to Metal4         3 um inside the outline, since the top's wires
                                               reach the pins 2 um inside it
top            Metal1 to Metal4                the partitions and banks
top            Metal5, TopMetal1, TopMetal2    every shape of the layer in the partitions and
                                               banks too, at the kit's spacing
top            Activ                           every cell that holds devices
=============  ==============================  ==================================================

2. Density
==========

The partition was measured by ``scripts/density.sh`` on its GDS of run 10
(commit ``a5d7ea2``), and the top's fill statistics are those that the
fill script printed for layout T17. The figures are listed below with
the kit's limits for the whole layout.

==========  ============  =============  ==============  ==============  ==============
Layer       Limit         Partition      Partition       Top, before     Top, with
                          before fill    with fill       its own fill    its own fill
==========  ============  =============  ==============  ==============  ==============
Activ       35 to 55%     36.12%         36.12%          33.50%          36.07%
Metal1      35 to 60%     29.59%         44.25%          34.85%          44.96%
Metal2      35 to 60%     9.32%          41.93%          29.61%          42.69%
Metal3      35 to 60%     13.25%         40.93%          31.95%          42.09%
Metal4      35 to 60%     9.06%          49.86%          36.30%          48.44%
Metal5      35 to 60%     10.48%         10.48%          24.86%          49.27%
TopMetal1   25 to 70%     0.00%          0.00%           16.09%          45.36%
TopMetal2   25 to 70%     0.00%          0.00%           15.94%          45.43%
==========  ============  =============  ==============  ==============  ==============

The top's "before" column already holds the partitions' fill. The
partition's Metal5 and top metals stay below their minimum in its own
GDS, because the top routes and runs its straps there and fills those
layers (``signoff/pending``, ``partition-density``). The partition's
density rules were run by ``scripts/density.sh`` with those three rules
left to the top::

    Metal2     Density % = 41.93%  [Min = 35.00%,  Max = 60.00%]
    FAIL  M5.j            1 markers
    FAIL  TM1.c           1 markers
    FAIL  TM2.c           1 markers

3. Rule decks
=============

Sign-off's rule deck read the partition's filled GDS of run 10 in its
whole run (commit ``a5d7ea2``) and passed, with the kit's extra rules,
which hold the fill's own width and space rules. At the top the extra
rules are off (over 10,000 cells), and the main deck holds the fill's
spacing to drawn metal and its largest size. A run of the fill tables of
both decks (``scripts/fill_rules.sh``) on an earlier version of the fill
on layout T8 found 289 markers: 275 of Metal2 to Metal4 fill closer than
0.42 um to drawn metal, and 14 of Metal2 fill narrower than 1 um across
a corner. The spacing markers that were read lay at the partitions'
edges, where partition fill 2 um inside the outline met the top's wires
that reach the pins there. The 3 um margin and the final width and space
pass were written for them.

``scripts/density.sh`` and ``scripts/fill_rules.sh`` were seen to fail on
the layout of ``tests/cases/bad_fill.py``, a 100 um square with one wire
a metal and one broken fill shape a rule: 9 density markers and 7 fill
markers, each script with exit code 1.

4. Run times
============

The fill script took 24 s on the partition and 306 s on the top at four
threads. The kit's density deck took about 3 minutes on the partition at
two threads.

5. Timing with fill (estimate)
==============================

Sign-off extracts parasitics from the DEF, which holds no fill, so its
slacks of both levels are without fill. The fill's effect was estimated
with the flow's own extraction by ``scripts/fill_timing.tcl``, one
session per corner with the functional constraints. The script reads a
level's final database, extracts it with the flow's rules and times it,
then adds the fill of the level's top cell in ``6_fill.gds`` as wires of
one extra special net of type GROUND, and extracts and times it again.
Grounded fill is an upper bound on the added capacitance, because real
fill floats and couples a wire to ground only in series with its
neighbours. The figures are an estimate from the flow's extraction with
grounded fill, not sign-off's. The databases are written with a newer
schema than the installed OpenROAD reads, so the script runs as a layout
step like the flow's other scripts.

The runs read partition run 10 and top layout T17, the layouts whose
fill is described above. Without fill they give the slacks of the
flow's own final reports (0.300, 0.298 and 0.117 ns, and 0.051 ns
against 0.052 ns for partition hold). The results are listed below,
with setup read at the slow corner and hold at the fast one. The wire
capacitance is the sum of the nets' totals in the SPEF, which is the
same at both corners.

==========  ======  =============  ==========  ==========  =========================
Level       Corner  Without fill   With fill   Difference  Wire capacitance
==========  ======  =============  ==========  ==========  =========================
partition   slow    0.300 ns       0.172 ns    -0.128 ns   141.60 to 162.48 pF, +14.8%
partition   fast    0.051 ns       0.054 ns    +0.003 ns   141.60 to 162.48 pF, +14.8%
top         slow    0.298 ns       0.063 ns    -0.235 ns   834.23 to 917.93 pF, +10.0%
top         fast    0.117 ns       0.116 ns    -0.001 ns   834.23 to 917.93 pF, +10.0%
==========  ======  =============  ==========  ==========  =========================

The fill gained capacitance on 26,010 of the partition's 26,695 nets and
on 38,874 of the top's 39,327, and no net lost any. Both levels keep
positive setup and hold slack with fill. The partition's worst path
stays the interpolator's adder (``u_interpolator.sum_4[3]`` to
``sample[0]``). At the top the worst paths with fill are the result link
outputs, whose budgets count from the ideal clock edge, so a slower
clock tree costs them in full. On ``res_data[26]`` the fill added
0.155 ns to the clock arrival at the flop, 0.070 ns to the flop and
0.031 ns to the output delay cell, and its slack went from 0.319 ns to
0.063 ns::

    2.681    2.681   clock network delay (propagated)
    0.662    3.342 ^ u_result.res_data[26]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    0.477    3.819 ^ output10782/X (sg13g2_dlygate4sd1_1)
   -4.200    3.883   output external delay
             0.063   slack (MET)

Each session took 7 to 8 s on the partition and 23 to 26 s on the top
at four threads, with at most 1.0 GB of memory. The script stops unless
some nets gain capacitance and none loses any. It stopped on the
partition's GDS before fill (no fill in the top cell) and on a copy with
one Metal2 fill shape outside the die (0 nets gained).

6. Not checked
==============

Sign-off's extraction was not run with fill, and its slacks stay those
without fill. The link outputs, which lose most at the top, are those
that sign-off read short in T16 (Top-level clock tree, routing and ECO
runs, section 6). Floating fill, the Activ fill (the extractor has no
Activ layer) and the test modes were not timed. At the top the
partitions are abstracts, so their own fill under the top's wires is not
seen there, and the partitions' timing views used by the top are those
without fill.
