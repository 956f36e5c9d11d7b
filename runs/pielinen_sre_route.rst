.. =====================================================================
.. pielinen_sre_route.rst  Top-level clock tree, routing and ECO runs
.. =====================================================================

==============================================
Top-level clock tree, routing and ECO runs
==============================================

1. Clock tree
=============

The first tree was built with every sink on ``core_clk``. The builder
followed ``core_clk`` through the test input of each lane clock mux, so
the 980 lane registers became sinks of ``core_clk`` and each lane clock
reached its mux alone::

    [INFO CTS-0010]  Clock net "core_clk" has 7271 sinks.
    [INFO CTS-0010]  Clock net "rx_clk0" has 1 sinks.

The mux test inputs and the bank clock pins are now taken off the net
before the build and hung on taps afterwards. The link and reset flops
sit behind a buffer of their own, and the builder is told not to copy
gates, since it had copied that buffer into every leaf cluster and left
no branch to move.

Three ways of clocking the partitions earlier were tried, to help the
partitions' scan outputs (section 3). Each pin was moved up the tree
until it arrived by 1.0 ns, once directly and once limited to two
levels. The direct move hung all four pins on the root and made the
whole tree 0.44 ns later. A buffer and a delay cell in front of each pin,
taken out after the build, made the pins later, not earlier. The
partition pins are therefore left where the builder balances them.

The tree of the final layout is listed below (slow corner, extracted).

=============================  =======  ========  ========  ========
Group                          Pins     Min (ns)  Max (ns)  Spread
=============================  =======  ========  ========  ========
core_clk registers             6,299    1.831     3.015     1.184
link and reset flops           71       2.298     2.341     0.043
partition clock pins           4        1.192     1.248     0.057
partition flops (pin + 1.369)  4        2.560     2.617     0.057
bank clock pins                16       1.831     2.098     0.267
DOUT registers                 1,024    2.704     2.979     0.275
rx_clk0 registers              245      1.066     1.079     0.012
rx_clk1 registers              245      1.090     1.149     0.059
rx_clk2 registers              245      1.376     1.385     0.009
rx_clk3 registers              245      1.569     1.580     0.011
=============================  =======  ========  ========  ========

2. Global routing
=================

With the partition's reserve (65% of Metal2, 50% of Metal3, 15% of
Metal4 and Metal5) global routing ended with overflow::

    [INFO GRT-9010] 6080 gcell edges exceed the adjusted capacity by 12379 tracks; all have free tracks.

Of the 12,379 tracks, 9,164 were upright in the bank pin channels, most
within 300 um of the crossbar band, and 1,457 flat in the north margin,
where wires detoured over the banks. A region reserve over the bank row
only cut capacity further. A smaller reserve over the whole die was
tried next, judged by the overflow of a global route of the placed tree.

=====================================================  ===================
Reserve                                                Edges over capacity
=====================================================  ===================
0.65, 0.5, 0.15, 0.15 (Metal2 to Metal5)               6,052
0.3, 0.3, 0.15, 0.15                                   2,307
0.1, 0.15, 0.1, 0.1                                    764
none above the partition row, 0.2 of Metal2 below      1
none                                                   0
=====================================================  ===================

The flow keeps the fourth setting. In the flow's own global route it
left no overflow, and the router finished with no violation in about a
minute.

3. Timing after routing
=======================

The ECO round on the routed layout first met 85 failing ends. Most were
lane inputs, which repair at global route had padded with up to eleven
delay cells for a hold need in the test modes that later rounds took
away. The round now takes hold cells off each lane input as far as the
least hold slack over all scenes allows. After its hold repair it pads
the other bits of each lane to within 0.45 ns of the lane's latest bit,
with the smallest delay cell. The capture windows (late data arrival
less the clock arrival at the capture flops, slow corner) are listed
below.

=====  ============  ===============  ===============  ===============
Lane   Trimmed only  0.65 ns cell,    Small cell,      Small cell,
                     before repair    before repair    after repair
