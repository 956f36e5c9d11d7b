.. =====================================================================
.. power_release_1_2.rst  Power breakdown of release 1.2
.. =====================================================================

==================================
Power breakdown of release 1.2
==================================

1. Source
=========

The figures are sign-off's power of release 1.2 at the workload, read
from the release run of commit ``a978ba3`` (``make signoff`` on a fresh
clone, record "Release 1.2"): the ECO level E1f (135.05 mW) and
partition run 10 (26.11 mW). Sign-off computes power at the typical
corner from the final netlist, its extracted parasitics and the
activity of the workload run. The top counts each partition at the
power of the partition's own run.

The tables were written by ``scripts/power_breakdown.py --fold`` from
each run's ``power/instances.tsv``, ``activity/activity.tcl`` and
``report.json``, with the level's final netlist. Cells without a unit
in their name (synthesized logic and repair buffers) are counted to the
unit of the first named cell that they feed. A flop group's change rate
is the toggle rate of its outputs over the ``core_clk`` edges, and its
clock rate is the toggle rate of its clock pins over that of
``core_clk``.

2. Block
========

The split of the block's power is listed below. Sign-off's macro share
holds the four partitions (104.44 mW) and the 16 banks (0.57 mW).

=============  =========  ==============  ==============
Component      Top (mW)   Partition (mW)  Block (mW)
=============  =========  ==============  ==============
internal       22.43      18.93           98.15
switching      8.17       7.17            36.86
leakage        0.02       0.01            0.04
clock          10.38      5.09            30.72
sequential     16.81      15.68           79.52
combinational  2.86       5.35            24.25
macro          105.00     0.00            0.57
total          135.05     26.11           135.05
=============  =========  ==============  ==============

The top's column is its own cells with the macros (partitions and
banks) in ``macro``. The block's column counts each partition four
times and the banks once, so its total is the top's.

3. Partition
============

Each partition's power by unit is listed below.

====================  =========  =====  =======
unit                  instances  mW     share %
====================  =========  =====  =======
u_lms                 8166       6.745  25.8
clock tree and gates  644        5.085  19.5
u_viterbi             3271       3.506  13.4
u_fir                 4909       2.990  11.5
u_interpolator        2655       1.732  6.6
u_word_reader         1404       1.516  5.8
u_job_receiver        1281       1.387  5.3
u_front_end           1445       1.017  3.9
u_result_sender       1191       0.829  3.2
pin flops             309        0.465  1.8
u_error_detector      436        0.322  1.2
u_loop_filter         558        0.234  0.9
u_track_control       149        0.186  0.7
u_bit_packer          122        0.089  0.3
other logic           50         0.005  0.0
====================  =========  =====  =======

Flops take 15.68 mW of the 26.11, and a flop costs about 5.2 uW at
120 MHz whether its value changes or not. The clock tree takes a
further 5.09 mW. The flop groups that change in fewer than 5% of the
workload's cycles are listed below.

=============================  =====  =====  =========================  ===============
register                       flops  mW     core_clk cycles changed %  clock running %
=============================  =====  =====  =========================  ===============
u_word_reader.fifo[*]          256    1.072  0.82                       100
u_result_sender.fifo[*]        128    0.591  0.28                       100
u_job_receiver.buffer[*]       112    0.563  0.00                       100
u_job_receiver.taps            96     0.512  0.00                       100
rd_word_q                      64     0.291  3.25                       100
u_front_end.current_word       60     0.198  3.47                       71
u_front_end.next_word          60     0.195  3.47                       71
u_result_sender.out_data       32     0.148  1.10                       100
job_data_q                     28     0.142  0.01                       100
u_job_receiver.seed            24     0.129  0.00                       100
u_word_reader.dropout_count    16     0.089  0.00                       100
u_word_reader.overrange_count  16     0.085  0.01                       100
u_front_end.slip_count         16     0.058  0.07                       71
u_lms.error_count              16     0.055  0.85                       71
u_bit_packer.held              15     0.052  2.16                       71
u_word_reader.popped           10     0.048  1.41                       100
u_word_reader.request_count    10     0.046  1.41                       100
u_track_control.err_limit      8      0.045  0.00                       100
u_job_receiver.err_limit       8      0.042  0.00                       100
=============================  =====  =====  =========================  ===============

