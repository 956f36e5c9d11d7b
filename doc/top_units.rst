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
sampled low is lost with the rest of the core state.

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
straight from the pair bus register in the packer. A write wins over a
read in the same cycle. The scheduler never lets the two meet, because
engines read only during a pass.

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

The DOUT register's clock gate is enabled for the edge that ends cycle
k+1 alone, from the read delayed by two registers. The path from the
macro's clock pin to the DOUT register is a multicycle path of setup 2
and hold 1. It holds only while no access reaches the macro in cycle
k+1, and static timing cannot check that, so the unit carries the
assertions below. They are active in every simulation.

===========================  =============================================================
Assertion                    Rule
===========================  =============================================================
``bank_idle_after_read``     when the input registers hold a read in one cycle, they hold
                             no access, read or write, in the next
``dout_load_after_read``     the DOUT gate's enable is high exactly in the second cycle
                             after the input registers held a read, and in no other cycle;
                             off while the core domain is in reset
===========================  =============================================================

Capture and replay never overlap, so no write meets a read's idle
cycle. The first assertion checks this as well.

8. Bank crossbar
================

An engine request at the engine pins in cycle n returns its word at the
engine pins in cycle n+8. The pipeline that gives this latency is listed
below.

=====  ================================================================
Cycle  Action
=====  ================================================================
n      ``rd_req``, ``rd_bank`` and ``rd_addr`` leave the engine flops
n+1    link end flops hold the request, bank select and address mux
n+2    request stage holds each bank's read enable and address
n+3    bank input registers hold the read
n+4    macro reads (cycle k of section 7)
n+5    macro not accessed, DOUT register loads at the end of the cycle
n+6    DOUT register holds the word, 16-to-1 return multiplexer
n+7    return stage holds each engine's word
n+8    engine-side flops drive ``rd_valid`` and ``rd_word``
=====  ================================================================

The request stage and the return stage cut the two paths that cross
the die between an engine and its banks, from the link end flops to the
bank input registers and from the DOUT registers to the engine-side
flops. The request stage is a set of 16 bank entries (read enable and
9-bit address), the return stage one 64-bit word for each engine,
clocked like the engine-side word only when a word is due.

The request flag and bank number travel beside the access in flops of
their own and select the returned word in cycle n+6. For each bank the
lowest engine that names it in cycle n+1 sets the address, and every
engine that named it receives the word. The word registers of each
engine are clocked only when a word is due.

Each engine requests at most once every second cycle, and the scheduler
never assigns one bank to two engines, so no bank is read in two
consecutive cycles. The assertion ``bank_read_spacing`` checks this at
the request stage for each bank. Only two engines that name one bank
through a fault can break it.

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
in the same cycle, and it is decoded in the next one. Refusal and
``STATUS`` answers enter the 4-word status queue at once, and so do the
event words ``CAPTURE_END``, ``PASS_DONE`` and ``ABORT_DONE``.

``cmd_ready`` is registered and equals "at least 2 free entries" for the
current cycle. An answer always has a free entry. An event word enters
only when no answer enters in the same cycle and one entry stays free
for a command that may be accepted in that cycle. Events are taken in
the order ``CAPTURE_END``, ``PASS_DONE``, ``ABORT_DONE``.

An ``ABORT`` decoded in the abort state is refused with reason 7. Its
answer takes the event slot in its decode cycle, ahead of every event,
so the answer push of the other commands has no added term. The entry
is always free, because the ``ABORT`` was accepted while ``cmd_ready``
was high.

The configuration registers keep only the bits that the datasheet gives
a function. Each register has its own clock gate, which also opens in
reset to load the reset value.

At 6.667 ns the paths from the command port flops into the queue word,
the queue count and ``cmd_ready`` do not fit one cycle, and none of them
may take a stage that moves an event at the ports. The queue therefore
keeps its cycles at the ports by the means below.

- Entry in the decode cycle. The push, the write pointer, the count,
  ``cmd_ready`` and its copy change at the end of the decode cycle, as
  in release 2.1. The push is computed from flags that are decoded from
  ``cmd_data`` and load beside the command port flops (answered
  opcode, ``ARM``, ``START``, ``ABORT``, empty track mask), so the
  decode cycle holds only the state terms, the push and the count.
- Word one cycle later. Every word is written into its entry in the
  cycle after its push, from a holding register loaded at the push.
  For a ``READ`` the holding register takes the address, and the value
  is selected from the registers in that next cycle. Only the ``READ``
  is decoded in its decode cycle, so no configuration register, seed
  entry or pass copy changes at the end of it, and the value is the one
  that the interface datasheet specifies.
- Entry offered late. The queue offers an entry to the result link from
  the second cycle after its push, from a copy of the count that trails
  by one cycle, so the result link never takes an entry before its
  word is written. ``cmd_ready`` still follows the queue's own count.
- Placement. The queue entries and the holding register stand by the
  configuration registers, seed entries and pass copies that a ``READ``
  selects from.
- Gate enables. An entry's clock gate is enabled by the registered push
  and its pointer, so the enable leaves a flop.

A status word thus reaches the result link one cycle later than in
release 2.1. The interface datasheet fixes no latency from a command to
its answer at the result port, and the order of the words is kept.

11. Result link
===============

Each engine's ``out_valid`` and ``out_data`` are sampled into link end
flops and written into a 4-word buffer. A trailer with flag bits 16 and
17 set is consumed there. Every word that leaves a buffer, and every
consumed word, returns one ``out_credit`` pulse, and pulses that fall in
one cycle are issued in successive cycles.

A round-robin arbiter over the four buffers and the status queue moves
one word per cycle into a 2-word stage in front of the port register.
Only the port register and the stage read pointer follow ``res_ready``
in the same cycle. This is needed to keep the valid/ready rule with a
port register, since a word must leave the port register in the cycle
after it is accepted. ``res_ready`` is also sampled into a port flop,
and all other bookkeeping uses that copy one cycle later.

At 6.667 ns ``res_ready`` arrives 3.0 ns after the clock pin edge, at
port flops clocked early in the tree. The stage's head is therefore
kept in a registered next word, and the port register loads from it.
``res_ready`` only selects, in the port register, in ``res_valid`` and
in the next word, between two registered words: the word held and the
word that follows it.

Trailers accepted at the port are counted during a pass. When the count
reaches the track count of the pass, ``PASS_DONE`` is queued. The pass
and abort states end from the sampled handshake, one cycle after the
port accepts ``PASS_DONE`` or ``ABORT_DONE``, as the interface datasheet
specifies. After an abort the unit waits for a
flag-16 trailer from every engine, for the buffers, link flops and
output stages to hold no engine word, and for the ``CAPTURE_END`` of an
aborted capture to be queued. It then queues ``ABORT_DONE``.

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
