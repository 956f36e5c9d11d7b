.. =====================================================================
.. table.rst  Layout runs of the replay engine partition
.. =====================================================================

===================================
Replay engine partition layout runs
===================================

1. Runs
=======

Each run of the partition flow is listed below. Slacks are at the slow
corner for setup and at the fast corner for hold, with 5% derates and
the setup uncertainty of 0.25 ns. Up to placement the clock is ideal,
after the tree it is propagated, and the routed slack uses extracted
wires. Area is that of all cells but fill, and utilization is that area
over the core.

====  ==============  ===========  ========  =======  ========  ========  =====  ============  =====
Run   RTL             Stage        WNS (ns)  TNS      Hold      Overflow  DRC    Area (um^2)   Util
====  ==============  ===========  ========  =======  ========  ========  =====  ============  =====
1     EQ_TAPS 12      3_2_place    +0.073    0.000    +0.087    --        --     478,183       59.9%
2     EQ_TAPS 8       3_2_place    +0.157    0.000    +0.086    --        --     396,143       59.8%
3     EQ_TAPS 8       3_2_place    +0.184    0.000    +0.087    --        --     398,413       58.6%
3     EQ_TAPS 8       4_cts        +0.192    0.000    +0.031    --        --     407,563       60.0%
3     EQ_TAPS 8       5_route      +0.242    0.000    +0.055    0         0      407,961       60.0%
4     EQ_TAPS 8       3_2_place    +0.209    0.000    +0.087    --        --     400,545       58.9%
4     EQ_TAPS 8       4_cts        +0.205    0.000    +0.031    --        --     408,833       60.1%
4     EQ_TAPS 8       5_route      +0.319    0.000    +0.075    0         0      408,832       60.1%
5     EQ_TAPS 8       4_cts        +0.205    0.000    +0.064    --        --     408,924       60.2%
5     EQ_TAPS 8       5_1_grt      +0.155    0.000    +0.055    0         --     408,924       60.2%
5     EQ_TAPS 8       6_final      +0.247    0.000    +0.086    0         0      411,486       60.5%
6     job receiver    3_2_place    -0.069    -0.543   +0.087    --        --     397,439       58.5%
6     job receiver    4_cts        +0.221    0.000    +0.060    --        --     408,316       60.1%
6     job receiver    5_1_grt      +0.039    0.000    +0.041    0         --     408,316       60.1%
6     job receiver    6_final      +0.329    0.000    +0.067    0         0      409,964       60.3%
7     job receiver    4_cts        +0.158    0.000    +0.061    --        --     411,071       60.5%
7     job receiver    5_1_grt      +0.099    0.000    +0.047    0         --     411,071       60.5%
7     job receiver    6_final      +0.288    0.000    +0.082    0         0      410,281       60.4%
8     job receiver    3_2_place    -0.070    -0.672   +0.088    --        --     398,179       58.6%
8     job receiver    4_cts        +0.165    0.000    +0.067    --        --     412,103       60.6%
8     job receiver    5_1_grt      +0.196    0.000    +0.054    0         --     412,103       60.6%
8     job receiver    6_final      +0.322    0.000    +0.084    0         0      412,682       60.7%
9     abort fix       3_2_place    -0.007    -0.047   +0.087    --        --     397,675       58.1%
9     abort fix       4_cts        +0.192    0.000    +0.093    --        --     410,764       60.0%
9     abort fix       6_final      +0.272    0.000    +0.092    0         0      413,709       60.4%
====  ==============  ===========  ========  =======  ========  ========  =====  ============  =====

The synthesized netlist had 29,763 cells and 3,400 registers in run 1,
and 23,856 cells and 2,985 registers in runs 2 to 4. Run 3 added the
placement growth to the outline, and run 4 spread the pins over the
whole of each edge. Both are described in ``replay_engine_outline.rst``.

