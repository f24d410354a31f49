import dataclasses
import functools
import pathlib
import re

import numpy as np


# SIZES AND CONSTANTS

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "common" / "l2c_pkg.sv"

SAMPLE_RATE = 4.092e6
CHIP_RATE = 1.023e6
CARRIER_RATIO = 1200
PASS_SAMPLES = 4096
WORD_SAMPLES = 64
PASS_WORDS = PASS_SAMPLES // WORD_SAMPLES
TILE_CHANNELS = 12

CODE_FEEDBACK = 0o445112474
CM_LENGTH = 10230
CL_LENGTH = 767250
NOMINAL_CODE = 1 << 30
CODE_SCALE = 3579139

MASK32 = 0xFFFFFFFF
MASK_COMBINED = 0
MASK_CM = 1
MASK_CL = 2
MASK_OFF = -1

MODE_IDLE = 0
MODE_SEARCH = 1
MODE_TRACK = 2

TRACK_TYPE = 1
SEARCH_TYPE = 2
LOOP_OPCODE = 5

COSINE = (2, 1, -1, -2, -2, -1, 1, 2)
SINE = (1, 2, 2, 1, -1, -2, -2, -1)
ARCTANGENT = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def read_columns(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+COLUMNS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no COLUMNS in {path}")
    return int(match.group(1))


COLUMNS = read_columns()


def preroll(columns=COLUMNS):
    return (2 * columns + 5) // 8


def doppler_bins(columns=COLUMNS):
    return 512 // columns


def hertz_to_units(hertz):
    return hertz * 2**32 / SAMPLE_RATE


def units_to_hertz(units):
    return units * SAMPLE_RATE / 2**32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


# CODE GENERATOR

@dataclasses.dataclass(frozen=True)
class Initial:
    cm: int
    cl: int


INITIAL = {
    1: Initial(0o742417664, 0o624145772),
    2: Initial(0o756014035, 0o506610362),
    3: Initial(0o002747144, 0o220360016),
}

END = {
    1: Initial(0o552566002, 0o267724236),
    2: Initial(0o034445034, 0o167516066),
    3: Initial(0o723443711, 0o771756405),
}


def code_step(state):
    return (state >> 1) ^ ((state & 1) * CODE_FEEDBACK)


def code_advance(state, count, initial, length):
    if count == length - 1:
        return initial, 0
    return code_step(state), count + 1


def code_end_state(initial, length):
    state = initial
    for _ in range(length - 1):
        state = code_step(state)
    return state


@functools.lru_cache(maxsize=16)
def code_states(initial, length):
    states = np.empty(length, dtype=np.uint32)
    state = initial
    for count in range(length):
        states[count] = state
        state = code_step(state)
    states.flags.writeable = False
    return states


def _matrix_apply(matrix, state):
    result = 0
    bit = 0
    while state:
        if state & 1:
            result ^= matrix[bit]
        state >>= 1
        bit += 1
    return result


def _matrix_product(first, second):
    return tuple(_matrix_apply(first, column) for column in second)


# Column b is the register after one step from the state with only bit b set.
STEP_MATRIX = tuple(code_step(1 << bit) for bit in range(27))


def code_jump(state, steps):
    # Register after `steps` plain steps, by the GF(2) matrix power of one step.
    power = STEP_MATRIX
    while steps:
        if steps & 1:
            state = _matrix_apply(power, state)
        power = _matrix_product(power, power)
        steps >>= 1
    return state


def self_test():
    for prn, initial in INITIAL.items():
        cm = code_end_state(initial.cm, CM_LENGTH)
        cl = code_end_state(initial.cl, CL_LENGTH)
        if (cm, cl) != (END[prn].cm, END[prn].cl):
            raise AssertionError(f"PRN {prn}: end states {cm:09o} {cl:09o}")


# REPLICA

@dataclasses.dataclass(frozen=True)
class CodeState:
    phase: int
    parity: int
    cm_state: int
    cm_count: int
    cl_state: int
    cl_count: int


def code_state_at(chip, phase, initial):
    # Interleaved chip 2i is CM chip i and chip 2i+1 is CL chip i.
    chip %= 2 * CL_LENGTH
    cm_count = ((chip + 1) >> 1) % CM_LENGTH
    cl_count = (chip >> 1) % CL_LENGTH
    return CodeState(
        phase=phase & MASK32,
        parity=chip & 1,
        cm_state=int(code_states(initial.cm, CM_LENGTH)[cm_count]),
        cm_count=cm_count,
        cl_state=int(code_states(initial.cl, CL_LENGTH)[cl_count]),
        cl_count=cl_count,
    )


def code_state_jump(chip, phase, initial):
    # As code_state_at, with each register reached by a jump from its initial state.
    chip %= 2 * CL_LENGTH
    cm_count = ((chip + 1) >> 1) % CM_LENGTH
    cl_count = (chip >> 1) % CL_LENGTH
    return CodeState(
        phase=phase & MASK32,
        parity=chip & 1,
        cm_state=code_jump(initial.cm, cm_count),
        cm_count=cm_count,
        cl_state=code_jump(initial.cl, cl_count),
        cl_count=cl_count,
    )


def chip_position(state):
    return 2 * state.cl_count + state.parity + state.phase / 2**32


@dataclasses.dataclass(frozen=True)
class Replica:
    chips: np.ndarray
    cm: np.ndarray
    offset: int
    end: CodeState


def make_replica(state, frequency, initial, columns=COLUMNS):
    offset = 8 * preroll(columns)
    length = offset + PASS_SAMPLES
    steps = (state.phase + np.arange(length, dtype=np.int64) * frequency) >> 32
    end_steps = (state.phase + PASS_SAMPLES * frequency) >> 32
    total = int(steps[-1]) + 1

    chips = np.empty(total, dtype=np.int8)
    cm = np.empty(total, dtype=bool)
    parity = state.parity
    cm_state, cm_count = state.cm_state, state.cm_count
    cl_state, cl_count = state.cl_state, state.cl_count
    end = None
    for advance in range(total):
        if advance == end_steps:
            end = CodeState(
                (state.phase + PASS_SAMPLES * frequency) & MASK32,
                parity, cm_state, cm_count, cl_state, cl_count)
        if parity == 0:
            chips[advance] = 1 - 2 * (cm_state & 1)
            cm[advance] = True
            cm_state, cm_count = code_advance(cm_state, cm_count, initial.cm, CM_LENGTH)
        else:
            chips[advance] = 1 - 2 * (cl_state & 1)
            cm[advance] = False
            cl_state, cl_count = code_advance(cl_state, cl_count, initial.cl, CL_LENGTH)
        parity ^= 1

    return Replica(chips[steps], cm[steps], offset, end)


# CARRIER NCO AND ROTATOR

def decode_samples(codes):
    codes = np.asarray(codes, dtype=np.int64)
    i = (1 + 2 * ((codes >> 2) & 1)) * (1 - 2 * ((codes >> 3) & 1))
    q = (1 + 2 * (codes & 1)) * (1 - 2 * ((codes >> 1) & 1))
    return i, q


def encode_samples(i, q):
    i = np.asarray(i)
    q = np.asarray(q)
    code = (i < 0) * 8 + (np.abs(i) == 3) * 4 + (q < 0) * 2 + (np.abs(q) == 3)
    return code.astype(np.uint8)


def carrier_phases(phase, frequency, count=PASS_SAMPLES):
    return (phase + np.arange(count, dtype=np.int64) * (frequency & MASK32)) & MASK32


def rotate(i, q, phase, frequency):
    sector = carrier_phases(phase, frequency, len(i)) >> 29
    cosine = np.array(COSINE)[sector]
    sine = np.array(SINE)[sector]
    return i * cosine + q * sine, q * cosine - i * sine


# ONE PASS

def search_layout(replica_mode, columns=COLUMNS):
    # CM carries the data, so a coherent CM and CL sum cancels while a symbol is -1.
    mask = MASK_CM if replica_mode == 1 else MASK_CL
    return np.full(columns, mask), 2 * np.arange(columns)


def tracking_layout(columns=COLUMNS):
    # Only early, prompt and late CL and the CM prompt leave the tile, so
    # the other columns are left out here.
    masks = np.full(columns, MASK_OFF)
    masks[0:3] = MASK_CL
    masks[5] = MASK_CM
    delays = 2 * np.arange(columns)
    delays[4:8] = delays[0:4]
    return masks, delays


def references(replica, masks, delays):
    masks = np.asarray(masks)
    active = np.flatnonzero(masks != MASK_OFF)
    index = np.arange(PASS_SAMPLES)[None, :] - np.asarray(delays)[active, None] + replica.offset
    cm = replica.cm[index]
    mode = masks[active, None]
    keep = (mode == MASK_COMBINED) | ((mode == MASK_CM) & cm) | ((mode == MASK_CL) & ~cm)
    reference = np.zeros((len(masks), PASS_SAMPLES), dtype=np.int64)
    reference[active] = replica.chips[index] * keep
    return reference


@dataclasses.dataclass(frozen=True)
class PassResult:
    si: np.ndarray
    sq: np.ndarray
    code: CodeState
    carrier_phase: int


def run_pass(codes, carrier_phase, carrier_frequency, code, code_frequency,
             initial, masks, delays, columns=COLUMNS):
    i, q = decode_samples(codes)
    if len(i) != PASS_SAMPLES:
        raise ValueError("a pass takes 4096 samples")
    rotated_i, rotated_q = rotate(i, q, carrier_phase, carrier_frequency)
    replica = make_replica(code, code_frequency, initial, columns)
    reference = references(replica, masks, delays)
    return PassResult(
        si=reference @ rotated_i,
        sq=reference @ rotated_q,
        code=replica.end,
        carrier_phase=(carrier_phase + PASS_SAMPLES * carrier_frequency) & MASK32,
    )


def pass_samples(samples, word):
    start = word * WORD_SAMPLES
    codes = np.asarray(samples)[start:start + PASS_SAMPLES]
    if len(codes) != PASS_SAMPLES:
        raise ValueError(f"no samples for a pass on word {word}")
    return codes


# SAMPLE FIFO

ENTRY_SAMPLES = 8
FIFO_ENTRIES = 4
OVERFLOW_LIMIT = 0xFFFF


# Entries, not cycles. A read side that runs takes every entry as soon as it is written. A held
# one stands for clk_core stopped or far slower than clk_smp and takes nothing, so the FIFO
# fills after four entries and every entry completed after that is lost and counted.
class SampleFifo:
    def __init__(self):
        self.read_held = False
        self.sample_port = False        # rst_smp_n asserted
        self.core_port = False          # rst_core_n asserted
        self.waiting_ack = False        # sample reset released, read side not yet run
        self.clear()

    def clear(self):
        self.packed = []
        self.entries = []
        self.buffer = []                # samples that entered the buffer writer
        self.overflow = 0               # SMP_OVERFLOW

    @property
    def sample_count(self):
        return len(self.buffer)

    @property
    def taking(self):
        return not (self.core_port or self.sample_port or self.waiting_ack)

    def strobe(self, samples):
        if not self.taking:
            return
        packed = self.packed + list(samples)
        whole = len(packed) - len(packed) % ENTRY_SAMPLES
        self.packed = packed[whole:]
        if not self.read_held:
            self.buffer.extend(packed[:whole])
            return

        # Held read side: entries past the free ones are lost
        free = FIFO_ENTRIES - len(self.entries)
        done = whole // ENTRY_SAMPLES
        kept = min(done, free)
        for k in range(kept):
            self.entries.append(packed[k * ENTRY_SAMPLES:(k + 1) * ENTRY_SAMPLES])
        self.overflow = min(OVERFLOW_LIMIT, self.overflow + done - kept)

    def hold_read(self, held):
        self.read_held = held
        if held:
            return
        for entry in self.entries:
            self.buffer.extend(entry)
        self.entries = []
        self.waiting_ack = False

    # The FIFO empties and the buffer writer drops its partial word. The loss count stays. The
    # sample half leaves reset only once the read side has acknowledged, so with that side held
    # it stays in reset after the port is released.
    def sample_reset(self, asserted):
        if asserted:
            self.packed = []
            self.entries = []
            del self.buffer[len(self.buffer) - len(self.buffer) % WORD_SAMPLES:]
        elif self.sample_port:
            self.waiting_ack = self.read_held
        self.sample_port = asserted

    def core_reset(self, asserted):
        if asserted:
            self.clear()
            self.waiting_ack = False
        self.core_port = asserted


# SEARCH WINDOW

@dataclasses.dataclass(frozen=True)
class Window:
    channel: int
    replica_mode: int
    milliseconds: int
    first_word: int
    code: CodeState
    step: int
    center: int
    code_frequency: int


def aid_words(window):
    code = window.code
    return [
        window.channel
        | window.replica_mode << 6
        | (window.milliseconds - 1) << 8
        | window.first_word << 16
        | code.phase << 32,
        code.cm_state | code.cm_count << 27 | code.parity << 41 | window.step << 42,
        code.cl_state | code.cl_count << 27,
        (window.center & MASK32) | (window.code_frequency & MASK32) << 32,
    ]


def parse_aid(words):
    first, second, third, fourth = words
    code = CodeState(
        phase=first >> 32,
        parity=(second >> 41) & 1,
        cm_state=second & 0x7FFFFFF,
        cm_count=(second >> 27) & 0x3FFF,
        cl_state=third & 0x7FFFFFF,
        cl_count=(third >> 27) & 0xFFFFF,
    )
    return Window(
        channel=first & 0x3F,
        replica_mode=(first >> 6) & 3,
        milliseconds=((first >> 8) & 0xFF) + 1,
        first_word=(first >> 16) & 0xFFFF,
        code=code,
        step=second >> 42,
        center=fourth & MASK32,
        code_frequency=fourth >> 32,
    )


@dataclasses.dataclass(frozen=True)
class SearchResult:
    channel: int
    first_word: int
    bins: np.ndarray
    peak_power: int
    column: int
    doppler: int
    total: int
    code: CodeState
    stale: bool = False


def bin_frequency(window, doppler, columns=COLUMNS):
    return (window.center + (doppler - doppler_bins(columns) // 2) * window.step) & MASK32


def search(window, samples, initial, columns=COLUMNS, layout=None):
    count = doppler_bins(columns)
    if layout is None:
        layout = search_layout(window.replica_mode, columns)
    masks, delays = layout
    bins = np.zeros(count * columns, dtype=np.int64)
    code = window.code

    for millisecond in range(window.milliseconds):
        word = (window.first_word + PASS_WORDS * millisecond) & 0xFFFF
        i, q = decode_samples(pass_samples(samples, word))
        replica = make_replica(code, window.code_frequency, initial, columns)
        reference = references(replica, masks, delays)
        for doppler in range(count):
            frequency = bin_frequency(window, doppler, columns)
            rotated_i, rotated_q = rotate(i, q, 0, frequency)
            a = (reference @ rotated_i) >> 5
            b = (reference @ rotated_q) >> 5
            row = slice(doppler * columns, (doppler + 1) * columns)
            bins[row] = (bins[row] + a * a + b * b) & MASK32
        code = replica.end

    peak = int(np.argmax(bins))
    return SearchResult(
        channel=window.channel,
        first_word=window.first_word,
        bins=bins,
        peak_power=int(bins[peak]),
        column=peak % columns,
        doppler=peak // columns,
        total=(int(bins.sum()) >> 9) & MASK32,
        code=code,
    )


def search_event_words(result, cycle_stamp=0, pass_count=0):
    header = (SEARCH_TYPE << 28
              | (result.channel % TILE_CHANNELS) << 24
              | int(result.stale) << 23
              | result.first_word)
    return [
        header,
        result.peak_power,
        result.doppler << 8 | result.column,
        result.total,
        cycle_stamp & MASK32,
        pass_count & MASK32,
    ]


def search_record_words(result, epoch=0, drops=0, cycle_stamp=0, pass_count=0, tile=None):
    if tile is None:
        tile = result.channel // TILE_CHANNELS
    header = (SEARCH_TYPE << 60
              | result.channel << 54
              | epoch << 46
              | min(drops, 0xFFFF) << 30
              | int(result.stale) << 29
              | result.first_word)
    return [
        header,
        result.peak_power | result.total << 32,
        result.column | result.doppler << 8 | (cycle_stamp & MASK32) << 32,
        (pass_count & MASK32) | tile << 32,
    ]


# TRACKING PASS

@dataclasses.dataclass(frozen=True)
class Context:
    carrier_phase: int
    carrier_frequency: int
    code: CodeState
    code_frequency: int
    word: int
    assignment: int = 0


def context_words(context, initial, mode=MODE_TRACK, replica_mode=0, milliseconds=1,
                  progress=0, center=0, step=0):
    code = context.code
    return [
        context.carrier_phase | code.phase << 32,
        (context.carrier_frequency & MASK32) | (context.code_frequency & MASK32) << 32,
        code.cm_state | code.cm_count << 27 | code.parity << 41,
        code.cl_state | code.cl_count << 27,
        initial_word(initial),
        (mode | replica_mode << 2 | context.assignment << 4 | (milliseconds - 1) << 8
         | context.word << 16),
        progress,
        (center & MASK32) | step << 32,
    ]


def initial_word(initial):
    return initial.cm | initial.cl << 27


def sum16(total):
    return signed(int(total) >> 1, 16)


@dataclasses.dataclass(frozen=True)
class TrackRecord:
    channel: int
    word: int
    early: tuple
    prompt: tuple
    late: tuple
    cm_prompt: tuple
    carrier_phase: int
    code_phase: int
    parity: int
    cm_count: int
    stale: bool = False
    assignment: int = 0


def track_pass(context, samples, initial, channel=0, columns=COLUMNS):
    masks, delays = tracking_layout(columns)
    result = run_pass(pass_samples(samples, context.word), context.carrier_phase,
                      context.carrier_frequency, context.code, context.code_frequency,
                      initial, masks, delays, columns)
    pair = [(sum16(result.si[j]), sum16(result.sq[j])) for j in (0, 1, 2, 5)]
    record = TrackRecord(
        channel=channel,
        word=context.word,
        early=pair[0],
        prompt=pair[1],
        late=pair[2],
        cm_prompt=pair[3],
        carrier_phase=context.carrier_phase,
        code_phase=context.code.phase,
        parity=context.code.parity,
        cm_count=context.code.cm_count,
        assignment=context.assignment,
    )
    following = dataclasses.replace(
        context,
        carrier_phase=result.carrier_phase,
        code=result.code,
        word=(context.word + PASS_WORDS) & 0xFFFF,
    )
    return record, following


def pair_word(pair):
    return (pair[0] & 0xFFFF) << 16 | (pair[1] & 0xFFFF)


def track_event_words(record):
    header = (TRACK_TYPE << 28
              | (record.channel % TILE_CHANNELS) << 24
              | int(record.stale) << 23
              | record.assignment << 16
              | record.word)
    return [
        header,
        pair_word(record.early),
        pair_word(record.prompt),
        pair_word(record.late),
        pair_word(record.cm_prompt),
        record.carrier_phase,
        record.code_phase,
        record.parity << 14 | record.cm_count,
    ]


# LOOP ENGINE

@dataclasses.dataclass(frozen=True)
class Gains:
    kp: int
    ki: int
    kf: int
    kd: int

    @property
    def word(self):
        return self.kp | self.ki << 4 | self.kf << 8 | self.kd << 12

    @classmethod
    def from_word(cls, word):
        return cls(word & 15, (word >> 4) & 15, (word >> 8) & 15, (word >> 12) & 15)


@dataclasses.dataclass(frozen=True)
class LoopState:
    f_int: int
    prompt_i: int = 0
    prompt_q: int = 0
    word: int = 0
    valid: bool = False
    assignment: int = 0


def loop_state_words(state):
    return [
        (state.f_int & MASK32) | (state.prompt_i & 0xFFFF) << 32 | (state.prompt_q & 0xFFFF) << 48,
        state.word | int(state.valid) << 16 | state.assignment << 20,
    ]


def parse_loop_state(words):
    return LoopState(
        f_int=signed(words[0], 32),
        prompt_i=signed(words[0] >> 32, 16),
        prompt_q=signed(words[0] >> 48, 16),
        word=words[1] & 0xFFFF,
        valid=bool((words[1] >> 16) & 1),
        assignment=(words[1] >> 20) & 15,
    )


def cordic(x, y):
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for shift, step in enumerate(ARCTANGENT):
        if y >= 0:
            x, y, angle = x + (y >> shift), y - (x >> shift), angle + step
        else:
            x, y, angle = x - (y >> shift), y + (x >> shift), angle - step
    return signed(angle, 16), x


# Release 1.2.1 kept (dot >> 15, cross >> 15), which leaves only a few bits at low signal
# levels. It stays selectable for the loop study.
FLL_ARITHMETIC = "2.0"
FLL_ARITHMETICS = ("2.0", "1.2.1")


def fll_inputs(previous, prompt, arithmetic=FLL_ARITHMETIC):
    if arithmetic not in FLL_ARITHMETICS:
        raise ValueError(f"no FLL arithmetic {arithmetic!r}")
    i0, q0 = (int(value) for value in previous)
    i1, q1 = (int(value) for value in prompt)
    dot = i0 * i1 + q0 * q1
    cross = i0 * q1 - q0 * i1

    # Common shift from the larger true magnitude
    shift = 0
    largest = max(abs(dot), abs(cross))
    if arithmetic == "2.0" and 0 < largest < 1 << 30:
        shift = 31 - largest.bit_length()
    return (dot << shift) >> 15, (cross << shift) >> 15


def dll_error(early, late):
    denominator = early + late
    if denominator == 0:
        return 0
    numerator = (early - late) << 15
    quotient = abs(numerator) // denominator
    if numerator < 0:
        quotient = -quotient
    return max(-32767, min(32767, quotient))


@dataclasses.dataclass(frozen=True)
class Update:
    state: LoopState
    carrier_frequency: int = 0
    code_frequency: int = 0
    pll: int = 0
    fll: int = 0
    dll: int = 0
    stale: bool = False


def loop_update(record, state, gains, fll_angles=False, fll_arithmetic=FLL_ARITHMETIC):
    # A record of an earlier assignment of the channel is dropped whole: None
    # stands for no write-back, no LOOP command and no measurement.
    if record.assignment != state.assignment:
        return None
    if record.stale:
        return Update(dataclasses.replace(state, valid=False), stale=True)

    prompt_i, prompt_q = record.prompt
    pll, _ = cordic(prompt_i, prompt_q)

    fll = 0
    if state.valid and state.word == (record.word - PASS_WORDS) & 0xFFFF:
        if fll_angles:
            previous, _ = cordic(state.prompt_i, state.prompt_q)
            fll = signed(pll - previous, 16)
        else:
            previous = (state.prompt_i, state.prompt_q)
            fll, _ = cordic(*fll_inputs(previous, record.prompt, fll_arithmetic))

    _, early = cordic(*record.early)
    _, late = cordic(*record.late)
    dll = dll_error(early, late)

    f_int = wrap32(state.f_int + ((pll << 4) >> gains.ki) + ((fll << 4) >> gains.kf))
    carrier = wrap32(f_int + ((pll << 4) >> gains.kp))
    code = wrap32(NOMINAL_CODE + ((carrier * CODE_SCALE) >> 32) + ((dll << 4) >> gains.kd))

    following = LoopState(f_int, prompt_i, prompt_q, record.word, True, state.assignment)
    return Update(following, carrier & MASK32, code & MASK32, pll, fll, dll)


def track_record_words(record, update, epoch=0, drops=0):
    header = (TRACK_TYPE << 60
              | record.channel << 54
              | epoch << 46
              | min(drops, 0xFFFF) << 30
              | int(record.stale) << 29
              | record.assignment << 16
              | record.word)
    if update.stale:
        frequencies = 0
        errors = 0
    else:
        frequencies = update.carrier_frequency | update.code_frequency << 32
        errors = ((update.pll & 0xFFFF)
                  | (update.fll & 0xFFFF) << 16
                  | (update.dll & 0xFFFF) << 32
                  | record.cm_count << 48
                  | record.parity << 62)
    return [
        header,
        frequencies,
        record.carrier_phase | record.code_phase << 32,
        pair_word(record.prompt) | pair_word(record.cm_prompt) << 32,
        errors,
    ]


def loop_command_words(record, update):
    header = (LOOP_OPCODE << 28
              | (record.channel % TILE_CHANNELS) << 24
              | record.assignment << 16)
    return [header, update.carrier_frequency, update.code_frequency]


def track_sequence(context, state, gains, samples, initial, passes, channel=0, columns=COLUMNS,
                   fll_angles=False, fll_arithmetic=FLL_ARITHMETIC):
    steps = []
    for _ in range(passes):
        record, context = track_pass(context, samples, initial, channel, columns)
        update = loop_update(record, state, gains, fll_angles, fll_arithmetic)
        if update is None:
            steps.append((record, update, context))
            continue
        state = update.state
        if not update.stale:
            context = dataclasses.replace(
                context,
                carrier_frequency=update.carrier_frequency,
                code_frequency=update.code_frequency,
            )
        steps.append((record, update, context))
    return steps


if __name__ == "__main__":
    self_test()
    print("CM and CL end states match for PRN 1 to 3")
