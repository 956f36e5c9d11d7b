.. =====================================================================
.. pielinen_sre_fill_margin.rst  Result link output margin with fill
.. =====================================================================

====================================================
Result link output margin with fill (T18 to T20)
====================================================

1. Starting point
=================

Layout T17 (release 1.0) met the result link's output budget of 4.2 ns
at sign-off with +0.105 ns (``res_data[24]``), and the flow's own
extraction with the fill grounded took 0.235 ns of the top's slow setup
("Activ and metal fill of both levels", section 5). Without fill, the
path of ``res_data[26]`` in T17 spent its time as below (flow's
extraction, slow corner)::

    2.681    2.681   clock network delay (propagated)
    0.662    3.342 ^ u_result.res_data[26]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    0.477    3.819 ^ output10782/X (sg13g2_dlygate4sd1_1)
   -4.200    3.883   output external delay

The output budget counts from the ideal clock edge, so every part of
this path is paid in full: the clock arrival at the port flop, the
flop's clock-to-output, the delay cell that the ECO round put behind the
flop for capture-mode hold, and, with fill, the fill's capacitance on
the clock wires (0.155 ns more arrival) and on the output net.

2. Causes weighed
=================

=============================  ==========================================================  ================
Part of the path               Finding                                                     Fix
=============================  ==========================================================  ================
delay cell, capture hold       The capture constraints counted output hold from the        T18: capture
                               mean clock arrival with 0 ns, that is a tester strobe at    budgets from the
                               the capture edge. The tester strobes the outputs in a       tester's strobe
                               window 10 to 8 ns before the next capture edge              window
                               (integration datasheet, section 8.3), so each output
                               holds its value for at least 8 ns. With output delays of
                               ``-max 10.0 -min 8.0`` the outputs need no hold cell in
                               capture, and the ECO round removed 44 of them.
port flops' clock              In T18 the port flops were clocked at 2.52 to 2.70 ns at    none
                               sign-off against a core mean of 2.921 ns. Sign-off allows
                               0.5 ns between the port registers and the mean
                               (``port_skew``), and 0.404 ns of it was used. A still
                               earlier branch would also cost the register paths into
                               the port flops (``res_ready`` to the ``res_data`` flops'
                               D pins has +0.55 ns in T20).
flop and buffer drive          In T18 ``res_data[28]`` left its size-1 flop at 2.698 ns    T19: buffers
                               and its Q took 0.617 ns into 62 fF with a 0.40 ns edge:     beside the
                               the flop sat beside its local logic at x = 2821 um and      flops
                               the output buffer beside the pin at x = 3116 um, 295 um
                               away. The buffer (``sg13g2_buf_2``) then took 0.328 ns.
fill beside clock and output   Fill at the kit's smallest space beside the clock and       fill keep-out
wires                          output wires (section 4)                                    (section 4)
=============================  ==========================================================  ================

The kit's scan flop comes in sizes 1 and 2 only (``sg13g2_sdfrbpq_1``
and ``_2``), and the port flop also feeds its own next-state logic
beside it, so the drive fix moves the long wire off the flop rather
than sizing the flop.

3. Layouts
==========

3.1 T18: capture budgets
------------------------

T18 is T17 with the ECO round run again on the new capture constraints
(layout unchanged up to the routed database). The 44 output hold cells
came off, and the flow's final stage read +0.409 ns of setup and
+0.100 ns of hold. Sign-off (``--only slack``) read:

=================  ===========  ==================================
Figure             T17          T18
=================  ===========  ==================================
setup, slow        +0.105 ns    +0.235 ns (``res_data[28]``)
hold, fast         +0.099 ns    +0.088 ns
=================  ===========  ==================================

The fill estimate on T18 (nominal wire capacitance) gave a worst setup
of -0.023 ns at ``u_crossbar.g_return[0].word_q[56]`` (sign-off 0.260,
loss 0.283) and +0.001 ns at ``res_data[26]``: the outputs were no
longer the only endpoints that fill could break.

3.2 T19: output buffers beside their flops
------------------------------------------

In T19 the clock tree step moves each result link output's port buffer
beside its flop, at the height of the port strip, and sets it to
``sg13g2_buf_8`` (``flow/pielinen_sre/cts.tcl``). The flop then drives
a few micrometres of wire, and the buffer drives the long wire to the
pin. The timing repair after the tree may size the buffer down again:
in T20's final netlist 15 of the 34 link output buffers are
``sg13g2_buf_8`` and 19 ``sg13g2_buf_4``. The move comes after the trees are built and the lane taps placed:
in a first try the buffers moved before the tree, the tree changed
(+0.3 ns on the port branch), and that try was stopped at global route.

T19 was judged at placement and after the tree before routing:

==============================  ===========  ===========
Figure                          T17          T19
==============================  ===========  ===========
core registers, mean arrival    3.041 ns     3.041 ns
port flops, mean arrival        2.667 ns     2.667 ns
output setup at 4_cts           +0.003 ns    +0.472 ns
==============================  ===========  ===========

