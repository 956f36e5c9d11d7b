.. =====================================================================
.. design_review.rst  Review findings and their coverage
.. =====================================================================

========================
Design review findings
========================

1. First review of the plan
===========================

The plan was reviewed against the requirements before design work
started. Each finding below gives the failing case that was worked
through the plan, its severity, the change or the reason for none, and
the testbench run or flow run that exercises it. Testbench runs are named
as in the testbench datasheet (``test=NAME``).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A one-cycle ``rst_n`` pulse can fall between two edges of a lane
       clock. The core side resets its pointers and releases at once,
       then reads stale FIFO entries again. A stopped lane clock leaves
       the lane side unreset.
     - serious
     - Four-phase lane reset handshake, each side forwarding only its own
       reset source (interface datasheet, section 7.2).
     - ``test=core_reset`` (one-cycle pulse), ``test=rx_stop`` (stopped
       lane clock), ``test=lane_reset``
   * - R2
     - A lane clock stops after 300 of 512 words. The capture stays open
       for ever and every ``START`` is refused until ``rst_n``.
     - serious
     - Frame wait and window bounded by core-cycle counters, a fault
       naming the lane, dropout flags on unwritten words, and ``ABORT``.
     - ``test=rx_stop``
   * - R3
     - Lane 3 is reset in mid-capture with words in its FIFO and a
       partly packed word. Tracks 12 to 15 shift against the others by
       an unknown amount.
     - serious
     - A lane reset ends that lane's capture, its remaining words are
       flagged as dropout and ``CAPTURE_END`` names the lane.
     - ``test=lane_reset``
   * - R4
     - The strobes of one frame reach the four read sides about four
       core cycles apart. An ``ARM`` inside that spread starts lane 3 on
       this frame and lane 0 on the next, unreported.
     - serious
     - The frame is chosen on lane 0. Other lanes start on their own
       strobe within 4 cycles of it, with their streams delayed by 4
       cycles. A strobe outside the window is a lane fault.
     - ``test=arm_sweep``, also with the random-delay synchronizer model
   * - R5
     - A seed write at cycle 8,000 of a 16-track pass applies to the
       jobs that start later, so half the tracks run another seed.
     - serious
     - Configuration and seed table are copied at the accepted
       ``START``, and writes during a pass apply to the next pass.
     - ``test=multipass``
   * - R6
     - Results tagged only with the track let a new pass's track 5
       overtake old track 5 words under back-pressure.
     - minor
     - The pass number joins the tag, each track ends with a trailer,
       and ``START`` is refused until ``PASS_DONE`` is accepted.
     - ``test=refused``, ``test=backpressure``
   * - R7
     - With registered partition boundaries, valid/ready between the
       result mux and an engine takes a word twice or drops one when
       ready falls.
     - serious
     - Job and result links between the top and the engines are credit
       links. The bank read link has a fixed latency and requests are
       bounded by free buffer space.
     - ``test=backpressure``, word by word against the model
   * - R8
     - Port flops clocked at 4.5 ns put ``res_valid`` at the pin at
       5.4 ns against a required 3.88 ns, while a budget from the mean
       arrival shows positive slack.
     - serious
     - Every top port budget is measured against the clock pin. The
       port flops stand on an early branch of the tree and their inputs
       get hold delay.
     - sign-off timing run of ``pielinen_sre``, mode func
   * - R9
     - A 60 um bank pin channel gives about 250 tracks for 216 to 280
       wires before pin access and tie-offs.
     - serious
     - Pin channels of about 100 um with one write bus for each pair of
       banks. The die grows to about 3,980 by 1,850 um.
     - global route congestion of ``pielinen_sre``
   * - R10
     - The SRAM read margin is 8.333 - 0.25 - 1.05 x 6.73 = 1.02 ns,
       less about 0.3 ns of scan flop setup, so 0.7 ns and not 0.9 ns.
     - minor
     - The plan carries 0.7 ns and the bank clock tap is sized from it.
     - sign-off timing run of ``pielinen_sre``, bank read paths
   * - R11
     - A path at -0.42 ns after placement may get worse with the tree
       and routing after the RTL is frozen.
     - serious
     - Not changed. The gate judges the trial netlist only. Setup reads
       worse at global route than after the tree on this kit, and
       repair follows placement. A path that still fails after routing
       is a reason from a report for an RTL change after freeze.
     - first full layout of both levels
   * - R12
     - A first count of 15,500 cells at 10 taps would move
       ``EQ_TAPS`` to 14, which looks like logic added to reach a size.
     - serious
     - Not changed. Every length from 8 to 14 taps serves the
       equalizer. ``EQ_TAPS`` is set once from the first count and the
       counts tried are recorded.
     - cell-count record of the first synthesis

