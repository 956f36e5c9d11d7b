.. =====================================================================
.. mutants_eco2.rst  Mutant draws on the ECO 2 sources
.. =====================================================================

===================================
Mutant draws on the ECO 2 sources
===================================

1. Purpose
==========

ECO 2 changes the refusal logic of the command decoder: the
``abort_refused`` term, the answer word of ``OP_ABORT``, the event slot
that the refusal takes ahead of every event, and the select of the
queue word. In the patched copy of ``cmd_decoder.sv`` these are lines
103, 217, 312, 332 to 334 and 350. Sign-off's mutant check was run on
the patched sources in the ECO level's configuration, with other
seeds, until mutants fell into that logic.

2. Runs
=======

Each draw is ``signoff run signoff/pielinen_sre_eco2.toml --only
mutants [--seed N] --out build/mut_eco2/sN`` after ``make eco2-src`` on
commit ``041cf78`` (RTL patch of ``07b3532``, model and testbench
patches of that commit), at most two draws at a time. The bars are 26
of 30 over all modules and 14 of 20 in control logic. With no mutant
on, every run passed in each draw. The draws are listed below.

==========  ===========  ============  ===========  ==========================
Draw        All          Control       Verdict      Changed logic
==========  ===========  ============  ===========  ==========================
default     27 of 30     19 of 20      pass         none
seed 2      27 of 30     18 of 20      pass         number 11, caught
seed 3      --           --            no verdict   --
seed 4      --           --            no verdict   --
seed 5      28 of 30     18 of 20      pass         none
seed 6      29 of 30     16 of 20      pass         none
seed 7      27 of 30     17 of 20      pass         none
seed 8      28 of 30     17 of 20      pass         none
seed 9      26 of 30     18 of 20      pass         none
seed 10     26 of 30     18 of 20      pass         number 0, caught; number 97, caught
seed 11     28 of 30     19 of 20      pass         none
seed 12     23 of 30     19 of 20      fail         none
seed 13     25 of 30     19 of 20      fail         none
seed 14     25 of 30     19 of 20      fail         none
seed 15     30 of 30     19 of 20      pass         none
seed 16     27 of 30     19 of 20      pass         number 104, caught
==========  ===========  ============  ===========  ==========================

The draws of seeds 3 and 4 ended about five minutes after their start,
with no verdict line and no report. The kernel log shows no memory
kill at that time, and the cause was not found. They were not
repeated.

3. Changed logic verdicts
=========================

Four of the drawn mutants fell into the changed logic. All four were
caught.

- Seed 2, number 11 (all modules): the slot condition
  ``!answer_push && (3'd4 - queue_count) > {2'b00, ready_copy}`` stuck
  at 1 where it reaches ``abort_done_grant`` past the new
  ``if (abort_refused)`` branch, so ``ABORT_DONE`` is granted into a
  full queue. Caught by ``test=abort``::

      BENCH FAIL run abort: status word 295 (c4000000) not seen after 40000 cycles

  Word 295 is the ``ABORT_DONE`` of the new part in which
  ``CAPTURE_END`` takes the third queue entry and the refusal the
  fourth, with the result link stopped.
- Seed 10, number 0 (all modules): the value of ``event_push`` after
  the new ``else if (capture_end_request)`` inverted at line 334.
  Caught by ``test=scan_clock`` with the same line as number 97.
- Seed 10, number 97 (control): ``event_push`` inverted at line 332, so
  the queue takes an ``ABORT_DONE`` word in every cycle without an
  event. Caught by ``test=scan_clock``::

      BENCH FAIL run scan_clock: STATUS while polling expected c5000000 got c4000000

- Seed 16, number 104 (control): the value after the new ``else if
  (capture_end_request)`` stuck at 0 where it reaches
  ``pass_done_grant`` at line 334. Caught by ``test=scan_clock``::

      BENCH FAIL run scan_clock: status word 2 expected none got c3008421

No mutant fell on ``abort_refused`` itself (line 312), on the answer
word of ``OP_ABORT`` (line 217) or on the queue word select (line 350).
These lines are reached by the new parts of the ``abort`` run, and
each part alone fails on the release 2.0 RTL (testbench datasheet,
section 4.3), but no draw put a mutant there.

4. Other survivors in the command decoder
=========================================

One survivor of the unchanged decoder logic was drawn. It is listed
below with the test that would catch it.

==============  ====================================================  ===================================================
Draw, number    Survivor                                              Test that would catch it
==============  ====================================================  ===================================================
seed 7, 94      ``accepted`` stuck at 1 in the decode, where it       a ``START`` word on ``cmd_data`` while
                reaches the gate enable of the pass copies, so they   ``cmd_valid`` is low, in idle with a valid capture
                load from any ``START`` word in the port flops        and registers written since the last pass, then a
                                                                      ``READ`` of the pass copies
==============  ====================================================  ===================================================

The testbench drives ``cmd_data`` to zero whenever ``cmd_valid`` is
low, so no run puts an unaccepted ``START`` word in the port flops. The
other survivors lie in the replay engines, the lanes, the bank
crossbar, the clock gate and clock multiplexer models and the reset
stretch, outside ECO 2, and are left to the base testbench.

5. Draws below the bar
======================

The draws of seeds 12, 13 and 14 caught 23, 25 and 25 of 30 over all
modules, below the bar of 26. None of their survivors lies in the
changed logic. They are in the replay engines, the lane packers,
captures, synchronizers and reset controls, the bank crossbar, the
clock multiplexer model, the scheduler's track assignment and the
result merge. One of the result merge's survivors (seed 12, number 3)
is ``buffer_count[e] == 3'd0`` stuck at 1 in the drained term of
``ABORT_DONE``. That term needs a test in which ``ABORT_DONE`` is
requested while a flagged trailer still waits in an engine's result
buffer and the stage of the result link is empty. The abort run does not make that case, and it is
left to the base testbench.