Run 5 kept the placement of run 4 and rebuilt the back end with a hold
margin of 0.06 ns, antenna diodes and the final stage, GDS and views.
Run 6 is the whole flow again on the RTL in which the job receiver
writes the tap words by constant slices (23,831 cells, 2,985 registers,
the same outline). Run 7 keeps the placement of run 6 and moves the
port flops beside their pins before the tree. Runs 5 to 7 are described
in ``replay_engine_route.rst``. Run 8 repeats the flow from the
floorplan on the netlist of run 6 and ends each scan chain on a flop
beside its ``scan_out`` pin, as ``replay_engine_scan_out.rst``
describes. It was signed off as summarized in
``replay_engine_signoff.rst``. Run 9 is the whole flow on the RTL in
which the result stage takes no data word in a track's init cycle
(23,955 cells, 2,985 registers), with its timing views written on the
libraries that sign-off times with. Its floorplan still sized the core
from the netlist, so the larger netlist gave a die of 967.68 x 721.98 um
(698,646 um^2), and its whole sign-off run failed the outline fixed at
RTL freeze (``goals``, die_area_um2 at most 693,954). Run 10 keeps the
core of that outline, 188 rows of 1,993 sites.

2. Top-level runs
=================

Each run of the top-level flow is listed below, with the same corners,
derates and uncertainty as above. Hold at the top is repaired in the
func, shift and capture modes together and reported at its worst over
them. Area is that of the top's own cells, without the banks and the
partitions (5,177,453 um^2), and utilization counts all of them over
the die of 4014.24 x 1882.44 um.

====  ==============  ===========  ========  =========  ========  ========  =====  ============  =====  ======
Run   Engine views    Stage        WNS (ns)  TNS        Hold      Overflow  DRC    Area (um^2)   Util   Note
====  ==============  ===========  ========  =========  ========  ========  =====  ============  =====  ======
T1    placed          3_2_place    +0.606    0.000      -0.289    --        --     --            --
T1    placed          5_1_grt      -0.945    -2.464     --        5,249     --     --            --
T2    routed          4_cts        -0.218    -0.942     +0.080    --        --     735,638       78.3%
T2    routed          5_1_grt      -0.244    -1.185     +0.080    0         --     754,250       78.5%
T2    routed          5_2_route    -0.303    -18.604    +0.056    0         0      754,250       78.5%
T2    routed          6_final      -0.106    -0.222     +0.096    0         0      761,997       78.6%
T3    final           4_cts        +0.013    0.000      0.000     --        --     740,021       78.3%
T3    final           5_1_grt      -0.001    -0.001     +0.002    0         --     758,003       78.5%
T3    final           5_2_route    -0.206    -2.913     -0.063    0         0      758,003       78.5%
T3    final           6_final      +0.202    0.000      +0.090    0         0      778,116       78.8%
T4    final           6_final      +0.202    0.000      +0.031    0         0      777,706       78.8%
T5    final           4_cts        +0.012    0.000      +0.053    --        --     742,998       78.3%
T5    final           5_1_grt      +0.056    0.000      +0.078    0         --     767,475       78.7%
T5    final           5_2_route    -0.455    -12.264    +0.005    0         0      767,475       78.7%
T5    final           6_final      +0.168    0.000      +0.043    0         0      775,784       78.8%
T6    final           4_cts        +0.015    0.000      +0.053    --        --     731,152       78.2%
T6    final           5_1_grt      -0.343    -5.916     +0.004    0         --     752,840       78.5%
T6    final           5_2_route    -0.684    -177.303   +0.050    0         0      752,840       78.5%
T6    final           6_final      +0.102    0.000      +0.038    0         0      757,639       78.5%
T7    final           6_final      +0.102    0.000      +0.038    0         0      757,662       78.5%
T8    final           4_cts        +0.015    0.000      +0.053    --        --     731,152       78.2%
T8    final           5_1_grt      -0.014    -0.038     +0.019    0         --     752,907       78.5%
T8    final           5_2_route    -0.753    -79.944    +0.038    0         0      752,907       78.5%
T8    final           6_final      +0.146    0.000      +0.048    0         0      758,858       78.6%
T9    scan east       5_1_grt      -0.412    -11.235    +0.081    0         --     742,467       78.3%
T9    scan east       6_final      +0.054    0.000      +0.120    0         0      760,711       78.6%
T10   channels        5_1_grt      +0.000    0.000      +0.080    0         --     738,918       78.3%
T10   channels        6_final      +0.153    0.000      +0.091    0         0      --            --
T15   post-route ECO  3_2_place    +0.937    0.000      -0.295    --        --     688,982       77.4%
T15   post-route ECO  4_cts        +0.020    0.000      +0.080    --        --     739,377       78.0%
T15   post-route ECO  5_1_grt      +0.067    0.000      -0.296    0         --     752,468       78.2%
T15   post-route ECO  5_2_route    -1.220    -4.630     -0.136    0         0      752,468       78.2%
T15   post-route ECO  6_final      +0.300    0.000      +0.099    0         0      766,814       78.4%
T18   capture window  6_final      +0.409    0.000      +0.100    1         0      761,155       78.6%  not reproduced, rebuild +0.332 [1]_
T19   output buffers  6_final      +0.344    0.000      +0.096    0         0      765,651       78.6%
T20   corner wire C   3_2_place    +0.833    0.000      -0.291    --        --     667,717       77.4%
T20   corner wire C   4_cts        +0.472    0.000      +0.077    --        --     733,184       78.2%
T20   corner wire C   5_1_grt      +0.266    0.000      +0.081    0         --     749,840       78.4%
T20   corner wire C   5_2_route    -1.298    -4.200     +0.044    0         0      749,840       78.4%
T20   corner wire C   6_final      +0.305    0.000      +0.112    0         0      789,295       79.0%
E1f   ECO 1           6_final      +0.285    0.000      +0.112    2         0      797,857       79.1%
====  ==============  ===========  ========  =========  ========  ========  =====  ============  =====  ======