=====  ============  ===============  ===============  ===============
lane0  1.741 ns      0.292 ns         0.979 ns         0.462 ns
lane1  1.868 ns      0.375 ns         0.452 ns         0.475 ns
lane2  0.529 ns      0.631 ns         0.505 ns         0.498 ns
lane3  0.812 ns      0.631 ns         0.466 ns         0.452 ns
=====  ============  ===============  ===============  ===============

The first column is from the layout before the last change of the
functional constraints, the others from run T2. Padding before hold
repair left the windows to the repair's own cells, and the 0.65 ns cell
can overshoot the latest bit.

Sign-off on the first ECO layout found a path that the flow had
excluded::

    fail setup/func/slow_1p08V_125C: -3.8011 ns (at least 0), scan_lockup_9/Q to
         g_lane[1].u_capture.capture_data[0]$_DFF_P_/SCD

The lockup latch on ``core_clk`` feeds the scan input of a lane flop. The
flow's false path on it stood only outside sign-off, so the path now
carries the crossing bound of 8.0 ns in both. The same run found four
pins over their slew or load limit on long nets, and the ECO's design
repair keeps a margin of 20% since.

The stages of the final run are compared below (slow setup, fast hold).

==========  =========  =========  ========  ========  ===========
Stage       WNS (ns)   TNS (ns)   Hold      Overflow  Router DRC
==========  =========  =========  ========  ========  ===========
4_cts       -0.218     -0.942     +0.080    --        --
5_1_grt     -0.244     -1.185     +0.080    0         --
5_2_route   -0.303     -18.604    +0.056    0         0
6_final     -0.106     -0.222     +0.096    0         0
==========  =========  =========  ========  ========  ===========

The last failing ends are the partitions' scan outputs. A partition
drives ``scan_out`` 2.3 to 2.6 ns after its clock pin, and the top's
budget ends 3.88 ns after the clock pin, so the partition's pin would
have to be clocked within about 1.1 ns. The tree gives 1.19 to 1.25 ns.

4. Runs on the final partition views
====================================

Runs T3 to T5 take the partition views in which each scan chain ends
beside its ``scan_out`` pin. The ECO round of these runs adds two steps,
each described in ``pielinen_sre_signoff.rst``: weak drivers on slow
nets near failing paths are sized up (28 to 53 cells), and hold cells
are taken off the outputs with little setup slack (46 in T4 and 8 in
T5). In T5 the port branch hangs 0.2 ns ahead of the core registers'
mean arrival in place of a fixed tap at 2.5 ns.

