.. =====================================================================
.. pielinen_sre_antenna_density.rst  Strict antenna and metal density checks
.. =====================================================================

=====================================================
Strict antenna check and metal density of both levels
=====================================================

1. Layouts and decks
====================

Two measures that sign-off does not judge were taken on the last GDS of
each level: the top layout T5 (commit 79eb39b, top cell
``pielinen_sre``, which holds the four ``replay_engine`` partitions and
the 16 SRAM banks in full) and the partition layout run 8 (commit
f29eb81, top cell ``replay_engine``). Both were read from copies.

Sign-off checks antennas by the technology LEF, and the kit's antenna
deck takes a net as protected once any diffusion over 0.16 um2 lies
on the finished net. A gate whose driver is joined only on a higher
metal then gets the diode limit of 20,000. This matters at the
partitions' edges, where the top's wire joins the partition pin on an
upper layer. The check used here is the kit's antenna deck with drivers
joined only on a higher metal not counted. A layer's ratio is set to
zero only where a diffusion is already joined at that layer, and the
sum of the other layers is held to the limit of 200. The deck is made
at run time from the kit's own by ``scripts/strict_antenna.sh``, which
then runs it, counts the markers and lets metal ratios up to 220 stand.
The script fails when KLayout fails or leaves no report.

The density rules were the kit's own, run alone. The project's sign-off
configuration does not ask for them.

Every run was KLayout in batch with four threads, one process per run
and at most two at a time, as below::

    klayout -b -r strict.drc -rd input=GDS -rd topcell=TOP -rd report=OUT.lyrdb -rd threads=4
    klayout -b -r DENSITY_DECK -rd input=GDS -rd topcell=TOP -rd report=OUT.lyrdb -rd threads=4

The run times are listed below.

=================================  ==========  ============  ===========
Run                                Layout      Wall time     Peak memory
=================================  ==========  ============  ===========
strict antenna                     run 8       10 min 57 s   1.6 GB
strict antenna                     T5          53 min 24 s   3.5 GB
strict antenna, limit set to 50    run 8       13 min 12 s   1.5 GB
density                            run 8       3 min 3 s     0.8 GB
density                            T5          39 min 4 s    2.1 GB
strict antenna                     T8          44 min 27 s   3.5 GB
=================================  ==========  ============  ===========

Every run ended with exit code 0 and wrote its report.

2. Antenna
==========

Neither level has a marker in any of the deck's 31 rules, the via
ratios and the diode rules included. The last line of the judgement was
the same for both reports::

    strict_antenna: 0 markers over a ratio of 220 or of another rule

No marker lies above 220, so none lies on a net that crosses a
partition's edge. The top's layout T8 (commit ``a6eb847``, the layout
of the clean-checkout sign-off) was run through
``scripts/strict_antenna.sh`` later and gave the same last line. The top run covers the partitions' own nets and the
top's 625 ``sg13g2_antennanp`` diodes, which stand beside the partition
inputs and beside the gates that partition outputs drive.

The deck was seen to fail on a small test layout, a 0.13 by 0.5 um gate
with a 100 um Metal2 wire that reaches its 1.3 um2 driver diffusion
only over Metal3. The strict deck gave a ratio of 432.7 from Metal2 to
TopMetal2 and the script failed, while the kit's deck gave no marker.
With the wire cut to 48 um (206.6) the script listed the markers and
passed. A missing GDS made KLayout fail, and the script with it.

To see the margin, the partition was run once more with the limit set
to 50. It marked 701 gate shapes on 206 nets, the highest at 179.4.
Their ratio first passed 50 on Metal3 (657 shapes), on Metal2 (40) or
on Metal4 (4). The worst nets, and every marked net that reaches a
partition pin, are listed below (partition coordinates in um).

=====================================  =====  ====================  =======================================  ===========
Net                                    Ratio  Gate at               Instance and pin                         Partition pin
=====================================  =====  ====================  =======================================  ===========
``rd_word_q[44]``                      179.4  (737.37, 662.35)      ``_23627_`` B1 (``a22oi_1``)             no
``u_job_receiver.buffer[3][0]``        177.0  (194.81, 4.74)        ``job_data_q[26]$_DFF_P_`` SCD           no
``u_track_control.active_track[3]``    174.7  (650.10, 165.30)      ``_21742_`` B (``and2_1``)               no
``scan_in[1]``                         108.3  (155.65, 8.58)        ``input2958`` A (``buf_1``)              yes
``rd_word[18]``                        51.5   (775.09, 707.66)      ``input2900`` A (``dlygate4sd2_1``)      yes
``rd_word[31]``                        51.3   (502.77, 711.66)      ``input2915`` A (``dlygate4sd3_1``)      yes
=====================================  =====  ====================  =======================================  ===========