2. Second review of the plan
============================

A second review read the plan and the requirements again and worked the
cases below through them. Each case that held is listed with its
outcome.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The banks hold data set A and a capture of set B ends early on a
       fault in lane 2. If every lane stops, lanes 0, 1 and 3 keep set A
       with clean flags, and the next ``START`` replays it as set B. An
       aborted capture does the same to all tracks.
     - serious
     - A lane fault ends only that lane's capture, and the other lanes
       fill their windows. After an aborted capture, ``START`` is
       refused until a new capture has completed.
     - ``test=lane_fault``, ``test=abort``
   * - S2
     - ``ABORT`` during a pass has no path into the engines. Either the
       last result word never comes and every later ``START`` is
       refused, or an ``ARM`` lets capture writes meet engine reads at
       a single-port bank.
     - serious
     - The engines get ``job_abort``. Each ends its track with an
       aborted trailer, queued results are drained, and ``ABORT_DONE``
       follows. ``START`` and ``ARM`` are accepted only after it.
     - ``test=abort``
   * - S3
     - In scan capture all five domains run from ``core_clk``. A FIFO
       word flop on a short lane tree feeds a core flop clocked about
       2.5 ns later, a hold failure that no mode times, because func
       cuts hold on crossings and shift deselects functional inputs.
     - serious
     - A capture timing mode (``scan_mode`` 1, ``scan_en`` 0,
       ``core_clk`` at 40 ns) without the crossing exceptions, timed for
       setup and hold at both corners, with hold repair in the flow.
     - timing run of ``pielinen_sre``, mode capture
   * - S4
     - A one-cycle ``rst_n`` pulse resets the top's result buffer before
       the engine sees it. A word sent in between is stored after reset
       and its credit lifts the engine's count to depth plus one, so a
       result is later lost under back-pressure.
     - serious
     - The sampled reset is stretched to at least 16 cycles. The engines
       leave reset first and the top's link ends 4 cycles later, with
       ``cmd_ready`` low until then.
     - ``test=core_reset`` followed by ``test=backpressure`` traffic in
       the same run
   * - S5
     - A lane clock that starts after power-up can find an unreset
       status flop at 1. The core side takes it as the answer and drops
       its request, so the lane side is never reset and random FIFO
       words are read.
     - serious
     - Each handshake begins with the request low and the read side in
       reset, and raises the request only after the status has read low
       for 4 cycles in a row.
     - ``test=rx_stop`` (lane clock started after reset), gate-level
       runs from random start states

3. Changes after the reviews
============================

One change to the plan was made during layout. It was worked through in
the same way and is listed below.

.. list-table:: Changes made during layout
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - With every scan port east of the links, an engine's ``scan_out``
       crosses up to 3 mm of the south band. The functional output
       budget of 4.2 ns against the clock pin, which the limits apply
       to every port, was missed by 0.35 ns on these ports.
     - serious
     - The ports of each partition's two chains stand below that
       partition, and each chain ends on a flop beside its
       ``scan_out`` pin. The lane groups keep their order and the other
       ports follow them.
     - top floorplan check (``engine_scan_pins``, ``pin_order``),
       sign-off timing run of ``pielinen_sre``

4. ECO 1 review
===============

ECO 1 (interface datasheet, section 4.3) was reviewed twice before its
patch was written. The plan's own review changed the change request; its
findings are E1-1 to E1-8. A second review then worked concrete cases
through the written specification, the plan and floorplan datasheets,
the planned frozen table and the ECO stage's steps; its findings are
E1-9 to E1-13. Each finding is listed below with the test or run that
covers it. ``pielinen_sre_eco1`` is the ECO level's sign-off
configuration.

