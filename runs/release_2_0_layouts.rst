.. =====================================================================
.. release_2_0_layouts.rst  Release 2.0 layout attempts and their power
.. =====================================================================

=================================================
Release 2.0 layout attempts and their power
=================================================

1. Goal
=======

Release 2.0 lays out both levels again with the clock gates of the
implementation plan, section 8.4, the spare cells of the floorplan
datasheet, section 13, and the lane 3 fix of the top's last timing
round. The goal is sign-off's power of the block at the workload, at
most 121.5 mW against release 1.2's 135.05 mW. The run table, section
3, lists every stage of each attempt.

2. Attempts
===========

Each attempt was judged by sign-off's power group on its final layout
before a whole run. The power of each level is listed below. The top's
column is its own cells with the banks, and the block adds four times
the partition.

=====================  ============  ===============  ============  ===============================
Attempt                Partition     Top and banks    Block         Source
=====================  ============  ===============  ============  ===============================
release 1.2            26.11 mW      30.62 mW         135.05 mW     release 1.2 sign-off (E1f)
run 11, five gates     22.16 mW      --               --            power group alone (estimate)
run 12 and T21         21.74 mW      28.55 mW         115.49 mW     power group alone (estimate)
run 13, spare cells    22.17 mW      --               --            whole run (rtl failed)
run 14 and T23         22.35 mW      29.60 mW         118.98 mW     whole runs, SIGNOFF PASS
=====================  ============  ===============  ============  ===============================

The five gate groups of the job receiver, word reader, result sender
and track control took the partition from 26.11 to 22.16 mW, and the
front-end word pair's gate behind the datapath gate a further 0.42 mW.
At the top the status queue and job word gates took the scheduler from
1.69 to 1.03 mW and the command decoder from 0.87 to 0.22 mW. The spare
cells added 0.16 mW to each partition and 0.15 mW to the top, and the
partition's tree grew from 4.11 to 4.40 mW with them. The top's tree
read 9.57 mW on T21 and 10.43 mW on T23 (10.21 mW in release 1.2), so
the top's own saving came from its logic, not its tree.

Run 13's whole sign-off failed ``rtl``: its RTL reader made a memory of
each unpacked storage array written by several gated clocks and could
not map it (``$mem_v2`` in no Liberty file). Run 14 holds that storage
in packed arrays, which the reader takes as registers, and its ``rtl``
check and that of T23 pass. T22 (spare cells on run 13's views) was
superseded by T23 without a sign-off run.

3. Sign-off of T23 and run 14
=============================

Both levels gave SIGNOFF PASS in whole runs on this machine (partition
28 checks, top 30 checks, goals included). The figures are listed
below.

===========================  ==================  ==================
Figure                       ``replay_engine``   ``pielinen_sre``
===========================  ==================  ==================
setup, slow corner           +0.204 ns           +0.276 ns
hold, fast corner            +0.076 ns           +0.095 ns
power at the workload        22.35 mW            118.98 mW
synthesized cells            22,556              22,712
cell area                    411,466 um^2        787,736 um^2
===========================  ==================  ==================

The sign-off lines of the top's power and goals read:

.. code-block:: text

   PASS  power        7 of 7 items passed, 461 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=118.98 period_ns=8.333 setup_slack_ns=0.27612 hold_slack_ns=0.094549 ...
   SIGNOFF PASS pielinen_sre: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``cmd_ready`` port flop now drives only its output buffer and the
scan chain's hold buffer, since the decoder's event-slot logic and the
ready sample read ``ready_copy``. Its output keeps +0.322 ns at the slow
corner, against +0.342 ns in release 1.2 and +0.538 ns in release 1.1,
so the margin did not come back. The load is no longer the cause: the
path is 0.431 ns from clock to output and 0.257 ns through the output
buffer, and its clock reaches the flop at 2.874 ns on the port branch,
which is hung 0.25 ns ahead of the core registers' mean of 3.125 ns.
The tree as a whole is about 0.3 ns later than in release 1.2 (the
partition flops' insertion rose from 2.64 to 2.72 ns to 2.97 to
3.03 ns) with the added gates and spare flops, and the result link's
outputs
(``res_data[28]``, +0.276 ns) lead the block's setup for the same
reason. An earlier tap for the port branch, within the 0.5 ns that
sign-off allows, is left for the next layout.

4. Gated groups and lanes
=========================

``make gated-arrivals`` gives each gate's flops against the mean clock
arrival of the level's ``core_clk`` registers. In partition run 14 the
gated groups lie 0.009 to 0.065 ns late at the slow corner and 0.009
to 0.038 ns at the fast corner. At the top (T23) the status queue's
groups lie 0.135 to 0.232 ns early and the job words up to 0.252 ns
early at the slow corner, within the core tree's own spread.

The lane spreads at the slow corner, read by ``make lane-windows`` with
the flow's extraction, are listed below. T17 is the layout of release
1.0 and T20 that of release 1.1 (record "Lane 3 capture spread, T17 to
T20 and ECO 1").

======  ======  ======  ======  ======
Layout  Lane 0  Lane 1  Lane 2  Lane 3
======  ======  ======  ======  ======
T17     0.108   0.081   0.129   0.342
T20     0.178   0.087   0.362   0.508
T21     0.174   0.108   0.236   0.233
T23     0.068   0.084   0.154   0.202
======  ======  ======  ======  ======

The project's lane skew check (``make checks-clocks-pielinen_sre``,
sign-off's parasitics) reads T23's spreads as 0.066, 0.078, 0.148 and
0.196 ns at the slow corner and 0.020 to 0.088 ns at the fast corner,
against 0.6 ns. The last timing round of T23 padded 20 lane bits and
listed none outside the 0.25 ns window, and kept 178 cells and 278 nets
of the lane paths from later repair. Lane 3 stays below release 1.0's
0.336 ns.

5. Not checked
==============

The top's figure of T21 adds the partition's power by hand, since the
top counts a partition's power only after that partition's whole run
passes. The flow's own power estimate was not used: every figure above
is sign-off's power group on the routed layout.
