.. =====================================================================
.. top_units.rst  Top-level units of pielinen_sre
.. =====================================================================

==============================
Pielinen-SRE top-level units
==============================

1. Structure
============

The top level holds everything outside the four replay engines. Each lane
is captured in its own clock domain and crosses into ``core_clk`` through
a Gray-pointer FIFO. The packers build bank words and write them into the
sample banks, the crossbar returns bank words to the engines, and the
scheduler, the command decoder and the result merge run the block. Every
top-level flop is on ``core_clk`` except the lane capture flops, the FIFO
write sides and the lane halves of the reset handshakes.

The units are listed below.

====================  ======================  =========  ===================
Unit                  Module                  Instances  Clock
====================  ======================  =========  ===================
Core reset            ``reset_control``       1          core_clk
Lane reset            ``lane_reset_control``  4          core_clk
Lane capture          ``lane_capture``        4          lane clock, core_clk
Packer                ``lane_packer``         4          core_clk
Sample bank           ``sample_bank``         16         core_clk
Bank crossbar         ``bank_crossbar``       1          core_clk
Scheduler             ``replay_scheduler``    1          core_clk
Command link          ``cmd_decoder``         1          core_clk
Result link           ``result_mux``          1          core_clk
====================  ======================  =========  ===================

Each lane clock is the output of a ``clock_mux`` that selects ``core_clk``
while ``scan_mode`` is high. Data path registers (FIFO storage, word
accumulators, bank words, link data) carry no reset. Every control
register has a synchronous reset.

2. Core reset
=============

The pin ``rst_n`` is sampled by one flop. A counter held at zero by a low
sample counts up once the samples are high again. The engines are
released when it reaches 16 and the rest of the top when it reaches 20.
The top's link ends therefore open onto links that the engines have
already cleared, because an engine in reset drives no valid, credit or
request.

The release order, counted from the first high sample of ``rst_n``
(cycle 0), is listed below.

=============================  =========================  ============
Signal                         Low from                   High from
=============================  =========================  ============
``cmd_ready``                  cycle after the first low  cycle 22
                               sample
Engine ``rst_n`` (4 flops)     cycle after the first low  cycle 17
                               sample
Top reset                      cycle after the first low  cycle 21
                               sample
=============================  =========================  ============

The engines thus stay in reset for at least 17 cycles for any low pulse
of ``rst_n``. The top reset starts every lane reset handshake, so all
lanes are in reset after a core reset and come out by themselves. A word
accepted on the command link in the cycle in which ``rst_n`` is first
sampled low is lost with the rest of the core state. The interface
datasheet, section 7.1, gives the answers that a core reset can lose.

3. Lane capture
===============

3.1 Lane side
-------------

``laneN_data`` and ``laneN_frame`` go straight into 25 flops on the lane
clock. The FIFO has 8 entries of 25 bits (24 data bits and the frame
bit) held in flops written on the lane clock, with a 4-bit binary write
counter and its Gray copy. One word is written in every lane cycle while
the lane is out of reset and the FIFO is not full. Full is the Gray write
pointer equal to the synchronized Gray read pointer with its two top bits
inverted. The first sample after the lane side leaves reset is not
written, because it was taken while the reset was still in force.

3.2 Core side
-------------

The core side reads one word in every cycle in which the FIFO is not
empty and its read side is out of reset. Empty is the Gray read pointer
equal to the synchronized Gray write pointer. The read multiplexer
selects from the lane-side flops and loads a read register, whose valid
bit and frame bit form the raw strobe used to choose the frame. Behind
the read register the stream passes a 5-stage delay line before it
reaches the packer.

3.3 Crossings
-------------

The crossings are listed below. Each synchronizer is a ``sync_2ff``
instance fed directly by the source flop.

