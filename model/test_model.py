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
