.. =====================================================================
.. plan.rst  Implementation specification of Pielinen-SRE
.. =====================================================================

====================================
Pielinen-SRE implementation plan
====================================

1. Design
=========

Pielinen-SRE is the sample-replay retry engine of a tape drive
controller. When the codeword decoder rejects a data set, the engine
replays a captured window of raw samples from all 16 tracks of the head.
It runs timing recovery and equalizer adaptation again from other seeds
over several passes, and detects again only the tracks that still fail.

The kit is IHP SG13G2. The main clock is ``core_clk`` at 150 MHz
(6.667 ns) from release 3.0, and at 120 MHz (8.333 ns) up to release
2.1. Section 12 gives what the faster grade changes. The ports, packets, registers and result words are given in
the interface datasheet, the engine's arithmetic in the engine
datasheet.

2. Levels and sizes
===================

The block has two levels. They are listed below with the first
estimate from the requirements, the planned size at RTL freeze and the
outline, which is fixed at RTL freeze.

===========  ==================  ===============================  ===========  ============  =======================  ==========================================
Level        Module              Instances                        Estimate     Planned       Outline                  Memories
===========  ==================  ===============================  ===========  ============  =======================  ==========================================
top          ``pielinen_sre``    1                                15,000       23,119        4014.24 x 1882.44 um     16 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
partition    ``replay_engine``   ``u_engine0`` to ``u_engine3``   17,000 each  23,831 each   966.24 x 718.20 um       none
===========  ==================  ===============================  ===========  ============  =======================  ==========================================

The table gives the levels up to release 2.1. Release 3.0's planned
sizes and outlines are given in section 12.6.

The planned sizes are the own cells of each level in the synthesized
netlist that sign-off read at RTL freeze (commit ``3791d70``), scan
flops included and before repair. The estimates were wrong for the
complete design with the equalizer at its smallest legal length. The
equalizer length ``EQ_TAPS`` is a parameter of ``replay_engine`` with
its default set in the RTL, because the top instantiates the partition
without an override. Every value from 8 to 14 serves the equalizer.
Each tap costs about 1,500 cells, so even 8 taps lie 38% above the
estimate of 17,000. ``EQ_TAPS`` is therefore 8, and the planned sizes
are corrected to the counts above instead of adding or removing
function. The counts of every value are recorded under ``runs/``. The
top's own logic is about 51% above its estimate, mostly in the four
packers (5,071 cells), the crossbar (4,687) and the lane capture units
(4,647).

The specification's cell limits of 34,000 for the partition and 30,000
for the top are ceilings at twice the estimates, and both levels lie
well inside them. Its outline limits up to release 2.1 are the die areas above (693,954
and 7,556,566 um2), and release 3.0's are those of section 12.6. Every
later layout of a release must stay inside its limits.

3. Clocks, modes and resets
===========================

3.1 Clocks
----------

The clocks are listed below. Clock names in every constraint file equal
the port names.

==========================  ==========  =====================================================
Clock                       Period      Domain
==========================  ==========  =====================================================
``core_clk``                6.667 ns    everything except the lane write sides
``rx_clk0`` to ``rx_clk3``  12.5 ns     lane capture flops and the FIFO write side of the lane
==========================  ==========  =====================================================

The lane clocks are asynchronous to ``core_clk`` and to each other.
Each lane domain is clocked through a clock mux (``clock_mux``) whose
select is ``scan_mode``, so in scan modes every domain runs from
``core_clk``. Clock gates are instances of ``clock_gate`` around
``sg13g2_slgcp_1`` with the test enable on ``scan_en``.

3.2 Modes
---------

Three timing modes are checked. They are listed below.

=========  =============  ===========  ==============  ==================================================
Mode       ``scan_mode``  ``scan_en``  ``core_clk``    Purpose
=========  =============  ===========  ==============  ==================================================
func       0              0            6.667 ns        normal operation, crossings bounded
shift      1              1            40 ns           scan shift through all 12 chains
capture    1              0            40 ns           scan capture, every domain on ``core_clk``
=========  =============  ===========  ==============  ==================================================

In shift the tester holds every lane input at 0. Each scan flop then
takes its scan input, so no lane pin reaches a flop that shift can
observe, and the shift constraints set the lane inputs constant. Left
free, they would time a hold check from the lane pins to the capture
flops against ``core_clk`` with no use, and its repair would put about
4 ns of delay cells in every lane path, which widens the lane windows.

In capture the crossing exceptions of func do not apply, because the
five domains share one clock. Paths from a lane FIFO word to a core flop
are then ordinary paths and get setup and hold checks and hold repair.

