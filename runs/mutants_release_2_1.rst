.. =====================================================================
.. mutants_release_2_1.rst  Mutant draws of the top on the 2.1 testbench
.. =====================================================================

==============================================
Mutant draws of the top on the 2.1 testbench
==============================================

1. Top level
============

1.1 Cause
---------

Release 2.0's mutant draws of the top (the default draw and seeds 2 to
19, record "Mutant draws with other seeds on release 2.0") left 144
survivors, and nine of the 18 seeded draws missed the bar of 26 of 30
over all modules. The RTL stays as released in 2.0. Only the
testbench, its cases and the block model's case generator changed.

The survivors include four kinds:

* mutants that move a whole clock domain by half a cycle (an inverted
  clock mux or clock gate input), which the testbench could not see
  because every lane sample changed 3 ns after its lane clock edge, so
  that both clock edges took the same sample sequence;
* lane reset mutants that change only the timing of a lane's handshake
  or of its ``STATUS`` bits, which the testbench masked;
* mutants in clamps, clears and reset values that no input reaches;
* mutants that change only the timing or interleaving of result words,
  which the interface datasheet leaves free.

1.2 Testbench changes
---------------------

The changes are listed below with the release 2.0 survivors that each
was seen to catch. Each survivor was run alone, with the draw's mutated
design built against the changed testbench and the draw's
``+signoff_mutant`` number. A failing run and its message are given.

==============================================  ============  =============  =================================================
Change (commit)                                 Draw, no.     Run            Message
==============================================  ============  =============  =================================================
Lane data change 3.0 or 6.4 ns after the lane   seed 13, 24   workload       pass 0 track 8 word 0 expected 20008300 got
clock edge, or 2.0 ns or 1.5 ns after the                                    20009700
falling ``core_clk`` edge in scan mode          seed 2, 24    scan_clock     status word 0 expected c2000000 got c2000400
(``3fc5c00``)                                   seed 3, 24    scan_clock     status word 0 expected c2000000 got c2000400
                                                seed 5, 24    scan_clock     pass 0 track 15 word 0 expected 3c00eb85 got
                                                                             3c00ff0f
                                                seed 12, 24   scan_clock     pass 0 track 10 word 0 expected 28001caa got
                                                                             28003dff
First ``STATUS`` after a reset or               seed 16, 15   core_reset     first STATUS of a poll c500000e shows lanes 0001
``LANE_RESET`` shows the lanes in reset                                      out of reset
(``3a35626``)
``STATUS`` 51 and 73 cycles after the           seed 8, 17    rx_stop        status word 6 expected c50008cc got c500088c
``LANE_RESET`` of a stopped lane, lane 0        seed 18, 96   rx_stop        status word 2 expected c5000011 got c5000001
stopped in ``rx_stop`` (``3a35626``)            seed 18, 109  rx_stop        status word 5 expected c500080c got c500084c
``STATUS`` in six cycles in a row at the end    seed 14, 105  multipass      status word 9 (c30198c2) not seen after 40000
of a ``multipass`` pass (``3a35626``)                                        cycles
Two ``config`` passes with loop gains of 1      seed 11, 21   config         pass 3 track 0 word 1 expected 00c075d4 got
(``94e2e9e``)                                                                00c0e2d4
                                                seed 13, 17   config         pass 3 track 1 word 1 expected 04c02bc8 got
                                                                             04c086c8
Mid-capture lane resets cut a word in its       seed 3, 26    lane_reset     pass 3 track 15 word 322 expected 7cc202ca got
first half (``5defb47``)                                                     7cc202c9
                                                seed 5, 103   lane_reset     pass 0 track 0 word 323 expected 4003ffb4 got
                                                                             4003ffb5
==============================================  ============  =============  =================================================

The survivors caught, in plain words, are the inverted lane clock mux
inputs (lanes 1 to 3 in scan mode, lane 2 in functional mode), the
reset state of lane 0's handshake, the stall limit of lane 2, the wait
counts of lanes 0 and 2 (never counting, never cleared while running),
a ``PASS_DONE`` grant that ignores the status queue, the timing
correction's upper clamp (at 24,575) and lost lower clamp, and the lost
low-half dropout flag of lanes 0 and 3.

