.. =====================================================================
.. eco2.rst  ECO 2: ABORT refused in the abort state, metal only
.. =====================================================================

=============================
Pielinen-SRE ECO 2 plan
=============================

1. Change
=========

ECO 2 makes release 2.1. An ``ABORT`` decoded in the abort state is
refused with a ``CMD_REFUSED`` word (opcode 0x5, reason 7), where the
base design gives no answer. The interface datasheet, section 3.3,
specifies the answer and its order against the event words.

The change is made as it would be once the base masks of the top are
ordered. The release 2.0 top (layout T23) is rebuilt by make from its
own scripts, and a metal-only stage patches it from the spare cells of
the south band. No cell is added, removed, moved or resized. The
partition is not touched: its database, GDS and views are release
2.0's.

The RTL change is ``eco/01_rtl.patch`` on the command decoder. The
refusal is the status queue's first event: it takes the event slot in
the decode cycle of its ``ABORT``, ahead of ``CAPTURE_END``,
``PASS_DONE`` and ``ABORT_DONE``, whose grants it holds off, and the
queue word takes the answer side for it. The reservation rule keeps
that slot free, because the ``ABORT`` was accepted while ``cmd_ready``
was high, so the refusal never waits. The answer push of the other
commands is not touched.

2. Logic patch
==============

2.1 Why the event side
----------------------

In T23's netlist the answer push (``answer_push``) is a single node
(``_01556_``), and every command's decode reaches it through
``_01553_``. An OR gate there would add a stage to the ``READ``
answer's push into the queue's gate enables, count, write pointer and
``cmd_ready`` copy, which the power plan (implementation plan,
section 8) does not allow, and dropping the gate is no fallback in
metal. The event side is reached at the input of ``_16921_`` that takes
``abort_done_request`` (``_01389_``), which the ``READ`` answer's path
does not use, so the refusal (R) joins the push there without a stage
on that path. The grants of ``CAPTURE_END`` (``_03421_``) and ``ABORT_DONE``
(``_17364_``) are held off by R, and the word logic sees R as an
answer (``_18859_``, ``_18873_``, ``_18883_``). Three word bits need R
directly: bit 17 and bit 18 (reason 7 in place of the default reason 1
of an unlisted answer) and bit 25 (code bit 1). ``PASS_DONE`` needs no
hold: its request needs the pass state, which excludes the abort state
in the state register's code.

2.2 Cells and connections
-------------------------

