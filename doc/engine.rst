.. =====================================================================
.. engine.rst  Replay engine algorithm and timing datasheet
.. =====================================================================

==============================
Replay engine datasheet
==============================

1. Design
=========

The replay engine (``replay_engine``) re-detects one track at a time from
the 512 words of its sample bank. It takes one sample in every datapath
cycle and passes it through timing recovery, an adaptive equalizer and an
8-state EPR4 Viterbi detector. For each track it sends 320 ``DATA``
words, ``METRIC`` 0 to 3 and a ``TRAILER``, as the Pielinen-SRE interface
datasheet gives them in sections 6.2 and 8.

The units are listed below in the order in which a sample passes them.

=========================  ===========================================================
Module                     Function
=========================  ===========================================================
``engine_job_receiver``    4-word job buffer, job assembly, job credits
``engine_track_control``   track sequence, datapath enable, metric and trailer words
``engine_word_reader``     bank requests, 4-word FIFO, flag counts
``timing_front_end``       phase accumulator, word pair, sample window, slips
``timing_interpolator``    cubic Lagrange interpolator in Farrow form
``timing_error_detector``  slicer and Mueller-Muller timing error
``timing_loop_filter``     proportional-integral loop filter
``equalizer_fir``          ``EQ_TAPS``-tap FIR with a pipelined adder tree
``equalizer_lms``          equalizer error, error count, delayed LMS update
``viterbi_detector``       branch metrics, add-compare-select, register exchange
``engine_bit_packer``      detected bits to 16-bit data fields
``engine_result_sender``   4-word result FIFO, result credits, output flops
=========================  ===========================================================

Every input is captured by a flop at its pin and every output comes from
a flop. ``rst_n`` is registered once and resets the engine synchronously.
``scan_en`` is the one exception: it goes straight to the test enable of
the clock gate, because a registered shift enable would miss the first
shift cycle. ``scan_out`` is tied low until the chains are stitched.

Units from ``timing_front_end`` to ``engine_bit_packer`` run on a gated
datapath clock (``clock_gate``, test enable on ``scan_en``). The gate is
open only while a track runs and the result FIFO has room, and during
reset, so the datapath holds still between jobs and under result
back-pressure. Every datapath register moves on the same gated edge, so
the lags of section 10 hold in datapath cycles whatever the stalls.

``EQ_TAPS`` is a parameter of ``replay_engine``. Its default is 8 (see
section 12). The model constant ``EQ_TAPS`` in ``model/engine.py`` must
equal it.

2. Scale and formats
====================

The ideal read-back signal is the EPR4 response (1 + D - D^2 - D^3) of
+-1 NRZ data with one unit equal to 6 sample LSBs. Its ideal levels are
0, +-12 and +-24 sample LSBs. All arithmetic is two's complement and
every right shift is arithmetic (towards minus infinity) unless rounding
is stated.

The formats are listed below.

=====================  ======  ==========================================================
Quantity               Bits    Format
=====================  ======  ==========================================================
sample x               6       signed, 1 LSB
phase P                16      unsigned fraction of a sample, LSB 2^-16
mu                     8       P[15:8], LSB 2^-8 of a sample
interpolated y         9       signed, LSB 1/4 sample LSB, saturated to [-256, 255]
slicer level d         3       signed, -2 to 2, in steps of 12 sample LSBs
timing error e         12      signed, product of y and d
integrator I           16      signed, LSB 2^-16 sample per sample, saturated
tap h                  12      signed, 8 fractional bits (0x100 is 1.0)
tap accumulator        16      signed, 12 fractional bits, h = accumulator >> 4
equalized z            10      signed, LSB 1/4 sample LSB, saturated to [-512, 511]
equalizer error E      11      signed, LSB 1/4 sample LSB, saturated to [-1024, 1023]
branch metric          8       unsigned, saturated to 255
path metric            12      unsigned, modulo 4096
=====================  ======  ==========================================================

The equalizer-output LSB, in which ``ERR_LIMIT`` is given, is 1/4 of a
sample LSB. The ideal equalizer levels are 0, +-48 and +-96 in this LSB.

3. Word unpack and phase
========================

The front end holds a pair of words (``current`` and ``next``, 20
samples) and a position q of 0 to 9. The window of sample k is
x[b-1], x[b], x[b+1], x[b+2], the samples at positions q to q+3 of the
pair, where b is the input index of the sample that the phase counts
from. Samples outside 0 to 5,119 are zero.

The track starts with an init cycle that sets P = PHASE x 256, q = 9,
``current`` to zero and pops word 0 into ``next``, so b = 0. Each of the
5,120 steps k = 0 to 5,119 then computes, with v the loop filter output
of section 5::

    S      = P + v                        (18 bits, signed)
    c      = -1 if S < 0, +1 if S >= 65536, else 0
    P      = S mod 65536
    b      = b + 1 + c
    q      = q + 1 + c