======================  ==========  ==========  ===========================
Crossing                From        To          Source flop
======================  ==========  ==========  ===========================
FIFO write pointer      lane clock  core_clk    ``write_gray`` (4 bits)
FIFO read pointer       core_clk    lane clock  ``read_gray`` (4 bits)
Lane reset request      core_clk    lane clock  ``reset_request``
Lane reset status       lane clock  core_clk    ``lane_reset``
FIFO words              lane clock  core_clk    ``storage``, qualified by
                                                the synchronized write
                                                pointer
======================  ==========  ==========  ===========================

Each pointer returns to zero only while the other side is held. The
write pointer is cleared when the lane side enters reset, while the read
side is already held. The read pointer is cleared in the RELEASE state of
the handshake, while the lane side is still in reset.

3.4 Assertions
--------------

Each ``lane_capture`` carries the following concurrent assertions. They
are active in every simulation and skip cycles in which the operands
are unknown or a side is in reset.

======================  ==========  ========================================
Assertion               Clock       Rule
======================  ==========  ========================================
``write_gray_step``     lane clock  the Gray write pointer changes by at most
                                    one bit per cycle
``read_gray_step``      core_clk    the Gray read pointer changes by at most
                                    one bit per cycle
``no_write_when_full``  lane clock  no write while the actual read pointer
                                    shows the FIFO full
``no_read_when_empty``  core_clk    no read while the actual write pointer
                                    shows the FIFO empty
======================  ==========  ========================================

4. Lane reset handshake
=======================

The core side of each lane runs the state machine below. The request,
read-hold and pointer-clear flops are its outputs. A held read side
stops reading and empties its delay line. The status input is
the lane-side reset flop through a ``sync_2ff``.

==========  =======  ==========  =============  =========================================
State       Request  Read held   Pointer clear  Leaves when
==========  =======  ==========  =============  =========================================
WAIT_LOW    0        1           0              status has read 0 for 4 cycles in a row
                                                (to REQUEST)
REQUEST     1        1           0              status reads 1 (to RELEASE)
RELEASE     0        1           1              status reads 0 (to RUNNING)
RUNNING     0        0           0              ``LANE_RESET`` names the lane (to WAIT_LOW)
==========  =======  ==========  =============  =========================================

Core reset puts the state machine into WAIT_LOW. A ``LANE_RESET`` that
names a lane already in a handshake has no further effect on it. The
lane side holds its FIFO write side in reset while its synchronized
request is high, and that reset flop is the status returned.

A counter starts at the beginning of each handshake and stops at
RUNNING. When it passes 64 cycles (426.7 ns at 150 MHz) the lane is
reported as stopped in bits [7:4] of the ``STATUS`` word. With a running lane clock a handshake
takes about 20 cycles.

Two assertions check the order on the core side: the request rises only
after 4 low status reads, and falls only after a high one.

5. Capture window
=================

``ARM`` copies ``FRAME_WAIT`` into a down counter of FRAME_WAIT x 16
cycles (106.7 ns for each unit at 150 MHz). Lane 0's raw strobe, seen in a cycle in which the counter has
not run out, starts the capture (cycle T0). A counter that has run out
ends the capture with ``NO_FRAME``. With ``FRAME_WAIT`` at zero this
happens in the first cycle of the wait.

Because every stream is delayed by 5 cycles, a strobe seen at the raw
point in cycles T0-4 to T0+4 leaves the delay line in cycles T0+1 to
T0+9. The window is a registered flag that is open in exactly those
cycles, and a waiting lane starts on a strobe that leaves the line while
the window is open. Lane 0 itself starts in cycle T0+5.

The fault rules are listed below. A lane keeps its first reason.

======  ======================================================================
Reason  Set when
======  ======================================================================
1       the window has closed (cycle T0+10) and the lane has not started
2       10,240 cycles after T0 the lane is still taking samples
3       ``LANE_RESET`` names the lane during the frame wait, or while the lane
        waits for its strobe or takes samples
======  ======================================================================

The window timer is 14 bits wide and stops at the timeout of 10,240
cycles (68.3 us at 150 MHz). A window of 5,120 samples at 80 MS/s takes
9,600 cycles, so a lane on time never reaches it.

