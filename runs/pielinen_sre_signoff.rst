.. =====================================================================
.. pielinen_sre_signoff.rst  Sign-off of the top-level layout
.. =====================================================================

================================
Sign-off of the top-level layout
================================

1. Slack and electrical checks
==============================

The layout of run T2 was first judged with ``--only slack,electrical``.
The first ECO layout gave the lines below.

::

    FAIL  electrical   22 of 28 items passed, 212 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer10994/A 2.768 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer5271/X 318.9 fF (at most 300)
    FAIL  slack        50 of 54 items passed, 213 s
            fail setup/func/slow_1p08V_125C: -3.8011 ns (at least 0), scan_lockup_9/Q to
                 g_lane[1].u_capture.capture_data[0]$_DFF_P_/SCD
            fail output_setup/func/slow_1p08V_125C: -0.47927 ns (at least 0), u_engine2/scan_out[1] to scan_out[5]

The lockup latch path and the limits are treated in
``pielinen_sre_route.rst``. On the rebuilt layout the same checks gave
the lines below.

::

    PASS  electrical   28 of 28 items passed, 365 s
    FAIL  slack        52 of 54 items passed, 366 s
            fail setup/func/slow_1p08V_125C: -0.032314 ns (at least 0), u_crossbar.bank_s4[0][0]$_DFF_P_/Q to
                 u_crossbar.g_return[0].word_q[27]$_DFF_P_/D; 1 of 16172 endpoints miss
            fail output_setup/func/slow_1p08V_125C: -0.1836 ns (at least 0), u_engine2/scan_out[1] to scan_out[5];
                 5 of 42 endpoints miss
    figures: period_ns=8.333 setup_slack_ns=-0.1836 hold_slack_ns=0.09027

The crossbar path was then given a larger setup margin in the ECO round.
The partitions' scan outputs stay open, as ``signoff/pending`` says.

2. Whole run
============

Two starts of the whole run stopped early on the configuration. The
first met the lock, because the capture mode's port entries set
``against``, which only the locked limits may do, and an unread command
bit (``cmd_data[27]``). The capture constraints went back to budgets from
the mean clock arrival, and the bit is listed under ``[[allow]]``. The
second met two crossings from the last lane flop of a top chain to its
scan output, which now have an entry of the scheme ``other``.

The third start ran on the same layout. Its results are listed below as
far as they had come when this record was written.

======================  =======  ==========================================
Check                   Result   Note
======================  =======  ==========================================
lock, design, size      PASS
structure               PASS     4 lockup latches and one input listed
placement, macros       PASS
grid, antenna           PASS
equiv, rtl              PASS     with ``scan_en`` and ``scan_mode`` at 0
bench, coverage         PASS
crossings               PASS     the chain ends to ``scan_out`` are listed
                                 as ``other``, not verified
power, ir               PASS     worst drop on ``VDD`` 1.42 mV (0.12%)
parasitics, corners     PASS
electrical              PASS     28 of 28 items
constrained, sdc        PASS
exceptions, clocks      PASS
slack                   FAIL     output setup -0.183 ns (partition scan
                                 outputs), setup -0.031 ns (one crossbar
                                 path), hold +0.09 ns
======================  =======  ==========================================

Both slack items stand in ``signoff/pending``. The crossbar path runs
through two small inverters of setup repair that drive 206 and 265 fF
across the crossbar band, which the flow's own extraction reads as met.

3. Not checked
==============

The layout was built with the capture budgets counted from the clock
pin. The sources now count them from the mean clock arrival, so the
next rebuild repairs hold at the link outputs in capture as well, which
has not been seen. The stricter antenna deck of the kit was not run on
the GDS.