A step with c = +1 skips one input sample and a step with c = -1 repeats
one. Both count as timing slips. When q reaches 10 or more, the pair
shifts by one word, q falls by 10 and the next bank word is popped into
``next`` (zero once all 512 words are popped). A pop is needed at most
once in five steps.

The reader requests words only while the FIFO has room for every word
requested and not yet popped, so it runs up to four words ahead. It
never issues a request in the cycle after a request, because a bank
read occupies its bank for two cycles (interface datasheet, section
8.4), and the assertion ``request_spacing`` checks this in every
simulation. Word 0 is requested in the track start cycle itself, one
cycle earlier than the other requests could follow, and the reader then
keeps one request every second cycle. The first two words therefore
arrive in the same cycles as with the back-to-back requests of release
2.1, and the track's init cycle does not move (section 11). The reader
counts reservations, not cycles, so its function does not depend on the
read latency. After step 5,119 it pops the words that the phase did not
reach as they arrive, so that every word of the track is popped. These
pops follow the read link, with a request every second cycle and at
most 4 words in flight, which gives about 2.85 cycles a word on the
block's 8-cycle link and 2 cycles a word on the 5-cycle link of the unit
testbench. The loop output saturates, so the phase advances at least
half a sample a step and at most 256 words of a track stay unreached.

4. Interpolator
===============

The interpolator evaluates the cubic Lagrange polynomial through the
window at mu/256 after x[b]. With s(-1) to s(2) the window samples::

    d1  = -2 s(-1) - 3 s(0) + 6 s(1) - s(2)
    d2  =  3 s(-1) - 6 s(0) + 3 s(1)
    d3  = -s(-1) + 3 s(0) - 3 s(1) + s(2)
    mu2 = (mu x mu) >> 8
    mu3 = (mu2 x mu) >> 8
    A   = 1536 s(0) + d1 mu + d2 mu2 + d3 mu3
    y   = sat9((A x 683 + 2^17) >> 18)

A is six times the interpolated value in units of 2^-8 sample LSB, and
683 / 2^18 is 1/384, which divides by 6 and converts to quarter LSBs.
The interpolator has four pipeline stages after the window register.

5. Timing error and loop filter
===============================

The slicer and the Mueller-Muller detector work on y::

    d(k) = clamp(floor((y(k) + 24) / 48), -2, 2)
    e(k) = y(k) d(k-1) - y(k-1) d(k)

with y(-1) = d(-1) = 0. The loop filter uses the seed fields (interface
datasheet, section 4)::

    I(0)   = sat16(FREQ x 16)
    I(n+1) = sat16(I(n) + ((e(n) x 2^6) >> KI_SHIFT))
    v(k)   = sat16(((e(k-8) x 2^10) >> KP_SHIFT) + I(k-8))

where e(n) = 0 and I(n) = I(0) for n < 0. The step k thus uses the error
of sample k-8. The default seed 0x000048 gives KP_SHIFT = 4 and
KI_SHIFT = 8, a loop that acquires within a few hundred samples from an
offset of up to about 0.3 sample. Near half a sample the detector is
flat and may hang for a while, which is what the other seeds are for.

The timing loop latency is 4 datapath cycles from the interpolator output
register to the phase register that takes the correction, and 8 steps
from the phase that made a sample to the phase that it corrects. It is
fixed by ``LOOP_LATENCY`` in ``replay_engine.sv``. A sample tag travels
from the window through the interpolator, detector and loop filter, and
the assertion ``loop_latency_check`` requires the phase register to hold
the tag of the interpolated sample of exactly ``LOOP_LATENCY`` cycles
before. A second assertion holds ``LOOP_LATENCY`` to 8 or less.

6. Equalizer
============

The FIR uses ``TAP_INIT[0]`` to ``TAP_INIT[EQ_TAPS-1]``::

    z(k) = sat10((sum over i of h(i) y(k-i)) >> 8)

with y(n) = 0 for n < 0 and h(i) = accumulator(i) >> 4. Each
accumulator starts at ``TAP_INIT[i]`` x 16. Tap 4 at 1.0 delays the
signal by four samples.

The target comes from tentative decisions, the bits at depths 16 to 19
of the state-0 survivor of the detector (section 7). After ACS step m,
for n = m - 16 from 0 to 5,103::

    T(n) = 24 (a(n) + a(n-1) - a(n-2) - a(n-3)),  a = 2 bit - 1
    E(n) = sat11(T(n) - z(n))

