.. =====================================================================
.. testbench.rst  Top-level testbench runs and checks
.. =====================================================================

=============================
Pielinen-SRE testbench
=============================

1. Design
=========

The testbench ``pielinen_sre_tb`` (``tb/pielinen_sre_tb.sv``) holds the
block as ``dut`` and drives it only through its ports. It is written from
the interface datasheet and is self-checking: every result word and every
status word is compared against expectations that ``model/gen_cases.py``
writes into ``tests/cases/``. The generator runs the block model
(``model/block.py``) for commands, captures, passes and status words, and
the engine model (``model/engine.py``) for the result stream of every
track.

A run is chosen with ``+test=NAME`` and reads its files from
``tests/cases/NAME/`` with ``$readmemh``. The core clock period is taken
from ``+period_ns`` (8.333 ns by default). The testbench uses no DPI,
writes no file and overrides no parameter of the design. It runs in
Verilator (``--binary --timing``) and in the four-state simulator.

Each run is a script of steps, such as a command, a wait, a wait for a
number of status words, a core reset, a lane clock stop or start, or the
start of a pass's expectations. Commands are driven and ``res_ready`` is
set on the falling edge of ``core_clk``, and every port is sampled on the
rising edge. While ``cmd_valid`` is low, ``cmd_data`` carries a new
pseudo-random word in every cycle, so words of every opcode pass the
port unaccepted.

2. Stimulus
===========

Each lane sends four tracks of a synthetic read-back signal from
``model/channel.py``: random NRZ data through the EPR4 response
(1 + D - D^2 - D^3) with one unit equal to 6 sample LSBs, a fractional
delay and a frequency offset applied by interpolation, additive noise,
dropout bursts and overrange stretches, quantized to 6-bit two's
complement. The streams are stored once in ``tests/cases/lanes.hex``.

Two streams are used. They are listed below.

=========  ========  ==============  ==================================================
Stream     Length    Strobes         Use
=========  ========  ==============  ==================================================
periodic   2,048     sample 0        every run but ``arm_sweep``; every frame gives one window
alternate  4,096     0 and 2,048     ``arm_sweep``; the two frames differ
=========  ========  ==============  ==================================================

The symbol sequence of a track repeats after its stream length plus a
slip of -1, 0 or +1 symbols, so the stream stays continuous where it
wraps. Because every frame of the periodic stream holds the same samples,
the expected bank contents do not depend on which strobe a capture
takes.

Lane data change within the lane input window of 2.0 to 6.5 ns after
the rising edge of the lane clock. Of every five samples of a lane, three
change 3.0 ns after the edge and two change 6.4 ns after it, which is
after the falling edge at 6.25 ns. A lane flop that took its sample on
the falling edge would therefore see some samples twice and miss others.
In ``scan_clock`` the same pattern is applied against ``core_clk``, with
the data changing 2.0 ns after its rising edge or 1.5 ns after its
falling edge. The lane clock phases and strobe offsets are listed below. A positive offset sends
the lane's strobe earlier than lane 0's.

================  ========================  ============================  ======================
Runs              Phases (ns)               Strobe offset (lane cycles)   Strobe against lane 0
================  ========================  ============================  ======================
most runs         1.0, 4.1, 7.2, 10.3       0, +1, 0, 0                   0, -1.1, +0.7, +1.1
``arm_sweep``     5.0, 9.167, 7.5, 0.833    0, -1, 0, +1                  0, +2.0, +0.3, -2.0
``lane_fault``    1.0, 4.1, 7.2, 10.3       0, +21, -20, +21              0, -31.1, +30.7, -30.4
================  ========================  ============================  ======================

The last column is in core cycles, positive where the lane's strobe comes
later than lane 0's.

A stopped lane clock keeps its sample count running, so its strobes stay
aligned with the other lanes after it restarts.

3. Checks in every run
======================

The checks below apply in every run.

=================================  ==========================================================================
Check                              Rule
=================================  ==========================================================================
Result words                       Each word equals the next expected word of its track. Tracks may interleave.
Status words                       Each equals the next expected status word, in order.
End of a pass                      At ``PASS_DONE`` or ``ABORT_DONE`` every track of the pass is complete.
Result protocol                    ``res_valid`` is never withdrawn and ``res_data`` never changes before acceptance.
                                   Words are taken from the third cycle of the first reset on.
Reset                              ``cmd_ready`` and ``res_valid`` are low from the third to the 15th cycle after
                                   the last low sample of ``rst_n``.
Unknown values                     After the first reset, ``cmd_ready``, ``res_valid`` and ``scan_out`` are never
                                   unknown, nor ``res_data`` while ``res_valid`` is high.
Lanes in reset                     A ``STATUS`` decoded within a few cycles of the links leaving reset, or of a
                                   ``LANE_RESET``, shows the lanes concerned in reset. During a poll no lane
                                   returns to reset, and no lane out of reset is reported as stopped.
Watchdog                           Every run ends within 700,000 cycles, and every wait has its own limit.
=================================  ==========================================================================