3.3 Resets
----------

Every control flop has a synchronous reset. Data registers that are
written before they are read have none: the port flops, the status queue
entries, the job and result words, and the scheduler's pass copies of the
taps, ``LMS_STEP``, ``ERR_LIMIT`` and the seed. The pass copies are loaded
only by an accepted ``START``, so they keep their value through a core
reset and hold no defined value from power-up until the first ``START``
(interface datasheet, section 4.3). ``rst_n`` is sampled by
``core_clk``, stretched to at least 16 cycles, and resets the core
domain. It requests a reset of every lane through the lane reset
handshake. A configuration packet can reset one lane alone. The outcome
of each reset is given in the interface datasheet, section 7.

4. Units
========

The top units are listed below.

=================  ======================  ====================================================================
Unit               Module                  Function
=================  ======================  ====================================================================
lane capture x4    ``lane_capture``        capture flops at the pins, frame strobe, 8-entry Gray FIFO of 25 bits
packer x4          ``lane_packer``         10 samples and 4 flags of a track to one 64-bit word, write addresses
sample bank x16    ``sample_bank``         SRAM wrapper, DOUT register at the pins, BIST and delay tie-offs
bank crossbar      ``bank_crossbar``       pipelined 16-to-4 read fabric with one latency for every pair
scheduler          ``replay_scheduler``    capture window, passes, track assignment, 8-entry seed table
command link       ``cmd_decoder``         command decoder, configuration registers, status queue
result link        ``result_mux``          engine result buffers, credits, status words
=================  ======================  ====================================================================

The engine runs one sample per cycle through word unpack, a cubic
interpolator with a second-order timing loop, an ``EQ_TAPS`` FIR with a
delayed LMS update toward an EPR4 target, and an 8-state EPR4 Viterbi
detector. Two latencies are fixed by the architecture. The timing loop
closes within 8 cycles, from an interpolated sample to the phase that it
corrects, and the add-compare-select recursion advances one step every
cycle. Both are held by assertions in the RTL.

5. Throughput
=============

A 16-track pass gives each engine four tracks of 5,120 samples, which is
20,480 cycles of sample flow. The goal is 21,000 cycles from the
accepted ``START`` to the acceptance of ``PASS_DONE`` when the phase of
every track reaches its last word, so the engine's overhead for each
track, the job dispatch and the result drain together must stay under
520 cycles. The testbench prints the figure as
``FIGURE pass_cycles N``. With the 8-cycle read link of release 3.0
the ``workload`` run measured 20,627 cycles at 6.667 ns, 3 more than
release 2.1 (section 12.3).

A track whose phase lags leaves up to 256 bank words unreached at step
5,119, and the engine pops them at the read link's rate, about 2.85
cycles a word on the 8-cycle link (engine datasheet, section 3). The
bound for any data and seed is therefore about 23,500 cycles.

A capture window of 5,120 samples takes 5,120 lane cycles at 80 MS/s,
which is 9,600 core cycles at 150 MHz. The window timeout of 10,240
cycles leaves 640 cycles of margin for the strobe spread and the FIFO
latency (section 12.1).

6. Crossings
============

The crossings are listed below. Each has its entry in the sign-off
configuration's crossing list.

=======================  ===========  ===========  ================================================
Crossing                 From         To           Structure
=======================  ===========  ===========  ================================================
FIFO write pointer       rx_clkN      core_clk     Gray code, two-flop synchronizer
FIFO read pointer        core_clk     rx_clkN      Gray code, two-flop synchronizer
FIFO words               rx_clkN      core_clk     qualified by the synchronized write pointer
lane reset request       core_clk     rx_clkN      two-flop synchronizer
lane reset status        rx_clkN      core_clk     two-flop synchronizer
=======================  ===========  ===========  ================================================

Crossings are bounded by ``set_max_delay 6.5`` with ``set_false_path
-hold``, below the core period, which is the shorter clock of every
crossing. Synchronizers are instances of ``sync_2ff``. Each lane FIFO
carries assertions for the Gray pointer protocol, after "Research on
verification method of signal clock domain crossing transmission based
on SoC", section 1.2: one bit changes per clock, no write when full, no
read when empty. A separate simulation replaces ``sync_2ff`` by a model
that adds a random one-cycle delay at its output, after section 1.3 of
the same paper.

7. Timing budgets
=================

7.1 SRAM read path
------------------

