.. =====================================================================
.. replay_engine_route.rst  Clock tree, routing and views of runs 5 to 7
.. =====================================================================

================================================
Clock tree, routing and views of runs 5 to 7
================================================

1. Clock tree
=============

Run 5 started from the placed database of run 4, and run 6 from a new
synthesis of the RTL in which the job receiver writes its tap words by
constant slices. In both the tree was built to the plan of
``doc/flow.rst`` section 8, with leaves of 8 sinks at most, 60 um
clusters and a skew bound of 0.15 ns.

Run 4 had repaired hold with a margin of 0.03 ns and left +0.031 ns
after the tree. That margin was used up at sign-off on this kit, so
runs 5 to 7 repair with 0.06 ns. Run 6 came out of placement 0.069 ns
short of setup with an ideal clock, and the repair after the tree
closed it to +0.221 ns.

2. Port flops
=============

A look at run 6 showed that placement had pulled most port flops toward
their logic. ``rd_word_q[7]`` stood 948 um from its pin, and 42 of the
input flops and 46 of the output flops found lay over 50 um away. Sign-off
still passed, because the windows of 2.08 ns and 2.58 ns hold such a
wire, but the top would then see the wire inside the partition's share
of every port path.

Run 7 moves each functional port's buffer and flop to the edge row beside
its pin before the tree is built. A first try also moved the scan output
flops, and took ``rst_q`` to the pin of ``scan_out[0]``, since that
flop ends chain 0. The scan ports are now left out. The tree of run 7
reported the lines below.

::

    ports: 290 flops and buffers moved beside their pins
    [INFO CTS-0016]     Fanout distribution for the current clock = 2:11, 3:34, 4:57, 5:95, 6:219, 7:108, 8:11..
    [INFO CTS-0901]  Latency 1583.8 - 1621.2 ps, skew 37.4 ps, largest slew at a register 86.2 ps, wire 58546 um

The move costs 69 mm of wire (7%) and 0.06 ns of setup after the tree,
which the repair on the global routes took back.

3. Routing
==========

Global routing ended without overflow in every run. In run 7, design
repair on the global routes buffered 312 long nets and hold repair added
4 buffers. The global router found no antenna violation, and the
detailed router reached zero violations and cured 13 antenna violations
with jumpers.

::

    [INFO GRT-0302] Inserted 13 jumpers for 13 nets.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

No violation was left after routing, so ``6_final`` is taken from
``5_route``. The ECO stage was run once on run 6 to see it work. It
added 163 hold buffers, rerouted the 322 nets that they touched to zero
violations and ended at +0.329 ns and +0.108 ns, so it is kept for a
layout that misses. The whole back end, from the tree to the views,
runs in about two minutes at 4 threads.

4. Results
==========

The figures of runs 4 to 7 are compared below, from the flow's own
extraction and from sign-off.

=============================  ==========  ==========  ==========  ==========
Figure                         Run 4       Run 5       Run 6       Run 7
=============================  ==========  ==========  ==========  ==========
hold slack after the tree      +0.031 ns   +0.064 ns   +0.060 ns   +0.061 ns
routed setup slack (slow)      +0.319 ns   +0.247 ns   +0.329 ns   +0.288 ns
routed hold slack (fast)       +0.075 ns   +0.086 ns   +0.067 ns   +0.082 ns
sign-off setup slack (slow)    --          +0.363 ns   +0.408 ns   +0.312 ns
sign-off hold slack (fast)     --          +0.104 ns   +0.086 ns   +0.108 ns
farthest input flop            --          --          948 um      35 um
router violations              0           0           0           0
antenna violations             not read    0           0           0
wire length                    --          906 mm      917 mm      986 mm
cell area (um^2)               408,832     411,486     409,964     410,281
=============================  ==========  ==========  ==========  ==========

5. Not checked
==============

The Liberty views are timed on the flow's nominal extraction at every
corner, while sign-off scales capacitance by 1.12 at slow and 0.88 at
fast. The abstract LEF has obstructions on Metal5 that equal the supply
pins, which the top's grid must reach with vias inside them. The whole
sign-off runs of runs 5 and 6 were stopped or overtaken, as
``replay_engine_signoff.rst`` tells.