Where the datasheet leaves a timing free, the expectation of a track is a
set of candidate streams and the track must match one of them exactly.
Tracks of one group must match the same candidate. The candidates are:

* the number of samples that a faulted lane delivered before a lane reset
  (29 values) or a stopped lane clock (5 values),
* the number of datapath cycles that a track ran before an ``ABORT``
  (192 values),
* the frame that a capture took in ``arm_sweep`` (two values, one group
  for all tracks of the pass),
* for an ``ABORT`` soon after ``START``, no words at all or one of the
  first 16 abort points (17 values),
* for an ``ABORT`` while the result link is stopped at the end of a
  track, the whole track with or without trailer flag bit 16, or one of
  its last 16 abort points (18 values).

The testbench prints the chosen candidate as a ``NOTE`` line.

The design's crossing assertions are switched off at time 0 and on
again 64 cycles after ``cmd_ready`` first rises. Until then the FIFO
pointers can hold power-up values, because the lane handshakes only
start as the links leave reset, and a running lane finishes its
handshake within the 64 cycles after which ``STATUS`` reports it as
stopped. The testbench prints ``NOTE assertions on`` when they return.
A lane clock that is stopped from power-up and started later (lane 3 in
``rx_stop``, lane 1 in ``late_lane_clock``) finds the assertions on. Its
lane side runs from power-up values until the synchronized reset request
arrives, so each FIFO check of the lane capture waits for the first
clear of the pointers that it reads.

4. Runs
=======

The runs are listed below with the design review findings that they
cover. Findings R8 and R10 are covered by the sign-off timing run, not
by this testbench.

====================  ==================================================================================  ==============
Run                   Content                                                                             Findings
====================  ==================================================================================  ==============
``workload``          Four lanes at different phases, then one 16-track pass with ``res_ready`` high.     throughput
                      Prints ``FIGURE pass_cycles N`` and fails above 21,000 cycles.
``multipass``         A 16-track pass, then retries of the six and three tracks with the most errors,     R5
                      each with another seed. Seed and register writes during each pass apply only
                      to the next pass. From the presentation of the second pass's last word,
                      ``STATUS`` is accepted in six consecutive cycles, so ``PASS_DONE`` must follow
                      the six answers.
``config``            Non-default taps, ``LMS_STEP``, ``ERR_LIMIT`` and seeds, writes to unused           R5
                      addresses, bits above each field, ``STATUS`` words in each state, writes
                      accepted in the cycle before ``START``, an LMS step of 1, and two 4-track
                      passes with loop gains of 1 (``KP_SHIFT`` 0), which drive the timing
                      correction past both of its clamps in every engine.
``core_reset``        ``rst_n`` for 3 cycles in mid-capture with ``START`` held across it (refused, 4),   R1, S4
                      a one-cycle pulse in mid-pass with ``STATUS`` held across it, registers back at
                      their reset values, then a pass under back-pressure.
``lane_reset``        Each lane reset alone in mid-capture (fault 3, its words flagged), ``ARM`` as soon  R1, R3
                      as the lane is out of reset, a lane reset in mid-pass, and a lane reset in idle
                      with ``ARM`` in the next cycle. Each mid-capture reset cuts a bank word in its
                      first half, so both dropout flags of that word are set.
``rx_stop``           Lane 3 clock starting after the reset, lane 0 clock stopped in idle and reset,      R1, R2, S5
                      lane 2 and lane 3 clocks stopped in mid-capture (fault 2), ``STATUS`` accepted 51
                      cycles after each ``LANE_RESET`` of a stopped lane (not yet stuck) and 73 after
                      it (stuck), lane 1 clock stopped across a core reset with ``STATUS`` in every
                      cycle across its 64-cycle stall limit, and lane 3 clock stopped four lane cycles
                      after a ``LANE_RESET``, so that its lane side stays in reset across a core reset.
``arm_sweep``         ``ARM`` at ten offsets across the strobe spread of four lanes about four cycles     R4
                      apart. Every capture must take all lanes from one frame. The replayed tracks
                      are chosen so that each engine reads banks that a full pass gives to others.
``backpressure``      An 8-track pass with ``res_ready`` low for stretches of up to 2,048 cycles and a    R6, R7
                      refused ``START`` during it, a 2-track pass with ``res_ready`` high a quarter
                      of the time, and a 4-track pass whose result link stops as the tracks end,
                      with an ``ABORT`` that meets one engine in its report and three idle.
``refused``           Every refusal reason in order, ``NO_FRAME``, ``FRAME_WAIT`` copied at ``ARM``,      R6
                      ``START`` while ``PASS_DONE`` waits at the result link, a strobe 4 cycles after
                      the ``FRAME_WAIT`` limit (``NO_FRAME``), an aborted capture, and ``STATUS``
                      commands with the result link stopped, then the ``READ`` checks of section 4.2.
