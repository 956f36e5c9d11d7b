.. =====================================================================
.. mutants_release_2_1_partition.rst  Partition mutant draws, release 2.1
.. =====================================================================

=========================================
Partition mutant draws for release 2.1
=========================================

1. Design
=========

The replay engine partition's sign-off draws its mutants from the
engine's RTL, and in release 2.0 it judged them only with the top-level
testbench, in which the engines stand as ``dut.u_engine0`` to
``dut.u_engine3``. The top drives each engine as the scheduler does, so
resets in mid-track, aborts that meet queued jobs or a stalled report,
noise between valid words and the engine's own credit rules were never
applied to it.

For release 2.1 the partition testbench (testbench datasheet, section 8)
was rewritten so that it reaches the engine only through its ports, and
the partition's sign-off configuration runs it as an extra bench. Nine
cases (``c10`` to ``c18``) were added. The RTL is that of release 2.0
and was not changed.

2. Runs
=======

Every draw is ``signoff run signoff/replay_engine.toml --only mutants
[--seed N]`` with its own output folder, at most three at a time, with
4 threads each. The bars are 26 of 30 over all modules and 14 of 20 in
control logic. The runs are listed below.

=========  ====================================================  ===========================
Set        Project tree                                          Benches
=========  ====================================================  ===========================
before     commit ``3996e44`` (release 2.0 RTL and benches)      top-level testbench
now        commit ``0d66996``                                    top-level and partition
=========  ====================================================  ===========================

Release 2.0 ran only the default draw at this level. The seeded draws
at this level were first run for this record, in the set named before.