The tree of T5 is listed below (slow corner, the flow's extraction).

=============================  =======  ========  ========  ========
Group                          Pins     Min (ns)  Max (ns)  Spread
=============================  =======  ========  ========  ========
core_clk registers             6,299    1.826     3.152     1.326
link and reset flops           71       2.618     2.661     0.043
partition clock pins           4        1.331     1.404     0.073
partition flops (pin + 1.313)  4        2.644     2.717     0.073
bank clock pins                16       1.826     2.164     0.338
DOUT registers                 1,024    2.728     3.142     0.414
rx_clk0 registers              245      0.857     0.865     0.008
rx_clk1 registers              245      1.150     1.169     0.019
rx_clk2 registers              245      1.458     1.465     0.008
rx_clk3 registers              245      1.587     1.622     0.035
=============================  =======  ========  ========  ========

Sign-off reads the same tree later. The core registers arrive at
2.96 ns on average, and the link and reset flops lie 0.27 ns ahead of
them at most. The capture windows of T5 are 0.437, 0.475, 0.465 and
0.471 ns for lanes 0 to 3. The stages of T5 are listed below.

==========  =========  =========  ========  ========  ===========
Stage       WNS (ns)   TNS (ns)   Hold      Overflow  Router DRC
==========  =========  =========  ========  ========  ===========
4_cts       +0.012     0.000      +0.053    --        --
5_1_grt     +0.056     0.000      +0.078    0         --
5_2_route   -0.455     -12.264    +0.005    0         0
6_final     +0.168     0.000      +0.043    0         0
==========  =========  =========  ========  ========  ===========

The incremental global route of the ECO round ended with 26 gcell edges
over their adjusted capacity by 26 tracks in all, each within the raw
capacity, and the router then finished without a violation.

5. Lane inputs in shift and routing over the partitions
=======================================================

Layout T5 left three misses besides the rule deck's two M4.e markers.
The lane skew report gave 0.675 to 0.725 ns at the slow corner, flat
timing read ``scan_out[4]`` 0.055 ns short, and the grid-current check
could not match the banks' pins. The lane paths each held about 4 ns of
delay cells at the slow corner, for example::

    6.514 v lane0_data[4] (in)
    7.162 v input12281/X (sg13g2_dlygate4sd3_1)
    ...   six more sg13g2_dlygate4sd3_1 and one sg13g2_dlygate4sd1_1
   11.373 v g_lane[0].u_capture.capture_data[4]$_DFF_P_/D

The cells came from hold repair in the shift mode, which timed the lane
pins against ``core_clk`` at the pin with a hold of 0 ns, while the lane
flops there run on the core tree. In shift no scan flop takes its data
input, so the shift procedure now holds the lane inputs at 0 and the
shift constraints set them constant. A partial sign-off run (sdc,
constrained, exceptions) on T5 passed with them. The tree stage then
inserted 1,436 hold cells in place of 2,170.

Runs T6 to T8 were built with that change and with routing obstructions
over the partitions, 2 um inside each outline. The figures below come
from partial sign-off runs (slack, clocks, electrical, routing, antenna,
and drc alone on T6) and from the project's flat timing and lane skew
checks on sign-off's parasitics.

==========================  ===========  ===========  ===========  ===========
Figure                      T5           T6           T7           T8
==========================  ===========  ===========  ===========  ===========
blocked over partitions     none         Metal2-5     Metal2-5     Metal2-4
setup, sign-off (ns)        +0.021       +0.062       +0.063       +0.127
hold, sign-off (ns)         +0.082       +0.079       +0.079       +0.088
flat setup (ns)             -0.055       -0.015       -0.015       +0.090
flat hold (ns)              --           +0.063       +0.063       +0.075
lane spread, slow (ns)      0.675-0.725  0.040-0.385  0.040-0.385  0.036-0.361
partition clock pins (ns)   1.331-1.404  1.449-1.512  1.449-1.512  1.352-1.411
rule deck markers           2 (M4.e)     0            --           0
==========================  ===========  ===========  ===========  ===========

In T6 the clock trunk to the partitions went round them, and their
clock pins came 0.11 ns later after routing (1.91 to 2.02 ns at global
route, against 1.56 to 1.59 in T5). Flat timing then read the scan
outputs 0.015 ns short::

    3.159 ^ u_engine0/u_lms.output_line[12][2]$_DFF_P_/CLK
    3.568 ^ u_engine0/u_lms.output_line[12][2]$_DFF_P_/Q
    3.738 ^ u_engine0/scan_out_buffer_scan_out_1/X (sg13g2_buf_8)
    3.897 ^ output12415/X (sg13g2_buf_4)
    3.883   data required time, -0.015 slack (VIOLATED)

T7 sized four output buffers from ``sg13g2_buf_2`` to ``sg13g2_buf_4``,
which gained nothing, since the delay lies in the wire from the
partition pin. The rule deck had found only Metal4 markers in T5,
where 38 mm of top Metal5 also crossed the partitions, so T8 blocks
only Metal2 to Metal4, the partitions' own routing layers. Its clock
pins are back at 1.35 to 1.41 ns and flat setup passes with 0.090 ns.

The ECO round of T8 took 64 hold cells off the lane inputs, restored 15
output buffers from delay cells and padded 17 lane bits. Its
incremental global route left 40 gcell edges over their adjusted
capacity by 40 tracks, each with free tracks, and the router finished
without a violation.

6. Scan ports east of the lanes
===============================

The specification puts the lanes first on the south edge and then the
clock and the links. Layouts T9 to T15 place every scan port after the
result link, hold ``scan_en`` at 0 in the functional constraints of the
flow as in sign-off, and give the scan ports no functional budget. The
figures below come from partial sign-off runs (slack, clocks,
electrical, antenna, sdc, constrained, exceptions) on each layout.

=========  ===================================  ==========  ==========  ==============================
Layout     Change                               Setup (ns)  Hold (ns)   Electrical
=========  ===================================  ==========  ==========  ==============================
T9         scan ports after the links           -0.186      --          slew 16 pins, load 1 pin
T10        soft blockages in the channels       pass        pass        load 1 pin (339.7 fF)
T12        partition with the abort fix, views  -0.006      pass        load 2 pins (329.2 fF)
           on sign-off's libraries
T14        post-route round, hold margin 0.08   +0.093      +0.104      pass
T15        post-route round, output margin      +0.099      +0.066      pass
T16        T15 on partition run 10              -0.005      --          slew 9 pins (2.762 ns)
T17        scan enable tree, output delay cells  see below   see below   see below
=========  ===================================  ==========  ==========  ==============================

T9 failed output setup on 32 of the 42 link outputs::

    fail output_setup/func/slow_1p08V_125C: -0.18614 ns (at least 0),
      u_result.res_data[16]$_DFFE_PP_/Q to res_data[16]; 32 of 42 endpoints miss

The port flops were clocked at 3.028 ns, against 2.865 ns in T8. Global
placement had put 336 cells into the channels and side margins beside
the partitions, against 173 in T8, most of them lane FIFO flops. The
channel mouths then overflowed at global route (86 gcell edges over
their adjusted capacity by 157 tracks, against 15 by 27 in T8), and the
clock wires detoured round them. Soft placement blockages over the
channels and margins, for the partition row's height, left 7 cells
there in T10 (9 in T15) and 7 edges over by 8 tracks, and the port
flops came back to 2.66 ns in the flow's extraction.

The remaining load and setup misses lay on nets that the ECO round had
built or rerouted and judged on estimates. One bank read net read
297 fF in the flow and 329.2 fF in sign-off at the slow corner, against
300 fF. The crossbar path of T12 ran through a remapped ``a22oi_1`` and
``nand4_1`` with 1.3 to 1.9 ns edges, which have no larger size, and
the flow saw it with 0.209 ns to spare. The ECO round now repairs
loads (40% margin), setup (0.3 ns margin) and hold once more on the
extracted detailed routes and routes again. With the full hold margin
that round padded the trimmed link outputs again (T14). T15 repairs
hold there only to the outputs' own margin of 0.03 ns and is the layout
of this change.

T12 to T15 stood on partition run 9, whose die had grown with its
netlist, and so had a die of 4020.00 x 1886.22 um, over the outline
fixed at RTL freeze. T16 is T15's flow on partition run 10, whose core
keeps the fixed outline, and its die is 4014.24 x 1882.44 um again. It
missed output setup by 0.005 ns at one link output, whose delay cell
``sg13g2_dlygate4sd2_1`` stayed because a plain buffer broke capture
hold, and read slews up to 2.762 ns against 2.507 ns at nine scan flop
enable pins::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst
      g_lane[1].u_packer.pair_data[44]$_DFF_P_/SCE 2.762 ns (at most 2.507)

``scan_en`` is constant in every mode, so the timer gives its tree no
slew, and repair had left 1,425 size-1 buffers and inverters in it. T17
sizes each of them one step up in the post-route round, and where a link
output needs a delay cell for capture hold it takes the shortest one
that holds it (9 outputs in T17).

The ECO round of T9 also left one antenna net after its incremental
route. A round of diode repair and routing now follows it, and every
later layout had none.

The stages of T15 are in the run table. The shift timing of the scan
ports is measured on the final layout by the scan port timing check.

7. Not checked
==============

The figures above are the flow's own extraction. The partition views
are those of the routed partition at the time of the run, written by
the partition's own target.