No check reads a signal inside ``dut``, because sign-off's rules for a
testbench forbid reaching inside the design, so gated registers are not
checked directly. The clock gate mutants are answered one by one in
section 1.5.

1.3 Draws
---------

Each draw is ``signoff run signoff/pielinen_sre.toml --only mutants
[--seed N] --out build/mut/topN`` with ``THREADS=4``, three at a time,
on the same machine as other sign-off runs. The bars are 26 of 30 over
all modules and 14 of 20 in control logic. The release 2.0 figures are
those of the record "Mutant draws with other seeds on release 2.0".

The default draw and seed 2 ran on commit ``39b8b1a``, before the
lane reset run's cut moved (``5defb47``). Seeds 3 to 19 ran on commit
``5defb47``. Seed 3 also ran on ``39b8b1a`` (26 of 30, 19 of 20), where
only its lane 3 dropout survivor differs. A draw took 308 s to 1,482 s.
Unlike release 2.0's draws, whose survivors were not tried for
equivalence, these draws ran sign-off's proof: it settled 29 mutants as
equivalent and set 20 aside, and drew others in their place. Of release
2.0's 144 top survivors, 19 are now caught, 26 proved equivalent, 20 set
aside and 79 still survive.

The figures per draw are listed below, as mutants caught over all
modules and in control logic. The verdict is that of release 2.1.

=========  ==============  ==============  =======
Draw       Release 2.0     Release 2.1     Verdict
=========  ==============  ==============  =======
default    27 / 18         27 / 19         pass
seed 2     25 / 17         28 / 18         pass
seed 3     23 / 17         27 / 19         pass
seed 4     25 / 18         26 / 18         pass
seed 5     26 / 18         29 / 19         pass
seed 6     27 / 16         29 / 16         pass
seed 7     27 / 15         28 / 18         pass
seed 8     27 / 16         29 / 17         pass
seed 9     25 / 15         26 / 18         pass
seed 10    24 / 16         26 / 17         pass
seed 11    24 / 18         29 / 19         pass
seed 12    22 / 19         24 / 19         fail
seed 13    25 / 19         27 / 20         pass
seed 14    24 / 18         26 / 19         pass
seed 15    30 / 17         30 / 19         pass
seed 16    27 / 15         29 / 18         pass
seed 17    26 / 14         27 / 16         pass
seed 18    27 / 14         28 / 16         pass
seed 19    28 / 17         29 / 19         pass
=========  ==============  ==============  =======

Seed 12 still misses the bar over all modules. Its survivors are in
result credit and completion logic, the lane 2 and 3 packers and FIFO
pointers, engine 1's track start and Viterbi metrics, and none of them
was caught by a change of this record.

The release 2.0 survivors that the draws caught are listed below with
the run that failed first.

==============================  ==========================================================
Run                             Draw, number
==============================  ==========================================================
``scan_clock``                  seed 2, 24; seed 3, 24; seed 5, 24; seed 12, 24; seed 16, 15
``workload``                    seed 13, 24
``lane_reset``                  seed 3, 26; seed 5, 103
``rx_stop``                     seed 8, 17; seed 18, 96; seed 18, 109
``multipass``                   seed 14, 105
``config``                      seed 3, 92; seed 7, 16; seed 7, 93; seed 11, 21; seed 13, 17;
                                seed 13, 105; seed 14, 16 (now number 15)
==============================  ==========================================================

The loop gain passes of ``config`` also caught five survivors that they
were not written for: two word reader drain conditions, engine 0's
datapath clock gate on the falling edge, an LMS accumulator clamp and a
slip count bit. Three more checks were added after the draws (commit
``8836726``). Each was seen to fail on its survivor in a single-mutant
run, and the draws were not repeated with them.