``abort``             ``ABORT`` in idle, while waiting for the strobe, in capture and in a pass,          S1, S2
                      an ``ARM`` after an aborted capture's ``CAPTURE_END`` was accepted while
                      ``ABORT_DONE`` waits (refused, 7), commands while ``ABORT_DONE`` waits, a
                      pass after the aborted one with taps 5 to 7 set, and the pass number counted
                      round to 15 and back to 0 by one-track passes
                      aborted 0 to 39 cycles after ``START``. The aborted pass has ``TAP_INIT[5]`` =
                      0x800 and ``LMS_STEP`` 0 and stops at step 2,878, where tap 5 of every engine
                      lies on its lower clamp with a negative step pending.
``lane_fault``        Lanes 1 and 3 strobe 31 and 30 cycles early and lane 2 strobe 31 cycles late        S1
                      (fault 1), their tracks replayed as dropout.
``scan_clock``        ``scan_mode`` high and ``scan_en`` low from the start, lane clocks stopped, lanes   none
                      sending one sample every core cycle. A capture and a pass must give the same
                      results as in functional mode.
``start_in_reset``    A one-track pass, then new values in every tap, ``LMS_STEP``, ``ERR_LIMIT`` and     G6
                      seed, and a one-cycle core reset with ``START`` (seed 1, every track) offered
                      in cycle F, where ``cmd_ready`` is still high. The ``READ`` commands after the
                      reset must return the first pass's copies of taps 0, 4 and 13, ``LMS_STEP``,
                      ``ERR_LIMIT`` and both seed halves. The block must stay idle with pass number
                      0, and no word of the discarded pass may come.
``late_lane_clock``   Lane 1 clock held low from power-up and a core reset of 4 cycles, ``STATUS``        S5, G7
                      before and after lane 1's stall limit, an ``ARM``, and the clock started 150
                      cycles later, about 300 cycles ahead of the first strobe. The capture must be
                      clean, and a pass over lane 1's four tracks must match, with the crossing
                      assertions on from the clock's first edge.
====================  ==================================================================================  ==============

With the result link stopped, at least 3 and at most 8 ``STATUS``
commands may be accepted before ``cmd_ready`` falls. The lower bound
follows from the 4-word status queue and its 2-entry margin. The upper
bound only limits the words that the result link can hold beyond the
queue.

4.1 Engine unit cases for mutants
---------------------------------

The engine unit test (replay engine datasheet, section 13) holds two
cases written for the mutant survivors of section 6.3. Both abort a
track whose tap 5 starts at -8.0 (``TAP_INIT[5]`` = 0x800) with
``LMS_STEP`` 2 and then run a whole track with the default taps. From
step 2,194 to 2,207 of the first track, tap 5 lies on its lower clamp or
reaches it with a negative step in the update stage, so the abort leaves
that step pending when the next track's init cycle clears the
accumulators. They are listed below with their results on the RTL.

=========================  ==========  ========================================================
Case                       Abort at A  Result
=========================  ==========  ========================================================
``c08_clamp_abort_2200``   2,200       failed on the RTL of ``3791d70``, passes since the fix of
                                       section 6.4
``c09_clamp_abort_2204``   2,204       passes, and fails on the mutant "LMS tap 5 clamp at the
                                       clear" (321 of 465 words differ)
=========================  ==========  ========================================================

Both are written by ``model/gen_engine_cases.py``. In ``make
test-engine`` the simulation of the nine cases took 0.19 s on commit
``4f1818d``, against 0.14 s for the seven before on commit ``3aafbd3``,
and the Verilator build 10 s to 14 s on 4 jobs, so the time of
continuous integration is unchanged.

4.2 READ checks in the refused run
----------------------------------

A bench holds at most twelve runs, so ``READ`` (interface datasheet,
sections 4.3 and 6.4) is checked in the ``refused`` run, and the other
eleven runs are unchanged. The testbench and the cases of ``refused``
are those with which release 1.2 checked its ECO, apart from the folder
that the cases are read from.

The block model answers a ``READ`` from its live registers, its seed
table and the copies taken by the last accepted ``START``. The copies
keep their values across a core reset. The model refuses to generate a
read of a copy before the first ``START``, because the copies have no
defined value until then.

The run has three parts, listed below with the design review findings
that they cover (E1-n, design review, section 4). A core reset comes
before the second part and another ends it, so the second and third
parts each start from reset values.

================  ==================================================================================  ==============
Part              Content                                                                             Findings
================  ==================================================================================  ==============
Refusals          The refusals of release 1.1's run, with the unknown opcode 0x8 replaced by 0xC.     E1-1
Read-back         Every live register and seed half at its reset value, and opcodes 0x9 to 0xF with   E1-2, E1-3,
                  a register address (refused, 1). Every register written with 0xFFFF and every       E1-12
                  seed with 0xFFFFFF, then read back live and as the copies of a one-track pass,
                  the first copy read in the cycle after ``START``. Distinct values, each read in
                  the cycle after its write, and a seed written between the reads of its halves.
                  In a second pass, the next pass's values written and read with the copies,
                  writes to the copies' addresses and to holes (no effect), a ``START`` refused
                  with reason 3 and then reason 5, each followed at once by a ``READ`` of a copy,
                  and a ``READ`` of every address from 0x00 to 0xFF, the odd ones with bits [27:24]
                  and [15:0] set. Two core resets, each with a ``READ`` held across it, so that it
                  is accepted in the first cycle in which ``cmd_ready`` is high, and every live
                  register and copy read between them.
