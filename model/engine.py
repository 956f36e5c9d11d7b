# ======================================================================
# engine.py  Bit-exact model of one replay engine track
# ======================================================================
"""Bit-exact model of the replay engine.

``run_job`` returns the result words of one track exactly as the RTL
sends them. The arithmetic and the pipeline lags that an abort exposes
are those of the engine datasheet (doc/engine.rst).
"""

# ----------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------

EQ_TAPS = 8
MAX_TAPS = 14

SAMPLES = 5120
WORDS = 512
SAMPLES_PER_WORD = 10

PHASE_BITS = 16
PHASE_ONE = 1 << PHASE_BITS
PROPORTIONAL_SHIFT = 10
INTEGRAL_SHIFT = 6
FREQ_SHIFT = 4
INTERP_SCALE = 683
INTERP_SHIFT = 18

Y_MIN = -256
Y_MAX = 255
Z_MIN = -512
Z_MAX = 511
LEVEL = 24
TAP_FRACTION = 4
TAP_ACC_MIN = -(1 << 15)
TAP_ACC_MAX = (1 << 15) - 1
METRIC_BITS = 12
METRIC_MASK = (1 << METRIC_BITS) - 1
BRANCH_MAX = 255
SURVIVOR = 32
DECISION_DEPTH = 16
COUNT_MAX = 0xFFFF

# ----------------------------------------------------------------------
# Pipeline lags, in datapath cycles after the sample's front-end step
# ----------------------------------------------------------------------

LOOP_DELAY = 8
LMS_DELAY = 25
INTEGRATOR_LAG = 7
ERROR_COUNT_LAG = 27
DATA_PUSH_LAG = 41

KIND_DATA = 0
KIND_METRIC = 1
KIND_TRAILER = 2
FLAG_ABORTED = 1
FLAG_NO_TRACK = 2


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _clamp(value, low, high):
    return low if value < low else high if value > high else value


def _sat16(value):
    return _clamp(value, -(1 << 15), (1 << 15) - 1)


def unpack_word(word):
    """Return (samples, overrange_low, overrange_high, dropout_low, dropout_high) of a bank word."""
    samples = [_signed(word >> (6 * i), 6) for i in range(SAMPLES_PER_WORD)]
    return samples, (word >> 60) & 1, (word >> 61) & 1, (word >> 62) & 1, (word >> 63) & 1


def interpolate(window, mu):
    """Cubic Lagrange interpolation at mu/256 between window[1] and window[2], in quarter LSBs."""
    s_m1, s_0, s_1, s_2 = window
    d1 = -2 * s_m1 - 3 * s_0 + 6 * s_1 - s_2
    d2 = 3 * s_m1 - 6 * s_0 + 3 * s_1
    d3 = -s_m1 + 3 * s_0 - 3 * s_1 + s_2
    mu2 = (mu * mu) >> 8
    mu3 = (mu2 * mu) >> 8
    acc = 1536 * s_0 + d1 * mu + d2 * mu2 + d3 * mu3
    return _clamp((acc * INTERP_SCALE + (1 << (INTERP_SHIFT - 1))) >> INTERP_SHIFT, Y_MIN, Y_MAX)