The SRAM read access at the slow corner is 6.42 to 6.73 ns. Up to
release 2.1 the read took one cycle of 8.333 ns, and the margin left for
the clock skew between the bank and its DOUT register was

    8.333 - 0.25 - 1.05 x 6.73 - 0.30 = 0.72 ns

where 0.25 ns is the setup uncertainty, 1.05 the late derate and
0.30 ns the setup of a scan flop. At 6.667 ns one cycle fails, so
release 3.0 reads in two cycles (section 12.2). In both the DOUT register
stands at the SRAM pins with no logic in between, and the bank clock
pins are taken from an earlier tap of the tree than their registers. The early
bank clock also eases hold into the SRAM inputs, whose hold requirement
reaches 1.4 ns at the slow corner.

7.2 Ports
---------

Every port budget is measured against the clock pin. ``res_data`` must
reach its pin 6.667 - 3.36 - 0.25 = 3.057 ns after the ``core_clk`` pin
edge. The flops of the command link, the result link and ``rst_n``
therefore stand by the south pins on an early branch of the tree, at
about 2.32 ns or less at the slow corner before derate (section 12.5),
and their inputs get hold delay for the rest of the insertion.

Lane inputs arrive 2.0 to 6.5 ns after their lane clock pin. The lane
capture flops stand by their pins on a short lane tree. Within a lane
the data arrival at the capture flops against the lane clock spreads no
more than 0.6 ns.

7.3 Clock trees
---------------

The tree targets are listed below.

==============  =========================  ================  ==============
Clock           Sinks                      Insertion delay   Skew
==============  =========================  ================  ==============
``core_clk``    partition flops            5.1 ns or less    0.8 ns or less across the four instances
``rx_clkN``     lane capture and FIFO      2.7 ns or less    0.5 ns or less
==============  =========================  ================  ==============

8. Power
========

8.1 Supply grid
---------------

The top carries power on TopMetal1 and TopMetal2 and routes signals up
to Metal5. The banks are fed through Metal5 straps over their Metal4
supply pins. Each partition has its supply pins on its Metal5 straps,
which the top reaches from TopMetal1. The static IR-drop limit of 3% per
rail is shared out as 1.5% in the partition and 1.5% in the top, because
the drops of the two levels add. Grid currents are held to the
``DCCURRENTDENSITY`` limits of the technology LEF by a project script.

8.2 Release 1.2 breakdown
-------------------------

Sign-off computes power at the typical corner from the final netlist,
its parasitics and the activity of the workload run. The top counts each
partition at the power of the partition's own run. Release 1.2 (layout
E1f, partition run 10) reads as follows.

=========================  ===========  ===========  ======================================
Part                       Power        Share        Largest contributors
=========================  ===========  ===========  ======================================
four partitions            104.44 mW    77.3%        flops 15.68, clock tree 5.09 mW each
top clock tree and gates   10.21 mW     7.6%         2,387 tree buffers, 617 on ``core_clk``
four lane capture units    9.77 mW      7.2%         core-side delay line, lane FIFO
other top logic            10.03 mW     7.4%         scheduler, result mux, crossbar, packers
banks                      0.61 mW      0.5%         16 SRAM macros and their pins
block                      135.05 mW    100%
=========================  ===========  ===========  ======================================

Flops take 60% of a partition's power, and a flop costs about 5.2 uW
at 120 MHz whether its value changes or not. Of the partition's 2,985
flops, 963 change in fewer than 1% of the cycles of the workload. The
per-unit and per-register tables are kept in the power breakdown
record under ``runs/``.

8.3 Target and budget
---------------------

The target is 10% below release 1.2, at most 121.5 mW for the block at
the workload (135.05 x 0.9 = 121.55, rounded down). It is a goal on
``power_mw`` in the top's sign-off configuration. Periods, voltages,
corners, the workload, the testbench and the function stay as they
are, and no unit is removed. The budget below is the estimate from the
breakdown before any layout.

=========================  ===========  ===========  ===========================================
Part                       1.2          2.0 budget   Basis
=========================  ===========  ===========  ===========================================
partition, each            26.11 mW     21.9 mW      gated flops and their share of the tree
four partitions            104.44 mW    87.6 mW
top clock tree and gates   10.21 mW     10.0 mW      fewer sinks on the free tree
top logic and lanes        19.80 mW     18.5 mW      status queue and job words gated
banks                      0.61 mW      0.61 mW      unchanged
spare cells, both levels   0            1.3 mW       section 8.5
block                      135.05 mW    118.0 mW     3.5 mW below the target
=========================  ===========  ===========  ===========================================

8.4 Cuts
--------