Metric 0 counts the E(n) with abs(E(n)) > ``ERR_LIMIT``. The update is a
delayed LMS with rounding::

    p(i)  = E(n) y(n-i)
    D(i)  = p(i)                                     if LMS_STEP = 0
    D(i)  = (p(i) + 2^(LMS_STEP-1)) >> LMS_STEP      otherwise
    accumulator(i) = sat16(accumulator(i) + D(i))

The update from E(n) is in place for z(k) with k >= n + 25, and not
before. The product, the rounding and the accumulation each take a
pipeline stage.

7. Detector
===========

The detector has 8 states (b(m), b(m-1), b(m-2)), state number
4 b(m) + 2 b(m-1) + b(m-2). State s is reached from 2 (s mod 4) + x,
where x is the oldest bit b(m-3), and the branch carries the ideal level
48 (b(m) + b(m-1) - b(m-2) - b(m-3)) in equalizer LSBs. Branch metrics
are computed one stage ahead::

    BM(L) = min(abs(z - L), 255),  L = -96, -48, 0, 48, 96

The add-compare-select step takes one cycle and advances one trellis step
for every sample. Path metrics start at zero and are kept modulo 4096.
The predecessor with x = 1 wins when (M1 + BM1) - (M0 + BM0) taken modulo
4096 has its bit 11 set, and x = 0 wins otherwise. The spread between
states stays below 3 x 255, so no normalization is needed. The assertion
``acs_every_cycle`` requires every valid branch metric to be taken by an
ACS step in the next cycle.

The survivor of each state is a 32-bit register with the newest bit in
bit 0, exchanged with the winning predecessor. After ACS step m, for m =
31 to 5,118, bit 31 of the state-0 survivor is the detected bit m - 31.
After step 5,119 the state with the least metric (modulo compare, the
lowest state number on a tie) gives bits 5,088 to 5,119 from its
survivor, bit 31 first. The 5,120 bits fill the ``DATA`` words 16 at a
time, the oldest in bit 0, so the data is the detected bit stream of the
track in sample order.

8. Metrics and trailer
======================

The result words of a track are listed below in the order of sending.

=========  ===================================================================
Word       Value
=========  ===================================================================
DATA       320 words, detected bits 16w to 16w+15 in word w
METRIC 0   count of abs(E(n)) > ERR_LIMIT for n = 0 to 5,103
METRIC 1   half words with an overrange flag among the popped words
METRIC 2   half words with a dropout flag among the popped words
METRIC 3   integrator I(5120)
TRAILER    [15:0] slips of steps 0 to 5,119, flag bit 16 abort, bit 17 no track
=========  ===================================================================

A whole track pops all 512 words, so metrics 1 and 2 count over the whole
bank. Counts saturate at 0xFFFF.

9. Jobs, results and abort
==========================

The receiver keeps up to 4 job words in its buffer and assembles one
pending job while a track runs. The reader starts requesting the pending
job's bank as soon as the running track has issued its 512 requests. The
pending job starts when the running track has sent its trailer and the
FIFO holds two words of the new bank. Result words wait in a 4-word FIFO
and leave only against a result credit. The datapath stops while that
FIFO is full.

An abort (interface datasheet, section 8.3) is captured by the pin flop
and stops the datapath at once. A track that had its init cycle and had
not sent its trailer then ends. Let A be the number of datapath cycles
after its init cycle (the steps taken, 0 to 5,119). The engine sends the
``DATA`` words already formed, the four metrics as they stand and a
trailer with flag bit 16. The counts at the abort are listed below.

=========  =====================================================
Result     Covers
=========  =====================================================
DATA       words w with 16w + 56 <= A - 1
METRIC 0   errors E(n) for n <= A - 28
METRIC 1   words popped by the init cycle and steps 0 to A-1
METRIC 2   as metric 1
METRIC 3   I(max(0, A - 7))
TRAILER    slips of steps 0 to A-1
=========  =====================================================

A word completed in the abort cycle itself (A = 16w + 56) is not sent.
An abort after step 5,119 and before the trailer sends the ``DATA``
words formed so far (317 to 320), the metrics as they stand and the
trailer with flag bit 16 and the slips of the whole track.
The next track's init cycle clears the packer and the detector, and the
result stage takes no data word in that cycle.

An abort while no track runs (also while a pending job waits for its
words) sends one trailer 0x80030000. The pending job, the buffer and any
word captured together with the abort are dropped, and one job credit
is returned for each dropped word. Read words still in flight are
dropped as they arrive.

10. Pipeline and latencies
==========================

Sample k has its front-end step on datapath edge k. The edges at which
its results are written are listed below.

=======  =====================================================================
Edge     Register
=======  =====================================================================
k        window, mu, mu2
k+1      d1, d2, d3, mu3
k+2      interpolator products
k+3      interpolator sum A
k+4      interpolated y, FIR line entry
k+5      slicer level d, FIR products
k+6      timing error e, FIR group sums
k+7      loop filter v and I, equalized z
k+8      phase register takes v (step k+8), branch metrics
k+9      ACS step k
k+26     equalizer error E(k)
k+27     error count, LMS products
k+28     rounded LMS steps
k+29     tap accumulators
k+41     detected bit k enters the packer
=======  =====================================================================

