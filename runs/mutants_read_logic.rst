.. =====================================================================
.. mutants_read_logic.rst  Mutant draws with other seeds, read logic
.. =====================================================================

============================================
Mutant draws with other seeds on release 2.0
============================================

1. Purpose
==========

Release 1.2's sign-off drew no mutant from the ``READ`` logic (the
read multiplexer of the command decoder and its answer word, interface
datasheet, section 4.3), although coverage reached all of it. Sign-off's
mutant check was therefore run on the release 2.0 RTL with other seeds
until some mutants fell into that logic.

2. Runs
=======

Each draw is ``signoff run signoff/pielinen_sre.toml --only mutants
--seed N`` with its own output folder, on a clone of commit
``0524802`` (RTL of commit ``91bcf72``, testbench as locked for release
1.2). The default draw is the one that sign-off makes without a seed.
The bars are 26 of 30 over all modules and 14 of 20 in control logic.

=========  =========  ===========  =======  ==========================
Draw       All        Control      Verdict  Read logic mutants
=========  =========  ===========  =======  ==========================
default    27 of 30   18 of 20     pass     none
seed 2     25 of 30   17 of 20     fail     none
seed 3     23 of 30   17 of 20     fail     none
seed 4     25 of 30   18 of 20     fail     none
seed 5     26 of 30   18 of 20     pass     none
seed 6     27 of 30   16 of 20     pass     none
seed 7     27 of 30   15 of 20     pass     none
seed 8     27 of 30   16 of 20     pass     none
seed 9     25 of 30   15 of 20     fail     none
seed 10    24 of 30   16 of 20     fail     number 7, survived
seed 11    24 of 30   18 of 20     fail     none
seed 12    22 of 30   19 of 20     fail     none
seed 13    25 of 30   19 of 20     fail     none
seed 14    24 of 30   18 of 20     fail     none
seed 15    30 of 30   17 of 20     pass     none
seed 16    27 of 30   15 of 20     pass     none
seed 17    26 of 30   14 of 20     pass     none
seed 18    27 of 30   14 of 20     pass     none
seed 19    28 of 30   17 of 20     pass     number 29, caught
=========  =========  ===========  =======  ==========================

3. Read logic verdicts
======================

Two of the 950 drawn mutants fell into the read logic.

- Seed 19, number 29: the case match for ``OP_READ`` stuck at 1 in the
  answer word. Caught by ``test=scan_clock``.
- Seed 10, number 7: bit 2 of the constant zero inverted in the pass
  tap branch of the read multiplexer (``read_value`` at pass tap
  addresses 14 and 15, where ``read_hit`` is 0). It survived. The
  answer for a miss is ``CMD_REFUSED`` reason 8 with zeros, which does
  not take ``read_value``, so the mutant changes no output under any
  input. Sign-off's proof did not settle it within its time. No test
  can catch it. It stands in ``signoff/pending`` under
  ``mutant-read-miss-value``.

4. Other draws
==============

Nine of the 18 seeded draws miss the bar over all modules. The
testbench is locked for this release, so their survivors stand for the
next one. Those on the release 2.0 gates are listed below, with the
test that would catch each.

==============  ====================================================  ===================================================
Draw, number    Survivor                                              Test that would catch it
==============  ====================================================  ===================================================
seed 9, 95      job buffer entry gate enable without ``job_valid``    job words arriving while the receiver holds a job
                and ``!abort`` (entry loads every cycle)              ready, so that an entry is read after a later word
seed 4, 105     job field gate without its reset term                 none; every field is loaded by ``take`` before use
seed 14, 6      track control field gate with its reset term          none found; the fields load at each track start
                inverted (opens on every cycle but reset)
==============  ====================================================  ===================================================

Mutants of the shared ``clock_gate`` and ``clock_mux`` models (a clock
input inverted) survive in several draws, as before the release: the
RTL simulation has no delays, so a gated register that samples on the
other edge still passes the self-checks.
