import dataclasses

import numpy as np
import pytest

import l2c_model as model
import l2c_signal as signal
import loop_study
import make_cases


def test_code_end_states():
    model.self_test()


def test_code_states_follow_step():
    states = model.code_states(model.INITIAL[1].cm, model.CM_LENGTH)
    assert states[0] == model.INITIAL[1].cm
    assert states[-1] == model.END[1].cm
    assert model.code_step(int(states[100])) == states[101]


def test_samples_round_trip():
    levels = np.array([-3, -1, 1, 3])
    i, q = np.meshgrid(levels, levels)
    codes = model.encode_samples(i.ravel(), q.ravel())
    assert sorted(codes) == list(range(16))
    assert model.encode_samples(*model.decode_samples(codes)).tolist() == codes.tolist()
    assert model.decode_samples([0b1101])[0][0] == -3
    assert model.decode_samples([0b1101])[1][0] == 3


def test_rotator_table():
    i = np.full(8, 3)
    q = np.zeros(8, dtype=int)
    phases = (np.arange(8) << 29) + (1 << 28)
    for sector, phase in enumerate(phases):
        rotated_i, rotated_q = model.rotate(i[:1], q[:1], int(phase), 0)
        assert (rotated_i[0], rotated_q[0]) == (3 * model.COSINE[sector], -3 * model.SINE[sector])


def test_replica_end_state_starts_next_pass():
    initial = model.INITIAL[3]
    frequency = model.NOMINAL_CODE + 12345
    start = model.code_state_at(2 * model.CM_LENGTH - 300, 0x9000_0000, initial)
    first = model.make_replica(start, frequency, initial)
    second = model.make_replica(first.end, frequency, initial)
    overlap = first.offset
    assert np.array_equal(first.chips[model.PASS_SAMPLES:], second.chips[:overlap])
    assert np.array_equal(first.cm[model.PASS_SAMPLES:], second.cm[:overlap])
    assert first.end.cm_count < 400


def test_replica_matches_interleaved_code():
    initial = model.INITIAL[2]
    chip = 2 * model.CL_LENGTH - 500
    replica = model.make_replica(model.code_state_at(chip, 0, initial), model.NOMINAL_CODE, initial)
    index = chip + np.arange(len(replica.chips)) // 4
    assert np.array_equal(replica.chips, signal.chips_at(index, initial))
    assert np.array_equal(replica.cm, index % 2 == 0)


def test_noiseless_pass_peaks_at_column():
    initial = model.INITIAL[1]
    carrier = round(model.hertz_to_units(-800.0))
    code_frequency = model.NOMINAL_CODE + ((carrier * model.CODE_SCALE) >> 32)
    column = 7
    samples = signal.l2c_samples(model.PASS_SAMPLES, initial, 5000.125,
                                 model.units_to_hertz(carrier), carrier_phase=0.4)
    code = signal.aligned_code_state(5000.125, code_frequency, column, initial)
    for mode in (model.MASK_COMBINED, model.MASK_CM, model.MASK_CL):
        masks, delays = model.search_layout(mode)
        result = model.run_pass(samples, 0, carrier, code, code_frequency, initial, masks, delays)
        power = result.si.astype(float) ** 2 + result.sq.astype(float) ** 2
        assert np.argmax(power) == column
        assert power[column] > 3 * power[column - 1]
        assert power[column] > 3 * power[column + 1]


def test_search_peak_and_record():
    case = make_cases.acquisition()
    result = case["result"]
    assert (result.doppler, result.column) == (case["doppler"], case["column"])
    grid = result.bins.reshape(-1, model.COLUMNS).copy()
    grid[result.doppler - 1:result.doppler + 2, result.column - 1:result.column + 2] = 0
    assert result.peak_power > 3 * grid.max()
    assert result.total == int(result.bins.sum()) >> 9

    words = model.search_record_words(result, tile=0)
    assert words[0] >> 60 == model.SEARCH_TYPE
    assert words[0] & 0xFFFF == case["window"].first_word
    assert words[1] & model.MASK32 == result.peak_power
    assert words[2] & 0xFF == case["column"]
    assert (words[2] >> 8) & 0xFF == case["doppler"]


def test_aid_round_trip():
    window = make_cases.acquisition()["window"]
    assert model.parse_aid(model.aid_words(window)) == window


