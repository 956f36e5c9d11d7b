.. =====================================================================
.. releases.rst  Release notes of Pielinen-SRE
.. =====================================================================

==========================
Pielinen-SRE release notes
==========================

1. Release 3.2
==============

Release 3.2 closes the top's setup with metal fill at the link outputs,
which release 3.1 missed by 0.021 ns in the project's estimate, in a new
top layout (T34) on the same outlines and with the same partition
(record "Release 3.2 layouts"):

- the 34 flops that drive ``cmd_ready``, ``res_valid`` and ``res_data``
  are plain flops with a scan mux ahead of D, whose clock-to-output is
  about 0.07 ns shorter than a scan flop's (floorplan datasheet,
  section 9);
- the port flops' clock branch is trimmed at the end of the tree stage
  to a port skew of 0.45 ns (floorplan datasheet, section 10.1).

The function and the interface are those of release 3.1.

Release 3.2 is commit ``abea3f8``. ``make signoff`` on a fresh clone of
that commit, with an empty home folder and an empty ``build/``, gave
SIGNOFF PASS at the partition (29 checks) and at the top (31), the
record check included, every own check passed and the hand-off views
were written, 53 of 53 items (record "Release run of Pielinen-SRE
3.2"). The link outputs keep +0.296 ns in sign-off and +0.271 ns in the
estimate with fill, and the block takes 145.4 mW at the workload.
Continuous integration on the same commit passed its 9 steps in
15 min 48 s.

2. Release 3.1
==============

Release 3.1 lays out three repairs of release 3.0 at both levels, on
the outlines fixed at the grade's RTL freeze, 966.24 x 703.08 um for the
partition and 4014.24 x 1867.32 um for the block:

- a command accepted in the first reset cycle F is dropped at decode,
  so a ``START`` there no longer loads the pass copies (interface
  datasheet, section 7.1);
- the lane FIFO assertions hold when a lane clock starts after
  power-up;
- ``scan_en`` is timed in scan capture, and the tester switches it
  within 10 ns of the last shift edge and of the capture edge
  (integration datasheet, section 8.3).

The partition meets the utilization target on the freeze outline
because placement and repair give their spare slack back for area and
its clock tree's leaves are ``sg13g2_buf_2`` (record "Release 3.1
layouts"). The top's common clock trunk takes ``sg13g2_buf_16``.

Release 3.1 is commit ``99ca1e4``. ``make signoff`` on a fresh clone of
that commit, with an empty home folder and an empty ``build/``, gave
SIGNOFF PASS at the partition (28 checks) and at the top (30) and wrote
the hand-off views, 53 of 53 items (record "Release run of Pielinen-SRE
3.1"). One own check failed: the top's setup with grounded fill, the
project's estimate, reads -0.021 ns at ``cmd_ready`` and -0.007 ns at
``res_data[19]``, so the block is not signed off and the item stands in
``signoff/pending``. The block takes 145.6 mW at the workload and the
partition 25.09 mW. Continuous integration on the same commit passed
its 9 steps in 16 min 1 s.

3. Release 3.0
==============

Release 3.0 is a 150 MHz grade of the same block. The core clock runs
at 6.667 ns while the lane clocks stay at 80 MHz, the ``ABORT`` refusal
of ECO 2 is merged into the base RTL, model and testbench, and both
levels get a new base layout, in which a bank read takes two cycles and
the engine read link 8 cycles. The targets of the grade and their
figures are given in the README.

Release 3.0 is commit ``6872cd3``. ``make signoff`` on a fresh clone of
that commit, with an empty home folder and an empty ``build/``, gave
SIGNOFF PASS at the partition (28 checks) and at the top (30), and
every own check passed (record "Release run of Pielinen-SRE 3.0"). The
block takes 149.43 mW at the workload against the goal of 166.4 mW, and
the partition 26.22 mW against 30.7 mW. The outline fixed at RTL
freeze was derived again twice from the first partition layouts, to
966.24 x 729.54 um for the partition and 4014.24 x 1893.78 um for the
top (record "Release 3.0 layouts"). Continuous integration on commit
``221d192``, whose flow and sources equal the release commit's, passed
its 8 steps in 19 min 51 s, run at the lowest priority beside the
release run.

4. Release 2.1
==============

Release 2.1 changes the top's function by ECO 2, in the metal layers
alone: an ``ABORT`` decoded while an abort is open is refused with
``CMD_REFUSED`` reason 7 (interface datasheet, section 3.3). Its
patches were applied to a copy of the sources, the top was
resynthesized from it, and 13 spare cells of the south band were wired
into release 2.0's routed top (layout T23) on Metal1 to Metal3,
with every other wire, the base layers and the masks from Via3 up held
(record "ECO 2 on the release 2.0 top"). The masks that change are
Metal1, Via1, Metal2, Via2 and Metal3. The partition is release 2.0's.

Release 2.1 is commit ``a23c067``. ``make signoff`` on a fresh clone of
that commit, with an empty home folder and an empty ``build/``, ran
from 11:06 to 12:46 UTC and gave SIGNOFF PASS at the partition (29
checks), the base top (31) and the ECO 2 level ``pielinen_sre_eco2``
(32, its frozen table and goals included: no cell added, removed,
moved or resized, 29 nets rerouted against 29 that the patch script
touches). Every own check passed on all three, the base levels' layouts
and the partition's views equal release 2.0's checksums, and ``make
handoff`` wrote the release 2.1 views (55 of 55 items). The ECO level's
DEF, database, netlists and filled GDS equal those of a working-tree
build of the same commit. The run is recorded in the record "Release
run of Pielinen-SRE 2.1".

The figures of the release run are listed below against those of
release 2.0 (slow corner for setup, fast corner for hold).

==============================  =========================  =========================
Figure                          Release 2.0 (T23)          Release 2.1 (ECO 2)
==============================  =========================  =========================
Block power at the workload     118.98 mW                  121.08 mW (goal 121.5)
Setup / hold, top               +0.276 / +0.095 ns         +0.276 / +0.095 ns
Setup / hold, partition         +0.204 / +0.076 ns         +0.204 / +0.076 ns
Synthesized cells, top          22,712                     22,694
==============================  =========================  =========================

The power rose with the testbench, not the layout: release 2.1's bench
drives idle command words on ``cmd_data`` while ``cmd_valid`` is low,
and the base top T23 reads 121.08 mW on that bench too; the ECO adds
about 0.003 mW to it (record "Release run of Pielinen-SRE 2.1").

Open items: the partition's density in its own GDS stays pending, the
kit's extra rules stay off at the top with their fill rules run
instead, and timing with fill remains the project's estimate. Mutant
draws with seed 12 on the base top and seeds 12 to 14 on the ECO level
miss the all-modules bar on survivors outside the change, and seeds 3
and 4 of the ECO level stopped without a verdict (the mutant records
of release 2.1). The router's own wiring check lists dead ends and
overlap joins at the taps, which sign-off's routing, DRC and LVS
checks passed. The continuous-integration time was not measured on
this commit.

The ECO level no longer stands in the main line. Its RTL and model
patches are merged into ``rtl/`` and ``model/`` and its checks into
``tb/``, so the refusal is part of the base RTL, and the ECO's make
targets, scripts and sign-off configuration are removed. Release 2.1 is
rebuilt from its own commit (``git checkout a23c067; make signoff``).

5. Release 2.0
==============

Release 2.0 is a new base layout of both levels that cuts the block's
power at the workload by 12%, with the function of release 1.2.
``READ`` is now base function, written into the RTL, model and
testbench, and the ECO level of release 1.2 no longer stands in the
main line. The cuts were chosen from release 1.2's measured breakdown
(record "Power breakdown of release 1.2"), where flops that hold their
value drew most of each partition's power. Register groups that hold
their value for most of the workload now sit behind clock gates: the
job buffer and fields, the word and result FIFOs, the active job fields
and the front-end word pair in each partition (15 gates, 784 flops),
and the status queue and job words at the top (8 gates, 256 flops). No
gate stands in front of a port register. The plan and its review are
in ``doc/plan.rst``, section 8, and ``doc/design_review.rst``,
section 5. Each level's placed netlist is proved equal to the RTL from
before the gates (``make checks-gating-LEVEL``), so that a wrong enable
would show.

Both levels carry spare cells for metal-only changes, 30 groups in the
partition and 29 at the top, each of two inverters, NAND2, NOR2, a 2:1
mux, an AOI, a buffer, a scan flop and three tie cells (floorplan
datasheet, section 13). The spare flops stand in no scan chain, and the
scan trace counts them against the datasheet. Lane 3's capture spread
is closed at its cause: the lane paths are kept from the hold repair
after the lane window is set, and the window is 0.25 ns.

Release 2.0 is commit ``8bf6774``. ``make signoff`` on a fresh clone of
that commit, with an empty home folder and an empty ``build/``, rebuilt
the partition (run 14) and the top (layout T23) from their RTL to filled
GDS, ran the kit's fill rules on the top's fill (0 markers), and each
whole sign-off run gave SIGNOFF PASS: 29 checks at the partition and 31
at the top, the power goals included. The block's power at the workload
is 118.98 mW against the goal of 121.5 mW (135.05 mW in release 1.2),
and the partition's 22.35 mW against its share of 22.7 mW. Every check
of the project's own passed after them, and ``make handoff`` wrote the
release 2.0 views (53 of 53 hand-off items). The run is recorded in the
record "Release run of Pielinen-SRE 2.0" (01:04 to 02:04 UTC), and the
views and their use in ``doc/integration.rst``.

The figures of release 1.2 and release 2.0 are listed below (slow
corner unless stated; release 1.2's top is the ECO level E1f).

==============================  =========================  =========================
Figure                          Release 1.2                Release 2.0
==============================  =========================  =========================
Block power at the workload     135.05 mW                  118.98 mW (goal 121.5)
Partition power                 26.11 mW                   22.35 mW
Top's own cells and banks       30.62 mW                   29.60 mW
Clock power, partition / top    5.09 / 10.38 mW            4.38 / 10.59 mW
Sequential power, partition     15.68 mW                   12.62 mW
Synthesized cells               23,955 / 23,318            22,556 / 22,712
Cell area                       408,022 / 797,857 um^2     411,466 / 787,736 um^2
Setup, partition / top          +0.318 / +0.342 ns         +0.204 / +0.276 ns
Hold, fast, partition / top     +0.077 / +0.111 ns         +0.076 / +0.095 ns
Setup with fill (estimate)      +0.274 / +0.124 ns         +0.168 / +0.233 ns
Hold with fill (estimate)       +0.080 / +0.110 ns         +0.077 / +0.096 ns
Lane spreads 0 to 3             0.169, 0.085, 0.360,       0.066, 0.078, 0.148,
                                0.496 ns                   0.196 ns
core_clk insertion, top flat    2.64 to 2.72 ns            2.97 to 3.03 ns
core_clk skew, four instances   0.075 ns                   0.196 ns
rx_clk insertion / skew         1.13 to 1.70 / 0.055 ns    1.05 to 1.81 / 0.066 ns
Static IR drop, partition/top   0.079% / 0.118%            0.083% / 0.101%
==============================  =========================  =========================

The saving came from the flops: each partition fell from 26.11 to
22.35 mW, and the top's scheduler and command decoder lost 1.3 mW
between them. The top's clock tree did not shrink (10.43 mW by unit
against 10.21 mW), and the spare cells cost 0.16 mW in each partition
and 0.15 mW at the top. The layout attempts and their power are in the
run table, section 3, and the record "Release 2.0 layout attempts".
The core tree's insertion and skew rose with the added gates and spare
flops but stay well inside 5.1 and 0.8 ns.

Open items: the partition's density in its own GDS stays pending as
before, and the kit's extra rules stay off at the top with their fill
rules run instead. One mutant drawn with seed 10 in the ``READ`` logic
survives and cannot be caught, since the value that it changes is
unused (``mutant-read-miss-value`` in ``signoff/pending``); nine of 18
seeded draws miss the mutant bar, and their survivors stand for the
next testbench (record "Mutant draws with other seeds on release
2.0"). Timing with fill remains the project's estimate.

5.1 Targets and results
-----------------------

The targets of the specification are listed below against the figures
of release 2.0 (partition run 14, top layout T23), each from the whole
sign-off run of its level or the project's own check after it (slow
corner unless stated). The bench figure comes from the ``workload``
run, and the power from sign-off's power group at the typical corner.

===================================  ======================  ====================  =====================  =======
Target                               Limit                   ``replay_engine``     ``pielinen_sre``       Met
===================================  ======================  ====================  =====================  =======
Power at the workload (goal)         121.5 mW for the block  22.35 mW              118.98 mW              yes
Setup, slow corner, 5% OCV           0 ns at 8.333 ns        +0.204 ns             +0.276 ns              yes
Hold, fast corner                    0 ns                    +0.076 ns             +0.095 ns              yes
Setup with fill (estimate)           0 ns                    +0.168 ns             +0.233 ns              yes
Hold with fill (estimate)            0 ns                    +0.077 ns             +0.096 ns              yes
Flat setup across the hierarchy      0 ns                    --                    +0.276 ns              yes
Flat hold across the hierarchy       0 ns                    --                    +0.075 ns              yes
Scan ports in shift, flat            0 ns                    --                    setup +23.1, hold      yes
                                                                                   +0.288 ns
Pass time, 16 tracks                 21,000 cycles           20,624 (bench)        20,624 (bench)         yes
core_clk insertion, partition flops  5.1 ns                  1.514 ns inside       2.97 to 3.03 ns        yes
core_clk skew across the instances   0.8 ns                  0.128 ns inside       0.196 ns               yes
rx_clk insertion                     2.7 ns                  --                    1.05 to 1.81 ns        yes
rx_clk skew                          0.5 ns                  --                    0.066 ns or less       yes
Lane skew, each lane, slow           0.6 ns                  --                    0.066 to 0.196 ns      yes
Partition utilization                58% (within 3 points)   60.5% final           --                     yes
Channels between partitions          30 um                   --                    29.76 um               yes
Outline fixed at RTL freeze          693,954 / 7,556,566     966.24 x 718.20 um    4014.24 x 1882.44 um   yes
                                     um^2
Static IR drop, each level           1.5% (3% in all)        0.083%                0.101%                 yes
Grid currents, LEF limits            DCCURRENTDENSITY        0.09 mA/um at most    0.40 mA/um at most     yes
Routing layers                       M1-M4, grid M5 /        Metal1 to Metal4      up to Metal5, grid     yes
                                     up to M5, TopMetal      signals               TopMetal1/2
DRC and LVS                          no marker               0 and pass            0 and pass             yes
Metal density                        kit's density rules     Metal1-4 pass,        every layer passes     partition:
                                                             Metal5 and top        (sign-off)             open
                                                             metals to the top
Cells, RTL freeze (ceiling)          34,000 / 30,000         22,556 synthesized    22,712 synthesized     yes
===================================  ======================  ====================  =====================  =======

The cell ceilings of the specification are twice the first estimates;
the planned sizes at RTL freeze are 23,831 and 23,119 cells
(``doc/plan.rst``, section 2). The top's density figures, as its fill
stage printed them for layout T23, run from 36.18% (Activ) to 49.09%
(Metal5) against minimums of 35% (25% on the top metals), and its
sign-off ran the density rules. The figures with fill are the
project's estimate with grounded fill (``make checks-fillmargin-LEVEL``),
not sign-off's.

6. Release 1.2
==============

Release 1.2 adds the ``READ`` command to the command link: the firmware
reads back every configuration register, each seed-table entry and the
copies that the last accepted ``START`` took for its pass (interface
datasheet, section 4.3). It was made as a functional ECO on the routed
top of release 1.1. The RTL, model and testbench changes were patches
applied to a copy of the sources, the top was resynthesized from it, and
the cones of the 108 status queue bits whose next state changed (1,035
cells) were copied into layout T20's database and routed incrementally.
The partition and the base top were untouched.

Release 1.2 is commit ``a978ba3``. ``make signoff`` on a fresh
clone of that commit, with an empty home folder and an empty
``build/``, rebuilt both base levels, ran ECO 1 and gave SIGNOFF PASS in
all three configurations: 29 checks at the partition, 31 at the base
top and 32 at the ECO level ``pielinen_sre_eco1``,
frozen included. Every check of the project's own passed after them,
on the ECO level too, the base levels' DEFs, databases, filled GDS and
partition views were equal to release 1.1's, and ``make handoff`` wrote
the release 1.2 views from the ECO level. The run is recorded in the
record "Release run of Pielinen-SRE 1.2" (20:09 to 21:55 UTC).

The ECO level no longer stands in the main line. Its patches are merged
into ``rtl/``, ``model/`` and ``tb/``, so ``READ`` is part of the base
RTL, and the ECO's make targets, scripts and sign-off configuration are
removed. Release 1.2 is rebuilt from its own commit (``git checkout
a978ba3; make signoff``).

ECO 1's layout E1f added 1,253 cells against a goal of at most 2,070
(twice the cones), removed 330 swept gates, and moved and resized no
cell of release 1.1; 3,261 nets were rerouted. The read path into the
status queue keeps +0.435 ns at the slow corner. Setup at the top is
+0.342 ns (+0.423 ns in 1.1), now at the ``cmd_ready`` output, whose
flop also drives the new cones; hold is +0.111 ns. With the fill
estimate the worst setup is +0.124 ns and hold +0.110 ns. The lane
spreads are release 1.1's within 0.007 ns (record "ECO 1: read-back on
the release 1.1 top").

Lane 3's spread, 0.496 ns against 0.6 ns, stayed open for the next
base layout (closed in release 2.0): the trace found that release 1.1's
ECO round resized lane cells in a hold repair after the lane window was
set, and a trial of the fix gave 0.239 ns in the flow's extraction, not
signed off (record "Lane 3 capture spread, T17 to T20 and ECO 1").

The partition's density in its own GDS stays pending as in release 1.1,
the kit's extra rules stay off at the top with their fill rules run
instead (0 markers on the ECO level's GDS), and timing with fill is the
project's estimate.

The bench keeps its 12 runs, the most that sign-off takes, so the
checks of ``READ`` ran inside the patched ``refused`` run, which is now
the base bench's own. Coverage reached every line and branch of the read
logic, but sign-off's sample of 52 mutants held none of it. CI ran the
ECO configuration's lock, design, bench, coverage and mutants beside the
base top's, in 1,025 s on a clean checkout of ``ad2d67f``.

7. Release 1.1
==============

Release 1.1 is commit ``28dc63a``. ``make signoff`` on a fresh clone of
that commit, with an empty home folder and an empty ``build/``, rebuilt
the partition ``replay_engine`` (run 10) and the top level
``pielinen_sre`` (layout T20) from their RTL to filled GDS, ran the
kit's fill rules on the top's own fill (0 markers), and each whole
sign-off run gave SIGNOFF PASS: 29 checks at the partition and 31
at the top, the kit's density rules included. Every check of the
project's own passed after them, and ``make handoff`` wrote the views
for chip integration. The run is recorded in ``runs/release_1_1.rst``
(14:58 to 16:11 UTC). The RTL and the outlines are those of release
1.0.

Release 1.0 met the result link's output budget at sign-off with
+0.105 ns, but the fill estimate took 0.235 ns of it. Release 1.1 closes
that margin at its cause (``runs/pielinen_sre_fill_margin.rst``):

- the capture constraints follow the tester's strobe window, 10 to 8 ns
  before the next capture edge (``doc/integration.rst``, section 8.3),
  so the outputs need no capture hold cell, where each had carried a
  delay cell of up to 0.477 ns;
- each link output buffer stands beside its port flop, so the size-1
  scan flop no longer drives the wire to the pin (0.396 ns from clock
  to output, against 0.662 ns);
- the last timing round reads each corner's wire capacitance, as
  sign-off does;
- fill keeps 1.0 um from clock and output wires on their own layer and
  stays off them on the layers above and below.

In the release run the top's setup slack at the slow corner is
+0.423 ns (+0.105 ns in 1.0), its outputs keep +0.526 ns, and hold
at the fast corner is +0.111 ns. With the fill estimate every
functional endpoint of both levels keeps positive slack: setup at worst
+0.188 ns at the top (``g_bank[12].u_bank.address_q[4]``) and +0.274 ns
in the partition, the outputs +0.493 ns, and hold +0.110 and +0.080 ns
(``make checks-fillmargin-LEVEL``, run after each sign-off in ``make
signoff``). The estimate grounds the fill, an upper bound, and is the
layout's extraction, not sign-off's.

One item stays open in ``signoff/pending``, the partition's density in
its own GDS (section 6). The kit's extra rules stay off in the top's
sign-off as configured (over 10,000 cells); ``scripts/fill_rules.sh``
runs the fill rules of both decks on the top's filled GDS in ``make
signoff`` instead, and the partition's sign-off runs the extra rules.

8. Release 1.0
==============

Release 1.0 is commit ``6fe85ea``. ``make signoff`` on a
fresh clone of that commit, with an empty home folder and an empty
``build/``, rebuilt the partition ``replay_engine`` (run 10) and the top
level ``pielinen_sre`` (layout T17) from their RTL to filled GDS, and
each whole sign-off run gave SIGNOFF PASS: 28 checks at the partition
and 31 at the top, the kit's density rules included. Every check of the
project's own passed after them, and ``make handoff`` wrote the views
for chip integration. The run is recorded in ``runs/release_1_0.rst``
(06:41 to 08:41 UTC), and the views and their use are described in
``doc/integration.rst``.

Signed off at both levels: function (bench, coverage, mutants, gate
level), equivalence, crossings, setup and hold in the func, shift and
capture modes at three corners, port budgets, electrical limits,
placement, routing, antennas, the power grid, static IR drop, DRC with
fill and LVS, and the outlines fixed at RTL freeze.

One item stays open in ``signoff/pending``. The partition's own GDS
carries Activ and Metal1 to Metal4 fill and meets the kit's density on
those layers, but its Metal5 stays at 10.5% against 35% and its top
metals at 0% against 25%. The top routes over the partitions on Metal5
and runs its straps on the top metals, so it fills those layers itself,
and the top's GDS, which holds the partitions, meets every density rule
in its sign-off. The partition's configuration therefore leaves density
off.

Not signed off by the command, and stated in the integration datasheet:
the kit's extra rules at the top (over 10,000 cells; the partition runs
them), and timing with fill, since sign-off extracts from the DEF. The
flow's own extraction with the fill grounded, an upper bound, took
0.128 ns of the partition's setup and 0.235 ns of the top's, more than
the +0.105 ns of the result link's output budget (``runs/metal_fill.rst``).

The RTL changed once after the freeze at commit ``3791d70``: a unit case
showed that an abort in the cycle that completes a data word sent that
word after the track's trailer, and the result stage now takes no data
word in a track's init cycle (commit ``0aa0a8c``). The outlines stayed
as fixed at RTL freeze.
