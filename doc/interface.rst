.. =====================================================================
.. interface.rst  Ports, packets, registers and result words
.. =====================================================================

=================================
Pielinen-SRE interface datasheet
=================================

1. Overview
===========

Pielinen-SRE captures a window of raw read-channel samples from the 16
tracks of a tape head into 16 sample banks, and replays the window through
four replay engines when the codeword decoder rejects a data set. The
format controller drives the block through a command link and reads
detected bits, per-track metrics and status words from a result link.

The block has two levels. The top level (``pielinen_sre``) holds lane
capture, the sample banks, the bank crossbar, the scheduler and both
links. Each of the four replay engines (``replay_engine``, instances
``u_engine0`` to ``u_engine3``) is a hardened partition.

All times below are in core cycles of ``core_clk`` (150 MHz, 6.667 ns)
unless another clock is named. Where a time is also given, it is taken
at 150 MHz.

2. Top-level ports
==================

The top-level ports are listed below. Every signal pin is on the south
edge. Lane inputs are sampled on the rising edge of their own lane clock,
every other input on the rising edge of ``core_clk``.

======================  =====  =====  ========  ==============================================
Port                    Dir    Width  Clock     Function
======================  =====  =====  ========  ==============================================
``rx_clk0..3``          in     1      (clock)   Lane clock forwarded by the front end, 80 MHz
``lane0_data..3``       in     24     rx_clkN   Four 6-bit samples, track t in bits [6t+5:6t]
``lane0_frame..3``      in     1      rx_clkN   Frame strobe, high for the first sample of a frame
``core_clk``            in     1      (clock)   Core clock, 150 MHz
``rst_n``               in     1      core_clk  Synchronous reset, active low
``cmd_valid``           in     1      core_clk  Command word valid
``cmd_data``            in     32     core_clk  Command word
``cmd_ready``           out    1      core_clk  Command word accepted when high with cmd_valid
``res_valid``           out    1      core_clk  Result word valid
``res_data``            out    32     core_clk  Result word
``res_ready``           in     1      core_clk  Result word accepted when high with res_valid
``scan_mode``           in     1      static    Scan mode, selects core_clk for the lane domains
``scan_en``             in     1      core_clk  Scan shift enable
``scan_in``             in     12     core_clk  Scan chain inputs
``scan_out``            out    12     core_clk  Scan chain outputs
======================  =====  =====  ========  ==============================================

Sample t of lane N is global track 4N+t. Samples are two's complement.
The codes +31 and -32 are the ADC's overrange codes.

Both links transfer one word in each cycle in which valid and ready are
high together. A sender never withdraws valid or changes the word until
it is accepted. ``cmd_ready`` is low while the core domain is in reset,
so no command is accepted then, and ``res_valid`` is low in reset.

In functional mode ``scan_mode`` and ``scan_en`` are low. In scan shift
mode both are high and the lane domains are clocked from ``core_clk``.

2.1 Link timing
---------------

The command and result links are timed against the rising edge of
``core_clk`` at its pin. The budgets below are the external delays at
the block pins. They are kept as shares of the core period, so the
format controller, which runs on the same clock, keeps its own share at
any grade. The lane inputs are timed against their own lane clock pin.

=====================================================  ==========  =============  =================
Ports                                                  Delay       At 6.667 ns    Share of period
=====================================================  ==========  =============  =================
``cmd_valid``, ``cmd_data``, ``res_ready``, ``rst_n``  input max   3.0 ns         45.0%
``cmd_ready``, ``res_valid``, ``res_data``             output max  3.36 ns        50.4%
command and result links                               min         0.0 ns
``laneN_data``, ``laneN_frame``                        input       2.0 to 6.5 ns  after ``rx_clkN``
=====================================================  ==========  =============  =================

2.2 Limits in core cycles
-------------------------

The limits that the block counts in core cycles are listed below with
their time at 150 MHz. The capture window timeout is set so that a
window of 5,120 samples at 80 MS/s (64 us, 9,600 cycles) still fits with
a margin of 640 cycles. Every other limit keeps its count, so it is 20%
shorter in time than at 120 MHz.