=====================================  ===========  ==========  ==================================================
Change                                 Draw, no.    Run         Message
=====================================  ===========  ==========  ==================================================
Pseudo-random ``cmd_data`` while       seed 7, 94   workload    track 0 word 004070fa arrived with no pass open
``cmd_valid`` is low
Lane 3 strobe 30 cycles early in       seed 4, 28   lane_fault  status word 0 expected c2005400 got c200d400
``lane_fault`` (fault 1)
``ARM`` after an aborted capture's     seed 10,     abort       status word 8 expected c1370000 got c2000000
``CAPTURE_END``, while ``ABORT_DONE``  103
waits
=====================================  ===========  ==========  ==================================================

1.4 Remaining survivors
-----------------------

The survivors of the draws in section 1.3 are listed below. "None"
gives the argument that no input shows the mutant. "None seen" or
"none found" adds a reading of the RTL to port traces that were
unchanged, and is not a proof. Otherwise the entry names the test that
would catch it and why it was not written, or says that the mutant was
not analysed. Traces were taken for the release 2.0 survivors of the
default draw and seeds 2 to 9, and for seed 18, 21.

=============  ============================================  ==============================================================
Draw, no.      Mutant                                        Test that would catch it, or why none can                     
=============  ============================================  ==============================================================
default, 20    interpolator upper clamp lost (engine 0)      none: the clamp never acts, 6-bit samples give at most 160 in
                                                             magnitude (coverage exclusion of the sign-off configuration)
default, 23    bit packer, clear of the held bits lost       none: the clear resets the bit count, and all 15 held bits are
               (engine 1)                                    written again before the next push (release 2.0 testbench
                                                             datasheet, section 6.3)
default, 24    engines released at once from reset           none: the top stays in reset 4 cycles longer and holds every
                                                             engine input low (release 2.0 testbench datasheet, section
                                                             6.3)
default, 108   FIR line, clear of the delayed samples        none: the cleared samples leave the products before the first
               (engine 1)                                    valid sample (release 2.0 testbench datasheet, section 6.3)
seed 2, 17     error detector, current sample not cleared    none seen: port traces of all twelve runs unchanged; the
               (engine 3)                                    detector's valid flag is cleared with it, and the stale sample
                                                             has moved on before the first valid error
seed 2, 22     loop integrator clamp at 32,765 (engine 2)    a seed and track whose integrator sum lands on 32,766 or
                                                             32,767; the loop gain passes of config reach the clamp but
                                                             never those two values, and no search was made
seed 2, 90     bank 7, read_pending set at reset             none: the extra DOUT load after reset is taken by no engine,
                                                             whose word register loads only with a returned request tag,
                                                             which is reset
seed 2, 100    crossbar, bank 13 hit of engine 2 without     a pass in which engine 3 requests bank 13 before engine 2's
               its request                                   first request of the pass, after a pass whose last track on
                                                             engine 2 was track 13; the engines start their first tracks in
                                                             the same cycles, and no such pass was found
seed 3, 8      clock gate of engine 2's result entry 0 on    none (section 1.5)
               the falling edge
seed 3, 20     loop integrator updated without a valid       none seen: port traces of all twelve runs unchanged; the error
               error (engine 2)                              register is zero in the cycles in which its valid flag is low
seed 3, 28     Viterbi survivors written without a valid     none seen: port traces of all twelve runs unchanged;
               branch (engine 0)                             branch_valid is low only while the pipeline fills after a
                                                             clear, and those survivors are overwritten before the
                                                             traceback reads them
seed 3, 94     crossbar engine_valid without reset           none: engine_valid takes the reset request tag one cycle
                                                             later, while the engines stay in reset for 16 more cycles
seed 4, 2      lane 0 reported stopped in the cycle it       STATUS decoded in exactly the cycle in which lane 0 leaves
               leaves reset                                  reset after a stall; a poll sends STATUS about every 13
                                                             cycles, and the exact cycle is not fixed by the datasheet
seed 4, 11     word reader address bit 4 set at a track      none: the address then differs only while rd_req is low, where
               start (engine 1)                              the banks do not read it (interface datasheet, section 8.4)
seed 4, 21     clock gate of bank 2's DOUT register always   none (section 1.5)
               open
