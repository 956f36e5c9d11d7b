# ======================================================================
# block.py  Command and result behaviour of Pielinen-SRE
# ======================================================================

import engine

TRACKS = 16
LANES = 4
ENGINES = 4
WINDOW = 5120
WINDOW_TIMEOUT = 10240
WORDS = 512
SAMPLES_PER_WORD = 10
TAP_COUNT = 14
SEED_COUNT = 8

# ----------------------------------------------------------------------
# Command and status codes
# ----------------------------------------------------------------------

CFG_WRITE = 0x1
SEED_WRITE = 0x2
ARM = 0x3
START = 0x4
ABORT = 0x5
LANE_RESET = 0x6
STATUS = 0x7
READ = 0x8

CMD_REFUSED = 0x01
CAPTURE_END = 0x02
PASS_DONE = 0x03
ABORT_DONE = 0x04
STATUS_WORD = 0x05
READ_DATA = 0x06

REASON_OPCODE = 1
REASON_CAPTURE = 2
REASON_PASS = 3
REASON_NO_CAPTURE = 4
REASON_EMPTY_MASK = 5
REASON_ABORT = 7
REASON_REGISTER = 8

FAULT_NONE = 0
FAULT_STROBE = 1
FAULT_WINDOW = 2
FAULT_LANE_RESET = 3

TAP_INIT = 0x00
LMS_STEP = 0x10
ERR_LIMIT = 0x11
FRAME_WAIT = 0x12

SEED_LOW = 0x20
SEED_HIGH = 0x28
PASS_COPY = 0x40

IDLE = "idle"
CAPTURING = "capture"
PASSING = "pass"
ABORTING = "abort"


# ----------------------------------------------------------------------
# Command words
# ----------------------------------------------------------------------

def cfg_write(address, value):
    return (CFG_WRITE << 28) | ((address & 0xFF) << 16) | (value & 0xFFFF)


def seed_write(index, value):
    return (SEED_WRITE << 28) | ((index & 0x7) << 24) | (value & 0xFFFFFF)


def arm():
    return ARM << 28


def start(mask, seed_index=0):
    return (START << 28) | ((seed_index & 0x7) << 16) | (mask & 0xFFFF)


def abort():
    return ABORT << 28


def lane_reset(mask):
    return (LANE_RESET << 28) | (mask & 0xF)


def status():
    return STATUS << 28


def read(address):
    return (READ << 28) | ((address & 0xFF) << 16)


def seed_value(phase, freq, kp_shift, ki_shift):
    return ((phase & 0xFF) << 16) | ((freq & 0xFF) << 8) | ((kp_shift & 0xF) << 4) | (ki_shift & 0xF)


# ----------------------------------------------------------------------
# Status and result words
# ----------------------------------------------------------------------

def status_word(code, detail=0):
    return (3 << 30) | ((code & 0x3F) << 24) | (detail & 0xFFFFFF)


def refused_word(opcode, reason):
    return status_word(CMD_REFUSED, ((opcode & 0xF) << 20) | ((reason & 0xF) << 16))


def read_data_word(address, value):
    return status_word(READ_DATA, ((address & 0xFF) << 16) | (value & 0xFFFF))


def capture_end_word(faults=(0, 0, 0, 0), no_frame=False, aborted=False):
    detail = (int(no_frame) << 17) | (int(aborted) << 16)
    for lane, reason in enumerate(faults):
        detail |= (reason & 0x3) << (2 * lane + 8)
    return status_word(CAPTURE_END, detail)


def pass_done_word(pass_number, mask):
    return status_word(PASS_DONE, ((pass_number & 0xF) << 16) | (mask & 0xFFFF))


def abort_done_word():
    return status_word(ABORT_DONE)


def status_detail(in_reset=0, stuck=0, capture_open=False, pass_open=False, abort_open=False,
                  valid=False, next_pass=0):
    return ((in_reset & 0xF) | ((stuck & 0xF) << 4) | (int(capture_open) << 8) | (int(pass_open) << 9)
            | (int(abort_open) << 10) | (int(valid) << 11) | ((next_pass & 0xF) << 12))


def result_kind(word):
    return (word >> 30) & 0x3


def result_track(word):
    return (word >> 26) & 0xF


# ----------------------------------------------------------------------
# Bank contents
# ----------------------------------------------------------------------

def overrange(sample):
    return sample == 31 or sample == -32