=================================================  ==================  ============  =========
Limit                                              Cycles              At 150 MHz    Section
=================================================  ==================  ============  =========
frame wait unit (``FRAME_WAIT`` x 16)              16 per unit         106.7 ns      5.2
frame wait at the reset value 0x0400               16,384              109.2 us      5.2
frame wait at 0xFFFF                               1,048,560           6.99 ms       5.2
strobe window around lane 0's strobe               4 before, 4 after   26.7 ns       5.1
capture window timeout (lane fault 2)              10,240              68.3 us       5.2
lane taken as stopped (``STATUS`` [7:4])           more than 64        426.7 ns      6.4
lane reset status low before the request           4                   26.7 ns       7.2
core reset stretch                                 at least 16         106.7 ns      7.1
links released after the engines                   4                   26.7 ns       7.1
16-track pass, every phase reaching its last word  at most 21,000      140.0 us      6.1
16-track pass, any data and seed                   about 23,500        156.7 us      6.1
=================================================  ==================  ============  =========

3. Command link
===============

3.1 Command words
-----------------

Every command is one 32-bit word. Bits [31:28] hold the opcode. Unused
bits must be zero and are ignored. The commands are listed below.

======  ===============  =================================================================
Code    Command          Fields
======  ===============  =================================================================
0x1     ``CFG_WRITE``    [23:16] register address, [15:0] value
0x2     ``SEED_WRITE``   [26:24] seed index, [23:0] seed value
0x3     ``ARM``          none
0x4     ``START``        [18:16] seed index, [15:0] track mask (bit t selects track t)
0x5     ``ABORT``        none
0x6     ``LANE_RESET``   [3:0] lane mask (bit N resets lane N)
0x7     ``STATUS``       none
0x8     ``READ``         [23:16] register address (section 4.3)
other   (refused)        a ``CMD_REFUSED`` status word with reason 1
======  ===============  =================================================================

Opcodes 0x0 and 0x9 to 0xF are unknown and refused with reason 1.

3.2 Acceptance rules
--------------------

The block is in one of four states: idle, capture (from an accepted
``ARM`` until its ``CAPTURE_END`` word enters the status queue), pass (from an accepted ``START`` to
the acceptance of its ``PASS_DONE`` or ``ABORT_DONE`` word at the result
link) and abort (from an accepted ``ABORT`` to the acceptance of its
``ABORT_DONE`` word). An accepted ``ABORT`` ends the capture or pass
state; the block is then in the abort state until its ``ABORT_DONE`` is
accepted. A command that is accepted but not carried out is answered by
a ``CMD_REFUSED`` status word with a reason code.

The result link registers each handshake before the scheduler sees it,
so the pass and abort states end one cycle after the handshake of their
last word. With the ``ABORT_DONE`` handshake (``res_valid`` and
``res_ready`` high) in cycle n, the block is still in the abort state
for a command decoded in cycle n or n+1, and is idle for one decoded in
cycle n+2. An ``ARM`` or ``START`` decoded in cycle n or n+1 is
refused with reason 7. The same holds for ``PASS_DONE`` and the pass
state, with reason 3.

The outcome of each command in each state is listed below.

===============  ==============  ==============  ==============  ==============
Command          Idle            Capture         Pass            Abort
===============  ==============  ==============  ==============  ==============
``CFG_WRITE``    written         written         written         written
``SEED_WRITE``   written         written         written         written
``ARM``          capture         refused (2)     refused (3)     refused (7)
``START``        pass (4, 5)     refused (2)     refused (3)     refused (7)
``ABORT``        abort           abort           abort           refused (7)
``LANE_RESET``   lane reset      lane reset      lane reset      lane reset
``STATUS``       status word     status word     status word     status word
``READ``         read word       read word       read word       read word
===============  ==============  ==============  ==============  ==============

A read word is a ``READ_DATA`` status word, or a ``CMD_REFUSED`` word
with reason 8 for an address that section 4.3 does not list.

``START`` is also refused with reason 4 when the banks hold no valid
capture (after reset, after an aborted capture or a capture that found no
frame) and with reason 5 when its track mask is zero. Register and seed
writes always take effect in the next cycle, but a pass uses only the
copies taken when its ``START`` was accepted, so a write during a pass
applies to the next pass. ``FRAME_WAIT`` is copied at ``ARM`` in the same
way.

Each command word is decoded in the order in which it was accepted. The
status words that answer commands leave in the same order. Event words
(``CAPTURE_END``, ``PASS_DONE`` and ``ABORT_DONE``) share the status
queue of 4 words, and an event enters it only while one entry stays free
for a command accepted in the same cycle. ``cmd_ready`` is low while the
queue has fewer than 2 free entries.

