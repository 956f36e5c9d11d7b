.. =====================================================================
.. checks.rst  Project checks beside the sign-off command
.. =====================================================================

====================================
Pielinen-SRE project checks
====================================

1. Design
=========

The sign-off command judges most of the block. The checks below measure
what it does not: scan shift, unknown outputs after reset, timing across
the partition boundary, the clock tree targets, the partition's
utilization, the channel width, the split of the IR-drop limit between
the levels and the grid currents. Each limit is a target of the
implementation plan, which is cited by section.

Every check prints each item with its figure and its limit, writes
``CHECK.rpt`` and ``CHECK.json`` under ``build/checks/LEVEL/`` and exits
non-zero on any miss. A missing or empty input, a crash of a tool and a
line that cannot be read are failures, never passes.

2. Running
==========

The checks of a level run after the sign-off run of that level, since
some of them read its reports. The partition must be signed off before
the top. The targets are listed below.

===================================  ===============  =====================================================
Target                               Level            Checks
===================================  ===============  =====================================================
``checks-replay_engine``             partition        scan shift, utilization, grid currents, fill margin,
                                                      gate enables
``checks-pielinen_sre``              top              scan shift, four-state reset, flat timing, clock
                                                      trees and lane skew, channels, IR split, grid
                                                      currents, fill margin, gate enables
``checks-fillrules-pielinen_sre``    top              the kit's fill rules on the top's filled GDS
``checks-bad-cases``                 both             every check on a bad input, which must fail
===================================  ===============  =====================================================

Each check also has a target of its own, ``checks-NAME-LEVEL``. By
default the final layout (``6_final``) and the sign-off outputs under
``build/signoff/LEVEL/`` are read. ``CHECK_STAGE=latest`` takes the
last stage that each level has reached instead, so that a layout in
progress can be followed. Every report then names the stage it read.

3. Checks
=========

3.1 Scan shift
--------------

The chains are traced in the final netlist of the level from each
``scan_in`` port, through buffers, inverter pairs, lockup latches and the
engines' own chains, to a ``scan_out`` port. A plain link output flop is
reached through the A1 input of its scan mux (``FLOP__scan_mux``), and
counts as a scan flop wherever such a mux stands. The netlist is then
simulated with cell models generated from the kit's Liberty, with
``scan_en`` high and, at the top, ``scan_mode`` high. Each chain gets its
own pseudo-random stream for twice the longest chain. Every bit must
leave its chain after exactly as many cycles as the chain has flops, and
every flop must hold its bit once all chains are full. The items are
listed below.

=====================  ===============================================================
Item                   Limit
=====================  ===============================================================
``trace/chainN``       ends on ``scan_out[N]`` with as many flops as the stitch
                       printed in the layout log (``scan: chains of ...``)
``order/chainN``       top chain 2E+C runs through chain C of ``u_engineE``, and the
                       top's own chains 8 to 11 through no engine (plan, section 9)
``trace/loose_flops``  no functional scan flop is left out of a chain
``trace/spare_flops``  as many spare flops as the floorplan datasheet gives (section
                       13.2), 30 in the partition and 149 at the top with its
                       engines, none of them in a chain
``shift/chainN``       no wrong or unknown bit at ``scan_out[N]`` and in any flop
=====================  ===============================================================

Spare flops are told apart by their names (``spare_ROW_COLUMN_KIND``)
and are left out of the loose flops. The counts are set in
``mk/checks.mk`` (``CHECK_RE_SPARE_FLOPS``, ``CHECK_TOP_SPARE_FLOPS``).

The zero-delay simulation cannot see hold or setup in shift, which the
sign-off shift mode times, and it does not prove the order that test
patterns will assume beyond the trace itself.

3.2 Four-state reset
--------------------

The top's RTL is simulated in four states from an unknown start, so
every flop is X until reset reaches it. ``rst_n`` is held low for the
16 cycles of the reset stretch (interface datasheet, section 7.1) with
the lane clocks running and every other input idle. From the release
on, ``cmd_ready``, ``res_valid`` and ``scan_out`` must be 0 or 1 in every
cycle, and ``res_data`` in every cycle in which ``res_valid`` is high.
The outputs are watched for 300 idle cycles, then over eight commands
(``STATUS``, ``CFG_WRITE``, ``SEED_WRITE``, ``ARM``, ``START``, ``ABORT``,
``LANE_RESET`` and an unknown opcode) and 300 more idle cycles. At least
five status words must arrive, so that a silent block cannot pass.

The engines' ``job_credit``, ``out_valid`` and ``rd_req`` are seen only
through the top's ports. Internal signals may stay unknown while no
output shows them.

3.3 Flat timing
---------------