A faulted lane stops taking samples and fills its remaining words, as
section 6.2 describes. A lane faulted during the frame wait starts to
fill when the capture starts, so ``NO_FRAME`` still leaves every bank
unwritten. When all four packers have issued their last write,
``CAPTURE_END`` is queued, the capture state ends and the valid-capture
flag is set. ``ABORT`` stops all packers in the next cycle and queues a
``CAPTURE_END`` with ``ABORTED``.

6. Packer and bank writes
=========================

6.1 Word building
-----------------

Each packer shifts the four samples of every taken stream word into four
60-bit accumulators, oldest at the bottom, and collects the overrange
flags of each half. The tenth sample completes four words, one per
track. Words 0 to 511 of the window are addressed by a word counter that
is common to the lane's four banks.

6.2 Write schedule
------------------

The four banks of a lane are served by two write buses, one per track
pair (tracks 4N and 4N+1 on the first, 4N+2 and 4N+3 on the second). The
even track of each pair is written first and the odd one in the next
cycle, at the same address.

The schedule of one word, counted from the cycle in which sample 9 is
taken (cycle c), is listed below.

=====  =======================================  ============================
Cycle  Packer                                   Bank
=====  =======================================  ============================
c      even write enables high                  even bank registers load at
                                                the end of the cycle
c+1    bus holds the even words, odd write      even macros write at the end
       enables high                             of the cycle
c+2    bus holds the odd words                  odd macros write at the end
                                                of the cycle
=====  =======================================  ============================

A normal word completes at most once every 10 cycles, so the buses are
free for at least 8 cycles between words.

A faulted lane first completes its open word, taking one zero sample per
cycle with the dropout flag of its half set. It then writes blank words
(both dropout flags set, samples zero) at one word every 2 cycles. A
fault at the start of the window therefore takes at most 1,024 cycles to
fill the lane's banks.

7. Sample bank
==============

Each ``sample_bank`` wraps one RM_IHPSG13_1P_512x64_c2_bm_bist. The
macro inputs come straight from four registers (memory enable, write
enable, read enable and the 9-bit address). The write data comes
straight from the pair bus register in the packer.

The address register takes the read address while the bank's read
enable is high and the write address otherwise. The read enable is a
register of the crossbar's bank select stage, placed beside the bank.
The packer's write enable is decoded from the packer state about 1 mm
away, so it only loads the memory enable and write enable registers
and never reaches the 9-bit address select. A read wins over a write
in the same cycle. The two never meet, because engines read only during
a pass and capture and replay never overlap.

The tied macro pins are listed below.

====================  =====================================================
Pin                   Value
====================  =====================================================
``A_DLY``             1
``A_BM``              all ones (every write is a whole word)
``A_BIST_EN``         0
other ``A_BIST_*``    0, including ``A_BIST_CLK``
====================  =====================================================

``A_DOUT`` is registered at the macro pins with no logic in front. A
read takes two cycles, because the access at the slow corner does not
fit one period of 6.667 ns. The cycles of one read are listed below,
with cycle k the first cycle of the macro's access.

=======  ===================================  =====================================
Cycle    Macro                                DOUT register
=======  ===================================  =====================================
k-1      input registers hold the read        holds the previous word
k        takes enables and address at the     holds the previous word
         edge that starts the cycle, reads
k+1      not accessed, DOUT holds             loads at the edge that ends the cycle
k+2      free for the next access             holds the word read
=======  ===================================  =====================================

The read input register is delayed by two flops (``read_access`` in
cycle k, ``dout_load`` in cycle k+1), and ``dout_load`` enables the DOUT
register's clock gate for the edge that ends cycle k+1 alone. The path
from the macro's clock pin to the DOUT register is a multicycle path of
setup 2 and hold 1. It holds only while the macro is not accessed in
cycle k+1, and static timing cannot check that, so the unit carries the
assertions below. They are active in every simulation and disabled
while the core domain is in reset.