A ``LANE_RESET`` for a lane whose handshake is still running has no
further effect on that lane. When ``ABORT`` arrives while ``PASS_DONE``
is already queued, ``PASS_DONE`` is delivered and is followed by
``ABORT_DONE``. When ``START`` is both without a valid capture and
without tracks, the reason is 4. The busy reasons 2, 3 and 7 take
precedence over 4 and 5.

3.3 ABORT in the abort state
----------------------------

An ``ABORT`` decoded in the abort state is refused with a
``CMD_REFUSED`` word (opcode 0x5, reason 7), as ``ARM`` and ``START``
are in that state. The firmware then gets exactly one word for each ``ABORT`` that
is answered before a core reset: ``ABORT_DONE`` for the one that starts
an abort, and ``CMD_REFUSED`` with reason 7 for each one decoded while
that abort is open. The state in the decode cycle decides, so an
``ABORT`` decoded in the cycle after an accepted ``ABORT`` is refused.

The refusal is a command answer. It enters the status queue in the
decode cycle of its ``ABORT``, and the reservation rule of section 3.2
keeps an entry free for it, so it never waits. ``cmd_ready`` follows
the queue as before. An event word that is pending in that cycle waits
and enters after the refusal. The words in the queue leave in the
order in which they entered.

The outcome of a second ``ABORT`` in each situation where it can meet
another request is listed below. Cycle n is the ``ABORT_DONE``
handshake.

==============================================  ==============================================================
Second ``ABORT`` decoded                        Outcome
==============================================  ==============================================================
in the cycle after the first is decoded         refused (7); the refusal comes before those events of that
                                                abort that have not entered the queue yet
while ``ABORT_DONE`` waits in the queue         refused (7); ``ABORT_DONE`` leaves first, then the refusal
under ``res_ready`` low
in cycle n or n+1                               refused (7), after ``ABORT_DONE``
in cycle n+2                                    starts a new abort, answered by its own ``ABORT_DONE``
in a cycle in which an event would enter        refused (7); the event enters in a later cycle, after the
                                                refusal
while event words hold the last free entries    refused (7) in its decode cycle; the entry was kept free
                                                when the ``ABORT`` was accepted
during the abort of a capture, before           refused (7); order ``CMD_REFUSED``, ``CAPTURE_END``
``CAPTURE_END`` (``ABORTED``) enters the queue  (``ABORTED``), ``ABORT_DONE``
during the abort of a capture, after            refused (7); order ``CAPTURE_END``, ``CMD_REFUSED``,
``CAPTURE_END`` entered                         ``ABORT_DONE``
after a first ``ABORT`` decoded in the cycle    refused (7); ``CAPTURE_END`` (``ABORTED``) entered with the
in which the capture's ``CAPTURE_END`` enters   first ``ABORT``, so the order is ``CAPTURE_END``,
(capture end phase)                             ``CMD_REFUSED``, ``ABORT_DONE``
during the abort of a pass, with                refused (7); order ``PASS_DONE``, ``CMD_REFUSED``,
``PASS_DONE`` queued and engines draining       ``ABORT_DONE``; result words of the engines keep flowing
during the abort of an idle block, before the   refused (7); the refusal comes before ``ABORT_DONE``
engines have answered
in the first cycle in which a command can be    idle after a core reset, so it starts an abort; an abort
decoded after a core reset                      that was open when the reset came is closed by the reset
in the first cycle after a lane reset ends      refused (7) if the abort is still open; a lane reset does
                                                not change the block state
==============================================  ==============================================================

In short, the refusal is placed by its decode cycle alone. It follows
every word that entered the queue in an earlier cycle, ``ABORT_DONE``
included, and precedes every event that enters in a later one. When a capture has ended and its ``CAPTURE_END`` enters the queue in
the decode cycle of the first ``ABORT``, that word is marked
``ABORTED`` and comes before every refusal. Otherwise the
``CAPTURE_END`` and ``ABORT_DONE`` of the abort can follow a refusal, so
the firmware can receive a refusal with reason 7 before the
``ABORT_DONE`` that it waits for.

The one-word rule holds for every ``ABORT`` answered before a core
reset. An ``ABORT`` accepted in the cycle in which ``rst_n`` is first
sampled low is discarded, and refusals still in the queue when the
reset reaches the links are cleared with it (section 7.1).

4. Configuration registers
==========================

4.1 Registers
-------------