The top's netlist is read with the partition's netlist in each of the
four engines, and each level's parasitics are read under its own path.
The functional constraints of the top are applied, which hold
``scan_en`` low in the flow and in sign-off alike. Setup is timed at the slow corner and hold at
the fast corner, one session per corner. The items are listed below.

=======================  =====================================================
Item                     Limit
=======================  =====================================================
``boundary/setup/slow``  worst slack at least 0 on paths through any
                         partition pin but ``core_clk``, TNS reported
``boundary/hold/fast``   as above, for hold
``all/setup/slow``       worst slack of the whole flat design at least 0
``all/hold/fast``        as above, for hold
=======================  =====================================================

The final view reads ``layout/final.v`` and ``parasitics/CORNER.spef`` of
both sign-off runs. Before that, the flow's netlists of the stage reached
are read. A routed level is then extracted by the router and a placed
one gets the placement estimate. Clocks are ideal until both levels have
a tree, and the report says so.

Only the functional mode is timed flat by this check. Shift and capture
are timed by sign-off at each level, with the partition as its Liberty
view at the top, and crosstalk is not counted.

3.4 Scan port timing
--------------------

The scan ports stand east of the lane groups, up to 3 mm from the
partitions' scan pins, so their routes are timed flat in the shift mode
as well. The same flat view is read with the shift constraints, and for
every ``scan_in`` and ``scan_out`` port the worst path from or to it is
reported. Its items are listed below.

===============================  =====================================================
Item                             Limit
===============================  =====================================================
``PORT/setup/slow``              worst setup slack from or to the port at least 0
``PORT/hold/fast``               worst hold slack from or to the port at least 0
===============================  =====================================================

A port with no timed path fails. The paths are written to
``build/checks/pielinen_sre/flat/scan_port_CHECK_CORNER.rpt``.

3.5 Clock trees and lane skew
-----------------------------

The same flat view is measured at the slow and the fast corner with the
nominal delays, without the OCV derates of the constraints. The limits
come from the plan, sections 7.2 and 7.3, and are listed below.

=============================  ============  ==================================================
Item                           Limit         Measured at
=============================  ============  ==================================================
``core_clk/insertion/ENGINE``  5.1 ns        clock pins of the flops of each engine
``core_clk/skew``              0.8 ns        the same flops of all four engines together
``rx_clkN/insertion``          2.7 ns        clock pins of every flop of lane N's domain
``rx_clkN/skew``               0.5 ns        the same flops
``laneN/spread``               0.6 ns        data at the first flop of every pin of lane N,
                                             less the lane clock at that flop
=============================  ============  ==================================================

Insertion is the latest rising clock arrival from the port, and skew the
spread of those arrivals. The first flop of a lane pin is the first
register that the pin reaches. Antenna diodes and other loads that are
not registers are passed over, and a pin that reaches no register fails
the check. The lane spread takes the latest data arrival
and the earliest one, rise or fall, each against the clock at its own
flop. The lane skew report, pin by pin, is written to
``build/checks/pielinen_sre/flat/lane_skew_CORNER.rpt``.

The check fails until both levels have a clock tree (stage ``4_cts`` or
later). Pin and package skew outside the block are not seen.

3.6 Utilization
---------------

The target of the partition is 58% (plan, section 10). The cell area of
the final layout, without fill, decap and tap cells, is divided by the
core area, and must lie within 3 points of 58%. The placed partition is
held to 2 points by the floorplan check, and the clock tree and the
repairs after placement add cells. They added 1.6 points to the first
routed partition (58.9% placed, 60.5% final). A wider drift means that
the outline no longer fits its netlist and must be derived again. The
figure is an average over the core and says nothing of local crowding.

3.7 Channels
------------

Each channel between adjacent partitions at the top must be wider than
0 and at most 30 um (floorplan datasheet, section 4). It is measured
between the outlines of the four instances of ``replay_engine`` in the
final database.

3.8 IR-drop split
-----------------

The static IR-drop limit of 3% of each rail is shared out as 1.5% in the
partition and 1.5% in the top, because the drops of the two levels add
(plan, section 8). The drop of each supply net is read from the ir items
of both sign-off reports (``build/signoff/LEVEL/report.json``). Each must
stay within 1.5%, and the sum of the two levels on each net within 3%.
A report of an early or partial run, which has no drop, fails.

The sum is an upper bound, since the worst points of the two levels
need not lie on one path.

3.9 Grid currents
-----------------

The currents of every segment of the supply grid are read from the
sign-off run of each level (``ir/NET.current.csv``, in amperes). Each
segment is matched to its wire or via in the final database. A wire's
current is divided by its width across the segment and a via's by its
number of cuts, and both are compared with the ``DCCURRENTDENSITY``
limits of the technology LEF, which are listed below.