seed 4, 28     lane 3 strobe fault recorded as reason 3      a capture in which lane 3's strobe comes more than 4 cycles
                                                             from lane 0's (fault 1 on lane 3); lane_fault faults lanes 1
                                                             and 2 only
seed 4, 101    lane 3 handshake starts with a low count of   the exact length of lane 3's handshake after a LANE_RESET (it
               2 after LANE_RESET                            is two cycles shorter); port traces of all twelve runs
                                                             unchanged, and the datasheet fixes no cycle count
seed 4, 105    job field gate without its reset term         none: every field is loaded by take before a track uses it
               (engine 3)                                    (record of the release 2.0 draws)
seed 5, 6      bank 0 read enable with engine 3's hit        none: engine 3 never reads bank 0, because track 0 is always
               inverted                                      the first selected track and goes to engine 0; the extra reads
                                                             are taken by no engine
seed 5, 106    error detector valid flag stuck at 1 (engine  none seen: port traces of all twelve runs unchanged; the error
               2)                                            register is zero in the cycles in which the valid flag is low
seed 6, 12     word reader bank register reset to 8 (engine  none: rd_bank is read only with rd_req (interface datasheet,
               2)                                            section 8.4), and each track start loads it before the first
                                                             request
seed 6, 96     packer odd flag of lane 1 without reset       none: the flag takes complete or blank, both low in reset, in
                                                             the first reset cycle, while the bank's write register is
                                                             itself held in reset, and each ARM clears it again
seed 6, 97     lane 1 read pointer never cleared in the      a capture whose window takes lane 1's first samples after a
               handshake                                     LANE_RESET, which then come from stale FIFO entries; every
                                                             capture of the runs starts long after the handshake ends, and
                                                             the strobe timing for it was not set up
seed 6, 106    frame wait count, bit 14 inverted             a frame wait that expires with bit 14 of the count in use
                                                             (FRAME_WAIT of 0x400 or more, lane 0's strobe held off for
                                                             over 16,384 cycles); the NO_FRAME cases use FRAME_WAIT 0, 4
                                                             and 6, and a wait that long was left out for run time
seed 6, 109    lane 1 LANE_RESET goes to RELEASE, skipping   the time lane 1 stays in reset after a LANE_RESET against the
               the request                                   handshake's lower bound (four low cycles and two passes
                                                             through the lane synchronizers); the mutant ends it about 13
                                                             cycles sooner, and the bound depends on the lane clock phase
seed 7, 12     lane 0 write counter reset to 2               a capture whose window takes lane 0's first samples after a
                                                             lane reset, where two stale FIFO entries are read; in the runs
                                                             the strobe always comes later, and only the scan_clock trace
                                                             shifts in time
seed 7, 17     track control, pending request flag inverted  none found: it changes only when engine 2 requests its next
               (engine 2)                                    track's words; the port traces differ only in abort, where the
                                                             aborted track ends at another of its allowed abort points
seed 7, 94     pass copy gate opens on a START word not      a START opcode on cmd_data while cmd_valid is low, between a
               accepted                                      register write and a READ of the pass copy; added after the
                                                             draws (section 1.2)
seed 7, 103    error detector valid reset to 1 (engine 1)    none seen: port traces of all twelve runs unchanged; the error
                                                             register is cleared in the same cycle, so the one valid error
                                                             after each clear is zero
seed 8, 16     crossbar, engine 2's address bit 6 inverted   a pass in which engine 2 reads the bank whose mux carries the
               in one bank's address mux                     mutant; the port traces of all twelve runs are unchanged, and
                                                             the bank was not identified
seed 8, 93     lane 3 read reset released whenever the       a capture whose window takes lane 3's samples from the cycles
               status reads low                              around a LANE_RESET, where the read side then runs during the
                                                             handshake; lane resets in mid-capture are flagged as fault 3
                                                             and their samples replaced by dropout
seed 8, 102    lane 2 low count without reset                the exact length of lane 2's handshake after a core reset (up
                                                             to three cycles shorter); the port traces change only in word
                                                             interleaving
seed 8, 104    lane 2 pointer clear held for one more cycle  a capture whose window takes lane 2's first samples after its
                                                             handshake, where one sample repeats; not set up in the runs