============================  =============================================================
Assertion                     Rule
============================  =============================================================
``no_access_after_read``      when the read input register is set in one cycle, the memory
                              enable register is clear in the next
``dout_load_after_read``      ``dout_load`` equals the read input register of two cycles
                              before, so the DOUT register loads after every read and at
                              no other edge
``no_write_during_read``      the packer's write enable is low in every cycle in which the
                              read enable, the read input register or ``read_access`` is
                              high
============================  =============================================================

8. Bank crossbar
================

An engine request at the engine pins in cycle n returns its word at the
engine pins in cycle n+8. The pipeline that gives this latency is listed
below.

=====  ======================================================================
Cycle  Action
=====  ======================================================================
n      ``rd_req``, ``rd_bank`` and ``rd_addr`` leave the engine flops
n+1    link end flops hold the request, per-bank select of the address
n+2    registered bank select (``bank_read_enable``, ``bank_read_address``)
       beside each bank
n+3    bank input registers hold the read
n+4    macro reads (cycle k of section 7)
n+5    macro not accessed, DOUT register loads at the end of the cycle
n+6    DOUT register holds the word, AND-OR select by the one-hot source
n+7    return stage ``stage_q`` holds each engine's word
n+8    ``word_q`` and the valid flop drive ``rd_word`` and ``rd_valid``
=====  ======================================================================

The registered bank select and the return stage cut the two paths that
cross the die between an engine and its banks, from the link end flops
to the bank input registers and from the DOUT registers to the engine's
word register. For each bank the lowest engine that names it in cycle
n+1 sets the address, and every engine that named it receives the word.

Each engine's request flag and bank number travel beside the access in
flops of their own. The bank number is decoded into a one-hot source
select one cycle before it is used (``source_s6``, loaded at the end of
cycle n+5), so the 64-bit 16-to-1 select in cycle n+6 is an AND-OR tree
with one select flop per bank. ``stage_q`` and ``word_q`` are clocked
only when a word is due, by the request flags of cycles n+6 and n+7.

Each engine requests at most once every second cycle, and the scheduler
never assigns one bank to two engines, so no bank is read in two
consecutive cycles. The assertion ``no_back_to_back_read`` checks this
on the registered bank select of each bank. Only two engines that name
one bank through a fault can break it.

9. Scheduler
============

An accepted ``START`` takes the next pass number, stores the track mask
and its track count, and copies ``TAP_INIT``, ``LMS_STEP``, ``ERR_LIMIT``
and the chosen seed into shadow registers. In the next cycle the mask is
split into four engine masks, the k-th selected track to engine k mod 4.
Each engine has its own dispatcher, which takes the lowest track left in
its mask and sends the ten job words of section 8.1 of the interface
datasheet, one per cycle while it holds a credit. Each dispatcher starts
with 4 credits and regains one for each ``job_credit`` pulse.

``ABORT`` clears the engine masks and dispatchers and sends a one-cycle
``job_abort`` to all four engines, with no job word in that cycle or
after. The credits of discarded words come back as usual. The block
stays in the abort state until its ``ABORT_DONE`` word has been accepted
on the result link.

The seed table holds 8 entries of 24 bits, each in its own gated
register.

10. Command link
================

``cmd_valid`` and ``cmd_data`` are sampled into port flops in every
cycle. A sampled word is taken as accepted when ``cmd_ready`` was high
in the same cycle, and it is decoded in the next one. ``cmd_ready`` is
a port flop that drives the pin alone. A copy loaded in the same way
(``ready_copy``) serves the decoder's own logic, and a third flop holds
the ready of the cycle before, which qualifies the sampled word.

Refusal, ``STATUS`` and ``READ`` answers take an entry of the 4-word
status queue in their decode cycle, and so do the event words
``CAPTURE_END``, ``PASS_DONE`` and ``ABORT_DONE``. ``cmd_ready`` is
registered and is high while at least 2 entries are free after the
push and pop of the cycle. An answer always has a free entry. An event
word enters only when no answer enters in the same cycle and one entry
stays free for a command that may be accepted in that cycle. Events
are taken in the order ``CAPTURE_END``, ``PASS_DONE``, ``ABORT_DONE``.