=====================  ======================
Layers                 Limit
=====================  ======================
Metal1                 1 mA/um
Metal2 to Metal5       2 mA/um
Via1 to Via4           0.4 mA per cut
TopVia1, TopVia2       1.4 and 10 mA per cut
TopMetal1, TopMetal2   15 and 16 mA/um
=====================  ======================

The banks' own Metal4 supply pins and the partitions' Metal5 supply pins
carry segments of the top's grid too. Such a segment is matched to the
pin's shape in the instance and held to the pin's width, but only where
no grid wire holds it. Each cell's supply pin is joined to its rail by a
short segment inside the cell that no grid shape holds. Such segments
are taken at the narrowest grid wire of their layer. A segment that
matches no shape fails the check. The currents are those of the sign-off
workload at the typical corner, and the limits are for average current
only.

3.10 Fill margin
----------------

Sign-off extracts its parasitics from the DEF, which holds no fill.
``scripts/fill_timing.tcl`` extracts a level's final database at each
corner's wire capacitance, times it in func, then adds the fill of the
level's top cell from ``6_fill.gds`` as grounded wires and extracts and
times it again, one session for slow setup and one for fast hold. It
stops unless some nets gain capacitance and none loses any.
``scripts/fill_margin.py`` then takes each endpoint's loss (slack
without fill less slack with fill, in the layout's extraction) from the
slack that sign-off gave the same endpoint, and lists the ten worst.
Its items are listed below.

=====================  ===============================================================
Item                   Passes when
=====================  ===============================================================
``CORNER/CHECK/``      every endpoint that sign-off times is in the fill table
``matched``
``CORNER/CHECK/``      no endpoint that the fill table times is missing from sign-off
``flow_only``
``CORNER/CHECK/``      sign-off slack less the loss is at least 0 ns at every endpoint
``estimate``
=====================  ===============================================================

Grounded fill bounds the added capacitance from above, since real fill
floats. Activ fill and the test modes are not timed with fill, and at
the top the partitions are abstracts, so their own fill is not seen
there.

3.11 Fill rules
---------------

The top's sign-off runs the kit's density rules, and its extra rules
stay off there as configured (over 10,000 cells). ``make
checks-fillrules-pielinen_sre`` runs ``scripts/fill_rules.sh`` on the
top's ``6_fill.gds``: the main deck with its fill rules, and the fill
rules alone taken from the extra deck, which must yield 30 of them. Any
marker fails the check, as does a deck that stops or writes no report.
``make signoff`` runs it after the top's layout and fill.

3.12 Gate enables
-----------------

Release 2.0 puts register groups that hold their value behind clock
gates (implementation plan, section 8.4), and the 150 MHz grade adds
gates on its bank read path and its status queue. The gates stand in
the RTL, so sign-off's equivalence compares each enable with itself.
``make checks-gating-replay_engine`` and ``checks-gating-pielinen_sre``
prove each level's placed netlist (``3_2_place.v``, scan enable held at
0, from reset) equal to an ungated reference, in which every such group
loads through its own condition on the free clock.

The reference is built under ``build/checks/gating/reference/`` from the
RTL of commit ``6a4110a``, which predates the release 2.0 gates. Each
later change of the function is applied to it in one of two forms. A
change that leaves gated code alone is applied as the diff of its own
commit (``GATING_MERGES``). A change that touches gated code is applied
as a patch per module under ``tests/cases/gating/`` (``GATING_PATCHES``),
which carries the same function with each gate replaced by the load
condition of the registers behind it. The patches must apply without
fuzz. The reference then differs from the current RTL only in how the
gated groups are clocked. Its sources are listed below.

======================  ==========================  ==========================================
Module                  Applied to ``6a4110a``      Groups loaded on the free clock
======================  ==========================  ==========================================
``cmd_decoder``         ``f2d6b4b``,                status queue entries, loaded from
                        ``cmd_decoder.patch``       ``pending_word`` while ``pending`` is set
``replay_scheduler``    ``a27baf8``                 job words
``bank_crossbar``       ``6fc4512``,                return stage and returned word, on
                        ``bank_crossbar.patch``     ``request_s6`` and ``request_s7``
``sample_bank``         ``6fc4512``, ``e64e55f``,   DOUT register, on ``dout_load``
                        ``sample_bank.patch``
``engine_word_reader``  ``6fc4512``                 word FIFO
``result_mux``          ``785a8ab``                 none (its buffer gates are in ``6a4110a``)
======================  ==========================  ==========================================