seed 9, 8      scheduler busy flag of engine 1 read as       none found: port traces of all twelve runs unchanged; engines
               engine 3's                                    1 and 3 finish their jobs of a pass within a few cycles of
                                                             each other
seed 9, 18     bit packer held bit 11 inverted in a push     none: the push takes the word in that cycle, and bit 11 is
               cycle (engine 0)                              written again before the next push
seed 9, 19     interpolator lower clamp compare with bit 7   none: the sample never falls below -160, so the compare stays
               set (engine 3)                                false (coverage exclusion of the sign-off configuration)
seed 9, 22     clock gate of engine 3's job entry 0 on the   none (section 1.5)
               falling edge
seed 9, 95     job buffer entry 3 loads whenever the write   none: a job has 10 words and starts at entry 0 or 2, so the
               pointer is 3 (engine 2)                       buffer is full only with an even write pointer, and entry 3
                                                             never holds a waiting word when it is reloaded
seed 9, 98     loop correction updated without a valid       none seen: port traces of all twelve runs unchanged; the error
               error (engine 0)                              register is zero in the cycles in which its valid flag is low
seed 10, 0     job credit lost when engine 0 owes two        an ABORT that drops two or more job words of engine 0, four
                                                             times, so that the top runs out of credits; the runs give one
                                                             such abort, after which engine 0 runs with three credits and
                                                             its aborted track ends at another allowed point
seed 10, 2     datapath gate of engine 0 closed in reset     none: every datapath register is cleared at each track's init
                                                             cycle before use
seed 10, 5     interpolator lower clamp value, bit 6         none: the clamp never acts (coverage exclusion of the sign-off
               (engine 2)                                    configuration)
seed 10, 13    error detector level compare, value bit 2     none: the threshold 72 is a multiple of 8, so inverting bit 2
               inverted (engine 3)                           never moves a value across it
seed 10, 90    crossbar, bank 8 hit of engine 1 without the  a pass in which engine 1 reads while engine 2 or 3 reads bank
               bank compare                                  8 at another word address; a config pass with tracks 0, 1, 2
                                                             and 8 under result back-pressure was tried and did not catch
                                                             it, because the engines read in step, so it was not kept
seed 10, 101   LMS product valid set at a clear (engine 1)   none seen: the product register is cleared in the same cycle,
                                                             so the extra update adds zero
seed 10, 103   ABORT_DONE taken as accepted on any status    an ARM after an aborted capture's CAPTURE_END has been
               word                                          accepted, while ABORT_DONE waits at the link; added after the
                                                             draws (section 1.2)
seed 11, 26    scheduler split mask without the rank         not analysed in this release
               compare (one engine)
seed 11, 107   front end phase loaded on every cycle         not analysed in this release
               (engine 2)
seed 12, 3     ABORT_DONE without the result buffers empty   none found: a word in a result buffer moves to the stage in
                                                             the cycle it is counted unless the stage is full, and then it
                                                             counts as in flight, so ABORT_DONE still follows it
seed 12, 6     packer high overrange flag of lane 2 cleared  none: slots 0 to 4 never set the high flag, so clearing it at
               at slot 4 instead of 0                        slot 4 gives the same word at slot 9
seed 12, 9     lane 3 read pointer's Gray copy one step      not analysed in this release
               behind
seed 12, 15    track start requested again while pending     not analysed in this release
               (engine 1)
seed 12, 27    result credit count loses its bit 1 carry     a result link stall long enough that the top owes an engine
                                                             two or more credits at once; not set up in the runs
seed 12, 30    Viterbi path metrics not cleared at a track   not analysed in this release
               start (engine 1)
seed 12, 105   result buffer count set at reset              not analysed in this release
seed 13, 14    lane 2 write pointer synchronizer, bit 1      not analysed in this release
               stuck at 1
seed 13, 20    lane 3 pointer clear on the wrong handshake   a capture whose window takes lane 3's first samples after its
               state                                         handshake; not set up in the runs
seed 13, 26    scheduler busy flags loaded without the       not analysed in this release
               assignment