On commit ``f161187`` (the set now's testbench and cases), ``signoff run
signoff/replay_engine.toml --only bench,coverage`` passed. The bench
check passed 15 of 15 items, and coverage reached 553 of 553 lines and
218 of 221 branches, with the partition testbench's run passing in it.
The three branches not reached are the hold branches of the job field,
active field and word pair registers, whose gates open only with their
load condition or the reset.

A first set now, on commit ``4f717ff`` without case ``c18``, gave the
same figures but for seed 10 (27 of 30 over all modules). The inputs
of the two sets differ only in the partition testbench, and their
mutant lists are the same. Each survivor of the set now is a
survivor of the set before.

3. Results
==========

The mutants caught in each draw are listed below.

=======  =======  ===========  ==========  ==============  =======  ===========  ====
Draw     2.0 all  2.0 control  Before all  Before control  Now all  Now control  Now
=======  =======  ===========  ==========  ==============  =======  ===========  ====
default  26       18           27          19              27       19           pass
seed 2   not run  not run      30          20              30       20           pass
seed 3   not run  not run      27          19              28       20           pass
seed 4   not run  not run      30          19              30       19           pass
seed 5   not run  not run      26          19              26       19           pass
seed 6   not run  not run      28          17              29       18           pass
seed 7   not run  not run      28          20              28       20           pass
seed 8   not run  not run      28          18              28       19           pass
seed 9   not run  not run      28          18              29       18           pass
seed 10  not run  not run      27          20              28       20           pass
seed 11  not run  not run      28          20              29       20           pass
seed 12  not run  not run      27          18              28       18           pass
seed 13  not run  not run      27          19              28       19           pass
seed 14  not run  not run      28          16              28       18           pass
seed 15  not run  not run      28          16              29       16           pass
seed 16  not run  not run      29          20              29       20           pass
seed 17  not run  not run      30          18              30       18           pass
seed 18  not run  not run      28          20              28       20           pass
seed 19  not run  not run      28          20              29       20           pass
=======  =======  ===========  ==========  ==============  =======  ===========  ====

Every draw meets both bars in both sets. Over the 19 draws the partition
testbench adds 9 mutants caught over all modules (532 to 541 of 570)
and 5 in control logic (356 to 361 of 380). The default draw gains
nothing, because its four survivors cannot be caught (section 5).
Release 2.0's figures were drawn from an earlier RTL, in which the job
buffer, the word FIFO and the result FIFO were not yet packed arrays
(the inputs of that run differ in these three engine files), so its
draw is not quite the one of the set before.

4. Survivors caught by the partition testbench
==============================================

The survivors of the set before that the partition testbench catches
are listed below with the case and check that fails first. Each was
seen failing in its own draw of the set now, where sign-off names the
partition testbench's run, and with the testbench built on that draw's
mutated netlist.

============  ==============================================================  ==========================================
Draw, number  Survivor                                                        Caught by
============  ==============================================================  ==========================================
seed 3, 21    ``aborted`` inverted after an abort in the report, while a      ``c13``, trailer without flag bit 16
              metric is still to be pushed
seed 3, 95    ``rd_req`` without its reset                                    ``c11``, ``rd_req`` high in reset
seed 6, 9     lower clamp of the loop filter output at -24,576 (bit 13 of     ``c14``, result words
              the constant inverted)
seed 6, 105   ``pending_requested``, the request branch's value inverted at   ``c07``, cycle budget (20,587 cycles)
              the abort branch
seed 8, 93    ``job_credit`` without its reset                                ``c15``, ``job_credit`` high in reset
seed 9, 22    ``pending_requested`` set by the reset                          ``c01``, cycle budget (5,167 cycles)
seed 10, 0    LMS accumulator clamped high without ``delta_valid``, so an     ``c18``, result words
              update left loaded by an abort reaches the next track
seed 11, 10   bit 7 of the overrange count stuck at 0                         ``c16``, metric 1
seed 12, 29   ``pending_requested``, the init branch's value inverted at the  ``c01``, cycle budget (5,167 cycles)
              request branch
seed 13, 28   bit 1 of ``LMS_STEP`` left out of its test for 0, so a          ``c08``, result words
              step of 2 counts as 0
seed 14, 106  bit 0 of the job buffer write pointer cleared while no word     ``c03``, bank request order (a job
              arrives                                                         word read from the wrong entry)
seed 14, 108  datapath not stopped by the abort                               ``c08``, result words
seed 15, 7    reader always reported drained                                  ``c17``, metric 2
seed 19, 7    result credits of 2 taken as none                               ``c01``, cycle budget (5,171 cycles)
============  ==============================================================  ==========================================

5. Remaining survivors
======================

The survivors of the set now are listed below with the reason that no
input shows them at the ports, or with what was tried. Edges are
datapath edges as numbered in the replay engine datasheet, section 10.

============  ===============================================  ==================================================================
Draw, number  Survivor                                         Reason, or what was tried
============  ===============================================  ==================================================================
default, 13   ``out_data`` at reset, bit 5                     none: ``out_data`` differs only until the first word, while
                                                               ``out_valid`` is low, where the interface datasheet (section 8.2)
                                                               gives it no value
default, 14   LMS sample line at the clear (entry written,     none: every entry of the 22-entry line is shifted out by edge 21
default, 31   clear skipped), also seed 5, 8; seed 6, 29 and   and the first valid LMS product is taken at edge 27, whatever the
seed 13, 25   106; seed 14, 97 and 99; seed 15, 29; seed 18,   line held before the init cycle
              15
default, 91   ``rd_addr`` loaded while not requesting, also    none: ``rd_addr`` differs only while ``rd_req`` is low, where the
              seed 15, 91                                      banks do not read it (interface datasheet, section 8.4)
seed 3, 6     FIR delay line entry at the clear: entries 3     none: sample 0 enters the line at edge 4 and its products are taken
              (seed 3, 6 and seed 15, 110), 2 (seed 11, 27),   at edge 5, so an entry held at the clear has moved 5 places by then.
              6 (seed 12, 107), 3 cleared as entry 7 (seed     Only entries 0 and 1 still meet taps 6 and 7. ``c12`` fails when
              18, 16)                                          every entry keeps its value
seed 3, 16    survivor bit 18 set at the clear                 none: the bit is shifted past bit 31 before any bit is sent (from
                                                               ACS count 32) and past the decision bits 16 to 19 (from count 17)
seed 4, 101   phase or position held by a stuck ``stepping``   none: the hold branch is taken only after step 5,119, and the next
seed 9, 100   condition                                        init cycle loads both registers
seed 5, 0     address bit 2 of ``metric[2*p]`` inverted in     open: not caught by the eighteen cases nor by 84 further tracks
              the flush's pair metric                          with noise up to 4.5 LSB
seed 5, 4     request start without ``!pending_requested``     none: while the request flag is set the reader is busy with that
                                                               bank, whose 512 requests need pops that start only at its init
                                                               cycle, so ``reader_idle`` is low
seed 5, 12    ``error_valid`` of the timing error detector     none: the extra valid error is computed from cleared or zero
seed 15, 108  set by the clear, or kept over it, or always     samples and is 0, and a zero error leaves the integrator and the
seed 17, 101  valid (seed 6, 111)                              correction at the values that the clear gave them
seed 6, 111
seed 5, 93    FIFO write while flushing, also seed 17, 95      none: the FIFO pointers and count are held at zero while flushing
seed 7, 16    error count saturation lost or moved to          none: a track has at most 5,104 counted errors
seed 9, 1     0xF7FF
seed 7, 27    ``reserved`` starts at 2 after a reset, abort    none within the datasheets: the reader then runs 2 words ahead.
              or flush                                         A word requested at a pop is in the FIFO 9 cycles later and is
                                                               needed two pops, at least 10 steps, later. Only the drain of a
                                                               track that ends more than 2 words behind takes longer, and its
                                                               cycles are given nowhere
seed 8, 2     interpolator clamp constants and conditions,     none: 6-bit samples give at most 160 in magnitude, so neither
seed 13, 10   also seed 14, 2                                  clamp acts (the coverage exclusion's reason)
seed 8, 27    pass number of the job receiver at reset         none: loaded by job word 0 before any use
seed 8, 99    drain pop while flushing, also seed 9, 107       none: the abort that starts the flush sets ``popped`` to 512 in
                                                               the same edge, so the drain has stopped
seed 10, 2    ``step_count`` bit 4 in the test against 5,120   none: 5,120 has bit 4 clear and the count never passes 5,120
seed 10, 14   ``popped`` at reset, bit 6                       none: read only in a running track, and loaded by its init cycle
seed 12, 8    integrator's lower clamp at -32,764              open: the integrator sum must come within 3 of the lower rail,
                                                               which neither ``c14`` nor 8 more high-gain tracks showed
seed 12, 14   path metric of one state at the clear, bit 0     open: not caught by the cases nor by 60 further tracks with noise
seed 16, 33   or bit 2 set                                     up to 4.5 LSB
seed 12, 104  survivor bit 0 at the clear                      open: the bit can reach the decision bits at ACS count 17. Not
                                                               caught by the cases nor by 60 further tracks
seed 13, 101  ``bit_valid`` without ``acs_valid``              none: ``acs_valid`` is high in every cycle in which the ACS count
                                                               lies from 32 to 5,119
seed 14, 22   flush flag's enable stuck at 1                   none: ``flush_step`` reaches 3 only while the detector is finished
seed 15, 96   job buffer entry 1 loaded without ``job_valid``  none: see section 7
seed 19, 3    bit 0 of ``pair_metric[3]`` inverted in the      open: moves only a tie or a difference of 1 between pairs 2 and 3.
              best state's compare                             Not caught by the cases nor by 60 further tracks
============  ===============================================  ==================================================================

6. Engine survivors of the top-level draws
==========================================

Release 2.0's top-level draws (the default and seeds 2 to 19) left 66
survivors in the engine units. Those that no argument settled, and a
few more, were applied by hand to a copy of the partition's RTL in the
form that their text describes, and the partition testbench of commit
``0d66996`` was run on each. A hand form may differ in detail from the
mutant that sign-off applied at the top, and its verdict holds for the
form only.

The hand forms that the partition testbench catches are listed below.
A form marked with an asterisk fails nearly every case, so it probably
differs from the mutant that survived at the top.

====================  ===================================================  ========================================
Top draw, number      Hand form                                            Caught by
====================  ===================================================  ========================================
seed 3, 28 *          survivors exchanged without ``branch_valid``         all 18 cases
seed 3, 92            no drain pop                                         ``c04``, ``c05``, ``c14``
seed 7, 16            datapath gate on the inverted clock                  ``c01`` and 8 more, cycle budget
seed 7, 17            request start on ``pending_requested`` inverted      ``c01`` to ``c05``
seed 7, 93            drain pop on ``word_count == 0``                     ``c04``, ``c05``, ``c14``
seed 7, 105 *         path metric always from candidate 1                  all 18 cases
seed 8, 6 *           idle abort state after a report                      all 18 cases
seed 9, 18 *          held bit 11 inverted                                 all 18 cases
seed 9, 95            job buffer entries 0 and 2 without ``job_valid``     ``c07``, ``c12``, ``c14``, ``c17``
seed 10, 0            ``owed`` bit 1 left out of the credit test           ``c12``, ``c13``, ``c14``, job credits
seed 10, 101          ``product_valid`` set by the clear after an abort    ``c08``, ``c12``, ``c18``
seed 11, 14 *         held bit 13 inverted                                 all 18 cases
seed 11, 21           upper clamp of the loop output at 24,575             ``c14``
seed 13, 105          LMS accumulator clamped high, ``delta_valid`` stuck   ``c18``
seed 13, 17           no lower clamp of the loop output                    ``c14``
seed 14, 16           slip count bit 10 stuck at 0                         ``c14``
seed 17, 4 *          pass number bit 1 inverted                           all 18 cases
seed 19, 25 *         active track cleared at the init                     16 of 18 cases
====================  ===================================================  ========================================

The others are listed below with the reason that no input shows them,
or as open. Those marked hand were applied and passed all eighteen
cases.

====================================  ============================================================================
Top draw, number                      Reason, or open
====================================  ============================================================================
default 20; seed 9, 19; seed 10, 5    none: the interpolator's clamps never act (at most 160 in magnitude)
default 23 (hand); seed 2, 14 (hand)  none: the bit packer writes all 15 held bits again at counts 0 to 14 before
                                      each push (testbench datasheet, section 6.3)
default 108                           none: FIR delay entry 4 at the clear leaves the line before sample 0's
                                      products (section 5)
seed 2, 15 (hand); seed 5, 0;         none: job and active fields at reset or without the reset term of their
seed 6, 13; seed 4, 105 (hand);       gate are loaded by ``take`` or the init cycle before any use
seed 14, 6
seed 2, 17 (hand)                     none: the sample kept over the clear is shifted out by the zero samples
                                      of the pipeline fill before sample 0 is valid
seed 2, 97 (hand)                     none: ``TAP_INIT[10]`` and ``[11]`` are not used with ``EQ_TAPS`` = 8
seed 3, 8 (hand); seed 9, 22 (hand)   none: result FIFO and job buffer entry 0 on the inverted clock (section 7)
seed 3, 20 (hand); seed 5, 106        none: extra valid errors of the timing loop are zero (section 5)
(hand); seed 7, 103; seed 9, 98;
seed 17, 16
seed 4, 11; seed 6, 12                none: ``rd_addr`` and ``rd_bank`` differ only while ``rd_req`` is low
seed 5, 9; seed 7, 96; seed 15, 100   none: the job field gate opens only on ``take`` or reset, so the branch
                                      condition is always true when it is evaluated
seed 9, 90; seed 18, 12; seed 19,     none: the active field gate opens only on ``track_init`` or reset, as above
93; seed 19, 100
seed 9, 93; seed 16, 90               none: after ``flush_done`` rises the datapath clock stops until the clear
                                      of the next init cycle, and the result stage takes no data word without
                                      the datapath enable
seed 9, 95                            none for entry 3 (section 7)
seed 10, 2 (hand)                     none: every track's init cycle clears the datapath, and nothing of the
                                      datapath reaches a port before it
seed 10, 13                           none: 72 has bit 2 clear, so inverting that bit never moves a value across
                                      the threshold
seed 10, 107; seed 16, 91             none: ``out_data`` while ``out_valid`` is low
seed 11, 1                            none: a count of at most 5,119 stays so with bit 1 set
seed 11, 17 (hand); seed 11, 107;     none: the phase's hold branch is taken only after step 5,119
seed 12, 5
seed 12, 14 (hand)                    none: the reader is busy while the request flag is set (section 5)
seed 16, 18                           none: values from -768 to -513 already have bit 8 set, so the lower clamp
                                      test of the FIR never changes
seed 17, 29 (hand)                    none: ``acs_valid`` after the clear is overwritten at the next edge and is
                                      used only with an ACS count of 17 or more
seed 17, 96                           none: an abort never changes ``request_count``, and no request starts or
                                      issues in an abort cycle
seed 19, 11 (hand)                    none: the abort clears the FIFO pointers and count in the same edge
seed 2, 22 (hand)                     open: the integrator sum must come within 2 of the upper rail
seed 9, 12                            open: not applied by hand. The report index is read only in the report,
                                      but whether the forced branch acts there depends on the branch order
seed 14, 0 (hand)                     open: moves the flush's best state only when pairs 2 and 3 lie within 16
seed 18, 103 (hand)                   open: needs an abort in the drain cycles, for which the replay engine
                                      datasheet gives no metric counts
====================================  ============================================================================

7. Clock gates
==============

The clock gate mutants of the top's draws invert the clock at a gate
cell. The gates of the engine are listed in the testbench datasheet,
section 8.5, with their verdicts. The datapath gate and the word pair
gate are caught at the ports. The gates of the job buffer, the job
fields, the active fields, the word FIFO and the result FIFO load
registers that are first read at least a cycle after the write, so no
test can catch them there.

The job buffer gate opened without ``job_valid`` loads noise into the
entry at the write pointer. That entry holds an unread word only while
the buffer is full, and the buffer fills only while a whole job waits
in the receiver, after 10k + 4 words since the last reset or abort, so
the write pointer is then 0 or 2. The entry 0 and entry 2 forms are
caught (``c07``, ``c12``, ``c14``, ``c17``). The entry 1 form (seed 15,
number 96) and entry 3 form (top seed 9, number 95) cannot be caught by
any job stream that keeps to the interface.

8. Checks seen failing
======================

Each new check of the partition testbench was seen failing once. The
bad inputs are listed below.

=====================  ==================================================  =========================================================
Check                  Bad input                                           Seen
=====================  ==================================================  =========================================================
Result words           seed 3, number 21 (mutated netlist)                 ``c13``: word 324, got be400002, expected be410002
Result credits         sender that ignores its credits (hand)              ``c03``: result word without a credit
Job credits            receiver that returns an extra credit (hand)        ``c14``: job credit beyond 4, and 5 credits at the end
                       top seed 10, number 0 (hand form)                   ``c12``: 3 job credits at the end, expected 4
Bank requests          seed 14, number 106 (mutated netlist)               ``c03``: request of bank 3 word 0, expected bank 12 word 0
Words in flight        reader allowed 5 words ahead (hand)                 ``c01``: request with 4 words in flight
Cycle budget           seed 19, number 7 (mutated netlist)                 ``c01``: 5,171 cycles, budget 5,166
Reset                  seed 3, number 95 and seed 8, number 93             ``c11``: ``rd_req`` high in reset; ``c15``:
                       (mutated netlists)                                  ``job_credit`` high in reset
Unknown values         request flag without reset (hand, four-state        ``rd_req`` unknown from the first cycle after the reset
                       simulator)
Words before a reset   ``c10`` image with 100 in place of 325 words        200 words before the reset, at most 100 expected
Abort placement        pulse one cycle early or late                       ``c08`` and ``c09`` fail, ``c05`` passes
Watchdog               default draw, number 0 (mutated netlist)            no end after 300,000 cycles
``make test-engine``   the image above                                     the target stops with an error, as does the four-state one
=====================  ==================================================  =========================================================

The hand changes were made to a copy of the RTL outside the project.
A mutated netlist is the one that sign-off wrote for that draw in the
set before, built with the partition testbench and run with the
mutant's number.

9. Open points
==============

The points below were left open or unchecked.

- An extra bench does not count at a release. A release sign-off of
  the partition still judges its mutants with the top-level testbench
  alone, as in the set before.
- Six survivors of the partition's draws stay open (section 5), and
  four of the top's engine survivors (section 6). None of them was
  shown to change no output.
- The replay engine datasheet (section 9) gives no metric counts for an
  abort after step 5,119, while the reader drains the words that the
  phase did not reach. The RTL counts the flags of the words drained
  before the abort. No case aborts there.
- The cycle budget check fails on legal tracks that end far behind
  their last word, because the drain then outlasts the 13 flush cycles.
  Three open-loop tracks tried for ``c17`` without back-pressure, and
  one of 60 extra tracks with noise of 4.5 LSB (5,169 cycles against
  5,166), did so on the unmutated RTL. The cases that the check applies
  to stay within it, but a new case must be checked for this.
- The hand forms of section 6 follow the survivors' text. Seven of them
  fail nearly every case, which suggests that they differ from the
  mutants that the top's draws applied.
- Sign-off's gate-level check runs only the top-level testbench. A run
  of ``--only gatesim`` on a fresh synthesis netlist of the partition
  passed 24 of 24 items, the twelve top-level runs on each netlist, and
  built no other bench. The final netlist in that run was an older
  layout of the partition, so only its item list is of use. The
  partition testbench was then built by hand on the flattened synthesis
  netlist and cell models that this run wrote, and passed from three
  random starts and from all ones (about 2 s a run).
- The first set before ran draws 8 to 17 while the working tree was
  being changed, so they ran with an early partition testbench. They
  were discarded and run again from an export of commit ``3996e44``,
  whose figures are those above. During that first set, one run of
  ``--only design,bench,coverage`` overlapped three draws for about a
  minute, so four sign-off runs went at once.
- The replay engine datasheet (section 13) still says that the
  testbench reads the front-end step counter to place the abort. It
  now places it by the cycle budget (testbench datasheet, section 8.1).