def test_cordic():
    angle, magnitude = model.cordic(10000, 10000)
    assert abs(angle - 8192) <= 2
    assert abs(magnitude - 1.6468 * 10000 * np.sqrt(2)) < 30
    assert abs(model.cordic(-10000, 1)[0]) >= 32760
    assert abs(model.cordic(0, -5000)[0] + 16384) <= 2


# FLL ERROR

FLL_PAIRS = [
    # previous prompt, prompt, CORDIC inputs of release 2.0 and of release 1.2.1
    ((3, 4), (3, 4), (51200, 0), (0, 0)),
    ((217, 474), (249, 436), (65174, -5854), (7, -1)),
    ((0, 0), (120, -45), (0, 0), (0, 0)),
    ((-1, 0), (1024, 0), (-32768, 0), (-1, 0)),
    ((1, 0), (0, -1), (0, -32768), (0, -1)),
    ((32767, 2), (32767, 32767), (65535, 65528), (32767, 32764)),
    ((-32768, 0), (-32768, 0), (32768, 0), (32768, 0)),
    ((-32768, -32768), (-32768, -32768), (65536, 0), (65536, 0)),
]


# By hand: (3, 4) twice gives dot 25 and n = 26. The tracking case's second pass gives
# dot 260697 and cross -23414, so n = 13 and the inputs are the sums >> 2. Both zero
# stays (0, 0). -1024 is shifted like 1024, to -2^30. A sum of -1 takes the largest
# shift, 30. 2^30 - 1 takes one place, and 2^30 and 2^31 none.
@pytest.mark.parametrize("previous, prompt, inputs, old_inputs", FLL_PAIRS)
def test_fll_normalisation(previous, prompt, inputs, old_inputs):
    assert model.fll_inputs(previous, prompt) == inputs
    assert model.fll_inputs(previous, prompt, "1.2.1") == old_inputs


def test_fll_error_of_weak_prompts():
    case = make_cases.tracking()
    record = dataclasses.replace(case["steps"][1][0], prompt=(3, 4))
    state = dataclasses.replace(case["steps"][0][1].state, prompt_i=3, prompt_q=4)
    gains = model.Gains.from_word(case["gains"])
    assert abs(model.loop_update(record, state, gains).fll) <= 2
    assert model.loop_update(record, state, gains, fll_arithmetic="1.2.1").fll == 18181
    assert model.loop_update(dataclasses.replace(record, prompt=(0, 0)), state, gains).fll == 18181


def test_fll_angle_at_every_level():
    rng = np.random.RandomState(11)
    for level in (2, 5, 20, 100, 300, 3000, 32767):
        for _ in range(300):
            values = [int(value) for value in rng.randint(-level, level + 1, size=4)]
            previous, prompt = tuple(values[:2]), tuple(values[2:])
            if previous == (0, 0) or prompt == (0, 0):
                continue
            x, y = model.fll_inputs(previous, prompt)
            assert max(abs(x), abs(y)) <= 2**16
            assert max(abs(x), abs(y)) >= 2**15
            turns = (np.arctan2(prompt[1], prompt[0]) - np.arctan2(previous[1], previous[0])) / (2 * np.pi)
            error = (model.cordic(x, y)[0] - turns * 65536 + 32768) % 65536 - 32768
            assert abs(error) < 4, (previous, prompt, error)


def test_fll_arithmetic_is_checked():
    with pytest.raises(ValueError):
        model.fll_inputs((1, 2), (3, 4), "1.2")


def test_dll_error():
    assert model.dll_error(0, 0) == 0
    assert model.dll_error(300, 100) == 16384
    assert model.dll_error(100, 300) == -16384
    assert model.dll_error(1, 0) == 32767


def test_loop_state_round_trip():
    state = model.LoopState(-123456, -300, 450, 0x1240, True)
    assert model.parse_loop_state(model.loop_state_words(state)) == state


@pytest.mark.parametrize("frequency_error, chip_error", [(50.0, 0.25), (-50.0, -0.25), (50.0, -0.25)])
def test_loops_converge(frequency_error, chip_error):
    gains = model.Gains.from_word(make_cases.GAINS)
    rows = loop_study.closed_loop(gains, frequency_error, chip_error, cn0=45.0, passes=80, seed=3)
    figures = loop_study.summary(rows)
    assert loop_study.locked(figures), figures