seed 14, 0     Viterbi best state compare, bit 4 of one      not analysed in this release
               pair metric (engine 0)
seed 14, 5     crossbar hit with the bank compare inverted   not analysed in this release
               (one bank and engine)
seed 14, 6     track control field gate opens on every       none: the fields load at each track start before use, and
               cycle but reset (engine 2)                    their reset values are never read (record of the release 2.0
                                                             draws)
seed 14, 21    lane 1 write pointer synchronizer, bit 0      none found: the read side sees lane 1's write pointer up to
               stuck at 0                                    one step late, which only delays its samples by a cycle
seed 14, 94    bank 10 reads during writes                   none: banks are written only in a capture and read only in a
                                                             pass, and the two never overlap
seed 15, 107   result credit count without reset             a core reset while the top owes an engine credits, followed by
                                                             a result link stall that fills the buffer; not set up in the
                                                             runs
seed 16, 18    FIR lower clamp compare with sum bit 8 set    a track whose equalizer sum in engine 3 falls below -512; a
               (engine 3)                                    config pass with TAP_INIT[4] = 0x7F0 was tried and did not
                                                             catch it, so it was not kept
seed 16, 98    lane 0 writes from the first cycle after its  a capture whose window takes lane 0's first sample after a
               reset ends                                    lane reset, which was taken while the lane was in reset; not
                                                             set up in the runs
seed 16, 113   LMS accumulator clamp branch without the      not analysed in this release
               delta valid (engine 3)
seed 17, 4     job receiver pass number, bit 1 of the case   not analysed in this release
               value inverted (engine 0)
seed 17, 8     lane 0 FIFO read while its read side is in    a capture whose window takes lane 0's samples from the cycles
               reset                                         of its handshake; lane resets in mid-capture are flagged as
                                                             fault 3 and their samples replaced by dropout
seed 17, 16    error detector valid flag stuck at 1 (engine  none seen (as seed 5, 106): the error register is zero in the
               3)                                            cycles in which the valid flag is low
seed 17, 92    bank 0 read enable with engine 3's hit stuck  none: engine 3 never reads bank 0 (as seed 5, 6); the extra
               at 1                                          reads are taken by no engine
seed 17, 102   packer of lane 3 leaves FILLING on the wrong  not analysed in this release
               condition
seed 17, 105   crossbar hit without the request (one bank    as seed 2, 100; the bank and engine were not identified
               and engine)
seed 17, 113   lane 0 writes from the first cycle after its  as seed 16, 98
               reset ends
seed 18, 6     crossbar hit takes the other engine's         not analysed in this release
               request (one bank)
seed 18, 21    clock gate of the top's result buffer 0,      none (section 1.5)
               entry 2 on the falling edge
seed 18, 102   crossbar hit without the bank compare (one    as seed 10, 90: a pass in which the engine reads another bank
               bank and engine)                              while a higher engine reads that bank at another address; a
                                                             config pass with result back-pressure was tried for seed 10,
                                                             90 and did not catch it, so it was not kept
seed 18, 103   dropout count of engine 3 not frozen by an    not analysed in this release
               abort
seed 18, 107   lane 2 FIFO read while its read side is in    as seed 17, 8
               reset
seed 18, 108   lane 1 read pointer Gray copy advanced on     not analysed in this release
               every cycle
seed 19, 11    word reader writes an arriving word in the    none found: the flushing flag, set by the abort, drops every
               abort cycle (engine 0)                        later arrival, and the track's words are no longer read after
                                                             the abort; not analysed further
seed 19, 94    lane 3 low count compare inverted for the     the exact length of lane 3's handshake; not analysed further
               count itself
=============  ============================================  ==============================================================

1.5 Clock gate mutants
----------------------

An inverted ``CLK`` input makes the cell's latch open while
``core_clk`` is high and its gated clock rise on the falling edge. The
gated register then loads the same data and enable half a cycle early,
because every register that feeds it is on the rising edge. The port
traces of the twelve runs were compared for each of these mutants,
with and without the mutant, on the draw's mutated design. The
instances are listed below.

