.. =====================================================================
.. release_3_2_layouts.rst  Release 3.2 layouts
.. =====================================================================

===================
Release 3.2 layouts
===================

1. The miss
===========

The release run of 3.1 passed sign-off at both levels, but the
project's estimate of the top's setup with grounded metal fill read
-0.021 ns at ``cmd_ready`` and -0.007 ns at ``res_data[19]``::

    FAIL  slow/setup/estimate  -0.021 ns  limit >= 0 ns  2 of 17387 endpoints below 0,
          worst cmd_ready (output setup), sign-off 0.018 less loss 0.039

Every link output kept +0.018 to +0.086 ns in sign-off. Sign-off's
path of ``cmd_ready`` on layout T31, at the slow corner with the 5%
late derate::

    2.4531  clkbuf_leaf_2_port_clock/X (sg13g2_buf_8)
    2.4570  u_cmd.cmd_ready$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    2.8660  u_cmd.cmd_ready$_DFF_P_/Q, 17.5 fF      0.409 ns
    3.0311  output10316/X (sg13g2_buf_8), 52.8 fF   0.165 ns
    3.0387  cmd_ready                                required 3.0568, slack +0.018

The fill estimate of the same path, read in the flow's own extraction
with and without the fill, put 0.038 of the 0.039 ns of loss in the
clock path to the port flop (2.3731 against 2.4114 ns), most of it on
the trunk's long wires, and 0.0004 ns in the data path. The fill moves
the core registers' clock by a like amount, so the port skew stays, but
the output budget counts from the pin and takes the whole loss.

2. Causes
=========

The port flops could not be clocked earlier. Sign-off holds them within
0.5 ns of the core registers' mean, and T31 had its earliest port flop
at 2.327 ns against a mean of 2.804 ns (port skew 0.477 ns), so 0.023 ns
was left. Two things therefore set the output slack.

- The launch flop. ``sg13g2_sdfrbpq_2`` has a clock-to-output of 0.368 ns
  at the slow corner at 10 fF and 55 ps of clock slew, where the plain
  ``sg13g2_dfrbpq_2`` has 0.299 ns (the kit's Liberty). The scan mux
  inside the scan flop costs every link output about 0.07 ns.
- The landing of the port branch. The branch is hung on a tap and padded
  with ``sg13g2_buf_2`` cells of about 0.1 ns until it reaches the core
  mean less 0.45 ns. Timing repair then moved the core mean from 2.749 to
  2.803 ns within the same stage on T31, and routing moved it again, so
  the port skew could land anywhere in a window of about 0.15 ns: past
  the bound, or, as on T31, with the outputs at a few tens of
  picoseconds.

3. Repairs
==========

- The 34 flops that drive ``cmd_ready``, ``res_valid`` and ``res_data``
  keep their plain cell, set to ``sg13g2_dfrbpq_2``, and take their scan
  input through a ``sg13g2_mux2_1`` ahead of D (``FLOP__scan_mux``,
  select on ``scan_en``). They are stitched like the other scan flops,
  and the scan check's chain trace follows the mux.
- At the end of the tree stage, after repair, the pads of the port
  branch are set again by count and by cell (``sg13g2_buf_2`` or
  ``sg13g2_buf_4``) until the earliest port flop lies 0.45 ns ahead of
  the core mean within 0.008 ns.

Both are in the flow, so the top was laid out again from the floorplan
(layouts T33 and T34, on the outlines fixed at RTL freeze, with the
partition of release 3.1). T33 trimmed to a port skew of 0.475 ns at the
tree, which sign-off read as 0.489 ns. T34 trimmed to 0.45 ns::

    clock: trim round 0, 3 pads (0 slow), port skew 0.501 ns, goal 0.450 ns
    clock: trim round 1, 3 pads (2 slow), port skew 0.444 ns, goal 0.450 ns

4. Results
==========

Sign-off's slack, clocks and sdc groups and the fill estimate were run
on each layout in the working tree. The figures are listed below.

========================================  ===============  ===============  ===============
Figure                                    T31 (3.1)        T33              T34
========================================  ===============  ===============  ===============
port skew goal at the tree                none             0.475 ns         0.45 ns
port skew, sign-off                       0.477 ns         0.489 ns         0.460 ns
core mean, sign-off                       2.804 ns         2.590 ns         2.589 ns
earliest port flop, sign-off              2.327 ns         2.101 ns         2.128 ns
worst link output, sign-off               +0.018 ns        +0.284 ns        +0.296 ns
hold, sign-off                            +0.040 ns        +0.101 ns        +0.087 ns
fill estimate, worst endpoint             -0.021 ns        +0.193 ns        +0.271 ns
fill estimate, worst link output          -0.021 ns        +0.258 ns        +0.271 ns
========================================  ===============  ===============  ===============

On T34 the launch flop of ``res_data[2]``, the worst output, took
0.349 ns at 24.8 fF, against 0.409 ns at 17.5 fF for the scan flop of
``cmd_ready`` on T31. The clock tree built on the new placement came
out earlier as a whole: the core mean fell by 0.215 ns and the
partitions' clock pins by 0.13 ns (1.078 against 1.213 ns in the flow).
The trim keeps the port flops at the same distance from that mean, so
most of the outputs' gain over T31 comes from the tree, and about
0.06 ns from the plain flops. On a tree with T31's mean, the outputs
would keep about 0.296 - 0.215 x 1.05 = +0.07 ns in sign-off; no layout
with such a tree was built.

The scan check passed on both layouts (39 items, every chain shifted).
The new bad case ``scan_mux_broken``, with the A1 input of the scan mux
of ``cmd_ready`` tied low, fails it at ``trace/chain10``,
``trace/loose_flops`` and ``shift/chain10``.

5. Runs
=======

The flow's figures are listed below. The top's area is its own cells
(the die less the banks and the four partitions).

====  ==================  ===========  ========  ========  ========  ============
Run   Change              Stage        WNS (ns)  TNS       Hold      Area (um^2)
====  ==================  ===========  ========  ========  ========  ============
T33   plain link flops,   3_2_place    -0.282    -0.282    -0.294    719,125
      trim to 0.475
T33                       4_cts        +0.189    0.000     +0.080    799,244
T33                       5_2_route    +0.083    0.000     +0.050    825,883
T33                       6_final      +0.315    0.000     +0.116    872,240
T34   trim to 0.45        4_cts        +0.193    0.000     +0.080    799,249
T34                       5_1_grt      +0.138    0.000     +0.080    826,260
T34                       5_2_route    -0.092    -0.092    +0.041    826,260
T34                       6_final      +0.259    0.000     +0.122    875,169
====  ==================  ===========  ========  ========  ========  ============

T34 is the layout of release 3.2. Its whole sign-off is taken by the
release run (record "Release run of Pielinen-SRE 3.2").