.. [1] Not reproduced. A rebuild of T18's commit ``80b7579`` gave
   +0.332 ns of final setup slack in the flow against the +0.409 ns
   above, and the cause of the difference was not found (record "Lane 3
   capture spread, T17 to T20 and ECO 1", section 6).

Run T1 was the trial placement with ideal clocks and the partition's
routing reserve, whose global route is described in
``pielinen_sre_route.rst``. Run T2 is the whole top-level flow on the
routed partition views, with the clock plan, the scan ports below each
partition, the smaller routing reserve and the ECO round on the routed
layout. The last failing ends of T2 are the partitions' scan outputs.

Runs T3 to T5 use the final partition views, in which each chain ends
on a flop beside its ``scan_out`` pin. Run T3 is the whole flow with the
sizing of weak drivers in the ECO round. Run T4 repeats the ECO round
and takes hold cells off the outputs, down to 0.03 ns of hold in the
flow's view, which explains its lower hold figure. Run T5 hangs the port
branch 0.2 ns ahead of the core registers' mean arrival and is the
layout of the first whole sign-off run that failed only on the rule
deck. The sign-off of T2 and T5 is summarized in
``pielinen_sre_signoff.rst``.

Runs T6 to T8 follow the shift constraints that hold the lane inputs
constant, so the lane paths lose their hold cells, and they keep top
wires off the partitions. T6 blocks Metal2 to Metal5 over each
partition, T7 adds the sizing of output buffers in the ECO round, and
T8 leaves Metal5 open. Utilization is the cells' area over the die, as
above. These runs are described in ``pielinen_sre_route.rst``, section 5.

Runs T9 to T15 place every scan port after the result link and hold
``scan_en`` at 0 in the functional constraints. T9 is the first such
layout, T10 adds soft blockages over the channels beside the partitions,
and T12 to T15 are built on partition run 9 with the ECO round repaired
once more on the routed wires. The larger partition of run 9 widened
their die to 4020.00 x 1886.22 um, over the outline fixed at RTL freeze,
and their utilization is taken over that die. T11 and T13 were stopped
or gave nothing new and are not listed. T16 is T15's flow on partition
run 10, back inside the outline. These runs are described in ``pielinen_sre_route.rst``,
section 6.

T17 is the layout of release 1.0 (``release_1_0.rst``). Runs T18 to T20
close the result link's output margin with fill, as described in
``pielinen_sre_fill_margin.rst``. T18 is T17 with the ECO round on the
capture budgets of the tester's strobe window, T19 moves each output
buffer beside its port flop after the tree, and T20 is T19 with the ECO
round and the final stage at each corner's wire capacitance. T19's
stages up to ``5_2_route`` are those of T20, whose inputs up to that
stage are the same. The global route of these runs prints no final
overflow figure, so their overflow is taken from the router's congestion
report: the gcell edges over the adjusted capacity at the end of
``5_1_grt``, all with free tracks left (T18 from a rebuild of its
commit; record "Lane 3 capture spread, T17 to T20 and ECO 1", section
6). Detailed routing
ended with no violation. T20 on partition run 10 is the layout of
release 1.1.

Run E1f is ECO 1 on T20, the layout of release 1.2, and the stage's
earlier runs E1a to E1e are described in the record "ECO 1: read-back
on the release 1.1 top". Its
overflow is that of the stage's last incremental global route, from its
congestion report; its area is sign-off's cell area.

3. Release 2.0 runs
===================

The layout attempts of release 2.0 are listed below, each with its
power at the workload. Slacks, overflow, DRC and area are as in the
tables above (the top's area is its own cells). The power of a run
whose sign-off was not run whole is sign-off's power group alone on
that layout (``--only power``), and the top's figure then adds four
times its partition's. These are marked as estimates.

====  ==============  ===========  ========  ========  ==============  =====  ============  ================
Run   Change          Stage        WNS (ns)  Hold      Overflow        DRC    Area (um^2)   Power (mW)
====  ==============  ===========  ========  ========  ==============  =====  ============  ================
11    five gates      3_2_place    +0.147    +0.087    --              --     389,305
11    five gates      6_final      +0.293    +0.083    0               0      408,432       22.16 (estimate)
12    word pair gate  3_2_place    -0.136    +0.087    --              --     387,714
12    word pair gate  4_cts        +0.117    +0.062    --              --     404,335
12    word pair gate  5_1_grt      -0.067    +0.056    0               --     404,335
12    word pair gate  6_final      +0.287    +0.079    0               0      405,459       21.74 (estimate)
13    spare cells     4_cts        +0.196    +0.061    --              --     408,697
13    spare cells     6_final      +0.286    +0.084    0               0      411,675       22.17
14    packed storage  3_2_place    +0.109    +0.087    --              --     393,153
14    packed storage  4_cts        +0.054    +0.062    --              --     408,053
14    packed storage  5_1_grt      +0.029    +0.054    0               --     408,053
14    packed storage  6_final      +0.255    +0.066    0               0      411,466       22.35
T21   gates, lane 3   3_2_place    +0.549    -0.295    --              --     667,962
T21   gates, lane 3   4_cts        +0.409    +0.077    --              --     721,518
T21   gates, lane 3   5_1_grt      +0.325    +0.080    6 (7 tracks)    --     737,524
T21   gates, lane 3   6_final      +0.310    +0.117    --              0      778,403       115.49 (estimate)
T22   spare cells     3_2_place    +0.324    -0.293    --              --     673,335
T22   spare cells     4_cts        +0.514    +0.078    --              --     730,071
T22   spare cells     5_1_grt      +0.281    +0.080    5 (8 tracks)    --     748,879
T22   spare cells     6_final      +0.552    +0.121    --              0      795,072
T23   packed storage  3_2_place    +0.710    -0.301    --              --     673,972
T23   packed storage  4_cts        +0.392    +0.080    --              --     732,727
T23   packed storage  5_1_grt      +0.128    +0.080    7 (9 tracks)    --     745,700
T23   packed storage  6_final      +0.311    +0.106    --              0      787,736       118.98
====  ==============  ===========  ========  ========  ==============  =====  ============  ================

Partition runs 11 and 12 carry the clock gates of the implementation
plan, section 8.4, without and with the front-end word pair's gate,
run 13 adds the spare cells, and run 14 holds the gated storage in
packed arrays, because sign-off's RTL reader made a memory of the
unpacked arrays that it could not map (its ``rtl`` check failed on run
13). The top's runs T21 to T23 take the views of partition runs 12, 13
and 14. T21 carries the top's gates and the lane 3 fix of the last
timing round (lane paths kept after padding, window 0.25 ns), T22 adds
the spare cells and T23 the packed storage. The top's overflow is the
router's count of gcell edges over the adjusted capacity at the end of
``5_1_grt`` and the tracks they exceed it by, all with free tracks
left. Its hold figure up to ``5_1_grt`` is the functional mode's, and
the test modes' are in the stage reports. The runs are described in the
record "Release 2.0 layout attempts". T23's power is that of the
release 2.0 run's whole sign-off of the top (record "Release run of
Pielinen-SRE 2.0").

4. Release 2.1 runs
===================

The ECO 2 stage runs on T23 are listed below. They change Metal1 to
Metal3 alone, so their area is T23's. Slack is sign-off's, from the
ECO level's runs without the function groups, and the router's
violations are those on routed nets at the end of the stage.

====  ==================  ========  ========  =======  =======  ============  ==================================
Run   Change              WNS (ns)  Hold      Router   DRC      Area (um^2)   Sign-off
====  ==================  ========  ========  =======  =======  ============  ==================================
E2a   one routing pass    +0.276    +0.095    0        --       787,736       routing failed 4 items (record)
E2b   six routing passes  +0.276    +0.095    0        0        787,736       frozen, routing, DRC, LVS passed
====  ==================  ========  ========  =======  =======  ============  ==================================

The runs are described in the record "ECO 2 on the release 2.0 top".

5. Release 3.0 runs
===================

The layouts of the 150 MHz grade are listed below, on the frozen RTL
(commit ``c686fab``). Slacks are the flow's, at 6.667 ns, as in the
tables above. The top's area is its own cells (the die less the banks
and the four partitions), and its overflow is the number of global
route cells over capacity at ``5_1_grt``. Power is sign-off's at the
workload, for the top with four times its partition's figure. Runs 15
to 17 differ in the partition's outline (184, 198 and 191 rows), T24 to
T27 in the top's clock tree and antenna diodes. The runs are described
in the record "Release 3.0 layouts".

====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========
Run   Change              Stage        WNS (ns)  TNS       Hold      Overflow  DRC    Area (um^2)   Power (mW)
====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========
15    184 rows            3_2_place    -0.138    -2.345    +0.087    --        --     395,341
15    184 rows            4_cts        +0.144    0.000     +0.061    --        --     413,955
15    184 rows            6_final      +0.265    0.000     +0.077    0         0      414,150       26.04
16    198 rows            3_2_place    +0.111    0.000     +0.087    --        --     392,716
16    198 rows            4_cts        +0.184    0.000     +0.061    --        --     411,571
16    198 rows            6_final      +0.268    0.000     +0.071    0         0      414,297
17    191 rows            3_2_place    +0.019    0.000     +0.087    --        --     391,087
17    191 rows            6_final      +0.161    0.000     +0.059    --        0      411,326
T24   port lead 0.4       4_cts        +0.168    0.000     +0.080    --        --     --
T24   port lead 0.4       5_1_grt      +0.073    0.000     +0.080    --        --     --
T24   port lead 0.4       5_2_route    -0.049    -0.205    --        --        --     --
T24   port lead 0.4       6_final      +0.176    0.000     +0.121    --        0      --
T25   buf_8/16 tree       3_2_place    +0.407    0.000     -0.298    --        --     718,758
T25   buf_8/16 tree       4_cts        +0.041    0.000     +0.080    --        --     797,105
T25   buf_8/16 tree       5_1_grt      -0.034    -0.556    +0.080    2         --     823,566
T25   buf_8/16 tree       5_2_route    -0.454    -12.531   +0.049    --        0      823,566
T25   buf_8/16 tree       6_final      +0.198    0.000     +0.104    --        0      866,869       148.89
T26   198-row outline     6_final      +0.096    0.000     +0.110    --        0      --
T27   port pads, diodes   3_2_place    -0.377    -0.377    -0.291    --        --     719,962
T27   port pads, diodes   4_cts        +0.151    0.000     +0.078    --        --     799,409
T27   port pads, diodes   5_1_grt      +0.107    0.000     +0.080    7         --     820,467
T27   port pads, diodes   5_2_route    -0.084    -0.084    +0.039    --        0      820,467
T27   port pads, diodes   6_final      +0.203    0.000     +0.118    --        0      867,847
T28   release run         3_2_place    +0.829    0.000     -0.291    --        --     720,849
T28   release run         4_cts        +0.161    0.000     +0.078    --        --     796,789
T28   release run         5_1_grt      +0.041    0.000     +0.080    0         --     812,667
T28   release run         5_2_route    +0.092    0.000     +0.012    --        0      812,667
T28   release run         6_final      +0.174    0.000     +0.110    --        0      854,756       149.43
====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========

T28 is the top of the release run on the 191-row partition (run 17's
outline, rebuilt by the release run, 26.22 mW in its sign-off), with
T27's settings; its global route left no report of congested cells.
T24 and T26 were followed by further runs in the same build folder, so
only the figures noted from their logs are given. The top's hold up to
``5_1_grt`` is the functional mode's. The DRC column is the router's
count after detailed routing.

6. Release 3.1 runs
===================

The layouts of release 3.1 are listed below, as in section 5. Runs 18
to 24 are partition trials on the outline fixed at RTL freeze (184
rows), of which run 23 was kept; T29 and T30 are tops on the 191-row
partition of run 17, and T31 the top on the freeze outline. The runs
are described in the record "Release 3.1 layouts".

====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========
Run   Change              Stage        WNS (ns)  TNS       Hold      Overflow  DRC    Area (um^2)   Power (mW)
====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========
18    power recovery      6_final      +0.263    0.000     +0.078    --        --     415,919
19    no netlist changes  6_final      +0.255    0.000     +0.073    --        --     413,357
20    buf_2 leaves        6_final      +0.256    0.000     +0.066    --        --     410,575
21    run 20, margin 0    6_final      +0.236    0.000     +0.078    --        --     412,872
22    no setup at GR      6_final      +0.099    0.000     +0.060    --        --     409,398
24    spend slack         6_final      +0.201    0.000     +0.073    --        --     410,795
23    runs 20 and 24      3_2_place    -0.013    -0.099    +0.087    --        --     393,344
23    runs 20 and 24      4_cts        +0.111    0.000     +0.061    --        --     404,029
23    runs 20 and 24      6_final      +0.251    0.000     +0.059    --        --     405,168       25.09
T29   three repairs       3_2_place    +0.438    0.000     -0.284    --        --     --
T29   three repairs       5_2_route    -0.688    -1.310    +0.053    --        --     --
T29   three repairs       6_final      +0.068    0.000     +0.112    --        --     849,463
T30   trunk buf_16        6_final      +0.164    0.000     +0.110    --        --     859,262
T31   freeze outline      3_2_place    -0.022    -0.022    -0.298    --        --     718,633
T31   freeze outline      4_cts        +0.147    0.000     +0.080    --        --     810,716
T31   freeze outline      5_1_grt      -0.101    -2.754    +0.080    --        --     839,017
T31   freeze outline      5_2_route    -0.339    -7.672    +0.055    --        --     839,017
T31   freeze outline      6_final      +0.022    0.000     +0.121    --        --     878,306       145.6
====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========

T31 and run 23 are the layouts of the release run, which rebuilt them
with equal DEFs; their power is that run's sign-off. The overflow of the
global routes and the router's DRC counts were not read from these runs;
sign-off's DRC of T31 and run 23 found no marker.

7. Release 3.2 runs
===================

The layouts of release 3.2 are listed below, as in section 6. T33 and
T34 are tops on the freeze outline with the partition of run 23, whose
link outputs launch from plain flops with a scan mux and whose port
branch is trimmed at the end of the tree stage. The runs are described
in the record "Release 3.2 layouts".

====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========
Run   Change              Stage        WNS (ns)  TNS       Hold      Overflow  DRC    Area (um^2)   Power (mW)
====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========
T33   plain link flops    3_2_place    -0.282    -0.282    -0.294    --        --     719,125
T33   plain link flops    4_cts        +0.189    0.000     +0.080    --        --     799,244
T33   plain link flops    5_2_route    +0.083    0.000     +0.050    --        --     825,883
T33   plain link flops    6_final      +0.315    0.000     +0.116    --        --     872,240
T34   trim to 0.45        4_cts        +0.193    0.000     +0.080    --        --     799,249
T34   trim to 0.45        5_1_grt      +0.138    0.000     +0.080    --        --     826,260
T34   trim to 0.45        5_2_route    -0.092    -0.092    +0.041    --        --     826,260
T34   trim to 0.45        6_final      +0.259    0.000     +0.122    --        --     875,169       145.4
====  ==================  ===========  ========  ========  ========  ========  =====  ============  ==========

T34 is the layout of the release run of 3.2, which rebuilt it with an
equal DEF; its power is that run's sign-off. The overflow of the global
routes and the router's DRC counts were not read from these runs;
sign-off's DRC of T34 found no marker.
