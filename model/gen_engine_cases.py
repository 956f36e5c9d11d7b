#!/usr/bin/env python3
# ======================================================================
# gen_engine_cases.py  Replay engine unit cases from the model
# ======================================================================
"""Write the replay engine unit cases to tests/cases/engine/.

Each case is one $readmemh image of 64-bit entries:

  [0] number of jobs J
  [1] mode: 0 none, 1 abort during the first job, 2 abort while idle,
      3 core reset during the first job, 4 abort during the first job with
      the next jobs queued, 5 abort while the first job's trailer waits
  [2] datapath cycles of the first job before the abort (modes 1, 4), or
      the word after which the reset comes (mode 3)
  [3] 1 for random result back-pressure, 0 for none
  [4] number of expected result words E
  [5] mode 3: words of the whole first job, of which a prefix may precede
      the reset; mode 5: words after which result credits stop
  [6] mode 3: 0 for the request of a word of the first bank, 1 for a
      word of the job link
  [7] zero
  then 10 job words for each job, 512 bank words for each job and the E
  expected result words in the order the engine sends them.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine  # noqa: E402

DEFAULT_SEED = 0x000048
DEFAULT_LMS_STEP = 8
DEFAULT_ERR_LIMIT = 16
SINC_HALF = 8

# With TAP_INIT[5] at -8.0 and LMS_STEP 2, tap 5 of the clamp cases'
# first track is on its lower clamp, or reaches it with the step in the
# update stage, from step 2,194 to 2,207. An abort in that span freezes
# the step, which the clear of the next track must override.
CLAMP_ABORTS = (2200, 2204)


def default_taps():
    taps = [0] * 14
    taps[4] = 0x100
    return taps


# ----------------------------------------------------------------------
# Read-back signal
# ----------------------------------------------------------------------

def track_samples(seed, delay=0.0, ppm=0.0, noise=0.0, dropouts=(), overrange=()):
    """Samples of one track, EPR4 response of random NRZ data, 6 LSBs a unit."""
    rng = random.Random(seed)
    count = engine.SAMPLES
    margin = SINC_HALF + 4
    bits = [rng.getrandbits(1) for _ in range(count + 2 * margin + 16)]
    symbols = [2 * b - 1 for b in bits]
    levels = []
    for k in range(len(symbols)):
        history = [symbols[k - j] if k - j >= 0 else -1 for j in range(4)]
        levels.append(6 * (history[0] + history[1] - history[2] - history[3]))

    samples = []
    step = 1.0 + ppm * 1e-6
    for k in range(count):
        position = margin + delay + k * step
        base = math.floor(position)
        fraction = position - base
        value = 0.0
        for offset in range(-SINC_HALF + 1, SINC_HALF + 1):
            index = base + offset
            if 0 <= index < len(levels):
                x = fraction - offset
                weight = 1.0 if x == 0.0 else math.sin(math.pi * x) / (math.pi * x)
                weight *= 0.5 + 0.5 * math.cos(math.pi * x / SINC_HALF)
                value += levels[index] * weight
        for start, span, boost in overrange:
            if start <= k < start + span:
                value *= boost
        value += rng.gauss(0.0, noise) if noise else 0.0
        samples.append(max(-32, min(31, int(math.floor(value + 0.5)))))

    dropped = [False] * count
    for start, span in dropouts:
        for k in range(start, start + span):
            samples[k] = 0
            dropped[k] = True
    return samples, dropped


def bank_words(samples, dropped):
    words = []
    for w in range(engine.WORDS):
        value = 0
        for i in range(engine.SAMPLES_PER_WORD):
            value |= (samples[10 * w + i] & 0x3F) << (6 * i)
        for half in range(2):
            part = range(10 * w + 5 * half, 10 * w + 5 * half + 5)
            if any(samples[k] in (31, -32) for k in part):
                value |= 1 << (60 + half)
            if any(dropped[k] for k in part):
                value |= 1 << (62 + half)
        words.append(value)
    return words


# Core resets: after the request of a word of the first bank in
# mid-track, and of word 0 while the reader still issues one request a
# cycle; after job word 6, while the receiver takes words and owes
# credits.
RESETS = (("request", 330), ("request", 0), ("job_word", 6))

# Result credits stop after this many words of a 325-word track, so that
# the engine sends 4 more and its FIFO takes the last DATA word and
# metrics 0 to 2. The abort then meets metric 3 and the trailer unsent.
REPORT_STOP = 315


# ----------------------------------------------------------------------
# Jobs and cases
# ----------------------------------------------------------------------

def job_words(track, pass_number, seed, lms_step, err_limit, taps):
    words = [(0x1 << 28) | (track << 24) | (pass_number << 20),
             (0x2 << 28) | seed,
             (0x3 << 28) | (err_limit << 8) | lms_step]
    for p in range(7):
        words.append((0x4 << 28) | (p << 24) | ((taps[2 * p + 1] & 0xFFF) << 12) | (taps[2 * p] & 0xFFF))
    return words


class Job:
    def __init__(self, track, pass_number, signal, seed=DEFAULT_SEED, lms_step=DEFAULT_LMS_STEP,
                 err_limit=DEFAULT_ERR_LIMIT, taps=None):
        self.track = track
        self.pass_number = pass_number
        self.seed = seed
        self.lms_step = lms_step
        self.err_limit = err_limit
        self.taps = taps or default_taps()
        self.bank = bank_words(*track_samples(**signal))

    def words(self):
        return job_words(self.track, self.pass_number, self.seed, self.lms_step, self.err_limit, self.taps)

    def results(self, eq_taps, abort_at=None):
        return engine.run_job(self.bank, self.track, self.pass_number, self.seed, self.lms_step,
                              self.err_limit, self.taps, eq_taps=eq_taps, abort_at=abort_at)


def write_case(folder, eq_taps, name, jobs, abort_mode=0, abort_at=0, pressure=0, mode_value=0, trigger=0):
    expected = []
    if abort_mode == 2:
        expected.append(engine.idle_abort_word())
    for number, job in enumerate(jobs):
        cut = abort_at if (abort_mode in (1, 4) and number == 0) else None
        words = job.results(eq_taps, cut)
        if abort_mode == 5 and number == 0:
            words[-1] |= engine.FLAG_ABORTED << 16
        expected.extend(words)
    if abort_mode == 3:
        mode_value = len(jobs[0].results(eq_taps))

    image = [len(jobs), abort_mode, abort_at, pressure, len(expected), mode_value, trigger, 0]
    for job in jobs:
        image.extend(job.words())
    for job in jobs:
        image.extend(job.bank)
    image.extend(expected)

    path = os.path.join(folder, name + ".hex")
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_engine_cases.py, EQ_TAPS = %d\n" % eq_taps)
        for value in image:
            handle.write("%016x\n" % value)
    return name


def reset_case(folder, eq_taps, number, trigger, word):
    first = number - 10
    return write_case(folder, eq_taps, "c%02d_reset_%s_%d" % (number, trigger, word),
                      [Job((8 + first) % 16, 2, dict(seed=130 + first, delay=0.4, ppm=-250.0, noise=0.9)),
                       Job((11 + first) % 16, 2, dict(seed=132 + first, delay=0.7, noise=0.9), seed=0x000037, err_limit=24)],
                      abort_mode=3, abort_at=word, trigger=int(trigger == "job_word"))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--eq-taps", type=int, default=engine.EQ_TAPS)
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases", "engine"))
    options = parser.parse_args()
    folder = options.out
    taps = options.eq_taps
    os.makedirs(folder, exist_ok=True)

    odd_taps = [3, -6, 10, -24, 0x0F0, 40, -18, 8, -4, 2, 1, -1, 5, -3]
    clamp_taps = default_taps()
    clamp_taps[5] = 0x800
    clamp_signal = dict(seed=120, delay=0.3, ppm=100.0, noise=0.8)
    # After an abort the FIR line still holds samples of the cut track,
    # which the clear must remove before tap 7 reaches them.
    tail_taps = default_taps()
    tail_taps[7] = 0x200
    names = [
        write_case(folder, taps, "c01_clean", [Job(3, 1, dict(seed=101))]),
        write_case(folder, taps, "c02_timing", [Job(7, 2, dict(seed=102, delay=0.35, ppm=350.0, noise=1.2))],
                   pressure=1),
        write_case(folder, taps, "c03_flags", [Job(12, 3, dict(seed=103, delay=0.2, ppm=-150.0, noise=1.0,
                                                         dropouts=((800, 37), (3301, 64)),
                                                         overrange=((1500, 90, 1.6), (4200, 40, 1.4))))],
                   pressure=1),
        write_case(folder, taps, "c04_seed_taps", [Job(0, 15, dict(seed=104, delay=0.6, ppm=-300.0, noise=1.0),
                                                 seed=0x80FB39, lms_step=6, err_limit=40, taps=odd_taps)],
                   pressure=1),
        write_case(folder, taps, "c05_abort", [Job(5, 6, dict(seed=105, delay=0.1, ppm=200.0, noise=0.8)),
                                         Job(6, 6, dict(seed=106, delay=0.9, ppm=-200.0, noise=0.8))],
                   abort_mode=1, abort_at=2999),
        write_case(folder, taps, "c06_idle_abort", [Job(9, 7, dict(seed=107, noise=0.5))], abort_mode=2, pressure=1),
        write_case(folder, taps, "c07_back_to_back", [Job(t, 4, dict(seed=110 + t, delay=0.05 * t, noise=0.8))
                                                for t in (1, 5, 9, 13)]),
    ]
    for number, cut in enumerate(CLAMP_ABORTS):
        names.append(write_case(folder, taps, "c%02d_clamp_abort_%d" % (8 + number, cut),
                                [Job(2, 1, clamp_signal, lms_step=2, taps=clamp_taps),
                                 Job(3, 1, dict(seed=121, noise=0.8))],
                                abort_mode=1, abort_at=cut))
    for number, (trigger, word) in enumerate(RESETS[:2]):
        names.append(reset_case(folder, taps, 10 + number, trigger, word))
    names.append(write_case(folder, taps, "c12_abort_queued",
                            [Job(4, 5, dict(seed=140, delay=0.2, noise=0.8)),
                             Job(10, 5, dict(seed=141, delay=0.5, ppm=150.0, noise=0.8), taps=tail_taps),
                             Job(14, 5, dict(seed=142, delay=0.8, noise=0.8), seed=0x180046)],
                            abort_mode=4, abort_at=1500))
    names.append(write_case(folder, taps, "c13_abort_report",
                            [Job(15, 9, dict(seed=150, delay=0.3, noise=0.8)),
                             Job(1, 9, dict(seed=151, noise=0.8))],
                            abort_mode=5, mode_value=REPORT_STOP))
    names.append(write_case(folder, taps, "c14_loop_gain",
                            [Job(6, 12, dict(seed=160, delay=0.45, ppm=900.0, noise=1.5), seed=0xC07F10),
                             Job(7, 12, dict(seed=161, delay=0.1, ppm=-900.0, noise=1.5), seed=0x208016),
                             Job(12, 12, dict(seed=162, noise=2.5), lms_step=3, err_limit=8)],
                            pressure=1))
    names.append(reset_case(folder, taps, 15, *RESETS[2]))
    names.append(write_case(folder, taps, "c16_flag_counts",
                            [Job(5, 14, dict(seed=170, delay=0.25, noise=1.0, dropouts=((1000, 1600),),
                                             overrange=((2800, 2200, 2.6),)))],
                            pressure=1))
    names.append(write_case(folder, taps, "c17_drift",
                            [Job(track, 15, dict(seed=180 + track, delay=0.3, noise=1.0, dropouts=((4900, 220),)),
                                 seed=0x0080FF)
                             for track in (2, 3)],
                            pressure=1))
    names.append(write_case(folder, taps, "c18_abort_lms_step",
                            [Job(4, 1, dict(seed=802, delay=0.3, noise=1.0), lms_step=0),
                             Job(9, 1, dict(seed=812, delay=0.6, noise=1.0), lms_step=1)],
                            abort_mode=1, abort_at=3333))

    with open(os.path.join(folder, "index.txt"), "w") as handle:
        for name in names:
            handle.write(name + "\n")


if __name__ == "__main__":
    main()
