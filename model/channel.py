# ======================================================================
# channel.py  Synthetic read-back samples of one tape track
# ======================================================================

import math
import random

UNIT = 6
CODE_MAX = 31
CODE_MIN = -32
SINC_HALF = 8


# ----------------------------------------------------------------------
# Track impairments
# ----------------------------------------------------------------------

class Impairments:
    def __init__(self, rng, length):
        self.delay = rng.random()
        self.slip = rng.choice((-1, 0, 1))
        self.noise_rms = rng.uniform(0.8, 2.2)
        self.gain = rng.uniform(0.92, 1.06)

        # dropout bursts, samples forced to zero
        self.dropouts = []
        for _ in range(rng.randint(0, 2)):
            span = rng.randint(12, 90)
            self.dropouts.append((rng.randrange(0, length - span), span))

        # overrange stretches, gain raised until the ADC clips
        self.overrange = []
        for _ in range(rng.randint(0, 2)):
            span = rng.randint(20, 120)
            self.overrange.append((rng.randrange(0, length - span), span, rng.uniform(1.3, 1.7)))


# ----------------------------------------------------------------------
# Signal
# ----------------------------------------------------------------------

def epr4_levels(bits):
    # 1 + D - D^2 - D^3 on +-1 symbols, circular, in ADC steps
    symbols = [2 * bit - 1 for bit in bits]
    count = len(symbols)
    return [UNIT * (symbols[k] + symbols[k - 1] - symbols[k - 2] - symbols[k - 3]) for k in range(count)]


def interpolate(levels, position):
    # Hann-windowed sinc between symbol-spaced values, circular
    count = len(levels)
    base = math.floor(position)
    fraction = position - base
    total = 0.0
    for offset in range(-SINC_HALF + 1, SINC_HALF + 1):
        x = fraction - offset
        if x == 0.0:
            weight = 1.0
        else:
            weight = math.sin(math.pi * x) / (math.pi * x)
        weight *= 0.5 + 0.5 * math.cos(math.pi * x / SINC_HALF)
        total += levels[(base + offset) % count] * weight
    return total


def quantize(value):
    code = int(math.floor(value + 0.5))
    return max(CODE_MIN, min(CODE_MAX, code))


def track_samples(seed, length):
    """Return (samples, bits, impairments) of one track.

    The stream repeats after `length` samples. The symbol sequence repeats
    after length + slip symbols, so a slip of one symbol over the period
    gives a frequency offset of 1/length while the stream stays continuous
    where it wraps.
    """
    rng = random.Random(seed)
    impairments = Impairments(rng, length)
    symbols = length + impairments.slip
    bits = [rng.getrandbits(1) for _ in range(symbols)]
    levels = epr4_levels(bits)

    samples = []
    step = symbols / length
    for k in range(length):
        value = impairments.gain * interpolate(levels, impairments.delay + k * step)
        for first, span, boost in impairments.overrange:
            if first <= k < first + span:
                value *= boost
        value += rng.gauss(0.0, impairments.noise_rms)
        samples.append(quantize(value))

    for first, span in impairments.dropouts:
        for k in range(first, first + span):
            samples[k] = 0

    return samples, bits, impairments


if __name__ == "__main__":
    samples, _, impairments = track_samples(1, 64)
    print(vars(impairments))
    print(samples)