The tree was identical to T17's; the outputs gained their margin from
the drive alone. The routed T19 read +0.344 ns of setup and +0.096 ns
of hold in the flow, and sign-off read +0.525 ns on the outputs
(``res_data[1]``), +0.092 ns of hold, and +0.142 ns of setup on a
crossbar path (``u_crossbar.g_return[3].word_q[50]`` from
``bank_s4[3][3]``) through a ``sg13g2_nand4_1`` with a 1.77 ns edge into
99 fF. The flow had seen that path with more margin, because its ECO
round extracted at nominal wire capacitance while sign-off scales it to
1.12 at the slow corner and 0.88 at the fast one.

3.3 T20: the ECO round at each corner's wire capacitance
--------------------------------------------------------

T20 is T19 with the ECO round, the final stage and the fill estimate
reading each corner's SPEF at that corner's wire capacitance
(``extract_corner_parasitics`` in ``flow/lib/kit.tcl``), as sign-off
reads its parasitics. Its stages are in the run table. Sign-off
(``--only slack``) on T20 read:

=================  =====================================================
Figure             T20
=================  =====================================================
setup, slow        +0.423 ns (``g_bank[12].u_bank.address_q[4]``)
output setup       +0.526 ns (``res_data[12]``)
hold, fast         +0.111 ns (``g_lane[3].u_packer.samples[1][24]`` SCD)
=================  =====================================================

The path of ``res_data[12]`` at sign-off, slow corner::

    2.7186 ^ clkbuf_leaf_9_port_clock/X (sg13g2_buf_4)
    2.7201 ^ u_result.res_data[12]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    3.1162 ^ u_result.res_data[12]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   15.5 fF, 0.396 ns
    3.3494 ^ output10767/X (sg13g2_buf_4)                           45.2 fF, 0.233 ns
    3.3572 ^ res_data[12] (out)
    0.5258   slack (MET)

Against T17 the flop's clock-to-output fell from 0.662 to 0.396 ns and
the 0.477 ns delay cell is gone; the clock arrival at the port flops is
the same. T20 is the release 1.1 layout, with partition run 10.

4. Fill keep-out
================

``flow/lib/fill_keepout.tcl`` lists the routed shapes of every clock net
and of every net on an output port (with the net into the buffer that
drives the port) from each level's final database, and
``flow/lib/fill.py`` keeps fill 1.0 um from them on their own layer,
where the kit's smallest space is 0.42 um, and 0.5 um beyond their
edges on the metal layers just above and below. A first setting of 2.0
and 1.0 um left the partition's Metal2 at 34.2% against the kit's 35%,
so the smaller one was taken. Each level's fill stage printed the area
kept out (partition run 10 and T20, commit ``1ef5fa5``):

==========  ==============  ==============  ==============  ==============
Layer       Partition,      Partition,      Top,            Top,
            kept out        layer with      kept out        layer with
                            fill                            fill
==========  ==============  ==============  ==============  ==============
Metal1      4.11%           43.84%          0.84%           44.71%
Metal2      11.99%          38.22%          2.28%           41.05%
Metal3      15.33%          38.45%          3.51%           40.75%
Metal4      10.41%          49.70%          4.57%           47.87%
Metal5      --              --              4.16%           49.06%
TopMetal1   --              --              1.64%           43.91%
TopMetal2   --              --              0.00%           45.43%
==========  ==============  ==============  ==============  ==============

The partition's figures with fill are those of ``scripts/density.sh`` on
its filled GDS, which marked only M5.j, TM1.c and TM2.c, the layers that
the top fills (``signoff/pending``). The top's are the fill stage's own
sums of the shapes present and the fill. The top listed 28,892 clock and
962 output wire shapes, the partition 8,978 and 768.

``scripts/fill_rules.sh`` on the top's filled GDS of T20 with the
keep-out (``make checks-fillrules-pielinen_sre``, 13:46 to 13:53 UTC,
four threads) gave::

    main_fill.lyrdb: 22 rules
    extra_fill.lyrdb: 30 rules
    fill_rules: 0 markers

5. Timing with fill
===================

