.. =====================================================================
.. replay_engine_fill_trial.rst  Metal fill trial on the partition
.. =====================================================================

========================================
Metal fill trial on the replay partition
========================================

1. Layout and fill rules
========================

OpenROAD's ``density_fill`` was tried on the partition layout run 8
(commit f29eb81), a copy, not the signed-off GDS. The final database
and DEF of that run were copied out of ``build/replay_engine``, filled
in a layout session of their own and streamed to GDS beside them. No
file of the flow or of the build was changed.

The platform's rules (``platforms/ihp-sg13g2/fill.json`` in
``$FLOW_HOME``) fill Metal1 to Metal5 and TopMetal1 and TopMetal2, on
datatype 22. They were run first, then two sets of the project's own
that keep to the kit's limits for metal fill (at least 1 um wide, at
most 5 um long, 0.42 um to other fill and to drawn metal). The sets are
listed below, with each shape's long side along the layer's direction.

=================  ===================  ==========================  ===============  ====================
Rule set           Layers               Shapes (um)                 Fill to fill     Fill to other metal
=================  ===================  ==========================  ===============  ====================
platform           Metal1 to Metal5     5 x 2                       1.2 um           1.0 um
platform           TopMetal1, 2         10 x 5                      3.0 um           4.9 um
kit minimum        Metal1 to Metal4     5 x 2, 5 x 1, 2 x 1, 1 x 1  0.42 um          0.42 um
nine sizes         Metal1 to Metal4     5 x 2 down to 1 x 1         0.42 um          0.42 um
=================  ===================  ==========================  ===============  ====================

The two sets of the project's own keep the platform's rules on Metal5
and the top metals. An earlier try that also took Metal5 down to
1 x 1 um shapes put 384,300 um2 of fill on it, which gives 65.9% with
the drawn metal and breaks the 60% maximum. The nine sizes are 5 x 2, 4 x 2,
3 x 2, 5 x 1, 4 x 1, 2 x 2, 3 x 1, 2 x 1 and 1 x 1 um, tried in that
order. Fill is placed in the core only, so the band of 3.78 to 4.80 um
between the core and the outline stays empty.

2. Commands and run times
=========================

Each rule set ran in one session of the layout tool at four threads::

    read_db 6_final.odb
    density_fill -rules RULES.json
    write_db 6_fill.odb
    write_def 6_fill.def

``density_fill`` took 0.3 s with the platform's rules and 0.7 s with the
others, the whole session about a second. The GDS was merged as
``flow/lib/gds.py`` does it, in about 12 s. The kit's density deck took
167 to 208 s at four threads, the back-end part of the main deck 262
to 310 s at one thread, and the cut-down fill rules of the extra deck
12 s. The shapes added to each layer are listed below.

==========  ================  ================  ================
Layer       Platform          Kit minimum       Nine sizes
==========  ================  ================  ================
Metal1      0                 14,464            12,684
Metal2      1,398             36,194            31,225
Metal3      2,252             24,664            21,894
Metal4      12,550            37,496            35,941
Metal5      25,872            25,872            25,872
TopMetal1   6,426             6,426             6,426
TopMetal2   6,497             6,497             6,497
all         54,995            151,613           140,539
==========  ================  ================  ================

The platform's rules place no Metal1 at all. Their 2 um wide shape needs
4 um between the rails with its clearance of 1.0 um on each side, and
the rows are 3.78 um high.

3. GDS
======

``flow/lib/gds.py`` cannot stream a filled DEF. KLayout reads the DEF's
``FILLS`` into a cell of their own (``replay_engine_DEF_FILL``), which
the script clears with the placed cells and then reports as a cell
without layout. That report is made by ``sys.exit(message)``, which
KLayout 0.30.8 ends silently with exit code 0, so the recipe passes, no
GDS is written, and an older ``6_final.gds`` would stay in place. The
trial used a copy of the script that leaves the fill cell alone and
flattens it into the top cell, where sign-off takes fill. Every fill
shape then lies in ``replay_engine`` on datatype 22, for example 1,398
shapes on 10/22 with the platform's rules.

4. Density
==========

The kit's density deck was run as in the record "Strict antenna check
and metal density of both levels" (section 1), on the unfilled copy
and on each filled GDS::

    klayout -b -r DENSITY_DECK -rd input=GDS -rd topcell=replay_engine -rd report=OUT.lyrdb -rd threads=4

The unfilled copy gave exactly the figures of that record. The figures
over the whole layout (693,954 um2) are compared below with the kit's
limits.

==========  ===========  ========  ========  ===========  ==========
Layer       Limit        Before    Platform  Kit minimum  Nine sizes
==========  ===========  ========  ========  ===========  ==========
Activ       35 to 55%    36.10%    36.10%    36.10%       36.10%
GatPoly     from 15%     22.15%    22.15%    22.15%       22.15%
Metal1      35 to 60%    29.91%    29.91%    39.44%       40.98%
Metal2      35 to 60%    9.95%     11.97%    31.02%       32.23%
Metal3      35 to 60%    13.91%    17.16%    31.10%       31.83%
Metal4      35 to 60%    9.58%     27.66%    52.61%       52.88%
Metal5      35 to 60%    10.48%    47.76%    47.76%       47.76%
TopMetal1   25 to 70%    0.00%     46.30%    46.30%       46.30%
TopMetal2   25 to 70%    0.00%     46.81%    46.81%       46.81%
markers                  7         4         2            2
==========  ===========  ========  ========  ===========  ==========