The registers are 16 bits wide, are written with ``CFG_WRITE`` and are
read back with ``READ`` (section 4.3). A write to an address that
is not listed has no effect. A register stores only the bits that the
table gives; the upper bits of a write are dropped. The registers are
listed below.

=========  ===============  =========  =================================================
Address    Name             Reset      Function
=========  ===============  =========  =================================================
0x00-0x0D  ``TAP_INIT[n]``  see below  [11:0] initial equalizer tap n, two's complement
0x10       ``LMS_STEP``     0x0008     [3:0] LMS step exponent (step is 2^-value)
0x11       ``ERR_LIMIT``    0x0010     [7:0] equalizer error magnitude counted as an error
0x12       ``FRAME_WAIT``   0x0400     [15:0] wait for lane 0's strobe, in units of 16 cycles
=========  ===============  =========  =================================================

``TAP_INIT[4]`` resets to 0x100 (1.0 in the tap format) and the other taps
to zero. An engine uses ``TAP_INIT[0]`` to ``TAP_INIT[EQ_TAPS-1]``.

4.2 Seed table
--------------

The seed table holds 8 entries of 24 bits, written with ``SEED_WRITE``.
Every entry resets to 0x000048. The fields of a seed are listed below.

=======  ==================  ==================================================
Bits     Field               Function
=======  ==================  ==================================================
[23:16]  ``PHASE``           initial interpolator phase, unsigned fraction of a sample
[15:8]   ``FREQ``            initial loop integrator, two's complement
[7:4]    ``KP_SHIFT``        proportional gain exponent (gain 2^-value)
[3:0]    ``KI_SHIFT``        integral gain exponent (gain 2^-value)
=======  ==================  ==================================================

The arithmetic that uses these fields is given in the engine datasheet.

4.3 Read-back
-------------

``READ`` (opcode 0x8) reads one register, one half of a seed-table
entry, or one of the copies that the last accepted ``START`` took for its
pass. Its address is in [23:16]; every other bit must be zero and is
ignored. ``READ`` is accepted in every state, like ``STATUS``, and
answered by exactly one status word, which enters the status queue in the
cycle in which the ``READ`` is decoded, in command order with the
answers of the other commands:

- at a listed address, a ``READ_DATA`` word (code 0x06) with the address
  in [23:16] and the value in [15:0];
- at any other address, a ``CMD_REFUSED`` word with opcode 0x8 and
  reason 8 (no register at the address).

The value is what the register or copy holds in the cycle in which the
``READ`` is decoded. Bits that the register does not store read as zero,
so a tap's sign is in bit 11 of the value, not in bits [15:12]. A 24-bit
seed is returned in two halves at two addresses: [15:0] at the low
address, and [23:16] in bits [7:0] of the value at the high address,
with [15:8] zero. The two halves are read by two ``READ`` commands, so a
``SEED_WRITE`` to the entry between them gives halves of different
writes, and so does a ``START`` between the reads of the pass seed's
halves.

The live registers are the values that the next ``START`` (or ``ARM``,
for ``FRAME_WAIT``) will copy. The pass copies are the values that the
last accepted ``START`` copied for its pass: they are what the engines
ran with, even after the registers were written for the next pass. The
addresses are listed below. A pass copy's address is the live address
with bit 6 set.

=========  ======================  ==================================================
Address    Value                   Bits returned in [15:0]
=========  ======================  ==================================================
0x00-0x0D  ``TAP_INIT[n]``         [11:0] as stored, [15:12] zero
0x10       ``LMS_STEP``            [3:0] as stored, [15:4] zero
0x11       ``ERR_LIMIT``           [7:0] as stored, [15:8] zero
0x12       ``FRAME_WAIT``          [15:0]
0x20-0x27  seed entry n, low       seed [15:0] of entry n = address - 0x20
0x28-0x2F  seed entry n, high      seed [23:16] in [7:0], [15:8] zero; n = address - 0x28
0x40-0x4D  pass copy of tap n      [11:0] of the copy, [15:12] zero
0x50       pass copy of LMS_STEP   [3:0] of the copy, [15:4] zero
0x51       pass copy of ERR_LIMIT  [7:0] of the copy, [15:8] zero
0x60       pass seed, low          [15:0] of the seed value that the pass copied
0x68       pass seed, high         [23:16] of that seed in [7:0], [15:8] zero
=========  ======================  ==================================================