Status queue      Three fills of the status queue with ``res_ready`` low, each met by an event.       E1-11
                  ``CAPTURE_END`` arrives after a ``READ``, a ``CFG_WRITE`` and a ``READ`` of one
                  tap (old value, then new), ``PASS_DONE`` after the last trailer of a one-track
                  pass was held at the link, and ``ABORT_DONE`` after an ``ABORT`` in idle. Two
                  answers queued at a core reset are then cleared with the queue.
================  ==================================================================================  ==============

The steps and result link modes below serve the ``READ`` checks. The
other runs use none of them.

=====================  =====================================================================
Step or mode           Action
=====================  =====================================================================
command at once        fails unless the command is accepted in its first cycle, which is
                       the cycle after the acceptance of the command before it
fill                   offers one command in every cycle until ``cmd_ready`` has been low
                       for 32 cycles and fails unless 1 to 8 were accepted. The last one
                       stays offered until it is accepted, while the script goes on.
wait for last word     waits until the word that completes the open pass is presented
hold last word         ``res_ready`` low while that word is presented
one word               ``res_ready`` high for one cycle, then low
=====================  =====================================================================

The answers of a fill must arrive in command order, each with the value
at its decode. An event expected after a fill must follow the answers of
every command accepted before ``cmd_ready`` fell. It may come ahead of
the answer of the command that was still offered, because the event can
enter the queue in the cycle in which that command is accepted while one
entry is kept for it. The testbench prints a ``NOTE`` when it does.

A ``READ`` accepted in the cycle before ``rst_n`` is first sampled low
can lose its answer with the queue, so the read-back part waits for
every answer before each reset.

The run has 582 status words and five passes, within the testbench
memories. In ``make bench`` on the RTL of commit ``6a4110a`` it took
0.8 s in Verilator, and the twelve runs 9.5 s together.

4.3 ABORT checks in the abort run (release 2.1)
-----------------------------------------------

Release 2.1 refuses an ``ABORT`` decoded in the abort state with a
``CMD_REFUSED`` word, opcode 0x5 and reason 7 (interface datasheet,
section 3.3). These checks are made in the ``abort`` run, so the bench
keeps twelve runs. The model gives the refusal, and the existing
``ABORT`` sent while ``ABORT_DONE`` waits at the result link now expects
it. The refusal changes the cases of ``abort`` alone. The testbench and
the cases of ``abort`` are those with which release 2.1 checked its ECO,
apart from the folder that the cases are read from.

The parts added at the end of the run are listed below, in run order.
Each part expects the status words in the order given.

=============================================  ==============================================================
Second ``ABORT`` decoded                       Status words expected
=============================================  ==============================================================
100 cycles after the first, in a 4-track       refusal, then ``ABORT_DONE`` once every track is complete
pass whose engines hold their last words at
a stopped result link
in the cycle after the first, with             three ``STATUS`` answers, ``PASS_DONE``, refusal,
``PASS_DONE`` in the status queue              ``ABORT_DONE``
in cycles n, n+1 and n+2 of the                ``ABORT_DONE``, two refusals, then the ``ABORT_DONE`` of the
``ABORT_DONE`` handshake (cycle n)             new abort. The next two aborts are met by ``ARM`` and ``START``
                                               in n and n+1 (refused, 7) and by ``ABORT`` and ``STATUS``
                                               (idle) in n+2.
100 cycles after the first, with the result    three ``STATUS`` answers, ``ABORT_DONE``, refusal
link stopped and ``ABORT_DONE`` in the queue
in each of the 24 cycles after an ``ABORT``    24 refusals, then ``ABORT_DONE``
in idle
in the cycle after an ``ABORT`` in             refusal, ``CAPTURE_END`` (``ABORTED``), ``ABORT_DONE``
mid-capture
two cycles after an ``ABORT`` in mid-capture   ``CAPTURE_END`` (``ABORTED``), refusal, ``ABORT_DONE``
in the cycle after an ``ABORT`` that meets a   200 ``STATUS`` answers (capture open), ``CAPTURE_END``
completed capture whose ``CAPTURE_END`` is     (``ABORTED``), refusal, ``ABORT_DONE``
held back by a ``STATUS`` in every cycle
in the cycle in which ``CAPTURE_END`` of an    five ``STATUS`` answers, ``CAPTURE_END`` (``ABORTED``),
aborted capture takes the third queue entry,   refusal, ``ABORT_DONE``
with the result link stopped
in each of 40 cycles after a ``LANE_RESET``    ``STATUS`` with lane 1 in reset, 40 refusals, ``STATUS`` with
of lane 1 in an idle abort                     no lane in reset, ``ABORT_DONE``
in the cycle after an ``ABORT`` held across a  refusal, ``ABORT_DONE``. The held ``ABORT`` starts a new
core reset that ends an open abort             abort, and the first ``ABORT_DONE`` is lost with the reset.
=============================================  ==============================================================