After step 5,119 the detector needs 13 datapath cycles to find the best
state and send the last two ``DATA`` words.

The timing loop latency of 8 steps and the add-compare-select step in
every cycle are fixed by the architecture and stay at the 150 MHz
grade. Any retiming that changes a loop's latency in cycles (the timing
loop's cycles, the LMS update delay) is stated in this section with its
reason, and the model follows it.

11. Cycle budget
================

The cycles of a track in the unit testbench, on its 5-cycle read link
with no result back-pressure and with the phase reaching the track's
last word, are listed below.

==============================================  =======
Interval                                        Cycles
==============================================  =======
first job word to init cycle (first track)      25
steps of a track                                5,120
last step to init of the next track             20
last step to trailer at the pins (last track)   21
==============================================  =======

The 20 cycles between tracks are 13 for the detector flush, 5 for the
metric and trailer words and 2 to start the next track. Four tracks
take 25 + 4 x 5,120 + 3 x 20 + 21 = 20,586 cycles from the first job
word to the last trailer, 414 cycles inside the 21,000 of the interface
datasheet (section 6.1). The table was measured with release 2.1's
reader.

The first row is a fixed budget, because the unit testbench places the
abort of every abort case by it (section 13). With a track start in
cycle s, the reader requests word 0 in cycle s+1 and word 1 in cycle
s+3 at the pins, and word 1 returns in s+8 as in release 2.1. A reader
that waited until the cycle after the start for its first request would
return word 1 in s+9 and move the init cycle to 26, and 10 of the 18
unit cases then failed. With the early first request all 18 pass at
6.667 ns. The other rows were not measured again for the grade.

In the block the read latency at the partition pins is 8 cycles, so a
track start waits 3 cycles more for its first two words (init 28 cycles
after the first job word). While a track runs the engine takes one word
every 10 cycles, and the four-word prefetch covers a round trip of
about 25 cycles, so the longer link and the request every second cycle
leave the sample rate unchanged. The next track's words are requested
once the running track has requested its last word, so in a pass only
the first track of each engine, and a track that follows one whose phase
lags, wait longer for their first words. The end pops of section 3
follow the read link, so a track whose phase lags takes longer on the
8-cycle link than in the unit testbench, also after an engine's first
track. The top testbench's ``workload`` run measured
a 16-track pass of 20,627 cycles at 6.667 ns (``bench_pass_cycles``),
against 20,624 in release 2.1.

12. Size
========

``EQ_TAPS`` is set to 8, the legal value whose count at the first
synthesis lies nearest the planned 17,000 cells. Every legal value gives
more than planned (23,544 cells at 8 taps, 26,358 at 10). The counts are
recorded in ``runs/eq_taps_cell_counts.rst``. About 1,500 cells go with
each tap, most of them in the FIR and LMS multipliers.

13. Verification
================

``model/engine.py`` is the bit-exact model (``run_job``).
``model/gen_engine_cases.py`` writes the unit cases to
``tests/cases/engine/``, and ``make test-engine`` runs them in
``tb/replay_engine_tb.sv``. The testbench models the bank read link with
a fixed latency of 5 cycles, which stands in for the block's 8 cycles
because the reader counts reservations, not cycles. It models the job
credits and the result credits with random back-pressure, and compares
every result word. It drives the engine through its ports alone and
places the abort of an abort case by the 25-cycle budget of section 11,
counted from the first job word, so a change of that budget moves every
abort by the same number of steps. The cases up to ``c09`` are listed
below, and the testbench datasheet lists all of them.

========================  ===============================================================
Case                      Content
========================  ===============================================================
``c01_clean``             clean signal, default seed and taps
``c02_timing``            noise, 0.35 sample offset, +350 ppm, back-pressure
``c03_flags``             dropouts and overrange, back-pressure
``c04_seed_taps``         seed 0x80FB39, odd taps, LMS_STEP 6, ERR_LIMIT 40, back-pressure
``c05_abort``             abort at A = 2,999, then a whole track
``c06_idle_abort``        abort with no job, then a whole track
``c07_back_to_back``      four tracks back to back, prints the cycles
``c08_clamp_abort_2200``  tap 5 from -8.0, LMS_STEP 2, abort at A = 2,200, a word complete
``c09_clamp_abort_2204``  as ``c08``, abort at A = 2,204 with tap 5 on its lower clamp
========================  ===============================================================

The cases are generated for the default ``EQ_TAPS`` and must be written
again when it changes.