The partition's other gated groups (job buffer and fields, active job
fields, result FIFO and front-end word pair) are loaded on the free
clock as in ``6a4110a`` itself. The gates that ``6a4110a`` already has
(configuration registers, seed table and shadow copies, lane packer,
result buffers and the partition's datapath gate) stay in the
reference, so their enables are compared with themselves, as in
sign-off. The cmd_decoder patch carries the change of commit
``0229772``, whose diff does not apply to the ungated queue.

The same reference serves both levels. The partition and the banks are
black boxes at the top, and with several clocks glitches and crossings
are left to sign-off. Only a proof passes. An undecided proof or a
patch that does not apply is a failure. The bad cases of the two levels
run alone with ``make checks-bad-gate_enable`` and
``checks-bad-dout_gate``.

4. Bad inputs
=============

Every check is seen to fail on a bad input by ``make checks-bad-cases``.
The cases are generated from the layout at hand by the scripts in
``tests/cases/``, and are listed below with the item that must fail.

==========================  =================================  ===================================================
Case                        Generator                          Fault and failing item
==========================  =================================  ===================================================
``scan_broken``             ``scan_faults.py broken``          one scan data pin tied low, ``shift/chainN``
``scan_swapped``            ``scan_faults.py swapped``         ``scan_out[9]`` and ``[10]`` exchanged,
                                                               ``trace/chain9`` and ``trace/chain10``
``scan_reordered``          ``scan_faults.py reordered``       chain inputs of ``u_engine1`` exchanged,
                                                               ``order/chain2`` and ``order/chain3``
``scan_loose``              ``scan_faults.py loose``           a partition chain passes one functional flop by,
                                                               ``trace/loose_flops``
``spare_lost``              ``scan_faults.py spare_lost``      one spare flop taken out of the partition's
                                                               netlist, ``trace/spare_flops``
``scan_mux_broken``         ``scan_faults.py mux_broken``      the scan input of the first scan mux at the top
                                                               tied low, ``trace/chainN`` of a top chain
``reset_lost``              ``lost_reset.py``                  no reset of the result stage count,
                                                               ``unknown_cycles``
``flat_slow_input``         ``slow_pin.py``                    12 delay cells behind ``job_valid`` of the
                                                               partition, ``boundary/setup/slow``
``lane_slow_pin``           ``slow_pin.py``                    2 delay cells behind ``lane0_data[5]``,
                                                               ``lane0/spread``
``lane_diode_only``         ``diode_pin.py``                   ``lane2_data[9]`` loaded by a diode alone,
                                                               ``lane2/lane2_data[9]``
``scan_pin_moved``          ``wrong_pin_edge.tcl``             ``scan_in[0]`` moved between lane 3 and the links
                                                               of the placed top, ``pin_order``
``scan_port_late``          shift constraints, edited          output budget of 39 ns in shift, ``scan_out[N]/setup``
``clock_no_tree``           none                               the placed stage, ``tree/slow`` and ``tree/fast``
``utilization_thin``        ``thin_partition.tcl``             a third of the cells removed, ``utilization``
``channel_moved``           ``moved_partition.tcl``            ``u_engine1`` 12 um east, its channel to
                                                               ``u_engine0``
``grid_overload``           ``grid_overload.py``               three times the limit on a Metal4 strap,
                                                               ``VDD/Metal4``
``macro_pin_overload``      ``grid_overload.py --kind pin``    three times the limit on a bank's Metal4 pin,
                                                               ``VDD/Metal4``
``macro_pin_unmatched``     ``grid_overload.py --kind pin``    two Metal4 segments past the end of a bank pin,
                                                               ``VDD/matched``
``ir_over``                 ``ir_reports.py``                  drops of 1.2% and 2.0%, ``sum/VDD``
``fill_broken``             ``bad_fill.py``                    a small layout whose fill breaks nine fill rules,
                                                               the M2Fil markers
``fill_margin_negative``    ``fill_margin/`` (written by       a loss of 0.120 ns on a sign-off slack of
                            hand)                              0.080 ns, ``slow/setup/estimate``
``gate_enable``             ``gate_enable.patch``              the word pair gate misses the shifts after the
                                                               last word, partition synthesized again,
                                                               ``gating/replay_engine``
``dout_gate``               ``gating/dout_gate.patch``         a bank's DOUT gate opens in the access cycle,
                                                               top synthesized again, ``gating/pielinen_sre``
``fill_margin_unmatched``   ``fill_margin/`` (written by       a sign-off endpoint missing from the fill table,
                            hand)                              ``fast/hold/matched``
==========================  =================================  ===================================================

The lane case is timed with propagated clocks even before the top has a
tree, so that the spread can be seen on a placed layout.
