.. =====================================================================
.. trial_150mhz.rst  Trial of both levels at 6.667 ns
.. =====================================================================

=====================================
Trial of both levels at 6.667 ns
=====================================

1. Runs
=======

Both levels were synthesized at the grade's period and placed on the
release 2.x floorplans, first on the release 2.1 RTL (commit
``1584f19``, only the clocks and budgets of the grade), then after each
of the two RTL changes of the grade. Slacks are the flow's own, at the
slow corner with the 5% derates, the 0.25 ns uncertainty and scan flops
in place, with ideal clocks at placement. The worst setup slack of each
unit comes from ``scripts/unit_slack.tcl`` on the placed database, with
the scan inputs of the flops left out (functional mode holds
``scan_en`` low). The trial's goal was a placed slack within 5% of the
period (-0.33 ns) at both levels.

=====  =================================================  ======================
Step   RTL                                                Commit
=====  =================================================  ======================
A      release 2.1 function, grade clocks                 ``1584f19``
B      two-cycle bank read, crossbar stages, timeout      ``9afca17``
C      status queue and result link means                 ``b12e2e1``
=====  =================================================  ======================

2. Top level
============

On the release 2.1 RTL the top missed by 0.71 ns. The paths by unit
are listed below for the three steps.

=============================  ========  ========  ========
Unit (worst endpoint)          A (ns)    B (ns)    C (ns)
=============================  ========  ========  ========
``g_bank[*].u_bank``           -0.714    +1.507    +1.651
``u_crossbar``                 -0.139    +0.817    +0.388
``g_lane[*].u_packer``         -0.121    +0.760    +0.059
``u_cmd``                      -0.060    +0.760    +1.261
``u_result``                   +0.168    +0.636    +1.071
``u_scheduler``                +0.242    +0.829    +1.279
``g_lane[*].u_reset_control``  +0.978    +2.069    +2.032
``g_lane[*].u_capture``        +1.542    +2.099    +2.173
ports                          +2.201    +2.125    +1.961
=============================  ========  ========  ========

The failing paths of step A and their causes were these::

    -0.714  g_bank[7].u_bank.u_macro/A_DOUT[52] -> g_bank[7].u_bank.read_data[52]
    -0.607  g_lane[3].u_packer.state[2] -> g_bank[12].u_bank.address_q[0]
    -0.139  u_crossbar.bank_s4[1][0] -> u_crossbar.g_return[1].word_q[52]
    -0.121  g_lane[3].u_packer.state[2] -> g_lane[3].u_packer.state[2]
    -0.060  u_cmd.command_word[22] -> u_cmd.queue[9]

- The bank read takes 6.74 ns from the macro clock to DOUT at the slow
  corner. Step B reads in two cycles, with the multicycle path and its
  assertions, and the DOUT registers then have over 5 ns to spare.
- The packer's write enable is decoded from its state and selected the
  address of four banks about 1.1 mm away (1.63 ns of logic, 2.73 ns of
  buffers, 1.83 ns of wire). Step B selects the address by the
  registered read enable beside each bank. The same far loads had
  stretched the packer's own state loop, which passes from then on.
- The return select ran from the DOUT registers through a 64-bit 16:1
  multiplexer into the engine's link flop across the die. Step B
  registers the select per bank and adds a return stage.
- The ``READ`` answer passed through the read multiplexer into the queue
  word (14 levels). Step C writes the word one cycle after its push.

Step C kept every port cycle, and its paths moved into ``u_cmd`` and
``u_result`` only as far as the table shows. Its worst path at
placement, the scheduler's ``window_open`` into lane 3's packer state
(+0.059 ns), was +0.829 ns in step B on the same logic: the placement
moved with the netlist.

3. Partition
============

The partition met the period on the release 2.1 RTL. Step B changed
only its word reader (word 0 requested in the track start cycle, then
one request every second cycle). The worst slack of each unit moved
within the placement's spread.

=====================  ========  ========
Unit                   A (ns)    B (ns)
=====================  ========  ========
``u_lms``              +0.266    +0.127
``u_loop_filter``      +0.555    +0.226
``u_fir``              +0.312    +0.265
``u_interpolator``     +0.447    +0.334
``u_viterbi``          +0.503    +0.573
``u_error_detector``   +0.886    +1.032
``u_word_reader``      +1.170    +1.081
ports                  +0.950    +0.973
=====================  ========  ========

With ``scan_en`` counted, the worst path of step A was ``scan_en`` into
the Viterbi survivors' scan enables (+0.061 ns). Step A of the
partition was also routed, at +0.288 ns setup and +0.076 ns hold.

4. Cells
========

The cells of each first synthesis are listed below against the
specification's ceilings. The top's count varies by about 200 cells
with the partition's timing views that it is synthesized against.

===========  ================  =================  ================  ========
Level        A                 B                  C                 Ceiling
===========  ================  =================  ================  ========
partition    22,805            22,791             22,791            34,000
top          23,125 (7,264)    23,609 (7,788)     23,420 (7,848)    30,000
===========  ================  =================  ================  ========

Registers are given in parentheses. Step B cost the top 484 cells and
524 registers (the per-bank select, the return stage, the one-hot
source selects and the longer request tags). Step C cost 60 registers
(the pending word and its slot, the registered read selects) and saved
189 cells of logic.

5. Clock tree on step A
=======================

The top of step A was also taken through its clock tree, to see the
port flops' timing with propagated clocks. The port flops were clocked
at 2.424 ns against a mean of 2.661 ns for the core registers. The
outputs kept +0.03 to +0.06 ns, ``res_ready`` into ``res_data``
+0.641 ns and the paths from core registers into ``cmd_ready``
+0.235 ns. The bank clocks led their DOUT registers by 0.9 ns, which
met the one-cycle read at the tree with no margin (0.000 ns). The
layout of the grade therefore taps the port branch earlier, as the
implementation plan, section 12.5, derives.

6. Outline
==========

The partition's outline was derived again at RTL freeze (commit
``c686fab``) from the synthesis of step C: 374,403 um^2 of cells with
scan twins want a core of 664,889 um^2 at 58% with 3% growth. With the
width of 1993 sites kept, that is 184 rows, a partition of 966.24 x
703.08 um and a top of 4014.24 x 1867.32 um. Placed on that outline the
partition read -0.138 ns, against +0.127 ns on 188 rows.

The outline was later derived again twice. The first partition layout
on 184 rows (run 15) grew 10.6% from the synthesized cells to the final
layout and read 62.2% in the utilization check. On 198 rows (run 16)
the placed design read 54.8% and failed the floorplan check. The
grade's outline therefore takes 191 rows, a partition of 966.24 x
729.54 um and a top of 4014.24 x 1893.78 um, as the record "Release
3.0 layouts" describes.
