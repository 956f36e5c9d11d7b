.. =====================================================================
.. flow.rst  Replay engine partition floorplan and layout flow
.. =====================================================================

======================================
Replay engine partition layout flow
======================================

1. Design
=========

The replay engine (``replay_engine``) is hardened once and placed four
times at the top level. Its layout is built by ``make`` from the RTL
list in ``designs/replay_engine.json`` with the functional constraints
``constraints/replay_engine_func.sdc``. The scripts are in
``flow/replay_engine/`` and use the small library in ``flow/lib/``,
which the top level shares. The tools that run each step are named in
``tools/README.rst``.

Every size below is derived by ``flow/replay_engine/floorplan.tcl`` from
the netlist and the kit's views. No coordinate is typed into a script,
so the outline follows the RTL when its cell count changes.

2. Outline
==========

2.1 Core area
-------------

The floorplan keeps the outline fixed at the grade's RTL freeze, 184
rows of 1993 sites, whatever the netlist's area, and prints beside it
the core that the netlist at hand would give. Synthesis maps plain
flops, and every flop is swapped for its scan twin before the outline
is derived, so the netlist area already holds the scan cost (14.5 um^2
a flop, from 49.0 to 63.5 um^2). The area is grown by 3% for placement
and divided by the planned utilization.

The width of 1993 sites was derived at release 1.0 from the planned
aspect ratio of 670 / 900 and is kept, so the die and its pins keep
their width. The height is derived below from the grade's first
synthesis.

=============================  ===========================  ========================
Quantity                       Rule                         Value
=============================  ===========================  ========================
netlist area with scan twins   sum of the cells' LEF areas  374,403 um^2
growth                         3%, placement                11,232 um^2
utilization                    58%
core area                      grown cell area / 0.58       664,889 um^2
core width                     kept from release 1.0        1993 sites (956.64 um)
core height                    area / width, rounded up     184 rows (695.52 um)
=============================  ===========================  ========================

The width is rounded to whole sites of 0.48 um and the height to whole
rows of 3.78 um. The core is surrounded by one row (3.78 um) at the
south and north edges and by ten sites (4.80 um) at the west and east
edges, so the die is a whole number of tracks in both directions and
its corner lies at the origin.

The layout then adds port buffers, fanout trees for the constant and
scan enable nets, the clock tree, setup and hold repair, spare cells
and antenna diodes. The project checks the utilization of the placed
design at 58 +- 2 points and of the final layout at 58 +- 3 points. On
this outline the final layout holds 61% only because placement and
repair give the slack beyond their targets back for area and the clock
tree's leaf buffers are ``sg13g2_buf_2`` (sections 7 and 8). Partition run 23
read 59.1% when placed and 60.89% at the final layout.

2.2 Resulting outline
---------------------

The fixed outline is listed below.

==============  ======================  ======================
Item            Width                   Height
==============  ======================  ======================
core            956.64 um (1993 sites)  695.52 um (184 rows)
die             966.24 um               703.08 um
==============  ======================  ======================

Up to release 2.1 the core had 188 rows (710.64 um) and the die was
718.20 um tall.

The plan assumed 17,000 cells and a partition of 900 x 670 um. The
engine synthesizes to 22,791 cells at ``EQ_TAPS`` = 8 in release 3.0,
so the partition is 7% wider and 13% taller than planned. The placed
utilization is held to 58% within 2 points by the floorplan check
(section 7).

3. Pins
=======

Every pin is on the south or the north edge, on Metal4, as listed below.

=================================================================  ======  ==========================
Ports                                                              Edge    Faces
=================================================================  ======  ==========================
``job_*``, ``out_*``, ``core_clk``, ``rst_n``, ``scan_*``          south   scheduler and result link
``rd_req``, ``rd_bank``, ``rd_addr``, ``rd_valid``, ``rd_word``    north   crossbar band
=================================================================  ======  ==========================

The pins of each edge are spread over its whole length, without 10 um at
each corner. The least spacing is that length over the pin count of the
busier edge (79 pins on the north edge), rounded down to whole tracks of
0.48 um, which gives 11.52 um. Within that spacing the pins are
ordered by the placement of the cells that they feed.

4. Layers and power grid
========================

4.1 Routing layers
------------------

Signals route on Metal2 to Metal4, and Metal1 is used inside cells and
for pin access alone. Metal5 carries only the grid, so the top can cross
the partition with its own supply straps. Routing tracks on Metal1 to
Metal5 have a pitch of 0.48 um in x and 0.42 um in y, which lines them up
with the sites and rows. The global router holds back 65% of Metal2 and
15% of Metal3 and Metal4, because a crowded Metal2 slows detailed routing
on this kit.