Every command of a part after its first is accepted in the cycle after
the one before it, or the run fails. The refusals in every cycle keep
``ABORT_DONE`` out of the queue, so the abort stays open for the whole
series. In a run with a monitor on the decoder, lane 1 was still in
reset at the decode of the first 16 of the 40 refused ``ABORT``
commands, and the completed capture's ``CAPTURE_END`` waited behind 121
``STATUS`` answers before the ``ABORT``.

The model does not time the event words, so the generator places
``CAPTURE_END`` against the refusal as the interface datasheet orders
it. One new step serves these checks. It is listed below.

=============  ====================================================================
Step           Action
=============  ====================================================================
release        holds the ``PASS_DONE`` or ``ABORT_DONE`` presented at the result
               link until the next command is accepted, and accepts it in the
               following cycle, so that command is decoded in cycle n. Fails
               unless such a word is presented then.
=============  ====================================================================

The run has 341 status words and 19 passes. In the bench and coverage
groups of release 2.1's sign-off configuration of the ECO level, on
commit ``041cf78``, every run passed on the patched design. Coverage reached
1,237 of 1,237 lines and 491 of 494 branches. The branch of an
``ABORT`` decoded while ``CAPTURE_END`` waits (section 6.2) is reached
by the completed capture's part. The branches not reached are the
``else`` arms at ``engine_job_receiver.sv`` line 112,
``engine_track_control.sv`` line 199 and ``timing_front_end.sv`` line
70.

On the release 2.0 RTL with this testbench, the run fails at the
existing ``ABORT`` while ``ABORT_DONE`` waits (status word 9 expected
``0xC1570000``, got ``0xC5000400``). Each of the eleven parts was also
run alone on that RTL, with the earlier parts' expectations of the base
design, and each fails at its first expected refusal. The release step
fails with "no PASS_DONE or ABORT_DONE held when command 4 was accepted"
when it is given with no such word at the link.

An ``ABORT`` accepted in the cycle in which ``rst_n`` is first sampled
low, and a refusal still in the queue when the reset reaches the links,
are not checked. The order of the refusal against the engines' result
words is not checked, because result words and status words are
checked as separate streams.

4.4 First reset cycle and late lane clock
-----------------------------------------

``start_in_reset`` uses a step of its own, listed below. The other runs
use none of it. Cycle F is that of the interface datasheet, section 7.1.

=====================  =====================================================================
Step                   Action
=====================  =====================================================================
command in cycle F     drives ``rst_n`` low, offers the command for one cycle in cycle F and
                       fails unless it is accepted there. The generator leaves the command
                       out of the block model, so the expectations are those of a block that
                       never decoded it.
=====================  =====================================================================

A stopped lane's FIFO pointers hold their power-up values. In the bench
runs these are zero in Verilator and unknown in the four-state
simulator, where the assertions do not judge them, so only a random
start shows how the assertions treat a late lane clock.
``late_lane_clock`` is therefore also run from 16 random starts in each
simulator. The targets are listed below.

====================================  ==============================================================
Target                                Start
====================================  ==============================================================
``bench-random-start``                Verilator with ``+verilator+rand+reset+2`` and
                                      ``+verilator+seed+N``, N = 1 to 16
``bench-random-start-four-state``     ``pielinen_sre`` in two states from random values of seed N,
                                      N = 1 to 16, the testbench in four states
====================================  ==============================================================

Each target fails if any start fails. One start takes about 0.3 s in
Verilator and 0.5 s in the four-state simulator.

Sign-off takes at most twelve runs in a bench, and the design's bench
holds the twelve runs above ``start_in_reset``. The two runs are given
to sign-off as a second bench of the same testbench in the top's
sign-off configuration. Its coverage and mutant checks run that bench,
but its bench and gate-level checks and a release do not. ``make bench``
runs all fourteen.

5. Crossing simulation
======================

``tb/sync_2ff_random.sv`` replaces ``rtl/sync_2ff.sv`` in the runs
``workload`` and ``arm_sweep``. Each change of an output bit is delayed by
one more cycle at random, after "Research on verification method of
signal clock domain crossing transmission based on SoC", section 1.3, and
"SystemVerilog CDC verification in practice: MTBF calculation and
assertion checks for three synchronizers", section 4.2. The seed is set
with ``BENCH_SEED``.

6. Sign-off results
===================

6.1 Gate-level runs
-------------------

Every run is repeated on the netlists from three random starts and from
all ones. The results are listed below.