The FIFOs, the job buffer and the job fields hold their value for all
but a few cycles in a hundred, and all run on the free clock. The pin
flops (``rd_word_q``, ``job_data_q``, ``u_result_sender.out_data``) are
port registers of the partition.

4. Top
======

The top's power by unit is listed below, with the partitions at their
own run's power.

=========================  =========  =======  =======
unit                       instances  mW       share %
=========================  =========  =======  =======
partitions                 4          104.435  77.3
clock tree and gates       2589       10.208   7.6
g_lane[*].u_capture        5741       9.767    7.2
g_lane[*].u_packer         5589       2.342    1.7
u_scheduler                3697       1.688    1.3
u_result                   2520       1.653    1.2
g_bank[*].u_bank           6727       1.346    1.0
u_crossbar                 5304       1.061    0.8
u_cmd                      1916       0.874    0.6
banks                      416        0.608    0.4
hold buffers               6031       0.451    0.3
g_lane[*].u_reset_control  355        0.340    0.3
g_bank[*]                  16         0.155    0.1
u_reset                    35         0.057    0.0
fill, taps and diodes      105462     0.030    0.0
g_lane[*].u_clock_mux      6          0.020    0.0
other logic                59         0.015    0.0
=========================  =========  =======  =======

The clock tree takes a third of the top's own power: 2,387 tree
buffers, of which 617 on ``core_clk`` draw 7.0 mW. The flop groups that
change in fewer than 5% of the cycles are listed below (groups above
0.06 mW).

=====================================  =====  =====  =========================  ===============
register                               flops  mW     core_clk cycles changed %  clock running %
=====================================  =====  =====  =========================  ===============
g_lane[*].u_capture.storage[*]         800    2.429  3.90                       67
u_cmd.queue[*]                         128    0.661  0.00                       100
u_scheduler.job_data                   128    0.649  0.01                       100
g_bank[*].u_bank.address_q             144    0.623  3.47                       100
u_result.link_data[*]                  128    0.592  1.09                       100
u_scheduler.engine_mask[*]             64     0.328  0.00                       100
u_result.stage[*]                      64     0.294  2.50                       100
g_bank[*].u_bank.read_data             1024   0.265  0.81                       2
u_crossbar.g_return[*].word_q          256    0.230  3.26                       7
g_lane[*].u_packer.pair_data           512    0.197  1.65                       4
g_lane[*].u_packer.odd_hold[*]         512    0.176  0.82                       4
g_lane[*].u_packer.word_index          36     0.168  0.39                       100
u_cmd.command_word                     31     0.161  0.01                       100
u_crossbar.address_s1[*]               36     0.158  1.56                       100
g_lane[*].u_reset_control.wait_count   28     0.146  0.02                       100
u_scheduler.wait_remaining             20     0.103  0.03                       100
g_bank[*].u_bank.read_q                16     0.087  3.51                       100
g_bank[*].u_bank.read_pending          16     0.087  3.51                       100
g_bank[*].u_bank.write_q               16     0.087  3.52                       100
u_crossbar.bank_s4[*]                  16     0.075  0.00                       100
u_crossbar.bank_s3[*]                  16     0.073  0.00                       100
u_scheduler.window_timer               14     0.072  3.78                       100
u_crossbar.bank_s2[*]                  16     0.072  0.00                       100
u_crossbar.bank_s1[*]                  16     0.072  0.00                       100
u_scheduler.job_track[*]               16     0.070  0.00                       100
u_scheduler.job_word[*]                16     0.069  0.07                       100
u_result.g_buffer[*].g_entry[*].entry  512    0.069  0.28                       1
u_scheduler.pass_mask                  16     0.067  0.00                       100
u_result.credit_owed[*]                12     0.064  2.98                       100
u_result.buffer_count[*]               12     0.063  2.99                       100
=====================================  =====  =====  =========================  ===============

The lane FIFOs (``storage``) run on the lane clocks, and
``command_word`` is a link port register. The status queue and the job
words to the engines hold their value and run on the free clock.

5. Conclusion
=============

The largest share that can go without a change of function is the
clock power of flops that hold their value, most of it in the four
partitions. The cuts of the implementation plan, section 8.4, were
chosen from these tables.