4.2 Grid
--------

The grid is listed below. Each strap set holds one ``VDD`` and one
``VSS`` strap per pitch.

=======  ===============  ========  ========  =====================================
Layer    Shape            Width     Pitch     Role
=======  ===============  ========  ========  =====================================
Metal1   rails on rows    0.44 um   3.78 um   cell supply
Metal4   upright straps   1.20 um   50.40 um  joins the rails to Metal5
Metal5   flat straps      2.00 um   37.80 um  supply pins, joined by the top from
                                              TopMetal1
=======  ===============  ========  ========  =====================================

The Metal4 straps take about 7 of every 105 Metal4 tracks (6.5%).

4.3 Static drop
---------------

The partition's share of the IR-drop limit is 1.5%, which is 18 mV at
1.2 V. The timer's power estimate of the routed partition at the slow
corner, with its default activity, is 30 mW. The drop below is worked
for 40 mW (33 mA at 1.2 V), which is spread over the core at 0.049
uA/um^2. The Metal5 straps are taken as fed along their length, since
the top joins them at every TopMetal1 strap.

=============================  ==========================================  ==========
Segment                        Rule                                        Drop
=============================  ==========================================  ==========
Metal1 rail (0.307 ohm/um)     7.56 um band, 25.2 um to the next strap     0.04 mV
Metal4 strap (0.086 ohm/um)    50.4 um band, 18.9 um to the next strap     0.04 mV
via stack Metal1 to Metal4     18.5 uA a crossing, about 30 ohm            0.55 mV
Via4 array                     92 uA a crossing, about 5 ohm               0.46 mV
total                                                                      1.1 mV
=============================  ==========================================  ==========

The estimate is 0.09% of the supply, so the grid is sized by pin access
for the top and by the Metal4 tracks it takes, not by drop. The largest
strap currents (46 uA on 1.2 um of Metal4, 9 uA on a rail) lie far below
the LEF current limits of 2 mA/um and 1 mA/um.

Sign-off feeds the Metal5 straps at one TopMetal1 crossing in four,
every 201.6 um along each strap (``[power]`` in
``signoff/replay_engine.toml``). With the workload of the top's bench at
the typical corner it read the figures below.

==========================  ================
Figure                      Sign-off
==========================  ================
power                       26.4 mW
static drop on VDD          1.13 mV (0.094%)
static drop on VSS          0.98 mV (0.081%)
==========================  ================

5. Port budgets
===============

Every input of the partition is captured by a flop next to its pin and
every output is driven from a flop. The constraints therefore give the
partition a short window at each port and leave the rest of the cycle to
the top. The budgets count from the mean clock arrival at the
partition's registers (the sign-off helper ``at_mean_arrival``), so they
stay the same before and after the clock tree is built, and the top
allows for the partition's insertion delay when it balances its tree.

The functional budgets are listed below for a period of 6.667 ns and a
setup uncertainty of 0.25 ns.

=============================  ==========  ==========  ===================================
Ports                          Max delay   Min delay   Time left inside the partition
=============================  ==========  ==========  ===================================
every input but ``core_clk``   4.333 ns    0.00 ns     2.08 ns to the pin flop's setup
every output                   3.833 ns    0.00 ns     2.58 ns from the flop's clock pin
=============================  ==========  ==========  ===================================

The windows inside the partition are those of release 2.1, whose
budgets were 6.0 and 5.5 ns at 8.333 ns, so the grade's shorter period
is taken by the top alone. At the first routed layout, an input took
0.11 ns through its port buffer and 0.33 ns of setup at its scan flop,
and an output took 0.62 ns from the clock pin of its flop and 0.32 ns
through its buffer, so either window holds its path with over 1 ns to
spare. The top then has 4.333 ns from its launching flop to an engine
input and 3.833 ns from an engine output to its capturing flop. The
minimum delays of 0.0 ns leave hold at the ports to the top.

In scan shift (40 ns) every port has 10 ns in and out, as at the top.
Every input is driven by ``sg13g2_buf_2`` and every output has a load
of 20 fF, as the top's limits give for its own ports.

``scan_en`` is left free in the functional constraints, so that the
flow times the shift paths at the functional clock and repairs their
hold. The sign-off shift mode holds it at 1 by case analysis.

6. Scan
=======