Every other address (0x0E, 0x0F, 0x13 to 0x1F, 0x30 to 0x3F, 0x4E to
0x4F, 0x52 to 0x5F, 0x61 to 0x67, 0x69 to 0xFF) is refused with reason 8.
The pass copy of ``FRAME_WAIT`` and the index of the chosen seed are not
kept, and have no address: the firmware knows them from its own ``ARM``
and ``START``.

The pass copies have no reset. A core reset keeps them, so after a reset
they still read what the last ``START`` before it copied. From power-up
until the first accepted ``START`` their value is not defined, and
firmware must not use it. The live registers and seed entries read their
reset values (section 4.1 and 4.2) after every core reset until written.

Where a ``READ`` meets another request on one resource:

- Write, then read. A ``CFG_WRITE`` or ``SEED_WRITE`` takes effect in the
  cycle after it is decoded, so a ``READ`` of the same address accepted
  in the next cycle returns the new value (the stored bits of it). A
  ``READ`` of a pass copy accepted in the cycle after a ``START`` returns
  that ``START``'s copy; a ``START`` that is refused copies nothing.
- Status queue. A command is decoded in the cycle after it is accepted,
  and a ``READ`` takes a queue entry in that cycle. ``cmd_ready`` is high
  while at least 2 entries are free and low otherwise. An event word
  (``CAPTURE_END``, ``PASS_DONE``, ``ABORT_DONE``) enters the queue in a
  cycle in which no command answer enters it and an entry is free; while
  ``cmd_ready`` is high it must leave one more entry free, for the
  command that may be accepted in that cycle. So a ``READ`` never finds
  the queue full and never waits for an event. An event that enters in
  the cycle in which a ``READ`` is accepted comes before the read word;
  an event that is pending in the ``READ``'s decode cycle waits and
  follows it. Several ``READ`` commands in a row can hold an event back.
- ``res_ready`` low. Under ``READ`` and ``STATUS`` commands the queue
  fills and ``cmd_ready`` falls; the commands accepted before it fell are
  still answered, and no answer is lost or reordered. Beyond the queue,
  the result link holds 3 words, the port register and a 2-word stage.
  Once ``cmd_ready`` is low, a pending event may take the last free
  entry. Each answer holds the value read when its ``READ`` was
  decoded, not when the word leaves the block.
- Core reset. ``cmd_ready`` is low until the links leave reset (section
  7.1), so the first ``READ`` that can be accepted comes after that; it
  returns the reset value of a live register and the kept value of a pass
  copy. With cycle F as defined in section 7.1, a ``READ`` accepted in
  cycle F is discarded with no answer, as every command then. The
  answer of a ``READ`` accepted in cycle F-2 or F-1 enters the queue
  and is cleared by the reset, and an earlier answer is cleared too if
  it has not been accepted at the result port by cycle F+1.

5. Capture
==========

5.1 Normal capture
------------------

An accepted ``ARM`` clears the valid-capture flag and arms the capture.
The capture starts on the first frame strobe of lane 0, as seen at the
core side of its lane FIFO, after the ``ARM``. Each other lane starts on
its own strobe when that strobe is seen within 4 cycles (26.7 ns) before
or after lane 0's. Every lane's core-side stream is delayed so that a strobe up to
4 cycles ahead of lane 0's is kept.

From its strobe sample on, each lane writes 5,120 samples of each of its
four tracks into the track's bank. Word w of a bank holds samples 10w to
10w+9 of the window. The format of a bank word is listed below.

===========  ===================================================
Bits         Content
===========  ===================================================
[6i+5:6i]    sample i of the word (i = 0 to 9), oldest at i = 0
[60]         overrange in samples 0 to 4
[61]         overrange in samples 5 to 9
[62]         dropout in samples 0 to 4
[63]         dropout in samples 5 to 9
===========  ===================================================

A sample is overrange when it holds +31 or -32. A half word is dropout
when any of its samples did not arrive from the lane, and those samples
are written as zero.

When every lane has written its 512 words, the block sends
``CAPTURE_END`` with no fault bits and sets the valid-capture flag. At
80 MS/s a window takes 5,120 lane cycles (64 us), which is 9,600 core
cycles.

5.2 Lane faults
---------------

A fault ends the capture of that lane alone. The other lanes fill their
windows. The faulted lane writes every remaining word of its four tracks
with the samples it has and both dropout flags set as needed, so no bank
word keeps data of an earlier capture. The faults are listed below.