``make checks-fillmargin-replay_engine`` and
``checks-fillmargin-pielinen_sre`` read each level's fill estimate
(``scripts/fill_timing.tcl``, each corner's wire capacitance, fill of
the level's top cell grounded) and take each endpoint's loss from the
slack that sign-off gave it without fill (``signoff run --only slack``
on partition run 10 and T20). Both passed. Without the keep-out, on the
same layouts, the worst setup estimates were +0.240 ns at the partition
(``u_datapath_gate.u_cell/SCE``, loss 0.078) and +0.210 ns at the top
(``word_q[50]``, loss 0.400), with the outputs at +0.33 to +0.35 ns.

5.1 Partition, slow setup
-------------------------

::

     sign-off      loss  estimate  kind           endpoint
        0.318     0.044     0.274  setup          u_datapath_gate.u_cell/SCE
        0.402     0.087     0.315  setup          u_fir.product[7][10]$_DFF_P_/SCE
        0.402     0.087     0.315  setup          u_fir.product[7][11]$_DFF_P_/SCE
        0.402     0.086     0.316  setup          u_fir.product[7][12]$_DFF_P_/SCE
        0.418     0.095     0.323  setup          u_result_sender.out_data[4]$_SDFFE_PP0P_/SCE
        0.385     0.061     0.324  setup          u_job_receiver.taps[22]$_SDFFE_PP0P_/SCE
        0.386     0.061     0.325  setup          u_job_receiver.taps[59]$_SDFFE_PP0P_/SCE
        0.421     0.093     0.328  setup          u_result_sender.out_data[5]$_SDFFE_PP0P_/SCE
        0.421     0.093     0.328  setup          u_result_sender.out_data[6]$_SDFFE_PP0P_/SCE
        0.422     0.093     0.329  setup          u_result_sender.out_data[8]$_SDFFE_PP0P_/SCE

8,999 endpoints judged, none below 0; losses -0.004 to 0.576 ns.

5.2 Partition, fast hold
------------------------

::

     sign-off      loss  estimate  kind           endpoint
        0.077    -0.002     0.080  hold           rd_word_q[43]$_DFF_P_/D
        0.080    -0.003     0.083  hold           rd_word_q[42]$_DFF_P_/D
        0.082    -0.001     0.084  hold           rd_word_q[44]$_DFF_P_/D
        0.103    -0.002     0.105  hold           rd_word_q[34]$_DFF_P_/D
        0.103    -0.001     0.105  hold           rd_word_q[33]$_DFF_P_/D
        0.103    -0.002     0.105  hold           rd_word_q[19]$_DFF_P_/D
        0.105    -0.001     0.106  hold           job_abort_q$_DFF_P_/D
        0.105    -0.002     0.107  hold           rd_word_q[31]$_DFF_P_/D
        0.106    -0.001     0.107  hold           rd_word_q[35]$_DFF_P_/D
        0.092    -0.016     0.108  hold           u_result_sender.out_data[28]$_SDFFE_PP0P_/SCD

5.3 Top, slow setup
-------------------

::

     sign-off      loss  estimate  kind           endpoint
        0.423     0.235     0.188  setup          g_bank[12].u_bank.address_q[4]$_DFF_P_/D
        0.610     0.384     0.225  setup          u_crossbar.g_return[3].word_q[50]$_DFF_P_/D
        0.736     0.284     0.452  setup          g_bank[12].u_bank.address_q[3]$_DFF_P_/D
        0.858     0.404     0.454  setup          g_bank[14].u_bank.address_q[7]$_DFF_P_/D
        0.526     0.033     0.493  output setup   res_data[12]
        0.527     0.031     0.496  output setup   res_data[1]
        0.529     0.032     0.497  output setup   res_data[28]
        0.528     0.031     0.497  output setup   res_data[23]
        0.531     0.032     0.499  output setup   res_data[15]
        0.531     0.032     0.499  output setup   res_data[26]

16,214 endpoints judged, none below 0; losses -0.049 to 0.627 ns.

5.4 Top, fast hold
------------------

::

     sign-off      loss  estimate  kind           endpoint
        0.111     0.000     0.110  hold           g_lane[3].u_packer.samples[1][24]$_DFF_P_/SCD
        0.116    -0.002     0.118  hold           g_lane[0].u_capture.delay_word[4][10]$_DFF_P_/SCD
        0.118    -0.006     0.123  hold           g_lane[0].u_capture.delay_word[4][4]$_DFF_P_/SCD
        0.124    -0.001     0.125  hold           g_bank[0].u_bank.address_q[0]$_DFF_P_/SCD
        0.127     0.000     0.127  hold           g_lane[3].u_packer.samples[2][28]$_DFF_P_/D
        0.132     0.002     0.129  hold           g_lane[3].u_packer.samples[3][28]$_DFF_P_/D
        0.131     0.001     0.129  hold           g_lane[3].u_packer.samples[3][31]$_DFF_P_/D
        0.133     0.003     0.130  hold           g_lane[0].u_capture.delay_word[3][22]$_DFF_P_/SCD
        0.128    -0.002     0.131  hold           scan_lockup_9/D
        0.130    -0.001     0.131  hold           g_lane[3].u_packer.samples[2][26]$_DFF_P_/D

With the keep-out the outputs lose 0.03 ns instead of about 0.17 ns,
and the partition's clock gate enable 0.044 ns instead of 0.078 ns. The
top's worst estimate fell from +0.210 to +0.188 ns all the same: each
108 um tile is filled up to 50% of its area, so the fill that the
keep-out takes off the clock wires goes onto the data wires of the same
tile, and ``address_q[4]`` lost 0.235 ns where it had lost 0.172 ns.

6. Not checked
==============

The losses are the flow's extraction with the fill grounded, an upper
bound, and not sign-off's, whose parasitics hold no fill. Floating fill,
Activ fill and the test modes were not timed with fill. At the top the
partitions are abstracts, so their own fill under the top's wires is not
seen there. T18 and T19 were judged by partial sign-off runs only
(slack); T20 is the layout of the release run.
