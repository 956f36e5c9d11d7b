.. =====================================================================
.. release_3_0_layouts.rst  Release 3.0 layouts
.. =====================================================================

===================
Release 3.0 layouts
===================

1. Partition outline
====================

Run 15 placed and routed the partition on the outline fixed at RTL
freeze, 184 rows derived with the floorplan's 3% placement growth. It
met timing (+0.265 ns routed, +0.314 ns in sign-off) and its power
(26.04 mW), but the project's utilization check on the final layout
failed::

    FAIL  utilization   62.24 %  limit 58 +- 3 %   26389 cells, 414144 um2 in a core of 956.64 x 695.52 um

The 3% growth covers placement alone. From the synthesized cells with
scan twins (374,403 um^2) to the final layout the partition grew 10.6%:
the clock tree, hold and setup repair, spare cells and antenna diodes.
The outline was therefore derived again with that growth, which gives
198 rows, a partition of 966.24 x 756.00 um and a top of 4014.24 x
1920.24 um. Run 16 on that outline read 57.9% at the final layout, but
the CI floorplan check of its placed design failed::

    FAIL utilization 54.8% of a 956.6 x 748.4 um core, planned 58 +- 2 points

The placed design had grown only 5% from the synthesized cells, while
the outline had taken the whole 10.6% of the final layout. Because the
project checks the utilization at placement (58 +- 2 points) and on the
final layout (58 +- 3 points), the outline was derived a second time
for a growth of 6.9%, between the two: 374,403 x 1.069 / 0.58 =
690,063 um^2 of core, or 191 rows. The partition is 966.24 x 729.54 um
and the top 4014.24 x 1893.78 um. Run 17 on that outline passed both
checks::

    PASS utilization      56.6% of a 956.6 x 722.0 um core, planned 58 +- 2 points

and read 59.55% at the final layout (411,321 um^2 in 26,441 cells).
The runs are compared below, with the flow's slacks at 6.667 ns.

============================  ===============  ===============  ===============
Figure                        Run 15           Run 16           Run 17
============================  ===============  ===============  ===============
rows (core height)            184 (695.52)     198 (748.44)     191 (721.98)
placed WNS                    -0.138 ns        +0.111 ns        +0.019 ns
utilization, placed           --               54.8% (fail)     56.6% (pass)
final WNS / hold (flow)       +0.265 / +0.077  +0.268 / +0.071  +0.161 / +0.059
final cell area               414,150 um^2     414,297 um^2     411,326 um^2
utilization, final            62.2% (fail)     57.9% (pass)     59.55% (pass)
============================  ===============  ===============  ===============

No floorplan check figure is recorded for run 15. The
sign-off of run 17's outline is taken by the release run.

The same sign-off run of run 15 failed its port budgets: the
configuration still held the release 2.1 windows (6.0 ns in, 5.5 ns
out). They were set to the grade's 4.333 and 3.833 ns, as in the SDC.

2. Port flops and the core clock tree
=====================================

Sign-off holds every register on a port path within 0.5 ns of the mean
clock arrival of the top's registers, and ``res_data`` must leave its
flop by 3.057 ns after the pin's edge. With 0.59 ns from the port
flop's clock to the pin, the port flops must be clocked by about
2.32 ns with the 5% late derate, so the core mean may not exceed about
2.82 ns and the window for the port flops is narrow.

- T24 hung the port branch 0.4 ns ahead of the core mean. The tap landed
  a tree level early::

      fail port_skew/func/slow_1p08V_125C/core_clk: 0.54475 ns (at most 0.5),
           u_result.res_data[26]$_DFFE_PP_/CLK at 2.277, mean 2.821

  and the outputs kept +0.045 ns.
- T25 built the tree of ``buf_8`` and ``buf_16`` alone, with a lead of
  0.35 ns and ``buf_16`` output buffers. The core mean fell to 2.58 ns
  at the tree, the port flops sat at 2.15 ns, and sign-off's clock and
  SDC groups passed.
- T26, on the taller outline, grew a tree whose mean was 2.757 ns, and
  its tap landed the port flops late, at 2.416 ns.
- T27 hangs the branch a level early and brings it to the mean less
  0.45 ns with pad buffers in front of its root (four ``buf_2``). Its
  port flops were clocked at 2.323 ns against a mean of 2.758 ns at
  the tree.

3. Antenna at the bank address pins
===================================

T25's sign-off failed one antenna rule::

    fail nets: 1 nets break an antenna rule: net4313 on Metal4 at
         g_bank[8].u_bank.u_macro/A_ADDR[2] (ratio 264.94, at most 200.00)

The bank's LEF gives each address pin 7.8 to 13.9 um^2 of Metal2 inside
the macro for a gate of 0.2 um^2, so the pin alone stands at a ratio of
about 130, and a short Metal4 wire takes it over the limit. The router's
own check had found no violation. From T27 on, every bank address pin
gets a diode beside its bank before global routing (144 diodes), and
T27 passed sign-off's antenna check.

4. Power
========

The power goals are 166.4 mW for the block and 30.7 mW for the
partition. The flow's own estimate (``make power-estimate-LEVEL``) and
sign-off's figures are listed below.

==============================  ================  =========================
Figure                          Flow, 3_2_place   Sign-off, routed
==============================  ================  =========================
partition                       31.52 (run 16)    26.04 (run 15)
top's own cells and banks       29.82 (T27)       44.73 (T25)
block                           155.90            148.89 (T25 with run 15)
==============================  ================  =========================

The estimate at placement reads the partition 21% high and the top's
own cells 33% low, since the top's clock tree (17.65 mW of its 44.73 mW
in sign-off) is not built at that stage. The block figures differ by
5%. The top's clock power rose against release 2.1's 10.59 mW at
120 MHz, from the clock rate and from the tree of ``buf_8`` and
``buf_16`` that holds its mean insertion down for the port flops. No
attempt at sizing down after routing was made for this release.