Each cut gates a group of registers that holds its value for most of
the workload. The estimate is the group's release 1.2 power times the
share of cycles in which its gate stays closed, less about 5 uW for each
added gate. The cuts are listed below.

==========================================  =====  ===========  =============  ===============================
Registers                                   Flops  Power (1.2)  Saving         Gate enable
==========================================  =====  ===========  =============  ===============================
job word buffer, four entries               112    0.56 mW      0.54 mW        write to that entry
job fields (track, seed, limits, taps)      140    0.74 mW      0.73 mW        take, or reset
word FIFO, four entries                     256    1.07 mW      1.04 mW        write to that entry
result FIFO, four entries                   128    0.59 mW      0.57 mW        push to that entry
active job fields in track control          28     0.15 mW      0.14 mW        track start, or reset
front-end word pair (behind datapath gate)  120    0.39 mW      0.33 mW        init or pair shift
partition, each instance                    784    3.50 mW      3.35 mW
status queue, four entries (top)            128    0.66 mW      0.64 mW        push to that entry
job words to the engines (top)              128    0.65 mW      0.63 mW        job word sent
==========================================  =====  ===========  =============  ===============================

Over the block this is 4 x 3.35 + 1.27 = 14.7 mW from the flops. The
clock tree that drove them at every edge shrinks by about the same
share of its sinks, which the budget counts at 0.9 mW in each partition
and 0.2 mW at the top.