======  =========================================================================
Reason  Fault
======  =========================================================================
1       the lane's strobe was not seen within 4 cycles of lane 0's
2       the lane did not fill its window within 10,240 cycles (68.3 us) of lane 0's strobe
3       the lane was reset (``LANE_RESET``) while its capture was open
======  =========================================================================

The capture still ends with ``CAPTURE_END``, whose fault fields name each
lane and its reason, and the valid-capture flag is set, because every
word is either captured or flagged.

When lane 0's strobe does not come within ``FRAME_WAIT`` x 16 cycles
(106.7 ns for each unit) of the ``ARM`` (a strobe at exactly that count is late, and a value of 0
gives ``NO_FRAME`` at once), no bank is written, ``CAPTURE_END`` reports
``NO_FRAME`` and the valid-capture flag stays clear.

Reason 3 is given to a lane that is reset while it waits for its strobe
or takes samples. Such a lane still fills its window with dropout words
once the capture starts. A ``LANE_RESET`` decoded after the lane's last
sample has reached the core side may or may not record reason 3, and the
lane's words are complete either way. A lane whose reset began before
the ``ARM`` and is still in reset at lane 0's strobe gets reason 1.
``NO_FRAME`` and ``ABORTED`` keep the lane reasons recorded before them.

5.3 Abort during capture
------------------------

``ABORT`` ends a capture at once. Bank writes stop, ``CAPTURE_END``
reports ``ABORTED``, then ``ABORT_DONE`` follows. The valid-capture flag
stays clear, so every ``START`` is refused with reason 4 until a new
capture has completed.

6. Replay pass
==============

6.1 Track assignment
--------------------

An accepted ``START`` takes the next pass number (0 after reset, then
counting modulo 16), copies the configuration registers and the chosen
seed into shadow registers, and assigns the tracks of its mask to the
engines. The k-th selected track in ascending order goes to engine k mod
4. Each engine runs its tracks one after another, in ascending order, so
two engines never read one bank at the same time. Every track of the pass
uses the same seed.

A pass of all 16 tracks gives each engine four tracks of 5,120 samples.
With ``res_ready`` held high, the pass takes at most 21,000 cycles
(140.0 us) from the accepted ``START`` to the acceptance of
``PASS_DONE`` when the phase of every track reaches its last word. A
track whose timing-loop phase lags leaves bank words unreached at step
5,119, and its engine pops them at the rate of the read link (engine
datasheet, section 3). The bound that holds for any data and seed is
about 23,500 cycles (156.7 us).

6.2 Result words
----------------

Every result word carries its kind in bits [31:30]. Words of kinds 0 to
2 come from the engines and carry the track in [29:26] and the pass
number in [25:22]. The kinds are listed below.

=====  ===========  ==================================================================
Kind   Name         Fields
=====  ===========  ==================================================================
0      ``DATA``     [21:16] zero, [15:0] 16 detected bits, the oldest in bit 0
1      ``METRIC``   [21:16] metric number, [15:0] value
2      ``TRAILER``  [21:16] flags, [15:0] number of timing slips
3      ``STATUS``   [29:24] status code, [23:0] detail
=====  ===========  ==================================================================

Each track gives exactly 320 data words (5,120 detected bits, one for
each sample of the window), then metrics 0 to 3, then one trailer. The
metrics are listed below. Counts saturate at 0xFFFF.

======  =============================================================
Metric  Value
======  =============================================================
0       samples whose equalizer error magnitude exceeds ``ERR_LIMIT``
1       half words with an overrange flag
2       half words with a dropout flag
3       loop integrator at the end of the track, two's complement
======  =============================================================

Trailer flag bit 16 is set when the track was ended by ``ABORT``. The
order of words within a track is kept. Words of different tracks may
interleave in any order. After the trailers of every track of the pass
have been accepted, the block sends ``PASS_DONE``, which is the last word
of the pass.

6.3 Abort during a pass
-----------------------

``ABORT`` stops every engine. An engine that is running a track stops
reading, sends the metrics of what it has processed and a trailer with
flag bit 16 set. Tracks that have not started send nothing. Every result
word already produced is delivered, never dropped. When all engines are
idle and their words have been accepted, the block sends ``ABORT_DONE``
(also when ``ABORT`` arrives in idle or during a capture, because every
engine acknowledges every abort),
and only then accepts ``START`` or ``ARM`` again. The pass sends no
``PASS_DONE``. An ``ABORT`` decoded before ``PASS_DONE`` has entered the
queue ends the pass without ``PASS_DONE``, even when every trailer has
been accepted.

6.4 Status words
----------------