The platform's rules leave Metal1 to Metal4 short (M1.j to M4.j). The
kit minimum closes Metal1 and Metal4, and neither set of the project's
own closes Metal2 or Metal3 (M2.j and M3.j). The log of the nine sizes
gave::

    Metal2     Density % = 32.23%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 31.83%  [Min = 35.00%,  Max = 60.00%]

The room for fill was measured on the unfilled copy, as the area more
than 0.42 um from drawn metal and at least 1 um wide. It is 42.03% of
the layout on Metal2 and 34.62% on Metal3. Reaching 35% would take 60%
of that room on Metal2 and 61% on Metal3, while the nine sizes fill 53%
and 52% of it. The window rules again judged nothing, because no 800 um
window fits in the partition's height of 718.2 um. Over the whole
layout both sets of the project's own stay above the window minimum of
25% on every metal, and the platform's rules do not on Metal2 and
Metal3.

5. Rule deck
============

The back-end part of the kit's main deck was run on the unfilled copy
and on each filled GDS, with the switches of sign-off's own back-end
run::

    klayout -b -r MAIN_DECK -rd input=GDS -rd topcell=replay_engine -rd report=OUT.lyrdb \
      -rd threads=1 -rd run_mode=flat -rd no_recommended=false -rd no_feol=true

Each run executed 542 rules, as many as sign-off's own back-end run,
among them the fill rules MnFil.a2 and MnFil.c (Metal1 to
Metal5) and TM1Fil.a1, TM1Fil.c, TM2Fil.a1 and TM2Fil.c. None of the
four layouts gave a marker, so the fill added none.

The kit's extra deck holds the other fill rules (MnFil.a1, MnFil.b,
MnFil.d, TMnFil.a, TMnFil.b and TMnFil.d). They were run from a copy of
that deck cut down to these 21 rules and the layers they read, and gave
no marker on any filled layout. The copy was seen to fail on a small
test layout with a 0.8 um wide Metal2 fill 0.3 um from another and two
TopMetal1 fills 2 um apart, where it marked M2Fil.a1, M2Fil.b and
TM1Fil.b once each. The rest of the extra deck reads no fill layer.

The whole extra deck was started once on the kit-minimum layout, in
deep mode at four threads, since sign-off's way of splitting it into
six single-threaded parts takes about an hour of processor time on the
partition. It had written no report after 46 minutes and was stopped,
so the extra deck as a whole has no result on any filled layout and
counts as failed here.

6. Layers and places the fill does not reach
============================================

The platform's rules cover TopMetal1 and TopMetal2, and these reach
46.3% and 46.8% on the partition. Activ and GatPoly are in no rule
file, so their fill is left to another step. The partition passes on
both, but the top T5 fails AFil.g at 33.45%. Metal1 gets no fill from
the platform's rules (section 2), and no rule set fills the band
between the core and the outline.

The partition is not the place for Metal5 and top-metal fill in the
chip. The top runs TopMetal1 and TopMetal2 supply straps every 50.4 um
over the partitions and routes Metal5 signals over them, since the top
blocks only Metal2 to Metal4 there. Partition fill on those layers
would short to the top's wires. Sign-off also takes fill only in the
design's top cell.

7. What a fill step needs
=========================

A fill step in the flow would need the following.

* A rule file of the project's own, at the kit's minimum sizes and
  spacings on Metal1 to Metal4, and with the platform's rules on Metal5
  and the top metals.
* Fill run at the top after routing, where the top's own wires are
  known. The partitions' abstracts block Metal1 to Metal5 over the whole
  partition, so a fill of the top's database adds nothing there. The
  fill must see the partitions' real metal, from the merged GDS or from
  a database that holds their routing.
* A GDS merge that flattens the DEF fill cell into the top cell, and a
  failure of ``flow/lib/gds.py`` that ends with a nonzero exit code.
* More room on Metal2 and Metal3 than routing leaves now, or a fill
  that follows the free tracks more closely than fixed shapes do.
  Whether the chip as a whole passes M2.j and M3.j with the banks' and
  the channels' share was not measured.
* ``density = true`` under ``[decks]`` in the sign-off configurations
  once the fill is in place.

8. Not checked
==============

The front-end part of the main deck was not run on the filled layouts,
since fill adds no front-end layer, and the extra deck did not finish
(section 5). Timing with fill was not checked,
and the kit minimum brings fill to 0.42 um of signal wires, which adds
coupling that the flow's extraction does not see. LVS with fill and
sign-off's comparison of a filled GDS with its database were not run.
The top was not filled. The trial's rule files and scripts lie outside
the repository and are not part of CI.