Every new gate is an instance of ``clock_gate`` with its test enable on
``scan_en``, so scan shift reaches every flop behind it. Equivalence
must prove each enable, because the registers behind a gate keep their
load condition in the RTL. A gate whose registers take a reset value
also opens while its domain is in reset. The front-end word pair has
its gate behind the datapath gate, so that its branch sees both
enables. No gate stands in front of a register where a port path
starts or ends (the link port registers, the lane capture flops and
the partition's pin flops), because those flops sit on the early port
branch and must stay within 0.5 ns at the top and 0.3 ns in the
partition of their mean arrival. The top's clock taps are found by a
walk from a branch's own net toward the root, and the flow refuses a
tap behind a gate, so no port, bank or lane test branch can hang on a
gated net.

An enable is launched at its flops' clock arrival and captured at the
gate's clock pin, which leads the gated flops by the gate and its own
subtree (about 0.6 ns for 32 flops, 1.1 ns for 120). Its budget is
therefore the period less the setup uncertainty of 0.25 ns, the gate's
setup and that lead, with the 5% derate (section 12.5 gives it at
6.667 ns), and sign-off times it as a
clock-gating check at the slow corner. The READ answer's push and the
word pair's shift can take no added stage, so a gate whose enable
misses its budget is dropped instead. Dropping the status queue and
word pair gates together would give back about 2.6 mW, which the
budget holds. The gated groups' clock arrivals are reported against
their level's mean at both corners in each layout attempt's record.

Equivalence of a netlist against the gated RTL cannot see a wrong
enable, because both carry the gate. Each level's placed netlist is
therefore also proved against the RTL from before the gates, in which
every group loads through its own condition on the free clock.

The lane capture sections were left out. Their lane FIFOs (800 flops,
2.4 mW) would save about 2.0 mW, but their gates would stand in the
lane clock domains beside the capture flops and the crossings, and the
budget is met without them. The hold buffers (0.45 mW at the top) and
sizing down after routing are not cut, because both would spend the
margin that the fill estimate needs.

8.5 Spare cells
---------------

Both levels carry spare cells for metal-only changes after release, in
the mix and grid that the floorplan datasheet gives. Their gates only
leak, which is below 0.01 mW per level. Each spare flop stands on the
free ``core_clk`` tree, and a flop that holds its value costs about
5.2 uW at 120 MHz (section 8.2), with about 1.7 uW for its share of the
tree. About 35 flops in each partition and 45 at the top are therefore
budgeted at 1.3 mW over the block. The power record measures them by
their name pattern.

9. Scan
=======

The block has 12 scan chains. They are listed below.

===========  ==============================  ==========================================
Chains       Contents                        Ports
===========  ==============================  ==========================================
0 to 7       two chains in each engine       ``scan_in[2E+C]``, ``scan_out[2E+C]`` for ``u_engineE`` chain C
8 to 11      top flops                       ``scan_in[11:8]``, ``scan_out[11:8]``
===========  ==============================  ==========================================

Lane-domain flops sit at the end of a top chain behind a lockup latch.
No chain ends on a synchronizer's first stage. The scan ports stand in
the RTL, with the outputs of the top's chains tied low until the chains
are stitched after placement.

10. Floorplan
=============

The die is a rectangle of about 2.1 to 1 with its long edge south, built
in four bands: the south band with every signal pin, the partition row,
the crossbar band and the bank row. The derivation of every band, channel
and margin is given in the floorplan datasheet. The partition outline
follows from its cell area at 58% utilization, as the flow datasheet
derives. Up to release 2.1 both outlines were fixed at RTL freeze
(section 2). Release 3.0 keeps the partition's width and derived its
height again after its first layout (section 12.6).

11. Sign-off
============

The sign-off configurations are ``signoff/pielinen_sre.toml`` and
``signoff/replay_engine.toml``, each including the locked limits file of
its name. Utilization, clock skew and insertion delay, lane skew,
channel width, flat timing, scan shift, four-state reset and
electromigration are measured by project scripts.

12. Release 3.0: 150 MHz grade
==============================

Release 3.0 is a faster grade of the same block for the same drive. The
tape speed, the heads and the read channel stay, so the lanes still carry
80 MS/s on 80 MHz lane clocks, and only ``core_clk`` rises, to 150 MHz
(6.667 ns). A 16-track pass of about 20,600 cycles then takes about
138 us instead of 172 us, so the firmware gets five retry passes in the
time of four. The function is release 2.1's, with the ``ABORT`` refusal
of ECO 2 as base function of the RTL, the model and the testbench
(interface datasheet, section 3.3). The grade is laid out again at both
levels. Release 2.1 stays buildable from its own commit.

12.1 Clocks and port budgets
----------------------------

The grade's clocks and budgets are listed below against release 2.1.
Uncertainties, modes, scan shift at 25 MHz, the insertion delay and skew
targets, the lane skew budget, the IR-drop split, the layers and the pin
order do not change.

==========================================  ============  ============
Item                                        Release 2.1   Release 3.0
==========================================  ============  ============
``core_clk`` in func                        8.333 ns      6.667 ns
``rx_clk0`` to ``rx_clk3`` in func          12.5 ns       12.5 ns
command link input delay at the pin         3.75 ns       3.0 ns
result link output delay at the pin         4.2 ns        3.36 ns
lane inputs against their lane clock pin    2.0 to 6.5    2.0 to 6.5
crossing bound (``set_max_delay``)          8.0 ns        6.5 ns
partition input delay                       6.00 ns       4.333 ns
partition output delay                      5.50 ns       3.833 ns
capture window timeout                      8,192         10,240
engine read latency at the partition pins   5             8
==========================================  ============  ============

The format controller runs on the same ``core_clk``, so the link budgets
keep their shares of the period: 3.75 / 8.333 = 45.0% at the inputs and
4.2 / 8.333 = 50.4% at the outputs, which gives 0.450 x 6.667 = 3.0 ns
and 0.504 x 6.667 = 3.36 ns. The crossing bound must stay below the
shorter period of the two clocks of every crossing, which is now the
core period, so it falls to 6.5 ns. The partition keeps 2.333 ns at its
inputs and 2.833 ns at its outputs, as in release 2.1, because its pin
flops and their drive do not get faster with the clock. The top's side
of each partition link therefore loses the whole 1.667 ns.

A capture window of 5,120 samples at 80 MS/s takes 64 us, which is 9,600
cycles at 150 MHz and would run past the timeout of 8,192 cycles in
every capture. The timeout rises to 10,240 cycles (68.3 us), the same
time as 8,192 cycles at 120 MHz, and still fits the 14-bit window timer.
The other limits counted in core cycles keep their counts and are 20%
shorter in time. The interface datasheet, section 2.2, gives each of
them in cycles and in time.

12.2 Two-cycle bank read
------------------------

The 16 banks stay ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Their read
access at the slow corner is 6.42 to 6.73 ns, or 7.07 ns with the late
derate of 5%. Even with the bank clock 1.0 ns ahead of its DOUT
register, one cycle leaves

    6.667 + 1.0 - 0.25 - 0.30 = 7.12 ns

against 7.07 ns, and the derates on the two clock paths take about
0.2 ns more, so one cycle fails. The read therefore takes two cycles,
in the sequence below.

=====  ==============================================================
Cycle  Bank
=====  ==============================================================
k      the macro takes the enables and address registered in front of
       it at the edge that starts the cycle, and reads
k+1    the macro is not accessed, so DOUT holds, and the DOUT register
       loads at the edge that ends the cycle, with its clock gate
       enabled for that edge alone
=====  ==============================================================

The margin, without the bank clock's lead, is then

    2 x 6.667 - 0.25 - 7.07 - 0.30 = 5.71 ns

where 0.25 ns is the setup uncertainty and 0.30 ns the setup of a scan
flop. The path from each macro's clock pin to its DOUT register is a
multicycle path of setup 2 and hold 1 in the top's functional
constraints, with its reason beside it. The bank clocks stay on an
earlier tap of the tree than their registers, for hold into the SRAM
inputs.

Static timing covers every launch of such a path, so it cannot see a
second read that reaches the macro in cycle k+1 and changes DOUT before
the load. A bank therefore takes at most one read every second cycle,
and the source enforces it: the engine's word reader issues no request
in the cycle after a request (it issued up to four in a row at a track
start in release 2.1). The RTL holds the rest with assertions, which
are active in every simulation and off while the core domain is in
reset. They are listed below.

==========================  =================  ====================================================
Assertion                   Module             Rule
==========================  =================  ====================================================
``request_spacing``         word reader        no request in the cycle after a request
``no_back_to_back_read``    ``bank_crossbar``  no bank is selected for a read in two consecutive
                                               cycles
``no_access_after_read``    ``sample_bank``    the macro is not accessed in the cycle after a read
``dout_load_after_read``    ``sample_bank``    the DOUT register loads exactly two cycles after
                                               each read and at no other edge
``no_write_during_read``    ``sample_bank``    no write is requested from a read's request at the
                                               bank to its access cycle
==========================  =================  ====================================================

Capture and replay never overlap, so no write meets a read's idle
cycle. The bank's address register is selected by its registered read
enable, not by the packer's write enable, so the packer's state does not
reach the 16 address selects across the die.

12.3 Crossbar stages and read latency
-------------------------------------

Engine e reads banks e, e+4, e+8 and e+12 in a full pass, across the
die. That holds only for a full mask, because the scheduler gives the
k-th selected track to engine k mod 4, so with other masks any engine
can read any bank and the return select stays 16-to-1. At 6.667 ns the single-cycle paths on both sides of the banks
therefore miss by about 1.2 to 1.5 ns, scaled from release 2.1's
layouts: the request side from the link end flops through the 16-way
bank select into the bank's input registers (+0.423 ns at 8.333 ns,
layout T20), and the return side from the DOUT registers through the
64-bit 16-to-1 select into the engine's word register (+0.142 ns,
layout T19). Each side gets one register stage. With the two-cycle
read, the latency from the engine's request pins to its ``rd_valid``
pin rises from 5 to 8 cycles. The top units datasheet gives the
pipeline.