Every flop is swapped for its scan twin after the floorplan, before the
grid, and its scan enable is tied to ``scan_en``. The twins are listed
below. The engine has no synchronizer, so no flop is left out.

=====================  ======================
Flop                   Scan twin
=====================  ======================
``sg13g2_dfrbp_1``     ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``     ``sg13g2_sdfrbp_2``
``sg13g2_dfrbpq_1``    ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``    ``sg13g2_sdfrbpq_2``
=====================  ======================

After the first global placement the last flop of each chain is chosen
first. It is the flop nearest the ``scan_out[c]`` pin whose output has a
single load, and never a functional port flop, because those are moved
to pins of their own before the tree. The other flops are split by x
into two chains of equal length. Each chain is ordered in a serpentine
of four upright columns, which starts and ends at the south edge, and
runs from ``scan_in[c]`` through the serpentine and the chosen flop to
``scan_out[c]``. Each scan output is driven by a ``sg13g2_buf_8`` of its
own in place of the constant that the RTL drives. The port buffer that
placement puts on every output is taken off the scan outputs, and the
scan output buffers are marked dont_touch, so that repair keeps their
size. The cells are then placed again from where they stand, and repair
builds the buffer tree of ``scan_en``. Clock gates are instances of
``clock_gate`` in the RTL, with their test enable on ``scan_en``.

6.1 Scan outputs at the top
---------------------------

The top's ``scan_out[7:0]`` come straight from the engines' scan
outputs. In the functional mode they carry no transfer and have an
output delay of 0.0 ns, and shift times them at 40 ns. The partition's
share of the functional path is derived below for the slow corner at
6.667 ns, with the top's insertion and wire of earlier releases.

==========================================  ==========
Quantity                                    Value
==========================================  ==========
period                                      6.667 ns
top output delay                            0.00 ns
setup uncertainty                           0.25 ns
top clock pin to the top's port             6.42 ns
top insertion delay to ``core_clk``         1.45 ns
top wire and buffer to the port             0.30 ns
partition ``core_clk`` to ``scan_out``      4.67 ns
==========================================  ==========

Before the top had one set of functional constraints, every top
output, ``scan_out`` included, was held to 4.2 ns at 8.333 ns, which
left the partition 2.13 ns. The partition keeps the aim of 1.9 ns set
then. For that the chain's last
flop and its buffer are moved beside the ``scan_out`` pin together with
the functional port flops (section 8.1). The arcs of the timing views
for a clock slew of 0.1 ns and a load of 20 fF are listed below.

===============  ===========  ===========
Arc              Slow         Fast
===============  ===========  ===========
``scan_out[0]``  1.84 ns      0.78 ns
``scan_out[1]``  1.88 ns      0.80 ns
===============  ===========  ===========

The last flop keeps its leaf of the balanced tree. A branch one level
earlier would take about 0.17 ns off the slow arc, but also 0.06 ns off
the hold slack at the fast corner, where the scan outputs have the
closest output hold of the partition (0.14 ns at sign-off).

7. Stages
=========

The stages are listed below. Each writes a database, a DEF and a netlist
to ``build/replay_engine/``.

======  ===================  ========================  ===========================================
Stage   Make target          Output                    Work
======  ===================  ========================  ===========================================
1       synth-replay_engine  ``1_synth.v``             synthesis at the slow corner
2.1     floorplan-...        ``2_1_floorplan``         scan swap, outline, tracks, pins
2.2     pdn-...              ``2_2_pdn``               supply nets and grid
3.1     gplace-...           ``3_1_global_place``      placement, scan chains, port buffers,
                                                       design repair, spare cells
3.2     place-...            ``3_2_place``             detailed placement, stage checks
4       cts-...              ``4_cts``                 port flops to their pins, clock tree,
                                                       setup and hold repair
5       route-...            ``5_route``               global routing, repair, antenna diodes,
                                                       detailed routing, fill
5e      eco-...              ``5_route_eco``           timing round on the routed design, only
                                                       when ``RE_ROUTED`` names it
6       final-...            ``6_final``               final database, DEF and netlist
6g      gds-...              ``6_final.gds``           cell layouts merged into the DEF
6f      fill-...             ``6_fill.gds``            Activ and Metal1 to Metal4 fill in the
                                                       top cell (section 10)
6v      abstract-...         ``abstract/``             LEF, Liberty of each corner and GDS for
                                                       the top
======  ===================  ========================  ===========================================

A stage runs again only when the content of its inputs changes: the
upstream result, its script, the library, the constraints and the tool
versions. Their hashes are kept in a stamp file beside each result. All
tools run with 4 threads, so a run repeats exactly.

