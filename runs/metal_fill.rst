.. =====================================================================
.. metal_fill.rst  Activ and metal fill of both levels
.. =====================================================================

==================================
Activ and metal fill of both levels
==================================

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

5. Not checked
==============

Sign-off extracts parasitics from the DEF, which holds no fill, so every
slack of both levels is without fill.