==============================================  ===========  =========  ==========================================
Instance and change                             Draw, no.    Traces     Why no test can catch it, or the check
==============================================  ===========  =========  ==========================================
``u_engine2.u_result_sender.g_entry[0]``,       seed 3, 8    unchanged  The engine pushes only while its result
``CLK`` inverted                                                        FIFO is not full, so no entry is written
                                                                        while it waits, and the sender reads an
                                                                        entry only from the cycle after its count
                                                                        has taken the push.
``u_engine0.u_datapath_gate``, ``CLK``          seed 7, 16   timing     Caught in the 2.1 draw by ``config``. The
inverted                                                                datapath of engine 0 runs half a cycle
                                                                        early against its control. With the
                                                                        release 2.0 runs only the timing and
                                                                        interleaving of words changed, but the
                                                                        loop gains of 1 show the shorter loop.
``u_engine3.u_job_receiver.g_entry[0]``,        seed 9, 22   unchanged  The entry takes ``job_data`` from the pin
``CLK`` inverted                                                        flop, which holds over the cycle. It is
                                                                        read only from the cycle after its count
                                                                        has taken the word, and the top's four
                                                                        credits never let a word arrive while the
                                                                        buffer is full.
``u_result.g_buffer[0].g_entry[2]``, ``CLK``    seed 18, 21  unchanged  The entry takes the link flop. The merge
inverted                                                                reads it only once ``buffer_count`` has
                                                                        taken the push, and the four result
                                                                        credits never let a word arrive while the
                                                                        buffer is full.
``u_result.g_buffer[0].g_entry[2]``, ``SCE``    seed 6, 5    unchanged  ``scan_en`` is low in functional mode
stuck at 0                                                              (interface datasheet, section 2), and the
                                                                        RTL has no scan chains, so a run with it
                                                                        high has no defined result. Sign-off set
                                                                        it aside in the 2.1 draw.
``g_bank[2].u_bank.u_dout_gate``, ``GATE``      seed 4, 21   unchanged  The DOUT register then loads in every
stuck at 1                                                              cycle, but the macro output changes only
                                                                        with an access, and the crossbar takes the
                                                                        register only in the cycle after the
                                                                        access that its own request made.
==============================================  ===========  =========  ==========================================

"Unchanged" means that the result and command ports gave the same
words in the same cycles in all twelve runs. "Timing" means that every
run passed with the same words per track in other cycles. The traces
were taken on the release 2.0 draws' mutated designs with the testbench
of commit ``3a35626``, which a copy of the testbench that prints every
accepted word and every change of ``cmd_ready`` extended. The clock mux
mutants with an inverted clock input are caught (section 1.2).

1.6 Read logic mutant
---------------------

The survivor "mutant-read-miss-value" of release 2.0 (seed 10, number
7, bit 2 of the constant zero in the pass tap branch of ``read_value``
where ``read_hit`` is 0) can be caught by no test: the answer to a
``READ`` that misses is ``CMD_REFUSED`` reason 8 with zeros and does not
take ``read_value``. In the 2.1 draw of seed 10, sign-off's proof
settled it as equivalent, so it no longer counts as a survivor. Its
row in ``signoff/pending`` covers a failure that the draw no longer
shows.

1.7 Not checked
---------------

The following was not run or not settled:

* The default draw and seed 2 were not repeated on ``5defb47``, and no
  draw was repeated on ``8836726``.
* 16 of the survivors in section 1.4 were not analysed, and two only in part.
* Arguments marked "none seen" or "none found" rest on unchanged port
  traces and a reading of the RTL, not on a proof.
* The netlists were not simulated with the changed testbench
  (sign-off's gate-level runs need the synthesis and layout netlists,
  which this worktree did not build).
* Seed 12 misses the bar of 26 of 30 over all modules.

On commit ``8836726``, ``make bench`` passed all twelve runs
(``pass_cycles`` 20,624 in ``workload``), and ``signoff run
signoff/pielinen_sre.toml --only bench,coverage`` passed both checks
(bench 19 of 19 items, coverage 8 of 8), and so did all twelve runs
in the four-state simulator (``make bench-four-state``).