An ``ABORT`` decoded in the abort state is refused with reason 7. Its
answer takes the event slot in its decode cycle, ahead of every event,
so the answer push of the other commands has no added term. The entry
is always free, because the ``ABORT`` was accepted while ``cmd_ready``
was high.

The configuration registers keep only the bits that the datasheet gives
a function. Each register has its own clock gate, which also opens in
reset to load the reset value. A register loads only at the end of the
decode cycle of a ``CFG_WRITE`` to its address.

10.1 Status queue
-----------------

At 6.667 ns the paths from the command port flops through the register
read-back into the queue word, and through the push into the fill and
``cmd_ready``, do not fit one cycle. None of them may take a stage that
moves a word at the ports, so the queue keeps release 2.1's cycles at
its ports by the means below.

- Entry reserved in the decode cycle. The push moves the write pointer,
  the fill, ``cmd_ready`` and its copy at the end of the decode cycle,
  as in release 2.1. The same edge loads ``pending``, the slot in
  ``pending_slot`` and the word in ``pending_word``.
- Word written one cycle later. In the next cycle (the write cycle) the
  entry named by ``pending_slot`` is written from ``pending_word``.
  Each entry's clock gate is enabled by ``pending`` and
  ``pending_slot``, so the enable comes from registers alone.
- Read-back in the write cycle. In the decode cycle of a ``READ`` its
  address is decoded into a registered one-hot group (live taps, live
  registers, seed entries, pass taps, pass registers, pass seed) and a
  registered one-hot line (address bits [3:0]). A ``READ_DATA`` word
  waits in ``pending_word`` with a zero value, and in the write cycle
  the selected register is OR-ed into it. The group register is clear
  for every other word and for a ``READ`` that is refused.
- Word passed on while pending. When the result link reads the slot
  that is still waiting to be written, it is given the pending word
  (with the read value merged) instead of the entry. A status word can
  therefore leave the queue in the cycle after its push, and every
  status word reaches the result port in the same cycle as in release
  2.1.
- Fill as a thermometer code. Bit i of the fill is set while more than
  i entries are taken, so a push shifts a one in and a pop shifts one
  out. ``cmd_ready`` is then bit 2 of a three-way select of the fill
  and needs no adder behind the late push and pop.

The registers are read one cycle after the ``READ`` is decoded, which
gives the value of the decode cycle only while no readable register is
loaded at the end of that cycle. That holds because one command is
decoded in a cycle: the configuration registers and seed entries load
only at the end of a ``CFG_WRITE`` or ``SEED_WRITE`` decode cycle, and
the pass copies at the end of a ``START`` decode cycle. The assertions
below check it in every simulation. They are disabled while the core
domain is in reset.

======================  ================================================================
Assertion               Rule
======================  ================================================================
``tap_held``            while a read group is selected, every live tap and pass tap
                        equals its value of the cycle before
``seed_held``           the same for every seed table entry
``registers_held``      the same for ``LMS_STEP``, ``ERR_LIMIT``, ``FRAME_WAIT`` and
                        the pass copies of ``LMS_STEP``, ``ERR_LIMIT`` and the seed
======================  ================================================================

11. Result link
===============

Each engine's ``out_valid`` and ``out_data`` are sampled into link end
flops and written into a 4-word buffer. A trailer with flag bits 16 and
17 set is consumed there. Every word that leaves a buffer, and every
consumed word, returns one ``out_credit`` pulse, and pulses that fall in
one cycle are issued in successive cycles.