def test_loops_converge_without_noise():
    gains = model.Gains.from_word(make_cases.GAINS)
    rows = loop_study.closed_loop(gains, 50.0, 0.25, cn0=None, passes=40)
    assert abs(rows[-1, 0]) < 0.5
    assert abs(rows[-1, 2]) < 0.13


def test_case_files_are_current(tmp_path):
    make_cases.write_cases(tmp_path)
    for path in sorted(tmp_path.iterdir()):
        committed = make_cases.CASES / path.name
        assert committed.exists(), f"{path.name} missing, run model/make_cases.py"
        assert committed.read_text() == path.read_text(), f"{path.name} is out of date"


# SEARCH MASKS

def test_search_layout_masks():
    for replica_mode in range(4):
        masks, delays = model.search_layout(replica_mode)
        expected = model.MASK_CM if replica_mode == 1 else model.MASK_CL
        assert (masks == expected).all()
        assert delays.tolist() == list(range(0, 2 * model.COLUMNS, 2))


def cm_data_window(symbol):
    initial = model.INITIAL[1]
    bins = model.doppler_bins()
    doppler, column = bins // 2 - 2, 9
    step = round(model.hertz_to_units(500.0))
    center = round(model.hertz_to_units(600.0))
    carrier = center + (doppler - bins // 2) * step
    code_frequency = model.NOMINAL_CODE + ((center * model.CODE_SCALE) >> 32)
    samples = signal.l2c_samples(model.PASS_SAMPLES, initial, 4321.375, model.units_to_hertz(carrier),
                                 carrier_phase=0.3, cn0=50.0, data=[symbol], seed=5)
    code = signal.aligned_code_state(4321.375, code_frequency, column, initial)
    return samples, initial, code, step, center, code_frequency, doppler, column


@pytest.mark.parametrize("symbol", [1, -1])
def test_search_with_cm_data(symbol):
    samples, initial, code, step, center, code_frequency, doppler, column = cm_data_window(symbol)
    for replica_mode in (0, 2):
        window = model.Window(0, replica_mode, 1, 0, code, step, center, code_frequency)
        result = model.search(window, samples, initial)
        assert (result.doppler, result.column) == (doppler, column)

    # The coherent sum of both codes that search passes no longer make
    window = model.Window(0, 0, 1, 0, code, step, center, code_frequency)
    combined = (np.full(model.COLUMNS, model.MASK_COMBINED), 2 * np.arange(model.COLUMNS))
    result = model.search(window, samples, initial, layout=combined)
    found = (result.doppler, result.column) == (doppler, column)
    assert found == (symbol == 1)
    if symbol == -1:
        assert result.bins[doppler * model.COLUMNS + column] < result.peak_power / 4


# JUMP AHEAD

def test_code_jump_matches_stepping():
    rng = np.random.RandomState(7)
    for state in [model.INITIAL[1].cm, model.INITIAL[2].cl] + list(rng.randint(1, 1 << 27, size=3)):
        state = int(state)
        stepped = state
        for steps in range(70):
            assert model.code_jump(state, steps) == stepped
            stepped = model.code_step(stepped)
    states = model.code_states(model.INITIAL[3].cl, model.CL_LENGTH)
    for steps in rng.randint(0, model.CL_LENGTH, size=20):
        assert model.code_jump(model.INITIAL[3].cl, int(steps)) == states[steps]


def test_code_jump_end_states():
    for prn, initial in model.INITIAL.items():
        assert model.code_jump(initial.cm, model.CM_LENGTH - 1) == model.END[prn].cm
        assert model.code_jump(initial.cl, model.CL_LENGTH - 1) == model.END[prn].cl


def test_code_state_jump_matches_tables():
    initial = model.INITIAL[2]
    for chip in (0, 1, 2 * model.CM_LENGTH - 1, 2 * make_cases.ACQ2_CL_COUNT, 2 * model.CL_LENGTH - 1,
                 2 * model.CL_LENGTH + 5):
        assert model.code_state_jump(chip, 123, initial) == model.code_state_at(chip, 123, initial)


def test_aid_in_the_middle_of_the_cl_period():
    case = make_cases.acquisition_mixed()
    for k in (1, 2):
        window, result = case["windows"][k], case["results"][k]
        assert window.code.cl_count == make_cases.ACQ2_CL_COUNT
        assert 2 * window.code.cl_count == model.CL_LENGTH
        assert window.replica_mode == (2, 1)[k - 1]
        assert (result.doppler, result.column) == (case["doppler"][k], case["column"][k])
        grid = result.bins.reshape(-1, model.COLUMNS).copy()
        grid[result.doppler - 1:result.doppler + 2, result.column - 1:result.column + 2] = 0
        assert result.peak_power > 3 * grid.max()


def test_mixed_case_finds_cm_data_satellite():
    case = make_cases.acquisition_mixed()
    window, result = case["windows"][0], case["results"][0]
    assert window.replica_mode == 0
    assert (result.doppler, result.column) == (case["doppler"][0], case["column"][0])


# PRE-ROLL

@pytest.mark.parametrize("columns", [24, 28, 32, 36, 40])
def test_preroll_reaches_last_column(columns):
    assert 8 * model.preroll(columns) >= 2 * (columns - 1)


# ASSIGNMENT NUMBER

def assigned_case(number):
    case = make_cases.tracking()
    context = dataclasses.replace(case["context"], assignment=number)
    state = dataclasses.replace(case["state"], assignment=number)
    return case, context, state


def test_assignment_in_words():
    case, context, state = assigned_case(11)
    record, _ = model.track_pass(context, case["samples"], case["initial"], channel=17)
    update = model.loop_update(record, state, model.Gains.from_word(case["gains"]))
    assert (model.track_event_words(record)[0] >> 16) & 15 == 11
    assert (model.track_record_words(record, update)[0] >> 16) & 15 == 11
    command = model.loop_command_words(record, update)
    assert command[0] == (model.LOOP_OPCODE << 28 | 5 << 24 | 11 << 16)
    assert command[1:] == [update.carrier_frequency, update.code_frequency]
    assert (model.context_words(context, case["initial"])[5] >> 4) & 15 == 11
    assert (model.loop_state_words(state)[1] >> 20) & 15 == 11
    assert model.parse_loop_state(model.loop_state_words(update.state)) == update.state
    assert update.state.assignment == 11


def test_number_zero_changes_only_the_field():
    case, context, state = assigned_case(9)
    _, zero_context, zero_state = assigned_case(0)
    gains = model.Gains.from_word(case["gains"])
    plain = model.track_sequence(zero_context, zero_state, gains, case["samples"], case["initial"], 3)
    assigned = model.track_sequence(context, state, gains, case["samples"], case["initial"], 3)
    for (record, update, _), (other, other_update, _) in zip(plain, assigned):
        words = model.track_record_words(record, update)
        other_words = model.track_record_words(other, other_update)
        assert other_words[0] == words[0] | 9 << 16
        assert other_words[1:] == words[1:]


def test_record_of_another_assignment_is_discarded():
    case, context, state = assigned_case(3)
    gains = model.Gains.from_word(case["gains"])
    record, following = model.track_pass(context, case["samples"], case["initial"])
    assert model.loop_update(record, dataclasses.replace(state, assignment=4), gains) is None
    assert model.loop_update(dataclasses.replace(record, stale=True), dataclasses.replace(state, assignment=4),
                             gains) is None
    assert model.loop_update(record, state, gains) is not None

    # Reassigned after the first pass: its record finds the new number and changes nothing
    steps = model.track_sequence(context, dataclasses.replace(state, assignment=5), gains, case["samples"],
                                 case["initial"], 2)
    assert [update for _, update, _ in steps] == [None, None]
    assert steps[-1][2].carrier_frequency == context.carrier_frequency


# SAMPLE FIFO OVERFLOW

def sample_values(count, start=0):
    return [(start + k) % 16 for k in range(count)]


# Holds the read side while the four free entries and `lost` more arrive, then lets it run.
def lose_entries(fifo, lost):
    fifo.hold_read(True)
    fifo.strobe(sample_values(model.ENTRY_SAMPLES * (model.FIFO_ENTRIES + lost)))
    fifo.hold_read(False)


def test_running_read_side_loses_nothing():
    fifo = model.SampleFifo()
    samples = sample_values(10_000, 5)
    fifo.strobe(samples[:3])
    fifo.strobe(samples[3:])
    assert fifo.overflow == 0
    assert fifo.buffer == samples


def test_each_lost_entry_counts():
    fifo = model.SampleFifo()
    count = 0
    for lost, expected in [(1, 1), (3, 4), (4, 8), (300, 308)]:
        lose_entries(fifo, lost)
        count += model.ENTRY_SAMPLES * model.FIFO_ENTRIES
        assert fifo.overflow == expected
        assert fifo.sample_count == count


def test_entry_lost_at_its_eighth_sample():
    fifo = model.SampleFifo()
    fifo.hold_read(True)
    fifo.strobe(sample_values(8 * 4 + 7))
    assert fifo.overflow == 0
    fifo.strobe([9])
    assert fifo.overflow == 1
    fifo.strobe(sample_values(7))
    assert fifo.overflow == 1
    fifo.hold_read(False)
    assert fifo.buffer == sample_values(32)

    # The partial entry is still packed and completes once the read side runs
    fifo.strobe([3])
    assert fifo.overflow == 1
    assert fifo.buffer == sample_values(32) + sample_values(7) + [3]


def test_held_read_side_keeps_the_first_four_entries():
    fifo = model.SampleFifo()
    samples = sample_values(8 * 20, 2)
    fifo.hold_read(True)
    fifo.strobe(samples)
    fifo.hold_read(False)
    assert fifo.buffer == samples[:32]
    assert fifo.overflow == 16


def test_count_saturates():
    fifo = model.SampleFifo()
    lose_entries(fifo, 65_534)
    assert fifo.overflow == 65_534
    lose_entries(fifo, 1)
    assert fifo.overflow == 0xFFFF
    lose_entries(fifo, 1)
    assert fifo.overflow == 0xFFFF

    fifo = model.SampleFifo()
    lose_entries(fifo, 1)
    lose_entries(fifo, 65_540)
    assert fifo.overflow == 0xFFFF
    lose_entries(fifo, 2)
    assert fifo.overflow == 0xFFFF
    assert fifo.sample_count == 3 * 32


def test_count_kept_through_sample_reset():
    fifo = model.SampleFifo()
    lose_entries(fifo, 4)
    lose_entries(fifo, 3)
    fifo.sample_reset(True)
    fifo.strobe(sample_values(800))
    fifo.sample_reset(False)
    assert fifo.overflow == 7
    assert fifo.sample_count == 64
    lose_entries(fifo, 300)
    assert fifo.overflow == 307
    assert fifo.sample_count == 96


def test_sample_reset_against_held_read_side():
    fifo = model.SampleFifo()
    lose_entries(fifo, 8)
    fifo.strobe(sample_values(96))
    assert fifo.sample_count == 128

    # Released while the read side is held: the sample half waits for its acknowledge, and
    # what arrives meanwhile is dropped without a count
    fifo.hold_read(True)
    fifo.sample_reset(True)
    fifo.sample_reset(False)
    fifo.strobe(sample_values(8 * 100))
    assert fifo.overflow == 8
    fifo.hold_read(False)
    fifo.strobe(sample_values(16))
    assert fifo.overflow == 8
    assert fifo.sample_count == 128 + 16


def test_sample_reset_drops_packed_samples_and_held_entries():
    fifo = model.SampleFifo()
    fifo.strobe(sample_values(70))
    fifo.hold_read(True)
    fifo.strobe(sample_values(8 * 3 + 5))
    fifo.sample_reset(True)
    fifo.sample_reset(False)
    fifo.hold_read(False)
    assert fifo.sample_count == 64
    assert fifo.overflow == 0

    # Packing starts again from the reset, so four whole entries fit again
    lose_entries(fifo, 2)
    assert fifo.overflow == 2
    assert fifo.sample_count == 96


def test_core_reset_clears_count():
    fifo = model.SampleFifo()
    lose_entries(fifo, 300)
    assert fifo.overflow == 300
    fifo.core_reset(True)
    fifo.strobe(sample_values(8 * 50))
    assert fifo.overflow == 0
    fifo.core_reset(False)
    assert (fifo.overflow, fifo.sample_count) == (0, 0)
    lose_entries(fifo, 1)
    assert fifo.overflow == 1

    lose_entries(fifo, 70_000)
    assert fifo.overflow == 0xFFFF
    fifo.core_reset(True)
    fifo.core_reset(False)
    assert fifo.overflow == 0
    lose_entries(fifo, 3)
    assert fifo.overflow == 3