The word reader counts reservations, not cycles, so it works with any
fixed latency. The engine takes one word every 10 cycles while it runs,
and its four-word prefetch covers a round trip of about 25 cycles, so
the 8-cycle link and the request every second cycle keep the engine's
rate. The reader requests word 0 in the track start cycle and then one
word every second cycle, so on the 5-cycle link its first two words
arrive as they did in release 2.1. The 8-cycle link makes each track
start wait 3 cycles more; which tracks of a pass wait is stated in the
engine datasheet, section 11. The top
testbench's ``workload`` run measured a 16-track pass of 20,627 cycles
at 6.667 ns, against 20,624 in release 2.1. The engine unit testbench
keeps its 5-cycle link, which stands in for the block's, and the top's
testbench runs the real link.

12.4 Top paths with fixed cycle behaviour
-----------------------------------------

Each engine still takes one sample per cycle. The timing loop closes
within 8 cycles and the add-compare-select recursion advances one step
every cycle. Long paths at both levels are cut in the RTL at the
grade's first placement, as in release 1.0, until the placed slack at
the slow corner, with scan flops, clock gates, OCV and uncertainty, is
within 5% of the period (0.33 ns). A stage that changes a loop's latency in
cycles is stated in the engine datasheet with its reason.

Some top paths carry behaviour that the interface datasheet fixes cycle
by cycle and the testbench checks, so none of them may take a stage that
moves an event at the ports. Their budgets depend on where each end sits
in the clock tree of section 12.5: the port flops are clocked at about
2.32 ns and the core registers at about 2.76 ns on average, 0.45 ns
later. With the setup uncertainty of 0.25 ns and the 0.30 ns setup of a
scan flop, the budgets by launch and capture are listed below.