A round-robin arbiter over the four buffers (sources 0 to 3) and the
status queue (source 4) moves one word per cycle into a 2-word stage in
front of the port register, while the stage has room. The round robin
is kept as a mask of the sources after the last grant. The grant is the
lowest ready source within the mask, or the lowest ready source of all
when none within it is ready. It is a fixed lowest-ready pick on
registered state (buffer counts, queue fill, mask, stage count) with no
rotation, and the status queue's pop is its bit 4.

The port register and ``res_valid`` are loaded in every cycle, and
``res_ready`` only chooses between two words prepared from registers:
the word to load if the port word is taken (the stage head, or the
port word when the stage is empty) and the word to load if it is held
(the stage head when the port holds no valid word, else the port word).
The stage's read pointer and count follow ``res_ready`` in the same
cycle as well. This is needed to keep the valid/ready rule with a port
register, since a word must leave the port register in the cycle after
it is accepted. ``res_ready`` arrives 3.0 ns after the clock pin edge at
port flops clocked early in the tree, so it is kept to this last
select. A registered next word would not shorten this path, because
the next word's own update depends on ``res_ready`` as well. ``res_ready`` is also sampled into a port flop,
and all other bookkeeping uses that copy one cycle later.

Trailers accepted at the port are counted during a pass. When the count
reaches the track count of the pass, ``PASS_DONE`` is queued. The pass
and abort states end from the sampled handshake, one cycle after the
port accepts ``PASS_DONE`` or ``ABORT_DONE``, as the interface datasheet
specifies. After an abort the unit waits for a flag-16 trailer from
every engine, for the buffers, link flops and output stages to hold no
engine word, and for the ``CAPTURE_END`` of an aborted capture to be
queued. It then queues ``ABORT_DONE``.

12. Clock gates
===============

Every gate is a ``clock_gate`` instance with ``test_enable`` on
``scan_en``. The gates are listed below.

=================================  =====  ==============================  ===========================
Registers                          Gates  Enable                          Reason
=================================  =====  ==============================  ===========================
Configuration registers            17     write of that register, reset   change only on writes
Seed table entries                 8      write of that entry, reset      change only on writes
Pass shadow copy                   1      accepted ``START``              loaded once per pass
Status queue entries               4      pending word for that entry     one write per status word
Packer accumulators                4      sample taken                    idle outside capture
Packer pair buses and odd words    4      bank write cycle                busy 2 cycles in 10
Bank DOUT registers                16     second cycle after a read       idle outside a pass
Crossbar return stage words        4      word due at the stage           idle outside a pass
Crossbar return words              4      word due for the engine         idle outside a pass
Result buffer entries              16     write of that entry             about 1 write in 16 cycles
=================================  =====  ==============================  ===========================

13. Synthesis figures
=====================

The figures below are those of release 2.0 and 2.1, before the request
stage, the return stage and the two-cycle read of the 150 MHz grade.
The top was synthesized at the slow corner (1.08 V, 125 C) with the
engines as black boxes. Cell counts are synthesis estimates, before scan,
clock tree and layout buffers.

The grade's first synthesis, with the units as sections 7, 8, 10 and 11
describe them, gave 23,420 cells, 7,848 of them registers
(``runs/trial_150mhz.rst``, step C).

The cell counts are listed below, from a run that keeps the unit
boundaries. The wrapper cells are the synchronizers, clock gates and
clock muxes. A flattened run gives 22,667 cells, 7,201 of them
registers.

====================  ==========  ========
Unit                  Instances   Cells
====================  ==========  ========
Bank crossbar         1           4,687
Scheduler             1           3,162
Packers               4           5,071
Lane capture          4           4,647
Result link           1           2,023
Sample banks          16          2,132
Command link          1           930
Lane reset            4           253
Core reset and top    1           110
Wrapper cells         78          154
Total                             23,169
====================  ==========  ========

At ``core_clk`` of 8.333 ns the estimate meets timing with the latest
path in the result link (round-robin arbiter to the output stage, 7.80
ns with area-first sizing). With the clock tightened to 6.5 ns every
register-to-register path still closes, and the longest path left is the
macro read into the DOUT register (6.48 ns).
