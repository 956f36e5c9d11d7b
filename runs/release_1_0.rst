.. =====================================================================
.. release_1_0.rst  Release run of Pielinen-SRE 1.0
.. =====================================================================

===============================
Release run of Pielinen-SRE 1.0
===============================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``6fe85ea`` in a folder
of its own, with an empty home folder, an empty ``build/`` and four
threads for the flow. It rebuilt the partition (run 10) and the top
(layout T17) from their RTL to filled GDS, ran ``signoff run`` on each
level with ``-j 8``, the project's own checks of each level and ``make
handoff``. It started at 06:41 UTC and ended at 08:41 (120 minutes) UTC with::

    signoff: every level gave SIGNOFF PASS and every own check passed

The clone's final DEFs and the top's filled GDS are identical to those
of the whole sign-off runs on the working tree that preceded it
(``runs/signoff.csv`` was written by those runs). The partition's run in
the clone did not find the locked limits beside the clone, so its lock
check read N/A. The locked limits were then made visible beside the
clone, a lock run of the partition passed 2 of 2 items, and the top's
run checked them in full.

2. Report lines
===============

The last lines of each level's report were these::

    PASS  slack        30 of 30 items passed, 194 s
    PASS  lvs          9 of 9 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  drc          3 of 3 items passed, 905 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS replay_engine: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 422 s
    PASS  slack        54 of 54 items passed, 432 s
    PASS  lvs          11 of 11 items passed, 3478 s
    PASS  drc          3 of 3 items passed, 4199 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pielinen_sre: 31 passed; not applicable: frozen, rebuilt, faults

3. Worst paths
==============

The worst path of each level in each mode and corner is listed below
(slack in ns, setup and hold, register paths and port paths together).

=============  =======  ==========================  =========  ==========================================
Level          Mode     Corner                      Setup      Hold
=============  =======  ==========================  =========  ==========================================
partition      func     slow / typical / fast       +0.318 /   +0.251 / +0.141 / +0.077
                                                    +0.976 /
                                                    +1.352
partition      shift    slow / typical / fast       +28.512 /  +0.251 / +0.141 / +0.077
                                                    +29.033 /
                                                    +29.301
top            func     slow / typical / fast       +0.105 /   +0.315 / +0.206 / +0.099
                                                    +1.488 /
                                                    +2.264
top            shift    slow / typical / fast       +15.618 /  +0.316 / +0.206 / +0.099
                                                    +17.333 /
                                                    +18.268
top            capture  slow / typical / fast       +15.618 /  +0.315 / +0.206 / +0.099
                                                    +17.333 /
                                                    +18.268
=============  =======  ==========================  =========  ==========================================

At the top the functional setup is led by the result link's outputs
(``res_data[24]`` at slow). Their budget of 4.2 ns counts from the ideal
clock edge, so the port flops' clock arrival of about 2.7 ns comes off
it in full, and a delay cell that capture hold needs sits behind each
flop. The worst register path has +0.258 ns (crossbar). Hold is led by
the lane packers' writes into the banks at fast (+0.099 ns). In shift
and capture the lockup latch of chain 11 into the first lane flop leads
setup. The partition's setup is led by ``scan_en`` into the datapath
clock gate's test enable (its functional budget of 6.0 ns, since the
partition leaves ``scan_en`` free), and its hold by the bank read word
inputs at fast.

4. Own checks
=============

The project's own checks after the sign-off runs gave the results
below. Their figures equal those of the same checks on the working tree.

==============================  =======  ==================================================
Check                           Result   Figures
==============================  =======  ==================================================
scan shift, partition           PASS     2 chains of 1,492 and 1,493 flops, 0 wrong bits
utilization, partition          PASS     60.02% (58% within 3 points)
grid currents, partition        PASS     worst 0.087 mA/um on Metal5
scan shift, top                 PASS     12 chains, 0 wrong bits
four-state reset                PASS     0 unknown cycles
flat timing                     PASS     setup +0.105 ns, hold +0.100 ns; through the
                                         partition pins +2.159 and +0.184 ns
clock trees and lane skew       PASS     lane spread 0.101, 0.077, 0.125, 0.336 ns at slow,
                                         ``core_clk`` skew over the partitions 0.127 ns
scan port timing, shift         PASS     setup at least +23.606 ns (``scan_out[8]``), hold at
                                         least +0.184 ns (``scan_in[2]``)
channels                        PASS     29.76 um between the partitions
IR split                        PASS     0.196% on ``VDD`` over both levels
grid currents, top              PASS     worst 0.476 mA/um on a partition's Metal5 pin
==============================  =======  ==================================================

``make checks-bad-cases`` was run on the working tree before the
release run, and every case failed where it must, the two new ones
(``scan_pin_moved`` and ``scan_port_late``) included.

5. Hand-off
===========

``make handoff`` wrote 25 views, with a list of their sources and their
checksums: GDS (filled), LEF, Liberty at three corners, netlist, SPEF at
three corners and the constraints of each mode for both levels, and the
lane skew reports at slow and fast. Each of the five written SDC files
read back with the same slack at every endpoint and port as its source
constraints (10 of 10 items each), and the final check of the views
passed 53 of 53 items.

6. Not checked
==============

The kit's extra rules were not run at the top (over 10,000 cells), as
configured, and the partition's density is judged in the top's GDS
(``signoff/pending``). Sign-off's parasitics hold no fill. The fill
timing estimate is in ``metal_fill.rst``.