Stage 3.2 stops the flow on an unconstrained endpoint or another gap in
the constraints, an illegal placement or a supply pin off its net. Every
stage stops on a constraint that names nothing.

The placed partition is checked as listed below. Each target is a step
of ``.ci/flow_check.sh``.

=======================  ========================================================================
Target                   Check
=======================  ========================================================================
place-replay_engine      the flow through stage 3.2, with its stage checks
check-replay_engine      utilization, keep-outs, pin edges, macro orientation, scan chains,
                         routing layers, against ``flow/replay_engine/targets.tcl``
equiv-replay_engine      the placed netlist against the RTL, with ``scan_en`` at 0
early-replay_engine      early sign-off of the placed DEF (constraints in both modes)
=======================  ========================================================================

The floorplan check is seen to fail on a copy of the placed database in
which ``rd_req`` is moved to the south edge
(``tests/cases/wrong_pin_edge.tcl``).

8. Clock tree
=============

8.1 Plan
--------

``core_clk`` is one domain of 2,985 scan flops and one clock gate
(``sg13g2_slgcp_1``). The top drives the clock pins of four copies of
the partition from one trunk and must keep its whole insertion delay
under 5.1 ns, so the tree inside the partition is kept short and is the
same in every copy. The targets are listed below.

=============================  ===============  =========================================
Quantity                       Target           Reason
=============================  ===============  =========================================
insertion delay, slow corner   about 1.5 ns     leaves 3.6 ns of the 5.1 ns to the top
skew at the registers          under 0.15 ns    the top balances the copies on one latency
sinks per leaf buffer          8 at most        the Liberty fanout limit binds clocks too
clock pin slew, typical        under 0.15 ns    sign-off limit
=============================  ===============  =========================================

With eight sinks a leaf, 2,985 sinks need at least 374 leaf buffers and
four levels above them. The leaf clusters are also held to 60 um across,
so the tree has about 540 leaves and nine levels across the 966 um die.
The root is ``sg13g2_buf_16``, the levels above the leaves use
``sg13g2_buf_4``, ``_8`` and ``_16``, and the leaves are ``sg13g2_buf_2``,
which drives eight sinks within 60 um and takes 5,600 um^2 less than the
``sg13g2_buf_4`` that the builder picks. The skew bound of 0.15 ns keeps the tree builder from
spending skew on timing, which would make the latency of a copy depend
on its data paths. Sign-off of partition run 23 read a mean insertion delay of 1.452 ns
at the slow corner (0.919 ns at typical, 0.613 ns at fast) and a worst
clock slew of 84 ps at typical.

Global placement pulls the port flops toward the logic that they feed,
and left most of them 50 to 950 um from their pins. Before the tree is
built, each functional port's buffer and flop are therefore moved to the
edge row beside its pin and legalized, so that the port windows hold
only the pin's buffer and the long wires lie on whole cycles inside. The
last flop of each scan chain and its scan output buffer are moved to the
``scan_out`` pin in the same way. The distances that result are listed
below.

==================  ============  ==================  ==================
Port flops          Count         Before the move     After the move
==================  ============  ==================  ==================
input flops         97            up to 958 um        up to 37 um
output flops        48            up to 460 um        up to 90 um
scan output flops   2             up to 64 um         up to 23 um
==================  ============  ==================  ==================

The port flops are clocked from the same balanced tree, so their clock
arrival lies within the skew bound of the mean arrival that the port
budgets count from. ``scan_en`` gets its own buffer tree from design
repair in placement (11 levels, no net over 8 loads).

8.2 Repair after the tree
-------------------------

Once the tree stands, ``::clock_tree_built`` is set and the constraints
are read again, so that the port budgets count from the mean arrival of
the built tree. Setup and hold are then repaired in one pass over both
corners (setup at slow, hold at fast) and the cells are legalized again.
From placement to routing, placement and repair give the slack beyond
their target back for area (``set_opt_config -spend_slack``), which
keeps the final layout within its utilization target (section 2.1).

=================  ==========  =====================================================
Margin             Value       Reason
=================  ==========  =====================================================
setup, at tree     0.05 ns     setup reads worse at global route than after the tree
setup, at route    0.02 ns     the extracted wires come out better than the estimate
hold               0.06 ns     0.03 ns was used up by sign-off's extraction on this kit
=================  ==========  =====================================================

9. Routing
==========