.. list-table:: Findings of the ECO 1 reviews
   :header-rows: 1
   :widths: 6 34 8 29 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1-1
     - The refused run sends 0x80000000 as an unknown opcode and expects
       ``CMD_REFUSED`` reason 1; after the change that word is a
       ``READ`` of address 0.
     - serious
     - The patched testbench sends opcode 0xC there and takes its words
       from the patched model.
     - ``test=refused`` on the patched design
   * - E1-2
     - The config run writes ``LMS_STEP`` = 0xFFF5; the register keeps
       [3:0], so a read "as last written" would need 76 new flops.
     - serious
     - A read returns the stored bits and unstored bits read as zero.
     - ``test=refused`` on the patched design (every register written with 0xFFFF, every
       seed with 0xFFFFFF)
   * - E1-3
     - In the multipass run the next pass's seed and taps are written
       during pass 1; a read of the live seed then returns the retry's
       seed, not the one that pass 1 ran with.
     - serious
     - The pass copies (taps, ``LMS_STEP``, ``ERR_LIMIT``, seed value)
       are readable at addresses of their own; they exist, so no flop
       is added. The seed index and the ``FRAME_WAIT`` copy are not
       kept and have no address.
     - ``test=refused`` on the patched design (reads during a pass after the next pass's
       values were written)
   * - E1-4
     - Running the release layout's ECO round again on the start
       database trims and pads hold cells and sizes the scan enable
       tree, which moves, resizes or removes start cells.
     - serious
     - The ECO stage repairs only its new cells and nets, with every
       start cell locked and dont_touch.
     - frozen check of ``pielinen_sre_eco1`` (cells_moved and
       cells_resized 0)
   * - E1-5
     - The ECO's reviewer could not judge the read path's timing or
       what the frozen table allows from the interface and plan
       datasheets alone.
     - serious
     - The second review also read the floorplan datasheet, the planned
       frozen table and the stage's steps.
     - rows E1-9 to E1-13
   * - E1-6
     - Done asked for SIGNOFF PASS while a missed target could stay
       pending.
     - minor
     - After three attempts the verdict is SIGNOFF OPEN with the miss
       listed, and the README says that the ECO level is not signed off.
     - README, release 1.2 section
   * - E1-7
     - A style fix to a fill script would change a script of the frozen
       release.
     - minor
     - Deferred until after release 1.2; ECO 1 changes no script that
       the release's layout runs.
     - base levels' DEFs and filled GDS equal to release 1.1's
   * - E1-8
     - Continuous integration ran only the lock, design and bench groups
       of the ECO configuration.
     - minor
     - It runs coverage and mutants of ``pielinen_sre_eco1`` too.
     - ``.ci/run``
   * - E1-9
     - With every start cell dont_touch before the edits, moving the
       queue entries' data pins and deleting swept gates and fillers is
       refused, and repair cannot buffer the new 1.2 mm nets.
     - serious
     - The stage edits, sweeps and removes fillers first, then marks
       start cells dont_touch, and start nets too where they meet no
       new cell. New nets and the start nets that the new cones read
       stay free for repair.
     - ECO stage log (no refused edit), frozen check of
       ``pielinen_sre_eco1``
   * - E1-10
     - Fillers put back before antenna repair leave no site for a
       diode, and antenna repair leaves the gates it protects placed,
       not locked, so a later legalization could move start cells.
     - serious
     - Fillers go back after the last antenna round, and start cells
       are locked again after each round. The stage compares every
       start cell's place and master with the start database before it
       writes the result.
     - ECO stage log (start cells moved and resized), frozen check
   * - E1-11
     - With ``res_ready`` low and 2 entries used, an event can enter in
       the cycle in which a ``READ`` is accepted and come before its
       answer, and with ``cmd_ready`` low it may take the last entry;
       the datasheet said that the event always follows the read word.
     - minor
     - Section 4.3 states the rule as built: events enter in a cycle with
       no command answer, keep one entry free while ``cmd_ready`` is
       high, and may pass the answer of a command accepted in that
       cycle.
     - ``test=refused`` on the patched design (three fills of the queue, each met by an
       event)
   * - E1-12
     - The plan said that every flop has a synchronous reset, while the
       pass copies have none, so a read of a copy after power-up has no
       value to compare.
     - minor
     - The plan names the registers without reset. The specification
       leaves the copies undefined until the first ``START`` and keeps
       them through a core reset; the model generates no read of a
       copy before the first ``START``.
     - ``test=refused`` on the patched design (copies read across two core resets)
   * - E1-13
     - The floorplan datasheet gave no place for the decoder, the
       scheduler's copies or the status queue; the queue stands in
       lane 3's quarter, 1.2 to 2.1 mm from the registers, next to the
       lane whose spread grew in release 1.1.
     - minor
     - Floorplan datasheet, section 5.1, gives the units' places and the
       read path's length. New cells are not fenced out of the lane
       strips; the ECO's run record gives the lane spreads beside T20's.
     - ECO 1 run record (read path slack, lane spreads)