def bank_word(samples, arrived):
    """samples: ten signed samples, arrived: how many of them (from the oldest) came from the lane."""
    word = 0
    for index in range(SAMPLES_PER_WORD):
        value = samples[index] if index < arrived else 0
        word |= (value & 0x3F) << (6 * index)
    for half in range(2):
        first = 5 * half
        present = [samples[i] for i in range(first, first + 5) if i < arrived]
        if any(overrange(sample) for sample in present):
            word |= 1 << (60 + half)
        if arrived < first + 5:
            word |= 1 << (62 + half)
    return word


def bank_words(window, received=WINDOW):
    """The 512 words of a bank from a window of 5,120 samples of which the first `received` arrived."""
    words = []
    for address in range(WORDS):
        first = address * SAMPLES_PER_WORD
        chunk = window[first:first + SAMPLES_PER_WORD]
        arrived = max(0, min(SAMPLES_PER_WORD, received - first))
        words.append(bank_word(chunk, arrived))
    return words


class LaneStreams:
    """Periodic sample streams of the four lanes, as the front end sends them."""

    def __init__(self, samples, strobes):
        self.samples = samples          # [lane][track] -> list of signed samples
        self.strobes = sorted(strobes)  # stream indices carrying a frame strobe
        self.length = len(samples[0][0])

    def window(self, lane, track, first):
        stream = self.samples[lane][track]
        return [stream[(first + i) % self.length] for i in range(WINDOW)]

    def lane_entry(self, lane, index):
        value = int(index in self.strobes) << 24
        for track in range(4):
            value |= (self.samples[lane][track][index] & 0x3F) << (6 * track)
        return value


# ----------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------

class Shadow:
    def __init__(self, registers, seed):
        self.taps = [registers[TAP_INIT + n] & 0xFFF for n in range(TAP_COUNT)]
        self.lms_step = registers[LMS_STEP] & 0xF
        self.err_limit = registers[ERR_LIMIT] & 0xFF
        self.seed = seed & 0xFFFFFF


class Pass:
    def __init__(self, number, mask, shadow):
        self.number = number
        self.mask = mask
        self.shadow = shadow
        self.tracks = [track for track in range(TRACKS) if mask >> track & 1]
        self.engine_of = {track: k % ENGINES for k, track in enumerate(self.tracks)}

    def engine_tracks(self, engine_number):
        return [track for track in self.tracks if self.engine_of[track] == engine_number]