Status words have kind 3. Their codes are listed below.

======  ==================  ===================================================================
Code    Name                Detail
======  ==================  ===================================================================
0x01    ``CMD_REFUSED``     [23:20] opcode of the refused command, [19:16] reason
0x02    ``CAPTURE_END``     [15:8] reason of lane N in bits [2N+9:2N+8], [17] NO_FRAME, [16] ABORTED
0x03    ``PASS_DONE``       [19:16] pass number, [15:0] track mask
0x04    ``ABORT_DONE``      none
0x05    ``STATUS``          see below
0x06    ``READ_DATA``       [23:16] register address, [15:0] value (section 4.3)
======  ==================  ===================================================================

The refusal reasons are 1 (unknown opcode), 2 (capture open), 3 (pass
open), 4 (no valid capture), 5 (empty track mask), 7 (abort open) and 8
(no register at a ``READ``'s address).

The ``STATUS`` word holds [3:0] lanes in reset, [7:4] lanes whose reset
handshake has waited for more than 64 cycles, 426.7 ns (their lane clock
is taken as stopped), [8] capture open, [9] pass open, [10] abort open, [11]
valid capture, [15:12] the next pass number and [23:16] zero. [3:0] shows
a lane in reset from the cycle after its ``LANE_RESET`` is decoded until
its handshake ends. Bits [8] to [10] show the states of section 3.2,
so at most one of them is set.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is sampled by ``core_clk``. A low sample resets the whole core
domain, clears the valid-capture flag and requests a reset of every lane.
The block stretches each reset to at least 16 cycles. The engines leave
reset first, and the links of the top leave it 4 cycles after them, so no
word in flight between an engine and the top survives the reset.
``cmd_ready`` stays low until the links have left reset. The bank
contents are kept, but cannot be replayed until a new capture
completes.

Let F be the cycle that begins with the first rising edge of
``core_clk`` at which ``rst_n`` is sampled low. ``cmd_ready`` can
still be high in cycle F and is low from cycle F+1. The reset reaches the links
at the end of cycle F+1: the status queue and the result port are
cleared, and ``res_valid`` is low from cycle F+2. A word accepted at the
result port in cycle F+1 or earlier is delivered.

A command accepted in cycle a is decoded in cycle a+1, and with
``res_ready`` high and no word ahead of it, the answer of a ``READ`` or
``STATUS`` accepted in cycle a is accepted at the result port in cycle
a+4 at the earliest. The outcome is listed below by the cycle in which
the command was accepted, for a command that expects an answer
(``READ``, ``STATUS`` or a refused command) and, in cycle F, for every
command.

================  ==============================================================
Accepted in       Answer
================  ==============================================================
F-3 or earlier    delivered if it is accepted at the result port by cycle F+1,
                  otherwise cleared in the queue or the result port
F-2 or F-1        enters the status queue and is cleared, never delivered
F                 none. Every command is discarded and has no effect. It
                  changes no register, and a ``START`` takes no pass copies
                  (section 4.3).
================  ==============================================================

A ``START`` accepted in F-2 or F-1 takes its pass copies, and the reset
ends its pass.

Event words (``CAPTURE_END``, ``PASS_DONE``, ``ABORT_DONE``) that have
not been accepted at the result port by cycle F+1 are cleared in the
same way. The window is the same as in release 2.1, because the port
cycles of the links are unchanged.

7.2 Lane reset
--------------

Each lane's reset is a four-phase handshake between the core side and
the lane side. The core side holds its FIFO read side in reset and keeps
its request low until the returned status has read low for 4 cycles in a
row. It then raises the request and waits for the status to rise, drops
the request and waits for the status to fall, and only then releases its
read side. The lane side enters reset on its synchronized request and
returns that reset state as its status. Each side forwards only its own
reset source.

A lane whose clock is stopped stays in reset, and ``STATUS`` names it.
The command link is never stalled by a lane. Samples that arrive while a
lane is in reset are never written. A lane reset during a pass has no
effect on the pass.

8. Replay engine ports
======================

The ports of ``replay_engine`` are listed below. Every input is captured
by a flop next to its pin and every output is driven by a flop.

=================  =====  =====  =====  ==================================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  ==================================================
``core_clk``       in     1      south  Core clock
``rst_n``          in     1      south  Synchronous reset, active low, from a top flop
``scan_en``        in     1      south  Scan shift enable
``scan_in``        in     2      south  Scan chain inputs
``scan_out``       out    2      south  Scan chain outputs
``job_valid``      in     1      south  Job word valid
``job_data``       in     32     south  Job word
``job_credit``     out    1      south  One pulse for each job word removed from the buffer
``job_abort``      in     1      south  Abort, a one-cycle pulse
``out_valid``      out    1      south  Result word valid
``out_data``       out    32     south  Result word
``out_credit``     in     1      south  One pulse for each result word the top removed
``rd_req``         out    1      north  Bank read request
``rd_bank``        out    4      north  Bank (track) to read
``rd_addr``        out    9      north  Word address
``rd_valid``       in     1      north  Read word valid
``rd_word``        in     64     north  Read word
=================  =====  =====  =====  ==================================================

8.1 Job link
------------

The top holds 4 job credits for each engine. It sends a job word only
while it holds a credit, and each ``job_credit`` pulse returns one. A job
is ten words, sent in the order listed below. The job starts when its
last word has arrived. The engine takes each word's meaning from its
place in the job and does not read the type code in bits 31 to 28.

====  ==============================================================================
Word  Content
====  ==============================================================================
0     ``{4'h1, track[3:0], pass[3:0], 20'h0}``
1     ``{4'h2, 4'h0, seed[23:0]}``
2     ``{4'h3, 12'h0, ERR_LIMIT[7:0], 4'h0, LMS_STEP[3:0]}``
3-9   ``{4'h4, p[3:0], TAP_INIT[2p+1][11:0], TAP_INIT[2p][11:0]}`` for p = 0 to 6
====  ==============================================================================

8.2 Result link
---------------

The engine holds 4 result credits, sends ``out_valid`` with a word only
while it holds a credit, and regains one with each ``out_credit`` pulse.
Its words are those of section 6.2.

8.3 Abort
---------

A ``job_abort`` pulse ends the running track as section 6.3 states and
discards every queued job and every job word received up to and
including the cycle in which the pulse is captured. A credit is returned
for each discarded word. The top sends no job word after the pulse. The
engine answers every abort with exactly one trailer whose flag bit 16 is
set. When no track was running, that trailer also has flag bit 17 set
and zero track and pass fields, and the top consumes it without passing
it on.

8.4 Bank read link
------------------

A request reads word ``rd_addr`` of bank ``rd_bank``. Its word returns
with ``rd_valid`` at the engine's pins exactly 8 cycles after the
request was at its pins (a request in cycle n returns in cycle n+8), in
request order. A bank read occupies its bank for two cycles, so the
engine requests at most once every second cycle: ``rd_req`` is low in
the cycle after every cycle in which it is high. The engine issues a
request only while its word buffer has room for every word in flight.
It counts words in flight, not cycles, so its function does not depend
on the latency. When two engines request one bank in the same cycle, the lower
engine number's address is read and both receive that word. The
scheduler never assigns one bank to two engines, so this happens only
through a fault.

9. Release history
==================

The interface of each release is listed below. Releases 1.0 and 1.1
refuse opcode 0x8 with reason 1, like any unknown opcode. Releases 1.0
to 2.1 run ``core_clk`` at 120 MHz (8.333 ns), with link budgets of
3.75 ns and 4.2 ns (the shares of section 2.1), a capture window
timeout of 8,192 cycles and an engine read latency of 5 cycles with a
request allowed in every cycle. Every other cycle count is the same in
all releases.

=======  ===========  ==================================================================
Release  Commit       Interface
=======  ===========  ==================================================================
1.0      ``6fe85ea``  sections 2 to 8 without ``READ``
1.1      ``28dc63a``  as release 1.0
1.2      ``a978ba3``  ``READ`` (opcode 0x8), ``READ_DATA`` (code 0x06) and refusal
                      reason 8, added by a functional ECO on the routed top of 1.1
2.0      ``8bf6774``  ``READ`` as base function of the top's RTL, with the behaviour
                      of release 1.2
2.1      --           ``ABORT`` in the abort state refused with reason 7 (section 3.3),
                      added by a metal-only ECO (ECO 2) on the routed top of 2.0
3.0      ``6872cd3``  150 MHz grade (sections 2.1 and 2.2), with the refusal of
                      section 3.3 as base function of the top's RTL and the
                      behaviour of release 2.1
3.1      --           as release 3.0, and a command accepted in cycle F has no
                      effect (section 7.1)
3.2      ``abea3f8``  as release 3.1
=======  ===========  ==================================================================