5. Release 2.0 review
=====================

The release 2.0 plan (power recovery on a new base layout, READ merged,
spare cells, lane 3) was reviewed before its RTL change by one fresh
reviewer, who read the requirements, the interface, implementation and
floorplan datasheets with the new power section (implementation plan,
section 8) and the change request, and worked concrete cases through
them. Its five findings are P1 to P5. The findings R2-1 to R2-5 came
from the review of the change request before it was filed. Each is
listed below with the test or run that covers it.

.. list-table:: Findings of the release 2.0 reviews
   :header-rows: 1
   :widths: 6 34 8 29 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A tap chosen as any tree net with room under the fanout limit
       could be a status queue gate's output, 0.2 ns ahead of the mean.
       With the reset and link port branch hung there, the reset flop
       gets no edge until that gate opens, and its enable is unknown
       before reset: the block never leaves reset.
     - serious
     - The flow's taps are found by a walk from the branch's own net
       toward the root, so they cannot lie below a gate. The walk now
       also refuses a start net behind a gate. The plan states the
       rule (implementation plan, section 8.4).
     - the tree stage of both levels; sign-off's clocks check (port
       registers within 0.5 ns of the mean); four-state reset run;
       sign-off's gatesim
   * - P2
     - An enable is captured at the gate's clock pin, which leads its
       flops by about 0.6 to 1.1 ns, so its budget is 7.0 to 7.4 ns and
       not the period. The READ push and the word pair shift can take
       no stage, and the plan gave no fallback. The partition's skew
       target cannot see a gated group.
     - minor
     - The plan gives each enable's budget, drops a gate that misses it
       (the budget holds without the queue and word pair gates) and
       reports each gated group's arrival against the mean.
     - sign-off's clock-gating checks in the slack group at the slow
       corner; layout attempt records
   * - P3
     - The spare flops were budgeted at 3 uW each, against the plan's
       own 5.2 uW for a flop that holds its value, plus its share of
       the tree: 185 flops take about 1.3 mW, not 0.8.
     - minor
     - Budgeted at 1.3 mW (implementation plan, section 8.5); the
       spare flops hang on the free tree only.
     - power record with the spare cells counted by their name pattern
   * - P4
     - The lane window of 0.25 ns is narrower than the 0.27 ns delay
       cell, so a bit lying 0.25 to 0.27 ns early is never padded and
       the spread can stay near 0.34 ns.
     - minor
     - After the delay cells, a bit takes buffers of about 0.1 ns, and
       a bit left outside the window is listed in the round's log
       (floorplan datasheet, section 10.5).
     - sign-off's lane skew check; lane window report of each layout
   * - P5
     - The gates are in the RTL, so equivalence of the netlist against
       it compares each enable with itself: a word pair gate that
       misses a shift passes both equivalence and the four-state run.
     - minor
     - Each level's placed netlist is also proved against the RTL from
       before the gates (commit ``6a4110a``), in which every group
       loads through its own condition.
     - ``make checks-gating-replay_engine``, ``checks-gating-pielinen_sre``;
       bad case ``gate_enable`` (a word pair gate without the last
       shifts) fails it
   * - R2-1
     - One scan flop in each spare group stands in no chain, and the
       scan trace allows no loose flop, so it fails at both levels.
     - serious
     - Spare flops are named by a pattern; the trace leaves the pattern
       out and checks their count against the floorplan datasheet.
     - project scan trace with its bad cases (a loose functional flop,
       a wrong spare count)
   * - R2-2
     - The cmd_ready loss came from the copied event-slot logic on the
       port flop, not from the READ multiplexer; delaying the answer
       one stage would let a fifth answer into the four-entry queue.
     - serious
     - The answer stays in the decode cycle; the event-slot logic and
       the ready sample read a copy of cmd_ready that is not a port
       register.
     - ``test=refused`` (READ with the queue full under res_ready low);
       sign-off's cmd_ready output slack
   * - R2-3
     - A gate on a port register group breaks port clocking: the top's
       tree step moves link port registers to the early branch and
       drops the gate, and in the partition a gate on the pin flops
       costs 0.22 to 0.29 ns against 0.3 ns.
     - serious
     - No new gate stands in front of a link port register, a lane
       capture flop or a partition pin flop.
     - ``test=backpressure`` at gate level (sign-off's gatesim);
       sign-off's clocks check
   * - R2-4
     - Keeping the lane paths alone gave lane 3 0.376 ns in the trial;
       power sizing after routing could resize lane cells as hold
       repair did.
     - minor
     - Both changes (lane paths kept, window 0.25 ns); no sizing for
       power is done after routing.
     - sign-off's lane skew check at every layout
   * - R2-5
     - The locked open-items row ``*`` might not admit rows of the form
       NAME:CHECK.
     - minor
     - None needed: a project list with such rows and an own key passes
       the lock.
     - sign-off's lock check

6. Release 2.1 review
=====================

The release 2.1 plan (ABORT refused in the abort state, as a metal-only
ECO from the release 2.0 top's spare cells) was reviewed twice. The
findings R21-1 to R21-7 came from the review of the change request
before it was filed. One fresh reviewer then read the requirements,
the request, the interface, implementation and floorplan datasheets
and the ECO 2 plan with its frozen table and stage steps, worked
concrete cases through them, and reported the four findings E2-1 to
E2-4.
Each is listed below with the test or run that covers it. The ECO level
is no longer built from this tree, so the ECO 2 plan and the ECO
level's make targets named below are those of release 2.1's commit
``a23c067``.

.. list-table:: Findings of the release 2.1 reviews
   :header-rows: 1
   :widths: 6 34 8 29 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R21-1
     - With the ``ABORT_DONE`` handshake in cycle n, the result link
       registers it, so the scheduler leaves the abort state at the end
       of n+1. An ``ABORT`` decoded in n+1 is refused, where a plan
       that ended the state at n would start a new abort, and spare
       cells cannot change the state machine.
     - serious
     - The interface datasheet states n and n+1 refused (``ARM`` and
       ``START`` too) and n+2 a new abort, for the base design as well
       (sections 3.2 and 3.3).
     - ECO testbench cases in n, n+1 and n+2
   * - R21-2
     - The nets that the patch taps run about 1.2 mm through the south
       band; tearing up their wiring and routing it again loses their
       shapes from Via3 up, and the frozen layers check fails.
     - serious
     - A tapped net keeps its wiring and gains a branch on Metal2 or
       Metal3; a load is cut at its Via1 stub. Five touched nets have
       shapes from Via3 up in T23 (31, 7, 3, 3 and 103); the splice
       refuses any change to them. Cut tie nets count in the nets
       rerouted.
     - sign-off's frozen check with the held layers; the per-layer
       GDS comparison (``eco2_masks.txt``); the splice's own refusal
       (bad case ``eco2_held_route``)
   * - R21-3
     - OR-ing the refusal into the ``READ`` answer push adds a stage
       on the path into the queue's gate enables, count, write pointer
       and ``cmd_ready`` copy, with no fallback in metal and unsized
       spares up to about 170 um off the path.
     - serious
     - The refusal enters on the event side of the queue, through the
       abort done request, which arrives early; T23's slack was taken
       at every entry point first (ECO 2 plan, section 3).
     - sign-off's slack and clock-gating checks on the ECO level; the
       changed paths' slack before and after (``make eco2-paths``)
   * - R21-4
     - The base abort run sends a second ``ABORT`` while ``ABORT_DONE``
       waits and expects no word; on the patched design it gets
       ``CMD_REFUSED`` reason 7.
     - minor
     - The testbench patch carries that case regenerated from the
       patched model.
     - the patched bench
   * - R21-5
     - An ``ABORT`` accepted in the cycle in which the core reset is
       first sampled is dropped, and words in the queue are cleared by
       the reset, so one word for every ``ABORT`` fails across a reset.
     - minor
     - The rule holds for every ``ABORT`` answered before a core reset
       (interface datasheet, section 3.3).
     - the reset cases of the patched bench
   * - R21-6
     - Every output comes from an ungated ``core_clk`` flop, and the
       lane data change at a fixed 3.0 ns, before the falling edge, so
       an output monitor cannot catch a clock mutant with an inverted
       clock.
     - minor
     - The lane data change moves within the 2.0 to 6.5 ns budget,
       sometimes after the falling edge; gated registers are checked
       inside the bench or each instance is argued uncatchable.
     - the rerun mutant draws (records "Mutant draws of the top on the
       2.1 testbench" and "Partition mutant draws for release 2.1")
   * - R21-7
     - The gate enable proof reads the placed netlist, and the ECO
       level has no placement stage; T23's placed netlist lacks the
       patch.
     - minor
     - The proof reads the netlist that the metal-only stage writes,
       against the ungated RTL with the RTL patch applied.
     - ``make checks-pielinen_sre_eco2`` (gate enables)
   * - E2-1
     - A capture in its end phase: ``CAPTURE_END`` is granted in the
       cycle in which the first ``ABORT`` is decoded and enters marked
       ``ABORTED``; a second ``ABORT`` in the next cycle is refused
       after it. The interface datasheet said the refusal comes before
       that abort's events.
     - serious
     - Section 3.3 of the interface datasheet places the refusal by its
       decode cycle alone and lists the capture end phase as a case of
       its own (order ``CAPTURE_END``, ``CMD_REFUSED``, ``ABORT_DONE``).
     - ECO testbench case with the first ``ABORT`` in the capture's end
       phase
   * - E2-2
     - The plan gave ``_16921_`` A +1.554 ns where its worst path has
       +1.415 ns, took R's arrival from the rising edge of ``_01606_``
       (4.88 ns) though R rises when it falls (5.30 ns), and called the
       abort done request early, though it is the latest input of
       ``_16921_`` (6.09 ns).
     - minor
     - The ECO 2 plan's section 3 is corrected and gives the slack
       after the stage from sign-off's parasitics beside T23's.
     - ``make eco2-paths`` on the sign-off runs of the base top and the
       ECO level
   * - E2-3
     - The west group is full, so bit 18's mux stands in the east group,
       about 350 um from its input and from its load, against the
       request's about 170 um, with about 700 um of new wire.
     - minor
     - Kept and stated as an exception with its routed lengths
       (352 um each) and slack (+1.887 ns at bit 18); moving the OR to
       the queue end would need four load cuts and about 400 um.
     - the ECO 2 plan's section 3.4; sign-off's slack on the ECO level
   * - E2-4
     - The random comparison of the patched netlist never raised the
       abort done request (all inputs of ``_16751_`` high), so a patch
       without the east nand on ``_17364_`` B would have passed it.
     - minor
     - The plan says what the comparison covers; the proofs cover the
       grant, and the run record keeps the equivalence verdict.
     - sign-off's ``equiv`` and ``rtl`` on the ECO level; ECO testbench
       case with the second ``ABORT`` in the cycle in which the abort
       done request rises

7. Release 3.0 review
=====================

The release 3.0 plan (the 150 MHz grade, implementation plan section 12)
was reviewed twice. The findings R30-1 to R30-7 came from the review of
the plan, in which one fresh reviewer read the requirements, the whole
plan and the design as released in 2.1 and worked cases through the
grade's section. L1 came from a trial of the locked testbench on the
merged sources at the grade's period. After the RTL changes, one fresh
reviewer read the requirements, the grade's plan and the updated
interface, top units and engine datasheets, worked concrete cases
through them, and reported the five findings G1 to G5. G6 to G8 were
found after release 3.0: G6 by reading the RTL, G7 in two-state runs
with random power-up values, G8 by reading the constraints. Each is listed
below with the fix as built and the test or run that covers it. The
top testbench runs its 14 runs with ``+period_ns=6.667``. The
assertions named below are active in every run of both testbenches, and
each was seen to fail on a deliberately broken copy of the RTL.

.. list-table:: Findings of the release 3.0 reviews
   :header-rows: 1
   :widths: 6 34 8 29 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R30-1
     - At a track start the word reader has no reservations, so it
       requests four words of one bank in consecutive cycles. The macro
       is then accessed in cycles k and k+1, DOUT changes inside the
       first read's second cycle, and the words arrive as 1, 2, 3, 3.
       Static timing cannot see it, because the multicycle path covers
       every launch.
     - serious
     - A bank takes at most one read every second cycle, enforced at
       the word reader (no request in the cycle after a request) and
       stated in the engine read link (interface datasheet, section
       8.4). Assertions ``request_spacing``, ``no_back_to_back_read``,
       ``no_access_after_read``, ``dout_load_after_read`` and
       ``no_write_during_read``.
     - the assertions in every bench run; the multicycle path's reason
       in the functional SDC
   * - R30-2
     - A 5,120-sample window at 80 MS/s takes 9,600 cycles at
       6.667 ns, past the window timeout of 8,192 cycles, so every lane
       faults with reason 2. In the trial of the locked testbench 11 of the
       12 runs failed at their first ``CAPTURE_END`` (c200aa00 for
       c2000000).
     - serious
     - The timeout is 10,240 cycles (68.3 us). The other cycle limits
       keep their counts and are stated in time at 150 MHz (interface
       datasheet, section 2.2).
     - the locked top bench at 6.667 ns, 12 runs
   * - R30-3
     - The crossbar paths beside the two-cycle read miss at 6.667 ns:
       the request side (+0.423 ns at 8.333 ns in T20) by about
       1.24 ns and the return side (+0.142 ns in T19) by about 1.52 ns,
       both across the die.
     - serious
     - A registered bank select beside each bank and a return stage
       behind a one-hot source select; the read latency at the
       partition pins is 8 cycles (top units datasheet, section 8).
     - the trial placement at 6.667 ns (``runs/trial_150mhz.rst``,
       step B); ``bench_pass_cycles`` of 20,627 against 21,000
   * - R30-4
     - The top's single-cycle link paths miss at 6.667 ns: the
       ``READ`` answer into the queue word (+0.656 ns at 8.333 ns) by
       about 0.8 ns, the push into ``cmd_ready`` (+1.111 ns) by about
       0.75 ns, ``res_ready`` into ``res_data`` (+0.55 ns) by 0.37 to
       0.69 ns. None can take a stage without moving a word at the
       ports.
     - serious
     - Each path has a budget and a means that keeps its port cycles
       (implementation plan, section 12.4): entry reserved in the
       decode cycle and written a cycle later, ``READ`` selects
       registered, pending word passed on, thermometer fill, masked
       round robin, ``res_ready`` choosing between two prepared words.
       Assertions ``tap_held``, ``seed_held`` and ``registers_held``.
     - the trial placement at 6.667 ns, step C (ideal clocks); the
       locked top bench at 6.667 ns, 12 runs; the assertions in every
       bench run
   * - R30-5
     - The one-cycle read estimate left out the bank clock's lead of
       1.0 ns. With it the one-cycle read misses by about 0.2 ns, not
       1 ns.
     - minor
     - Stated in the implementation plan, section 12.2. The two-cycle
       read stays, because 0.2 ns before the clock derates leaves no
       margin.
     - the multicycle path's reason in the functional SDC
   * - R30-6
     - The port flop clock was derived from the ``cmd_ready`` path.
       ``res_data[28]`` took 0.733 ns from clock to pin, so the port
       flops needed about 2.32 ns, not 2.35 ns.
     - minor
     - Derived from ``res_data[28]`` (implementation plan, section
       12.5), and lowered again by G5.
     - sign-off's port budget check on layout T27, passed
   * - R30-7
     - The bank row does not set the die width: the partition row is
       4 x 966.24 + 3 x 29.76 = 3,954.24 um against 3,931.44 um.
     - minor
     - The partition's width is kept, so the die width and the pin
       positions stay (implementation plan, section 12.6).
     - the outline fixed at the grade's RTL freeze (commit
       ``c686fab``), die 4014.24 x 1867.32 um
   * - L1
     - With the timeout raised, the ``abort`` run at 6.667 ns received
       ``CMD_REFUSED`` reason 7 where its case expected the aborted
       capture's ``CAPTURE_END`` first (status word 288: expected
       c2010000, got c1570000). The case that puts the two into one
       cycle was timed for release 2.1's clock ratio.
     - minor
     - The case generator computes that case for the grade's ratio and
       the case was written again. The model and the cases are not
       locked.
     - the locked top bench's ``abort`` run at 6.667 ns
   * - G1
     - With no request in the cycle after a request, a track start in
       cycle s gets word 1 back in s+9 on the unit bench's 5-cycle
       link, one cycle late. The first init moves from 25 to 26 cycles
       after the first job word, and every abort case of the unit bench
       lands one step early (``c08`` gets A = 2,199 and loses the word
       that completes in its abort cycle).
     - serious
     - The word reader requests word 0 in the track start cycle and
       then one word every second cycle, so word 1 returns in s+8 and
       the first init stays at 25 (engine datasheet, sections 3 and
       11). Without the early request 10 of the 18 unit cases failed.
     - the locked engine unit bench, 18 of 18 cases at 6.667 ns
   * - G2
     - The top units datasheet offered each status queue entry from a
       copy of the count that trails by one cycle. With ``STATUS``
       decoded in d and popped at the end of d+2, the copy still shows
       one entry in d+3, so the stale entry is offered again and a
       second word reaches ``res_data``.
     - serious
     - No trailing count is built. The entry is written a cycle after
       its push from a pending word, and the result link gets the
       pending word when it reads the slot still to be written, so
       every status word leaves in the same cycle as in release 2.1
       (top units datasheet, section 10.1).
     - the locked top bench at 6.667 ns, 12 runs, every status word
       compared
   * - G3
     - With F the cycle of the first low sample of ``rst_n``, the
       answer of a ``READ`` accepted in F-2 was already lost in
       release 2.1, while the interface datasheet named only the cycle
       before F.
     - minor
     - The interface datasheet, sections 4.3 and 7.1, states the window
       in cycles: answers of commands accepted in F-2 and F-1 are
       cleared, a command accepted in F is discarded. The port cycles
       are release 2.1's, so the window is too.
     - the ``core_reset`` run of the locked top bench at 6.667 ns
       (``STATUS`` held across a one-cycle pulse); no case places a
       ``READ`` in each cycle of the window
   * - G4
     - After the means, the ``cmd_ready`` cone is launched from core
       registers at about 2.8 ns and captured by a port flop at about
       2.32 ns (5.64 ns, not 6.12 ns), and the ``READ`` answer starts at
       a core register (6.12 ns, not 6.60 ns).
     - minor
     - Budgets by launch and capture pair (implementation plan,
       section 12.4). The queue pop comes from a fixed lowest-ready
       pick over a mask of the sources after the last grant, and the
       fill is a thermometer code, so ``cmd_ready`` needs no adder.
     - the trial placement at 6.667 ns, step C (ideal clocks);
       sign-off's slack and port budget checks on layout T27, passed
   * - G5
     - The 2.32 ns port flop clock leaves no room for the 5% late
       derate: 2.32 x 1.05 + 0.733 = 3.169 ns against 6.667 - 3.36 -
       0.25 = 3.057 ns at the outputs.
     - minor
     - The link output buffers are ``sg13g2_buf_16``, and the flops
       that drive the link outputs are plain flops with a scan mux
       ahead of D, which brings the flop's clock to pin down to about
       0.51 ns. The port branch is hung one level early, brought to
       the core registers' mean less 0.45 ns, and trimmed after repair
       to a port skew of 0.45 ns by the count and cell of its pads
       (implementation plan, section 12.5).
     - sign-off's slack, clocks and sdc groups on layout T34, passed
       with the outputs at +0.296 ns and the earliest port flop at
       2.128 ns against a mean of 2.589 ns (port skew 0.460 ns); the
       fill margin estimate on T34, +0.271 ns at ``res_data[2]``
   * - G6
     - A ``START`` accepted in the cycle F in which ``rst_n`` is first
       sampled low is decoded in F+1, while the top is in reset. The
       decoder's accept was not qualified by the reset, so the
       scheduler's pass copy gate (enabled by ``start_command``) opened
       and the pass copies, which have no reset, took the discarded
       command's values.
     - serious
     - The decoder's accept is qualified by the core reset, so every
       command accepted in F is dropped at decode, whatever its opcode
       (interface datasheet, section 7.1).
     - the top testbench's ``start_in_reset`` run (``READ`` 0x40 gave
       0x05A7 before the change)
   * - G7
     - With a lane clock held low from power-up and started after the
       reset, the lane writes with its power-up ``write_count`` and
       ``write_gray`` before the core's reset request reaches it, and
       ``write_gray_step`` or ``no_write_when_full`` in ``lane_capture``
       fired in two-state runs with random power-up values. The
       function is right.
     - minor
     - Each FIFO assertion that reads a pointer waits, through a
       simulation-only flag, for that pointer's first clear (the lane
       reset or the read pointer clear).
     - the top testbench's ``late_lane_clock`` run over 16 random
       power-up states (``make bench-random-start``), 6 of 16 failed
       before the change
   * - G8
     - ``scan_en`` was held by case analysis in every mode of the top,
       so no run timed its paths to the flops' scan enables, the clock
       gates' test enables and the partitions' ``scan_en`` pins, and the
       integration datasheet gave the tester no window for it.
     - serious
     - The capture constraints time ``scan_en`` as a tester input in
       the capture cycle's window (integration datasheet, section 8.3).
     - sign-off's timing of the capture mode, and ``make
       checks-scanen-pielinen_sre`` (setup and hold at both corners,
       every end timed), which fails on the release 3.0 constraints