class Block:
    def __init__(self, lanes):
        self.lanes = lanes
        self.banks = [[0] * WORDS for _ in range(TRACKS)]
        # pass copies have no reset and are undefined until the first START
        self.copies = None
        self.reset()

    # core reset
    def reset(self):
        self.registers = {address: 0 for address in range(TAP_COUNT)}
        self.registers[TAP_INIT + 4] = 0x100
        self.registers[LMS_STEP] = 0x0008
        self.registers[ERR_LIMIT] = 0x0010
        self.registers[FRAME_WAIT] = 0x0400
        self.seeds = [0x000048] * SEED_COUNT
        self.valid = False
        self.next_pass = 0
        self.state = IDLE
        self.current = None
        self.frame_wait = self.registers[FRAME_WAIT]
        self.pending_done = None

    # command decode, returns the status words that answer it
    def command(self, word):
        opcode = (word >> 28) & 0xF
        if opcode == CFG_WRITE:
            address = (word >> 16) & 0xFF
            if address in self.registers:
                self.registers[address] = word & 0xFFFF
            return []
        if opcode == SEED_WRITE:
            self.seeds[(word >> 24) & 0x7] = word & 0xFFFFFF
            return []
        if opcode == ARM:
            refusal = self._busy_reason()
            if refusal:
                return [refused_word(opcode, refusal)]
            self.valid = False
            self.frame_wait = self.registers[FRAME_WAIT]
            self.state = CAPTURING
            return []
        if opcode == START:
            refusal = self._busy_reason()
            if not refusal and not self.valid:
                refusal = REASON_NO_CAPTURE
            if not refusal and word & 0xFFFF == 0:
                refusal = REASON_EMPTY_MASK
            if refusal:
                return [refused_word(opcode, refusal)]
            shadow = Shadow(self.registers, self.seeds[(word >> 16) & 0x7])
            self.copies = shadow
            self.current = Pass(self.next_pass, word & 0xFFFF, shadow)
            self.next_pass = (self.next_pass + 1) % 16
            self.state = PASSING
            return []
        if opcode == ABORT:
            if self.state == ABORTING:
                return [refused_word(opcode, REASON_ABORT)]
            words = []
            if self.state == CAPTURING:
                words.append(capture_end_word(aborted=True))
            self.state = ABORTING
            return words
        if opcode == LANE_RESET:
            return []
        if opcode == STATUS:
            return [self.status_word()]
        if opcode == READ:
            address = (word >> 16) & 0xFF
            value = self.read_value(address)
            if value is None:
                return [refused_word(opcode, REASON_REGISTER)]
            return [read_data_word(address, value)]
        return [refused_word(opcode, REASON_OPCODE)]

    # read-back, None for an address without a register
    def read_value(self, address):
        if address & PASS_COPY:
            live = address & ~PASS_COPY
            if not (live < TAP_COUNT or live in (LMS_STEP, ERR_LIMIT, SEED_LOW, SEED_HIGH)):
                return None
            if self.copies is None:
                raise ValueError(f"pass copy 0x{address:02x} read before the first START")
            if live < TAP_COUNT:
                return self.copies.taps[live]
            if live == LMS_STEP:
                return self.copies.lms_step
            if live == ERR_LIMIT:
                return self.copies.err_limit
            return self.copies.seed & 0xFFFF if live == SEED_LOW else self.copies.seed >> 16
        if address < TAP_COUNT:
            return self.registers[address] & 0xFFF
        if address == LMS_STEP:
            return self.registers[address] & 0xF
        if address == ERR_LIMIT:
            return self.registers[address] & 0xFF
        if address == FRAME_WAIT:
            return self.registers[address] & 0xFFFF
        if SEED_LOW <= address < SEED_LOW + SEED_COUNT:
            return self.seeds[address - SEED_LOW] & 0xFFFF
        if SEED_HIGH <= address < SEED_HIGH + SEED_COUNT:
            return self.seeds[address - SEED_HIGH] >> 16
        return None

    def _busy_reason(self):
        return {CAPTURING: REASON_CAPTURE, PASSING: REASON_PASS, ABORTING: REASON_ABORT}.get(self.state, 0)

    def status_word(self, in_reset=0, stuck=0):
        return status_word(STATUS_WORD, status_detail(
            in_reset, stuck, self.state == CAPTURING, self.state == PASSING, self.state == ABORTING,
            self.valid, self.next_pass))

    # capture outcomes
    def capture_done(self, first, faults=None):
        """Lanes take the window from stream index `first`. faults maps a lane to (reason, samples received)."""
        faults = faults or {}
        reasons = [0] * LANES
        for lane in range(LANES):
            reason, received = faults.get(lane, (FAULT_NONE, WINDOW))
            reasons[lane] = reason
            for slot in range(4):
                window = self.lanes.window(lane, slot, first)
                self.banks[4 * lane + slot] = bank_words(window, received)
        self.valid = True
        self.state = IDLE
        return capture_end_word(reasons)

    def capture_no_frame(self):
        self.state = IDLE
        return capture_end_word(no_frame=True)

    def bank_candidates(self, lane, first, received_values):
        """Bank contents of a faulted lane's four tracks, one set for each possible cut."""
        return {received: [bank_words(self.lanes.window(lane, slot, first), received) for slot in range(4)]
                for received in received_values}

    # replay
    def track_job(self, track, banks=None, abort_at=None):
        """Arguments of the engine model for one track of the current pass, for run_track."""
        shadow = self.current.shadow
        words = tuple((banks or self.banks)[track])
        return (words, track, self.current.number, shadow.seed, shadow.lms_step, shadow.err_limit,
                tuple(shadow.taps), abort_at)

    def track_result(self, track, banks=None, abort_at=None):
        return run_track(self.track_job(track, banks, abort_at))

    def pass_results(self):
        return {track: self.track_result(track) for track in self.current.tracks}

    def aborted_jobs(self, running):
        """Engine jobs of a pass ended by ABORT. running maps each track that had started to the cycles it ran."""
        return {track: self.track_job(track, abort_at=running[track]) if track in running else None
                for track in self.current.tracks}

    def pass_done(self):
        """All trailers accepted, PASS_DONE is sent. The pass stays open until it is accepted."""
        return pass_done_word(self.current.number, self.current.mask)

    def abort_done(self):
        return abort_done_word()

    def done_accepted(self):
        self.state = IDLE


def run_track(job):
    words, track, number, seed, lms_step, err_limit, taps, abort_at = job
    return engine.run_job(list(words), track, number, seed, lms_step, err_limit, list(taps), abort_at=abort_at)