def slicer(y):
    """Timing-loop decision on the interpolated sample, in EPR4 level units."""
    return _clamp((y + LEVEL) // (2 * LEVEL), -2, 2)


def _proportional(error, kp_shift):
    return (error << PROPORTIONAL_SHIFT) >> kp_shift


def _integral(error, ki_shift):
    return (error << INTEGRAL_SHIFT) >> ki_shift


def _branch_level(state, oldest):
    bits = ((state >> 2) & 1, (state >> 1) & 1, state & 1, oldest)
    a = [2 * b - 1 for b in bits]
    return LEVEL * (a[0] + a[1] - a[2] - a[3])


def _modulo_less(a, b):
    return _signed(a - b, METRIC_BITS) < 0


def _round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def result_word(kind, track, pass_number, field, value):
    return ((kind & 3) << 30) | ((track & 15) << 26) | ((pass_number & 15) << 22) \
        | ((field & 0x3F) << 16) | (value & 0xFFFF)


def idle_abort_word():
    """The trailer that answers an abort while no track runs."""
    return result_word(KIND_TRAILER, 0, 0, FLAG_ABORTED | FLAG_NO_TRACK, 0)


# ----------------------------------------------------------------------
# One track
# ----------------------------------------------------------------------

def run_job(words, track, pass_number, seed, lms_step, err_limit, taps_init,
            eq_taps=EQ_TAPS, abort_at=None):
    """Return the 32-bit result words of one track.

    words        512 bank words of 64 bits (interface datasheet 5.1)
    track        track number, 0 to 15
    pass_number  pass number, 0 to 15
    seed         24-bit seed (PHASE, FREQ, KP_SHIFT, KI_SHIFT)
    lms_step     LMS step exponent, 0 to 15
    err_limit    equalizer error limit, 0 to 255
    taps_init    14 TAP_INIT values, 12-bit two's complement
    eq_taps      equalizer length, 8 to 14
    abort_at     None for a whole track, or the number of datapath cycles
                 (0 to 5119) that ran after the track started when an abort
                 froze it

    A whole track gives 320 DATA words, METRIC 0 to 3 and a TRAILER. An
    aborted track gives the DATA words pushed before the abort, the four
    metrics as they stood and a TRAILER with flag bit 16.
    """
    if len(words) != WORDS:
        raise ValueError("a track holds 512 words")
    if not 8 <= eq_taps <= MAX_TAPS:
        raise ValueError("eq_taps must lie between 8 and 14")
    if abort_at is not None and not 0 <= abort_at < SAMPLES:
        raise ValueError("abort_at must lie between 0 and 5119")

    phase_init = (seed >> 16) & 0xFF
    freq = _signed(seed >> 8, 8)
    kp_shift = (seed >> 4) & 15
    ki_shift = seed & 15
    lms_step &= 15
    err_limit &= 0xFF
    taps = [_signed(taps_init[i], 12) << TAP_FRACTION for i in range(eq_taps)]

    unpacked = [unpack_word(w) for w in words]
    samples = [s for entry in unpacked for s in entry[0]]

    steps = SAMPLES if abort_at is None else abort_at

    # front end state
    phase = phase_init << 8
    base = 0
    integrator = _sat16(freq << FREQ_SHIFT)
    integrator_history = [integrator]
    ted_errors = []
    slips = 0
    over_count = unpacked[0][1] + unpacked[0][2]
    drop_count = unpacked[0][3] + unpacked[0][4]

    y_history = []
    z_history = []
    deltas = {}

    metrics = [0] * 8
    survivors = [0] * 8
    stream = []
    error_count = 0
    error_count_at = []

    previous_y = 0
    previous_d = 0

    def sample_at(index):
        return samples[index] if 0 <= index < SAMPLES else 0

    for k in range(SAMPLES):
        # timing loop
        source = k - LOOP_DELAY
        if source >= 0:
            error = ted_errors[source]
            v = _sat16(_proportional(error, kp_shift) + integrator_history[source])
        else:
            v = _sat16(integrator_history[0])

        window = [sample_at(base + m) for m in (-1, 0, 1, 2)]
        y = interpolate(window, phase >> 8)

        if k < steps:
            total = phase + v
            carry = total >> PHASE_BITS
            phase = total & (PHASE_ONE - 1)
            if carry:
                slips += 1
            old_word = (base - 1) // SAMPLES_PER_WORD
            base += 1 + carry
            new_word = (base - 1) // SAMPLES_PER_WORD
            if new_word != old_word and new_word + 1 < WORDS:
                entry = unpacked[new_word + 1]
                over_count += entry[1] + entry[2]
                drop_count += entry[3] + entry[4]

        d = slicer(y)
        error = y * previous_d - previous_y * d
        previous_y, previous_d = y, d
        ted_errors.append(error)
        integrator = _sat16(integrator + _integral(error, ki_shift))
        integrator_history.append(integrator)

        # equalizer with delayed LMS update
        update = k - LMS_DELAY
        if update in deltas:
            delta = deltas.pop(update)
            for i in range(eq_taps):
                taps[i] = _clamp(taps[i] + delta[i], TAP_ACC_MIN, TAP_ACC_MAX)
        y_history.append(y)
        total = 0
        for i in range(eq_taps):
            if k - i >= 0:
                total += (taps[i] >> TAP_FRACTION) * y_history[k - i]
        z = _clamp(total >> 8, Z_MIN, Z_MAX)
        z_history.append(z)

        # add-compare-select
        branch = {}
        for level in (-4 * LEVEL, -2 * LEVEL, 0, 2 * LEVEL, 4 * LEVEL):
            branch[level] = min(abs(z - level), BRANCH_MAX)
        new_metrics = [0] * 8
        new_survivors = [0] * 8
        for state in range(8):
            low = 2 * (state & 3)
            cand0 = (metrics[low] + branch[_branch_level(state, 0)]) & METRIC_MASK
            cand1 = (metrics[low + 1] + branch[_branch_level(state, 1)]) & METRIC_MASK
            pick = low + 1 if _modulo_less(cand1, cand0) else low
            new_metrics[state] = cand1 if pick == low + 1 else cand0
            new_survivors[state] = ((survivors[pick] << 1) | (state >> 2)) & ((1 << SURVIVOR) - 1)
        metrics = new_metrics
        survivors = new_survivors

        if SURVIVOR - 1 <= k <= SAMPLES - 2:
            stream.append((survivors[0] >> (SURVIVOR - 1)) & 1)

        # equalizer error from tentative decisions
        n = k - DECISION_DEPTH
        if n >= 0:
            bits = [(survivors[0] >> (DECISION_DEPTH + j)) & 1 for j in range(4)]
            a = [2 * b - 1 for b in bits]
            target = LEVEL * (a[0] + a[1] - a[2] - a[3])
            eq_error = _clamp(target - z_history[n], -1024, 1023)
            if abs(eq_error) > err_limit:
                error_count = min(error_count + 1, COUNT_MAX)
            error_count_at.append(error_count)
            deltas[n] = [_round_shift(eq_error * (y_history[n - i] if n - i >= 0 else 0), lms_step)
                         for i in range(eq_taps)]

    # flush from the best state
    best = 0
    for state in range(1, 8):
        if _modulo_less(metrics[state], metrics[best]):
            best = state
    tail = [(survivors[best] >> (SURVIVOR - 1 - i)) & 1 for i in range(SURVIVOR)]

    out = []
    if abort_at is None:
        bits = stream + tail
        for w in range(SAMPLES // 16):
            value = sum(bits[16 * w + i] << i for i in range(16))
            out.append(result_word(KIND_DATA, track, pass_number, 0, value))
        over_count = sum(e[1] + e[2] for e in unpacked)
        drop_count = sum(e[3] + e[4] for e in unpacked)
        metric_values = [error_count, over_count, drop_count, integrator_history[SAMPLES]]
        flags = 0
    else:
        data_words = 0
        while 16 * data_words + 15 + DATA_PUSH_LAG <= abort_at - 1:
            data_words += 1
        for w in range(data_words):
            value = sum(stream[16 * w + i] << i for i in range(16))
            out.append(result_word(KIND_DATA, track, pass_number, 0, value))
        counted = abort_at - 1 - ERROR_COUNT_LAG
        errors = error_count_at[counted] if counted >= 0 else 0
        applied = max(0, abort_at - INTEGRATOR_LAG)
        metric_values = [errors, over_count, drop_count, integrator_history[applied]]
        flags = FLAG_ABORTED

    for number, value in enumerate(metric_values):
        out.append(result_word(KIND_METRIC, track, pass_number, number, value & 0xFFFF))
    out.append(result_word(KIND_TRAILER, track, pass_number, flags, min(slips, COUNT_MAX)))
    return out