The partition's inputs have no driver at this level, so their ratio
counts every layer. In the top these nets gain the top's wire and the
diode beside the pin, and the top run found none of them at 200.

3. Density
==========

The figures of both levels are compared below with the kit's limits.
The area is each layout's extent, because neither has a placement
boundary or a seal ring (7,562,528 um2 for T5, 693,954 um2 for run 8).
Windows are 800 by 800 um at a step of 400 um.

==============================  ===============  =============  =============  ===================
Rule                            Limit            T5             Run 8          Result
==============================  ===============  =============  =============  ===================
Activ, whole layout             35 to 55%        33.45%         36.10%         T5 fails (AFil.g)
Activ, any window               25 to 65%        no marker      not judged     T5 passes
GatPoly, whole layout           at least 15%     22.00%         22.15%         pass
Metal1, whole layout            35 to 60%        29.60%         29.91%         both fail (M1.j)
Metal2, whole layout            35 to 60%        17.63%         9.95%          both fail (M2.j)
Metal3, whole layout            35 to 60%        21.55%         13.91%         both fail (M3.j)
Metal4, whole layout            35 to 60%        21.30%         9.58%          both fail (M4.j)
Metal5, whole layout            35 to 60%        24.73%         10.48%         both fail (M5.j)
Metal1, any window              25 to 75%        no marker      not judged     T5 passes
Metal2, any window              25 to 75%        29 below       not judged     T5 fails, 7.92%
Metal3, any window              25 to 75%        21 below       not judged     T5 fails, 10.52%
Metal4, any window              25 to 75%        20 below       not judged     T5 fails, 7.77%
Metal5, any window              25 to 75%        20 below       not judged     T5 fails, 9.08%
TopMetal1, whole layout         25 to 70%        16.08%         0.00%          both fail (TM1.c)
TopMetal2, whole layout         25 to 70%        15.92%         0.00%          both fail (TM2.c)
LBE, whole layout               at most 20%      0.00%          0.00%          pass
metal slits (Slt.i)             at least 6%      no marker      no marker      pass
==============================  ===============  =============  =============  ===================

The percentage after a failed window rule is its lowest window. The
thinnest windows lie over the partitions, in the lowest row (for
Metal2, 7.92% from (399.76, -0.63) to (1199.76, 799.37)). No window
of the upper row, over the SRAM banks, was marked. The top's log and
report gave lines such as these::

    Metal2     Density % = 17.63%  [Min = 35.00%,  Max = 60.00%]
    window_bbox_um    : (3214.480,-0.630) - (4014.480,799.370)
    ratio_percent     : 8.342

The window rules judged nothing on the partition. The deck keeps only
windows that lie wholly inside the layout, and no 800 um window fits
in the partition's height of 718.2 um. Its whole-layout figures are
below 25% on Metal2 to Metal5 already, so those windows would fail.

4. Fill
=======

Neither level carries fill, and both are short on every metal. The
partition is filled from the top, because fill may go only into the
design's top cell. The area that T5 needs to reach each minimum over
the whole layout is listed below.

=========  ==============  =================
Layer      Area to add     Share of the die
=========  ==============  =================
Activ      117,000 um2     1.55%
Metal1     408,539 um2     5.40%
Metal2     1,313,478 um2   17.37%
Metal3     1,017,065 um2   13.45%
Metal4     1,036,271 um2   13.70%
Metal5     776,575 um2     10.27%
TopMetal1  674,778 um2     8.92%
TopMetal2  686,360 um2     9.08%
=========  ==============  =================

The kit's fill script fills only inside the opening of a seal ring
(EdgeSeal), and T5 has none, so it would add nothing as the layout
stands. A seal ring or a fill region of its own must come first. Its
metal patterns then keep 0.42 um from drawn metal (3 um on TopMetal)
and cover at most about 49% of the free area on Metal1 and Metal2, 44%
on Metal3 to Metal5 and 48% on TopMetal1 and TopMetal2. Metal2 needs
17.4% of the die, so about 35% of the die must stay free of Metal2 and
its spacing. Whether that holds over the partitions was not measured.
No layout was changed.

5. Not checked
==============

The margin of the top was not measured. It is known only that no gate
of T5 reaches 200, since the limit of 50 was run on the partition
alone. The window rules were not judged on the partition (section 3),
which counts as a failure of those rules there. The fill script was not
run, so the density after fill and the rule deck after fill are
unknown. The test layout of section 2 was made and run outside the
repository and is not part of CI.