==================  ==========================  ==========================================
Level               Synthesis netlist           Final netlist
==================  ==========================  ==========================================
``pielinen_sre``    12 of 12 runs pass          not run, the netlist cannot be read
``replay_engine``   12 of 12 runs pass          12 of 12 runs pass
==================  ==========================  ==========================================

The final netlist of the top holds a clock tap buffer and its output net
under one name (``g_bank[0].u_bank_clock_tap``), which Yosys refuses
when it flattens the netlist.

6.2 Coverage
------------

All runs together give the coverage below.

==================  ===========  ===========  ==========================================
Level               Lines        Branches     Not reached
==================  ===========  ===========  ==========================================
``pielinen_sre``    99.8 %       99.6 %       ``replay_scheduler.sv`` lines 147 to 149
``replay_engine``   100 %        100 %        none
==================  ===========  ===========  ==========================================

Lines 147 to 149 of ``replay_scheduler.sv`` are reached only when an
``ABORT`` is decoded in the cycle in which ``CAPTURE_END`` waits for a
free slot of the status queue. No run aims a command at that cycle.

The points that no input can reach are excluded in both sign-off
configurations. They are listed below.

========================  ==================================  ===================================================
Module                    Code                                Reason
========================  ==================================  ===================================================
``engine_track_control``  ``default`` of the state case       only five of the eight state codes are ever loaded
``equalizer_lms``         clamp of the error to 11 bits       the difference stays within -607 to 608
``timing_interpolator``   clamp of the sample to 9 bits       6-bit samples give at most 160 in magnitude
========================  ==================================  ===================================================

6.3 Mutants
-----------

Both sign-off configurations draw their mutants against the top-level
testbench. The partition's draw runs it with the engine under test as
``dut.u_engine0``, and the engine unit test takes part in neither draw.
The top's figures are from the sign-off run of 2026-12-21 on commit
``4906d33`` (``--only bench,mutants``, 4 cores, 613 s for the
mutants), and the partition's from the run on commit ``4f1818d``
(``--only mutants``, 4 cores, 240 s). The RTL change of section 6.4
replaced one mutant of the top's draw by another in the replay engine,
and both are caught. The fractions caught are listed below.

==================  ================  ================
Level               All (bar 26)      Control (bar 14)
==================  ================  ================
``pielinen_sre``    26 of 30          19 of 20
``replay_engine``   27 of 30          19 of 20
==================  ================  ================

The mutants that survived the runs on commit ``4f1818d`` are listed
below with the test that catches each, or the reason why no input
sequence shows it where a check can look. Edges are datapath edges as
numbered in the replay engine datasheet, section 10. Edge k steps
sample k, and the edge of the init cycle, which clears the datapath,
comes just before edge 0.

==================================  =========  ===============================================================
Mutant                              Draw       Caught by, or the reason it is not seen
==================================  =========  ===============================================================
overrange count, bit 13             top        none: the count restarts at every init cycle, and a track has
                                               512 words of two half words, so it never exceeds 1,024
interpolator clamp at 255           top        none: 6-bit samples through the cubic weights give at most 160
                                               in magnitude
bit packer, clear of held bits      top        none: the clear resets the bit count, so the 15 held bits of a
                                               word are written again at counts 0 to 14 before its push, and
                                               the flush words do not use them
engine release at once              top        none: the top's own logic stays in reset 20 cycles longer and
                                               holds ``job_valid``, ``job_abort``, ``out_credit`` and
                                               ``rd_valid`` low, the engines read their data inputs only with
                                               these, and one reset cycle sets every engine register that has
                                               a reset
LMS tap 5 clamp at the clear        top        ``abort`` since commit ``4906d33`` (mutant 95 caught in the
                                               run of that commit), and engine unit case
                                               ``c09_clamp_abort_2204`` (section 4.1)
equalizer line, clear of entry 4    top        none: the kept sample is in the FIR products only at edges 0
                                               to 2, ahead of sample 0's at edge 5, and leaves the LMS line at
                                               edge 24, ahead of the first valid LMS product at edge 27
result word at reset, bit 5         engine     none: ``out_data`` differs only from reset to the first word,
                                               while ``out_valid`` is low, where the interface datasheet
                                               (section 8.2) gives it no value and the top does not read it
LMS line at the clear (two)         engine     none: every cleared entry of the 22-entry line has been shifted
                                               out by edge 21, and the first valid LMS product is taken at
                                               edge 27
bank address while not requesting   engine     none: ``rd_addr`` differs only while ``rd_req`` is low, where
                                               the banks do not read it (interface datasheet, section 8.4)
==================================  =========  ===============================================================

Every survivor but the engine release was also applied by hand to a
copy of the RTL and run through the nine unit cases on commit
``4f1818d``. Besides ``c08``, which failed on that RTL as well, only the
tap 5 mutant fails a case (``c09``). On commit ``4906d33`` the tap 5
mutant was applied by hand to one engine at a time. The ``abort`` run
fails for each of the four, at the first word of that engine's track in
the pass after the abort. With the mutant in ``u_engine3`` the other
eleven runs of ``make bench`` pass, and so does the ``abort`` case of
the commit before.

