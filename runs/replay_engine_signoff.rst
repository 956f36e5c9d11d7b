.. =====================================================================
.. replay_engine_signoff.rst  Sign-off of the replay engine partition
.. =====================================================================

==========================================
Sign-off of the replay engine partition
==========================================

1. Layout
=========

The release 1.0 (partition run 10) is recorded in ``release_1_0.rst``.
The sections below describe the earlier run 8.

The layout of run 8 (``build/replay_engine/6_final``) was signed off
with ``signoff run signoff/replay_engine.toml --record`` at the three
corners of the kit, in the functional and the scan shift modes. It is
the layout of run 7 with each scan chain ending on a flop beside its
``scan_out`` pin (``replay_engine_scan_out.rst``). The partition is
tested where it stands, through the top's bench (``dut.u_engine0`` to
``u_engine3``), and its power is that of the top's workload.

2. Figures
==========

The main figures of the run are listed below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
setup slack, slow corner       +0.300 ns (``scan_en`` to a scan enable)
hold slack, fast corner        +0.106 ns (``out_credit`` to its flop)
closest output hold, fast      +0.141 ns (``scan_out[0]``)
clock latency, slow corner     1.434 ns
clock skew                     0.045 ns
clock pin slew, typical        52.2 ps
port register skew             0.023 ns (at most 0.3)
router and DRC violations      0 and 0
antenna violations             0
power, typical corner          26.39 mW
static drop                    1.13 mV on VDD, 0.094% (at most 1.5%)
cell utilization               60.7%
synthesized cells              23,831 (2,985 registers)
=============================  ==========================================

3. Report
=========

The lines below are taken from the report of the run.

::

    PASS  structure    7 of 7 items passed, 22 s
            note: unread inputs that are listed: 4
    PASS  lvs          9 of 9 items passed, 484 s
    PASS  slack        30 of 30 items passed, 543 s
    PASS  clocks       10 of 10 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1294 s
            note: static, with ideal supplies: VDD at the 95 points of power.sources; VSS at the 95 points of power.sources
    PASS  drc          3 of 3 items passed, 1352 s
            note: density was not checked
    SIGNOFF PASS replay_engine: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The four unread inputs are ``job_data[31:28]``, which carry the type
code of a job word. They are listed under ``[[allow]]`` in
``signoff/replay_engine.toml``, because the engine takes a word's
meaning from its place in the job. The run took 25 minutes and renewed
``runs/signoff.csv``.

4. Clean checkout
=================

``make signoff`` was run on a fresh clone of commit ``a6eb847``, with an
empty home folder and an empty ``build/``. It rebuilt the partition from
its RTL at four threads and ran the whole sign-off with ``-j 8``::

    PASS  lvs          9 of 9 items passed, 416 s
    PASS  drc          3 of 3 items passed, 1105 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Its figures equal those of run 8 (setup +0.300 ns, hold +0.106 ns,
23,831 synthesized cells, 20,624 bench cycles), and the record check
found every main figure within 2% of ``runs/signoff.csv``. The
partition's own checks (scan shift, utilization 60.7%, grid currents)
passed after it. An earlier clone of commit ``a267b2c`` had given the
same verdict before its run was stopped at the top's layout.

5. Unchecked
============

Metal density was not checked by sign-off, because the partition carries
no metal fill of its own. The kit's density rules, run apart, fail on it
(``pielinen_sre_antenna_density.rst``). The timing views given to the top are not compared with
the layout by sign-off, and the equivalence and RTL checks leave the
scan outputs out, so scan shift is checked by
``make checks-scan-replay_engine`` alone.
