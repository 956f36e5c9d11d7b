.. =====================================================================
.. replay_engine_scan_out.rst  Scan outputs moved to their pins, run 8
.. =====================================================================

==========================================
Scan outputs moved to their pins, run 8
==========================================

1. Cause
========

The top holds every port to an output delay of 4.2 ns in the functional
mode, so an engine's ``scan_out`` must reach the top's pin 3.88 ns after
the top's clock pin. The top's tree reaches the engines' ``core_clk``
pins at about 1.45 ns, and the views of run 7 gave 2.56 ns from
``core_clk`` to ``scan_out[1]``. The top missed by 0.35 ns on these ends
alone.

In run 7 each chain ended wherever the serpentine took it. Chain 0 ended
on ``job_data_q[18]``, which the port flop move took to its own pin 69 um
away, and chain 1 ended on ``rst_q``, 580 um from ``scan_out[1]``. The
path ran through the chain's ``sg13g2_buf_2`` at the flop and the port's
``sg13g2_buf_1``. The trace of ``scan_out[1]`` at the slow corner, with
derates, read as below.

::

    1.512 ^ rst_q$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    2.096 ^ rst_q$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    2.399 ^ scan_out_buffer_scan_out_1/X (sg13g2_buf_2)
    2.628 ^ output3008/X (sg13g2_buf_1)

2. Fix
======

Run 8 picks the last flop of each chain before the chains are split. It
is the flop nearest the ``scan_out`` pin whose output has a single load,
and never a functional port flop. The chains keep their lengths of 1,492
and 1,493 flops and their serpentine order. The scan output buffer is
now ``sg13g2_buf_8``, drives the pin alone and is marked dont_touch.
Before the tree, the last flop and its buffer are moved beside the pin
with the functional port flops. The flop keeps its leaf of the balanced
tree, because its hold slack at the fast corner is the closest of all
outputs. The stitch and the move printed the lines below.

::

    scan: chains of 1492 1493 flops
    scan: chain 0 ends on u_lms.output_line\[10\]\[2\]$_DFF_P_, 41 um from its pin
    scan: chain 1 ends on u_lms.output_line\[12\]\[2\]$_DFF_P_, 45 um from its pin
    ports: 294 flops and buffers moved beside their pins

The same trace in run 8 reads as below.

::

    1.447 ^ u_lms.output_line[12][2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.853 ^ u_lms.output_line[12][2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    2.020 ^ scan_out[1] (out)

3. Results
==========

The figures of runs 7 and 8 are compared below. Arcs are read from the
timing views for a clock slew of 0.1 ns and a load of 20 fF.

=================================  ===============  ===============
Figure                             Run 7            Run 8
=================================  ===============  ===============
``scan_out[0]`` arc, slow          2.29 ns          1.84 ns
``scan_out[1]`` arc, slow          2.45 ns          1.88 ns
``scan_out[0]`` arc, fast          0.94 ns          0.78 ns
``scan_out[1]`` arc, fast          1.01 ns          0.80 ns
last flop to its pin               69 and 580 um    22 and 23 um
routed setup slack (slow)          +0.288 ns        +0.322 ns
routed hold slack (fast)           +0.082 ns        +0.084 ns
sign-off setup slack (slow)        +0.312 ns        +0.300 ns
sign-off hold slack (fast)         +0.108 ns        +0.106 ns
closest output hold (fast)         +0.157 ns        +0.141 ns
router violations                  0                0
cell area (um^2)                   410,281          412,682
=================================  ===============  ===============

4. Not checked
==============

The arcs are those of the views. The top's own load and wire on
``scan_out`` were not timed here.