The top's draws on the release 2.1 testbench (the default draw and
seeds 2 to 19), the survivors that its changes catch and the verdict
on every remaining survivor are in the record "Mutant draws of the top
on the 2.1 testbench".

6.4 Fault found by a unit case
------------------------------

``c08_clamp_abort_2200`` failed on the frozen RTL (commit ``3791d70``).
It aborts at A = 2,200, which is 16w + 56 for ``DATA`` word w = 134.
The packer holds that word complete in the abort cycle, and the replay
engine datasheet (section 9) leaves it out of the words sent. The abort
stopped the datapath with the push still pending. The init cycle of the
engine's next track ran the datapath again and sent the word
(0x084030C0, track 2, pass 1) after the trailer of its track, as word
139 of the case. The interface datasheet (section 6.2) makes the
trailer the last word of a track.

The packer is cleared at the end of a track's init cycle, so whatever
it shows during that cycle is left from the previous track. The result
stage now takes no data word in a cycle that clears the datapath. A
pending flush word of an aborted track is dropped the same way. With
that change every one of the nine unit cases passes (``make
test-engine``), and the other cases give the same words as before.

7. Files and targets
====================

The files of a run are listed below. Each starts with a line saying that
``model/gen_cases.py`` wrote it.

==================  =================================================================
File                Content
==================  =================================================================
``script.hex``      steps: code [63:56], lane or mode [55:48], count [47:32], value [31:0]
``status.hex``      expected status words: don't-care mask [63:32], word [31:0]
``tracks.hex``      per pass and track: group [31:26], candidates [25:16], first [15:0]
``candidates.hex``  prefix start [63:44], prefix length [43:32], tail start [31:12], tail length [11:0]
``words.hex``       expected result words
==================  =================================================================

The make targets are listed below (``mk/bench.mk``). A run passes when
the simulator exits with 0 and its last line is ``BENCH PASS``. The exit
status is needed because the four-state simulator reports a failed
assertion and runs on to the end.

====================================  =================================================================
Target                                Action
====================================  =================================================================
``cases``                             regenerates ``tests/cases/`` (about a minute on 4 processes)
``bench``                             builds the testbench in Verilator and runs every run
``bench-four-state``                  runs every run in the four-state simulator
``bench-random-sync``                 runs ``workload`` and ``arm_sweep`` with the random-delay
                                      synchronizer
``bench-random-start``                runs ``late_lane_clock`` from 16 random starts in Verilator
                                      (section 4.4)
``bench-random-start-four-state``     runs ``late_lane_clock`` from 16 random starts in the
                                      four-state simulator (section 4.4)
====================================  =================================================================

8. Partition testbench
======================

8.1 Design
----------

The testbench ``replay_engine_tb`` (``tb/replay_engine_tb.sv``) holds
one replay engine as ``dut`` and drives it only through its ports
(interface datasheet, section 8). It runs the cases listed in
``tests/cases/engine/index.txt`` one after another in a single run and
ends with ``BENCH PASS`` or ``BENCH FAIL``. Every case is written by
``model/gen_engine_cases.py`` from the engine model, and the layout of a
case image is given in the generator. The core clock period is taken
from ``+period_ns``.

The links are modelled as the top drives them. A job word is sent only
against a job credit, and in the back-pressure cases it waits a cycle
with a chance of one in four. Bank words return 5 cycles after their
request, and the read pipeline is cleared by a core reset. Result
credits are returned in the cycle after each word, or with a chance of
one in four per cycle in the back-pressure cases. While ``job_valid``
or ``rd_valid`` is low, ``job_data`` or ``rd_word`` carries random
data, so that a word taken without its valid shows in the results.

An abort is placed by the cycle budget of the replay engine datasheet
(section 11). Without back-pressure the first job word leads the init
cycle by 25 cycles and every step takes one cycle, so the pulse for an
abort at A is raised on the falling edge of cycle 25 + A after the
first job word. The testbench reads nothing inside the engine, so it
needs no change to run on a flattened netlist, such as the mutated one
of sign-off's mutant check.

8.2 Checks
----------

The checks below apply in every case.

===========================  ====================================================================
Check                        Rule
===========================  ====================================================================
Result words                 Each word equals the next expected word, and no word is extra.
Result credits               ``out_valid`` rises only while the engine holds a result credit.
Job credits                  The engine never returns more than 4 credits, and all 4 are back at
                             the end of each case.
Bank requests                Each job's bank is read from word 0 to 511 in order, and after an
                             abort from word 0 again. At most 4 words are in flight.
Cycle budget                 Without back-pressure, the last trailer comes 25 + n x 5,120 +
                             (n - 1) x 20 + 21 cycles after the first job word of n tracks
                             (not checked in the abort cases).
Reset                        ``out_valid``, ``job_credit`` and ``rd_req`` are low from the second
                             cycle of a core reset on.
Unknown values               After the first reset, ``out_valid``, ``job_credit`` and ``rd_req``
                             are never unknown, nor the data that goes with them.