==============================  ========================================  ==========
Launch to capture               Derivation                                Budget
==============================  ========================================  ==========
port flop to core register      6.667 + 0.45 - 0.25 - 0.30                6.57 ns
core register to core register  6.667 - 0.25 - 0.30                       6.12 ns
port flop to port flop          6.667 - 0.25 - 0.30                       6.12 ns
core register to port flop      6.667 - 0.45 - 0.25 - 0.30                5.67 ns
``res_ready`` pin to port flop  6.667 + 2.32 - 3.0 - 0.25 - 0.30          5.44 ns
core register to clock gate     6.667 - 0.25 - 0.6 (32 flops)             5.82 ns
==============================  ========================================  ==========

The paths are listed below with their slack on release 2.0's top
(layout T23) at 8.333 ns, which loses 1.667 ns at the grade, and the
means that keeps each one's cycles at the ports. The status word's
path into the result stage has no T23 figure here, and at the grade it
gains the pass-through of the pending word. The top units
datasheet, sections 10 and 11, describes each means.

=================================  ==========  ============================  ================================================
Path                               T23 slack   Launch to capture             Means
=================================  ==========  ============================  ================================================
``READ`` answer into queue word    +0.656 ns   core to core (6.12 ns)        address decoded in the decode cycle into
                                                                             registered group and line selects, registers
                                                                             read in the write cycle, one cycle after the
                                                                             entry is reserved
push into fill and pointers        +1.111 ns   port flop to core (6.57 ns),  entry, write pointer and fill reserved in the
                                               core to core (6.12 ns)        decode cycle as in release 2.1
push into ``cmd_ready``            +1.111 ns   port flop to port flop        fill kept as a thermometer code, so
                                               (6.12 ns), core to port       ``cmd_ready`` is a three-way select with no
                                               flop (5.67 ns)                adder; the queue pop comes from a fixed
                                                                             lowest-ready pick on registers, with the round
                                                                             robin kept as a mask of the sources after the
                                                                             last grant
status word into result stage      --          core to core (6.12 ns)        the pending word is passed on when the result
                                                                             link reads the slot still to be written
``res_ready`` into ``res_data``    +0.675 ns   pin to port flop (5.44 ns)    ``res_ready`` chooses between two words
                                                                             prepared from registers
