import dataclasses

import numpy as np

import l2c_model as model


def data_symbols(count, seed=0):
    rng = np.random.RandomState(seed)
    return 1 - 2 * rng.randint(0, 2, size=count)


def chips_at(index, initial, data=None):
    index = np.asarray(index, dtype=np.int64)
    half = index >> 1
    cm_states = model.code_states(initial.cm, model.CM_LENGTH)
    cl_states = model.code_states(initial.cl, model.CL_LENGTH)
    cm = 1 - 2 * (cm_states[half % model.CM_LENGTH] & 1).astype(np.int64)
    cl = 1 - 2 * (cl_states[half % model.CL_LENGTH] & 1).astype(np.int64)
    if data is not None:
        data = np.asarray(data)
        cm = cm * data[(half // model.CM_LENGTH) % len(data)]
    return np.where(index & 1, cl, cm)


def code_rate(doppler):
    return (model.CHIP_RATE + doppler / model.CARRIER_RATIO) / model.SAMPLE_RATE


def l2c_samples(count, initial, code_phase, doppler, carrier_phase=0.0,
                cn0=None, data=None, seed=0, threshold=None, start=0):
    # code_phase is in interleaved chips at sample 0, carrier_phase in turns.
    n = np.arange(start, start + count, dtype=np.float64)
    chips = chips_at(np.floor(code_phase + n * code_rate(doppler)), initial, data)
    angle = 2 * np.pi * (carrier_phase + doppler * n / model.SAMPLE_RATE)

    if cn0 is None:
        amplitude = 1.0
        noise_i = noise_q = 0.0
        if threshold is None:
            threshold = 0.5
    else:
        # Unit noise per component, so C/N0 = A^2 fs / 2.
        amplitude = np.sqrt(10 ** (cn0 / 10) * 2 / model.SAMPLE_RATE)
        rng = np.random.RandomState(seed)
        noise_i = rng.standard_normal(count)
        noise_q = rng.standard_normal(count)
        if threshold is None:
            threshold = 1.0

    i = amplitude * chips * np.cos(angle) + noise_i
    q = amplitude * chips * np.sin(angle) + noise_q
    return model.encode_samples(quantize(i, threshold), quantize(q, threshold))


@dataclasses.dataclass(frozen=True)
class Satellite:
    initial: object
    code_phase: float
    doppler: float
    cn0: float
    carrier_phase: float = 0.0
    data: object = None


def mixed_samples(count, satellites, seed=0, start=0, threshold=1.0):
    # Several satellites in one noise of unit variance, quantized once.
    n = np.arange(start, start + count, dtype=np.float64)
    rng = np.random.RandomState(seed)
    i = rng.standard_normal(count)
    q = rng.standard_normal(count)
    for satellite in satellites:
        amplitude = np.sqrt(10 ** (satellite.cn0 / 10) * 2 / model.SAMPLE_RATE)
        chips = chips_at(np.floor(satellite.code_phase + n * code_rate(satellite.doppler)),
                         satellite.initial, satellite.data)
        angle = 2 * np.pi * (satellite.carrier_phase + satellite.doppler * n / model.SAMPLE_RATE)
        i = i + amplitude * chips * np.cos(angle)
        q = q + amplitude * chips * np.sin(angle)
    return model.encode_samples(quantize(i, threshold), quantize(q, threshold))


def quantize(value, threshold):
    magnitude = np.where(np.abs(value) > threshold, 3, 1)
    return np.where(value < 0, -magnitude, magnitude)


def aligned_chip(code_phase, code_frequency, column, columns=model.COLUMNS, word=0):
    # Chip and code NCO phase at the first replica sample of a pass on word
    # `word` that puts the signal at code_phase (chips at sample 0) on `column`.
    lead = 8 * model.preroll(columns) - 2 * column
    position = code_phase + word * model.WORD_SAMPLES * code_frequency / 2**32 - lead * code_frequency / 2**32
    chip = int(np.floor(position))
    phase = int(round((position - chip) * 2**32))
    if phase >= 2**32:
        chip += 1
        phase -= 2**32
    return chip, phase


def aligned_code_state(code_phase, code_frequency, column, initial, columns=model.COLUMNS, word=0):
    chip, phase = aligned_chip(code_phase, code_frequency, column, columns, word)
    return model.code_state_at(chip, phase, initial)


def phase_for_chip(chip, code_frequency, column, columns=model.COLUMNS, word=0):
    # Signal code phase at sample 0 that gives `chip` at the first replica
    # sample of such a pass.
    lead = 8 * model.preroll(columns) - 2 * column
    return chip - (word * model.WORD_SAMPLES - lead) * code_frequency / 2**32


def code_error(context, code_phase, doppler, columns=model.COLUMNS):
    # Signal code phase minus prompt replica phase, in chips, at the pass start.
    lead = 8 * model.preroll(columns) - 2
    replica = model.chip_position(context.code) + lead * context.code_frequency / 2**32
    signal = code_phase + context.word * model.WORD_SAMPLES * code_rate(doppler)
    period = 2 * model.CL_LENGTH
    return (signal - replica + period / 2) % period - period / 2
