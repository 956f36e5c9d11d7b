.. =====================================================================
.. pielinen_sre_eco2.rst  ECO 2 stage runs on the release 2.0 top
.. =====================================================================

===========================================
ECO 2 on the release 2.0 top (runs E2a, E2b)
===========================================

1. Change and patch
===================

ECO 2 refuses an ``ABORT`` decoded in the abort state with
``CMD_REFUSED`` reason 7 (interface datasheet, section 3.3). It is made
on layout T23, the release 2.0 top, in the metal layers alone, by the
patch script ``eco/metal.eco`` (ECO 2 plan, section 2). The script finds
the spare groups nearest the status queue logic by the spare name
pattern: ``spare_0_6`` (west) and ``spare_0_7`` (east). The cells that
it uses are listed below by group and kind.

=============  =====  =====  =====  ====  ====  ====  ====  =====
Group          inv0   inv1   nand   nor   mux   aoi   buf   Cells
=============  =====  =====  =====  ====  ====  ====  ====  =====
``spare_0_6``  yes    yes    yes    yes   yes   yes   yes   7
``spare_0_7``  yes    yes    yes    yes   yes   yes   no    6
=============  =====  =====  =====  ====  ====  ====  ====  =====

Their 19 inputs were cut from the groups' tie nets and joined to
functional nets. The functional nets joined are ``_01606_`` (accepted
command not an ``ABORT``), ``_01607_`` (abort state), ``_01555_`` (no
answer), ``_03506_`` (word bit 17 before its inverter), ``_03414_``
(capture end grant, low active), ``_01389_`` (abort done request, low
active), ``_01558_`` and ``net11605`` (word bit 25's inputs) and
``_03503_`` (ARM or START), and ``spare_0_7_tiehi_net`` for a constant
1. Six loads moved to spare outputs (``_18859_`` A, ``_18873_`` A1,
``_18883_`` A2, ``_16921_`` A, ``_17364_`` B, ``_18871_`` B), and three
nets took a spare output in place of their driver (``_03507_`` from
``_18869_``, ``_03421_`` from ``_18783_``, ``_03522_`` from
``_18884_``). Ten nets are new.

2. Runs
=======

Both runs start from T23's DEF, which make rebuilds from release 2.0's
scripts and which equals the release run's (``runs/release_2_0.sha256``).
Each was judged by a sign-off run on the ECO level without the function
groups, whose bench patch was not yet written.

E2a routed the new nets and the branches to the tapped nets in one
pass. A branch lands on a pin at its tap point, where the tapped net's
Metal2 and Metal3 are cut away within 0.6 um in the router's copy. Its
taps lay on via landings where these were nearest. Sign-off's routing
check failed four items:

.. code-block:: text

   FAIL  routing      5 of 8 items passed
     fail rules/Cut_Short/Via2: 2: _03507_ at 2201.280 50.820 um, net11605 at 2486.880 62.160 um
     fail rules/Metal_Spacing/Metal2: 1: _03414_ and eco2_answer_word at 2199.360 77.512 um
     fail rules/Min_Area/Metal3: 1: _01389_ at 2489.020 62.160 um

The cut shorts came from new vias landed on old ones inside a tap
window, whose cuts the router could not see. The spacing fault came
from a new net routed through another net's tap window in the same
pass. The minimum area came from trimming the dead Metal3 at the
landing of a held via to Metal4, once ``_17364_`` B had left
``_01389_``.

E2b routes in six passes: the new nets first, then the branches in
batches whose tap points lie at least 30 um apart, and each pass holds
the routes of the earlier ones. Taps lie on plain Metal2 or Metal3
wire at least 0.9 um from the tapped net's vias, or on the nearest
Metal3 via landing where no such wire is within 30 um more, and the
cuts in a tap window stay held. Metal3 within a micron of a held via
stays, and a dead Via2 there gives way to a Metal3 patch of its size.
The router left no violation on a routed net. Sign-off on the ECO level
(run E2b, without the function groups) gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  frozen       15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.27602 hold_slack_ns=0.094548

3. Frozen figures
=================

Sign-off's frozen check of E2b against T23's DEF gave the figures
below, against the goals of the ECO level.

=================  ======  ====  ===============================================
Figure             E2b     Goal  Note
=================  ======  ====  ===============================================
cells_added        0       0
cells_removed      0       0
cells_moved        0       0
cells_resized      0       0
nets_rerouted      29      29    19 existing nets that the script touches (5 of
                                 them tie nets) and 10 new ones
=================  ======  ====  ===============================================

Five touched nets carry shapes from Via3 up in T23 (``_01389_`` 31,
``_01606_`` 7, ``_03414_`` 3, ``_03507_`` 3, ``net11605`` 103). None was
torn up: the splice checks that their shapes from Via3 up are unchanged
(``reports/eco2_nets.txt``), and each gained its branch on Metal2 and
Metal3. The new wiring is 851 um of Metal2 and 1,213 um of Metal3, with
42 Via1 and 105 Via2.

4. Changed masks
================

The filled GDS of E2b against T23's, layer by layer
(``reports/eco2_masks.txt``), differs on the layers below and on no
other.

==================  ========  =======
Layer               GDS       Shapes
==================  ========  =======
Metal1.drawing      8/0       23
Via1.drawing        19/0      23
Metal2.drawing      10/0      332
Metal2.filler       10/22     187
Via2.drawing        29/0      116
Metal3.drawing      30/0      206
Metal3.filler       30/22     117
==================  ========  =======

The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. The
base layers, Via3 and every layer above are release 2.0's, fill
included. A changed via counts on Metal1 or Metal3 by its enclosure.

5. Changed paths
================

The worst slack through each point that the patch touches is listed
below, from sign-off's parasitics of the release 2.0 run (T23) and of
run E2b (``make eco2-paths``).

======================  ===========  ==========  ==========  ==========
Point                   Setup, T23   Setup, E2b  Hold, T23   Hold, E2b
======================  ===========  ==========  ==========  ==========
``_16921_`` A           +1.415 ns    +1.168 ns   +0.760 ns   +0.860 ns
queue gate enables      +1.915 ns    +1.667 ns   +0.508 ns   +0.508 ns
``cmd_ready`` D         +1.111 ns    +1.111 ns   +0.426 ns   +0.426 ns
``ready_copy`` D        +1.266 ns    +1.266 ns   +0.364 ns   +0.364 ns
queue count D           +1.786 ns    +1.786 ns   +0.327 ns   +0.327 ns
write pointer D         +2.255 ns    +2.008 ns   +0.294 ns   +0.294 ns
queue word D, all       +0.656 ns    +0.656 ns   +0.327 ns   +0.327 ns
queue word bit 17       +2.564 ns    +1.447 ns   +0.400 ns   +0.665 ns
queue word bit 18       +2.092 ns    +1.887 ns   +0.534 ns   +0.535 ns
queue word bit 24       +2.412 ns    +2.203 ns   +0.578 ns   +0.578 ns
queue word bit 25       +3.002 ns    +2.429 ns   +0.545 ns   +0.632 ns
``_18859_`` A           +3.449 ns    +2.905 ns   +0.597 ns   +0.710 ns
scheduler state D       +2.160 ns    +2.159 ns   +0.251 ns   +0.251 ns
``capture_end_request``  +2.295 ns    +2.296 ns   +0.467 ns   +0.467 ns
``abort_waiting`` D     +3.380 ns    +3.337 ns   +0.390 ns   +0.392 ns
======================  ===========  ==========  ==========  ==========

The push lost 0.25 ns at ``_16921_`` A and at the gate enables, whose
budget of 7.0 to 7.4 ns at the gate pin still leaves +1.667 ns. The
``READ`` answer's path kept its stages, and ``cmd_ready`` its slack.
The block's worst setup and hold slack (+0.276 and +0.095 ns) are
T23's.

6. Not checked here
===================

Runs E2a and E2b left out the function groups (bench, coverage,
mutants, gate-level simulation) and power, IR drop and the electrical
checks; the whole sign-off of the ECO level is that of the release
run. The router's own check of the final layout (``check_wiring``)
lists dead ends of the tapped nets on Metal3, one on held Metal4 at
``_01389_``'s old landing, and joins by overlap at the taps; sign-off's
routing, DRC and LVS checks passed with them.