status queue gate enables          +1.915 ns   core to gate (5.82 ns less    enabled from ``pending`` and ``pending_slot``
                                               the gate's setup)
=================================  ==========  ============================  ================================================

The abort state still ends one cycle after the ``ABORT_DONE`` handshake,
from the registered copy of the handshake. The trial placement at
6.667 ns (``runs/trial_150mhz.rst``) placed both levels on the release
2.x floorplans with positive slack after these changes, with ideal
clocks. The clock offsets that the budgets count are first seen on the
grade's clock tree.

12.5 Clock tree and ports
-------------------------

The result link leaves 6.667 - 3.36 - 0.25 = 3.057 ns from the
``core_clk`` pin edge to the ``res_data`` pins. The port flop's clock to
output and its output buffer took 0.733 ns for ``res_data[28]`` in
release 2.0, and the clock path to the port flop is derated late by 5%
with no common path to credit, because the output delay is counted at
the pin. The port flops must therefore be clocked by about 2.21 ns at
the slow corner before derate, which gives

    2.21 x 1.05 + 0.733 = 3.05 ns

within 3.057 ns. Sign-off holds registers on port paths within 0.5 ns
of the mean clock arrival of the top's registers, so that mean must
come down from 3.125 ns (release 2.0) to about 2.7 ns, with the port
branch tapped early in the tree. The earlier port branch costs the
paths from core registers into the port flops, which section 12.4
budgets.

The top's ``core_clk`` tree is therefore designed for insertion as well
as skew: its trunk from the south pin, its buffer sizes and its tap
points. The bank clocks stay on an earlier tap than their registers.

The tree is built of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone.
Dropping ``sg13g2_buf_4`` lowers the mean insertion of the core
registers. Every buffer of the common trunk, from the pin down to the
first buffer that branches, is then given the root's ``sg13g2_buf_16``,
because a ``sg13g2_buf_8`` there on a 0.17 pF net made every sink
0.15 ns later and left the port flops no room between the 0.5 ns bound
and the ``res_data`` budget. A tap lands up to one tree level (up to 0.4 ns on the trunk)
ahead of its target, which put the port flops either too early for the
0.5 ns bound (layout T24) or too late for ``res_data`` (layout T26).
The port branch is therefore hung one level early and brought to the
core registers' mean less 0.45 ns by pad buffers in front of its root.
Repair then moves the core mean, so the pads are set again by count and
by cell at the end of the tree stage, to a port skew of 0.45 ns within
0.008 ns. The link output buffers are ``sg13g2_buf_16``, and the flops
that drive the link outputs are plain flops with a scan mux ahead of D,
whose clock-to-output is about 0.07 ns shorter than a scan flop's. The
flop's clock to pin is then about 0.51 ns, so the port flops may be
clocked by about 2.4 ns. Layout T34 clocked the earliest of them at
2.128 ns against a core mean of 2.589 ns in sign-off, and the link
outputs kept +0.296 ns.

A clock gate's enable is captured at the gate's clock pin, which leads
the gated flops by the gate and its own subtree (about 0.6 ns for 32
flops, 1.1 ns for 120). Its budget at 6.667 ns is

    6.667 - 0.25 - 0.6 = 5.82 ns for a group of 32 flops
    6.667 - 0.25 - 1.1 = 5.32 ns for a group of 120 flops

less the gate's setup, with the data path at the 5% late derate. At
8.333 ns the same budgets were 7.48 and 6.98 ns. A gate whose enable
still misses is dropped, as section 8.4 states, and its power is taken
from the margin of section 12.7.

12.6 Floorplan
--------------

The partition row sets the die width: 4 x 966.24 + 3 x 29.76 =
3,954.24 um, against 3,931.44 um for the bank row. The partition's
width of 1993 sites (956.64 um of core, 966.24 um with its margins) is
therefore kept, so the die stays 4,014.24 um wide and every pin keeps
its position. The height is derived from the partition's synthesized
cell area, grown for placement and taken at 58% utilization, and
rounded up to whole rows of 3.78 um.

The project checks the partition's utilization twice. The floorplan
check of the placed design allows 58 +- 2 points, and the utilization
check of the final layout allows 58 +- 3 points. Both must pass on the
outline fixed at RTL freeze.

The grade's first synthesis of the partition gave 22,791 cells with
374,403 um2 of cell area, scan twins included. The outline fixed at RTL
freeze (commit ``c686fab``) grows that area by 3% for placement:

    374,403 x 1.03 / 0.58 = 664,889 um2
    664,889 / 956.64 = 695.03 um, so 184 rows (695.52 um)

The partition is 966.24 x 703.08 um (679,345 um2). The top's four bands
of section 10 then give 181.44 + 703.08 + 170.10 + 784.48 + 28.22 =
1,867.32 um, so the die is 4014.24 x 1867.32 um (7,495,871 um2).

From the synthesized cells to the final layout the clock tree, setup and
hold repair, spare cells and antenna diodes add about 8%, which leaves
the final layout within 61% only if that growth is kept down. Two means
do it. Placement and repair give the slack beyond their target back for
area, and the partition's clock tree drives each leaf of eight sinks
with ``sg13g2_buf_2``, which saves about 5,600 um2 against
``sg13g2_buf_4``. Partition run 23 read 59.1% in the floorplan check
and 60.89% in the utilization check of the final layout (405,157 um2 in
25,943 cells), with +0.251 ns of setup and +0.059 ns of hold in the
flow. The figures are listed below.

=======================  ============================  ============================
Figure                   Release 2.1                   150 MHz grade
=======================  ============================  ============================
partition outline        966.24 x 718.20 um            966.24 x 703.08 um
partition area           693,954 um2                   679,345 um2
partition core rows      188                           184
die outline              4014.24 x 1882.44 um          4014.24 x 1867.32 um
die area                 7,556,566 um2                 7,495,871 um2
aspect ratio             about 2.13:1                  about 2.15:1
channels                 29.76 um                      29.76 um
partition cells          23,831                        22,791 (ceiling 34,000)
top cells                23,119                        23,420 to 23,638 (ceiling 30,000)
=======================  ============================  ============================

The top's count moves by about 200 cells with the partition timing
views that it is synthesized against. Both outlines are the outline
limits in sign-off.

12.7 Power
----------

Power rises with the clock. The goals at the workload and 150 MHz scale
release 2.1's figures on the same testbench by 150 / 120 and allow 10%
for the added stages and larger cells. They are listed below.

=================  ============  ===========================  ============
Level              Release 2.1   Scaled (x 150/120 x 1.1)     Goal
=================  ============  ===========================  ============
block              121.08 mW     166.49 mW                    166.4 mW
partition, each    22.35 mW      30.73 mW                     30.7 mW
=================  ============  ===========================  ============

The cuts of section 8.4 stay. A flop costs about 6.5 uW at 150 MHz where
section 8.2 gives 5.2 uW at 120 MHz. The top's clock tree and sizing
down after routing, which release 2.0 left untouched, are the first
places to recover power.