Signals route on Metal2 to Metal4, with Metal1 for pin access, and no
signal or clock net reaches Metal5. The global router holds back 65% of
Metal2 and 15% of Metal3 and Metal4. Metal3 is not held back further,
because without signals on Metal5 it carries most of the flat wiring.

After global routing, design repair buffers the long nets, setup and
hold are repaired on the global routes and antenna diodes
(``sg13g2_antennanp``) are placed with a margin of 30% below the ratio
limit. The detailed router then runs to zero violations and cures the
antenna violations that remain with metal jumpers.

Fill uses ``sg13g2_fill_1`` to ``_8`` alone. Decap cells are not used,
because they break rule M1.b of the kit's deck. The database and DEF are
written before extraction, which drops the router's patches. The
routing figures of partition run 17 are listed below.

==========================  ===========
Figure                      Value
==========================  ===========
wire length                 975 mm
vias                        177,101
router violations           0
antenna violations          0
antenna diodes              1
antenna jumpers             6
cell utilization            59.6%
==========================  ===========

An ECO round on the routed database (``flow/replay_engine/eco.tcl``)
repairs timing on extracted wires, reroutes the touched nets and fills
again. Run 17 meets timing without it, so stage 6 reads
``5_route`` (``RE_ROUTED``).

10. GDS
=======

The GDS is written by KLayout from ``6_final.def`` with the kit's
technology LEF and cell LEF. The LEF views of the cells are then
replaced by the kit's cell layouts, and unused cells are pruned so that
``replay_engine`` is the only top cell. The platform's layer map puts
pin shapes on the drawing layer too (Metal4 at 50/0 and 50/2, Metal5 at
67/0 and 67/2), with their labels at datatype 25, so the top's wires
join them in metal. The DEF is read from its own folder, because a DEF
read from elsewhere loses its vias with only a warning.

Fill is then added to the top cell of the GDS alone by
``flow/lib/fill.py``, and ``6_fill.gds`` is the file that sign-off and
the top read. The free area of each layer, kept 0.42 um from every
other shape of the layer (1.1 um from poly and contacts for Activ) and
3 um inside the outline, is cut by gaps of 0.42 um every 5.42 um and
opened to a width of 1 um. Each piece then takes the width of its free
strip, up to 5 um, where shapes of fixed size left Metal2 and Metal3
short of their minimum in an earlier trial. Pieces are kept in a
scattered order in tiles of 108 um until a layer reaches 50% (Activ
45%), and a piece that the kit's width or space rule would mark is
dropped. The partition fills Activ and Metal1 to Metal4. Metal5 and the
top metals over it belong to the top, which routes and runs its supply
straps there, and the 3 um margin keeps the fill clear of the top's
wires that reach the pins 2 um inside the outline.

Before the fill, ``flow/lib/fill_keepout.tcl`` lists the routed shapes
of every clock net and of every net on an output port, with the net
into the buffer that drives the port, from ``6_final.odb``
(``6_fill_keepout.txt``). The fill keeps 1.0 um from these shapes on
their own layer, in place of the kit's 0.42 um, and 0.5 um beyond their
edges on the metal layers just above and below, so that no fill lies
over or under them and the clock and the output edges lose less to the
fill. The top uses the same stage. A keep-out of 2.0 and 1.0 um left
the partition's Metal2 below the kit's 35%.

11. Views for the top
=====================

The top's make reads the views listed below from
``build/replay_engine/abstract/``.

=====================================  ==============================================
File                                   Content
=====================================  ==============================================
``replay_engine.lef``                  abstract with pins, antenna data and
                                       obstructions
``replay_engine_slow_1p08V_125C.lib``  timing view at the slow corner
``replay_engine_typ_1p20V_25C.lib``    timing view at the typical corner
``replay_engine_fast_1p32V_m40C.lib``  timing view at the fast corner
``replay_engine.gds``                  copy of ``6_fill.gds``
=====================================  ==============================================

Each timing view is written in a session of its own with only that
corner's library loaded. With several corners loaded, the fast view
takes the slow clock-to-output and hides hold misses at the top. The
views are written from a copy of the functional constraints without
their ``set_driving_cell`` lines, because the model would otherwise count
the driving cell into every arc. Timing uses the extracted wires of
``6_final`` with the clock propagated, so the views carry the
partition's insertion delay.

``make abstract-placed-replay_engine`` writes the same LEF and Liberty
files from ``3_2_place`` to ``build/replay_engine/abstract_placed/``,
with an ideal clock and estimated wires, so that the top can start
before the partition is routed. Those views have no insertion delay, and
the top must not balance its tree on them.