Watchdog                     Each wait ends within 40,000 cycles, the run within 300,000.
===========================  ====================================================================

8.3 Cases
---------

Cases ``c01`` to ``c09`` are those of the replay engine datasheet
(section 13). The cases added for the mutant draws of release 2.1 are
listed below.

==========================  ======================================================================
Case                        Content
==========================  ======================================================================
``c10_reset_request_330``   Core reset of 8 cycles after the request of word 330 of the first
                            bank, with the second job pending. Only a prefix of the first
                            track's words may come before it, then the second job is sent again.
``c11_reset_request_0``     As ``c10``, after the request of word 0, while the reader still issues
                            one request a cycle.
``c12_abort_queued``        Three jobs sent at once and an abort at A = 1,500, while the second
                            job waits in the receiver and the third fills the job word buffer.
                            Both are sent again after the trailer. The second has tap 7 at 2.0.
``c13_abort_report``        Result credits stop after word 315, so the abort meets metric 3 and
                            the trailer unsent. The trailer must carry flag bit 16, and the
                            pending job is sent again after it.
``c14_loop_gain``           Three tracks under back-pressure: seeds 0xC07F10 and 0x208016
                            (FREQ 127 and -128, KP_SHIFT 1, KI_SHIFT 0 and 6) at +900 and
                            -900 ppm, and a noisy track. The loop output saturates both ways,
                            and the first track's trailer counts 1,538 slips.
``c15_reset_job_word_6``    As ``c10``, after job word 6, while the receiver takes words and
                            owes credits.
``c16_flag_counts``         Dropout flags on 320 half words and overrange flags on 417, so that
                            both flag counts pass 256.
``c17_drift``               Two tracks with seed 0x0080FF (FREQ -128, both gains 2^-15), whose
                            phase slips 249 and 250 samples behind, so that the reader drains
                            about 25 words after the last step. Dropout flags lie in them.
``c18_abort_lms_step``      Abort at A = 3,333 of a track with ``LMS_STEP`` 0, then a track with
                            ``LMS_STEP`` 1. The LMS update stage left loaded by the abort must
                            not reach the second track's taps.
==========================  ======================================================================

The cycle budget holds only while the words left after step 5,119 are
drained within the 13 flush cycles. ``c17`` leaves more and runs under
back-pressure, where the budget is not checked. In ``make test-engine``
the eighteen cases run in about 0.3 s, and ``make
test-engine-four-state`` runs them in the four-state simulator.

8.4 Sign-off
------------

The partition's sign-off configuration runs this testbench as an extra
bench with one run (``+cases=tests/cases/engine``). It counts in the
partition's coverage and mutant checks, but not at a release, where the
top-level testbench alone binds. The sign-off bench and gate-level
checks do not run an extra bench, so the runs on the unmutated RTL are
those of the coverage check and of the mutant check before its draw.
Built by hand on the flattened synthesis netlist of the partition and
the cell models of sign-off's gate-level check, the testbench passed
from three random starts and from all ones.

8.5 Clock gates
---------------

A clock gate mutant that inverts the clock at the gate cell loads the
gated registers on the falling edge, half a cycle early and with the
same data. It shows at the ports only where a register is read in the
cycle in which it is written. The engine's gates are listed below.

=====================================  ==================================================================
Gate                                   Inverted clock
=====================================  ==================================================================
``u_datapath_gate``                    caught: the datapath runs half a cycle ahead of the control, so
                                       the last trailer comes 1 cycle early per track (cycle budget) and
                                       ``c08`` sends a wrong word after the abort
``u_front_end.u_pair_gate``            caught: the window of a step that shifts the word pair reads the
                                       new pair with the old position, in every case
``u_job_receiver.g_entry[*].u_gate``   none: an entry written in a cycle is counted from the next, and
                                       the entry at the write pointer holds no unread word unless the
                                       buffer is full, when no word arrives
``u_job_receiver.u_field_gate``        none: the job fields are read only while the job is ready, and no
                                       word is taken then, so they are never loaded in a cycle in which
                                       they are read
``u_track_control.u_field_gate``       none: the active fields load in the init cycle, whose datapath
                                       edge clears the datapath, and are first read by step 0
``u_word_reader.g_entry[*].u_gate``    none: an entry written in a cycle is counted from the next, and
                                       the reader never requests more words than the FIFO has room for
``u_result_sender.g_entry[*].u_gate``  none: an entry written in a cycle is counted from the next, and
                                       nothing is pushed while the FIFO is full
=====================================  ==================================================================

The gates' enables and data come from flops, so
they are stable through the cycle. The verdicts were seen with the
inversion applied by hand to a copy of the RTL, one gate at a time
(``g_entry[0]`` and ``g_entry[2]`` of the job buffer, ``g_entry[0]`` of
the word FIFO, ``g_entry[0]`` and ``g_entry[3]`` of the result FIFO).
The gates marked none passed all eighteen cases.