The patch script is ``eco/metal.eco``. It names the two spare groups
by the cells nearest to them, so the script finds ``spare_0_6`` (west,
at the decoder's answer logic, x about 2,175 um) and ``spare_0_7``
(east, at the event side, x about 2,505 um). The cells used are listed
below. R is the refusal (``ABORT`` accepted, ``_01606_`` low, in the
abort state, ``_01607_`` high).

=====  ======  ===================  ===========================================  ==============================
Group  Kind    Function             Inputs                                       Output and loads
=====  ======  ===================  ===========================================  ==============================
west   mux     R                    S ``_01606_``, A0 ``_01607_``, A1 low         ``eco2_refuse``
west   inv0    not R                ``eco2_refuse``                              ``eco2_refuse_n``
west   nand    answer or R          ``_01555_`` (not answer), ``eco2_refuse_n``  ``eco2_answer_word``:
                                                                                 ``_18859_`` A
west   inv1    not (answer or R)    ``eco2_answer_word``                         ``eco2_answer_word_n``:
                                                                                 ``_18873_`` A1, ``_18883_`` A2
west   aoi     bit 17 or R          ``_03506_``, ``eco2_refuse_n``, B1 low        ``_03507_`` in place of
                                                                                 ``_18869_``
west   nor     capture end grant    ``_03414_``, ``eco2_refuse``                  ``_03421_`` in place of
               and not R                                                         ``_18783_``
west   buf     R to the east        ``eco2_refuse``                              ``eco2_refuse_east``
east   inv0    abort done request   ``_01389_``                                  ``eco2_abort_done_request``
east   nor     request and not R    ``eco2_abort_done_request``,                 ``eco2_event_request_n``:
                                    ``eco2_refuse_east``                         ``_16921_`` A
east   inv1    not R                ``eco2_refuse_east``                         ``eco2_refuse_east_n``
east   nand    grant held off by R  ``eco2_abort_done_request``,                 ``eco2_abort_done_grant_n``:
                                    ``eco2_refuse_east_n``                       ``_17364_`` B
east   aoi     bit 25 and not R     ``_01558_``, ``net11605``,                   ``_03522_`` in place of
                                    ``eco2_refuse_east``                         ``_18884_``
east   mux     busy class or R      S ``eco2_refuse_east``, A0 ``_03503_``,      ``eco2_busy_class``:
                                    A1 high                                      ``_18871_`` B
=====  ======  ===================  ===========================================  ==============================

Thirteen spare cells are used, seven of ``spare_0_6`` and six of
``spare_0_7``. Their inputs leave the groups' tie nets. Six loads move
to spare outputs, and three nets take a spare output in place of their
driver, whose output is cut. The script touches 19 existing nets (14
logic nets and 5 tie nets) and makes 10 new ones.

2.3 Proof
---------

The patched T23 netlist was compared with the netlist resynthesized
from the patched RTL by simulation of both on the same random values
at every register and input, with the refusal's conditions made likely
(8,192 and 16,384 patterns, three seeds): every register input, gate
enable and output agreed but the four ``scan_out`` bits that layout
stitches. The abort done request needs all inputs of ``_16751_`` high,
so those patterns held off its grant too rarely to show it; the proofs
cover it. Equivalence proved the patched netlist equal to the patched
RTL, and sign-off's ``equiv`` (against the resynthesized netlist) and
``rtl`` checks passed on the netlist that the metal stage writes (runs
E2a and E2b, record "ECO 2 on the release 2.0 top").

3. Timing
=========

3.1 Budget
----------

The refusal enters the push through ``_16921_`` A, whose other input
carries the ``READ`` answer's path. That input keeps its stages. The
enable of each queue entry gate has the power plan's budget of 7.0 to
7.4 ns at the gate pin, which sign-off times as a clock-gating check.
The other changed paths end at the queue word's D pins, the
scheduler's state and ``capture_end_request``, and ``abort_waiting``,
with a full cycle.

3.2 Estimate before the stage
-----------------------------

The slack below is T23's from sign-off's parasitics of the release 2.0
run (func mode), at the worst path through each point.

==========================  ============  ==========  ===========================
Point                       Setup, slow   Hold, fast  Use
==========================  ============  ==========  ===========================
``_16921_`` A               +1.415 ns     +0.760 ns   push, east nor
queue entry gate enables    +1.915 ns     +0.508 ns   push into the gates
``cmd_ready`` D             +1.111 ns     +0.426 ns   push into the count
``ready_copy`` D            +1.266 ns     +0.364 ns   push into the count
``_18859_`` A               +3.449 ns     +0.597 ns   west nand
``_18873_`` A1              +3.746 ns     +0.814 ns   west inv1
``_18883_`` A2              +3.798 ns     +0.820 ns   west inv1
``_18869_`` Y (bit 17)      +2.566 ns     +0.400 ns   west aoi
``_18783_`` Y (grant)       +2.405 ns     +0.608 ns   west nor
``_17364_`` B               +3.871 ns     +0.589 ns   east nand
``_18884_`` Y (bit 25)      +3.033 ns     +0.546 ns   east aoi
``_18871_`` B (bit 18)      +4.849 ns     +0.599 ns   east mux
==========================  ============  ==========  ===========================

The abort done request (``_01389_``) is the latest input of
``_16921_`` at 6.09 ns at the slow corner, so the east inverter and nor
add to the push's worst path. R rises when ``_01606_`` falls, at
5.30 ns, and reaches ``_16921_`` A at about 6.1 ns through the mux,
the buffer, about 350 um of wire and the nor. The push was therefore
expected to lose about 0.2 to 0.4 ns of its +1.415 ns at
``_16921_`` A and at the gate enables. Every word path gains one or two
unsized cells and at most about 700 um of wire against 2.1 ns or more
of slack. Hold only gains delay.

3.3 After the stage
-------------------

The slack after the stage is listed in the record "ECO 2 on the release
2.0 top", section 5, beside T23's, from sign-off's parasitics of both
(``make eco2-paths``). The push lost 0.25 ns at ``_16921_`` A and at
the gate enables (+1.667 ns left), inside the estimate, and
``cmd_ready`` keeps its slack, since its worst path is elsewhere. Bit 17
lost 1.12 ns (+1.447 ns left): its aoi drives the old driver's trunk,
about 380 um of Metal3, from the west group.

3.4 Distance
------------

The request puts the spare cells within about 170 um of their logic.
Every branch and new net is within that but two, both of bit 18: the
west group was full, so its mux is the east group's, and
``eco2_busy_class`` (352 um) and the branch of ``_03503_`` (352 um)
cross the south band between the groups. The refusal's east copy
(``eco2_refuse_east``, 354 um, driven by the west buffer) crosses it
once by design. Bit 18 keeps +1.887 ns, and the added load on
``_03503_`` costs its other path (into ``_18866_``) about 0.5 ns of its
+4.98 ns. The new wires total 2,020 um, on Metal2 (862 um) and Metal3
(1,158 um).

4. Metal-only stage
===================

``make eco2`` runs the stage from T23's routed DEF.

1. The patched sources are made under ``build/eco2/src``, and the top
   is resynthesized from them. That netlist is the one that
   equivalence compares with.
2. ``scripts/eco_def.py prepare`` applies the patch script to T23's
   DEF. Each cut pin loses its Via1 stub, and wire on Metal1 to
   Metal3 left leading only to cut pins goes too, so that the pin is
   free. A replaced driver's trunk stays, because the new driver joins
   the net there. Each new pin on an existing net gets a branch net to
   the nearest point of that net's Metal2 or Metal3.
3. ``flow/eco2/route.tcl`` routes the new nets and then the branches
   on Metal2 and Metal3, in passes. Every other net becomes a special
   net with its wires held as they are, so the router can neither move
   nor rip any of them. Around each tap point the tapped net's Metal2
   and Metal3 are cut away in that pass alone and a pin stands there.
4. ``scripts/eco_def.py splice`` writes the patched DEF: every net
   that the script does not name is T23's, byte for byte, and each
   named net keeps its T23 wiring less the cut stubs and gains the
   routed branches. Ends left dangling on Metal1 to Metal3 are trimmed.
5. The final step reads the patched DEF, checks its wiring and
   antennas, and writes the database, netlist and views.
6. The GDS is merged from the DEF. Fill is made again on Metal1 to
   Metal3 alone, with the fill keep-out, and every other layer's fill
   is T23's.
7. A per-layer comparison of release 2.0's and 2.1's GDS lists the
   masks that changed.

5. Sign-off
===========

``signoff/pielinen_sre_eco2.toml`` includes the top's limits under the
ECO level's name. Its ``[frozen]`` table starts from T23's DEF and
keeps ports, pins, pin order, outline, clock tree, placement and base
layers, and holds the layers Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. Its own targets are goals: no cell
added, removed, moved or resized, at most 29 nets rerouted (the 19
existing and 10 new nets that the script names), and a power of at most
121.5 mW as in release 2.0. Every own check of the top runs on the ECO
level, and the gate enable proof reads the netlist that the metal
stage writes, against the ungated RTL with the patch applied.
