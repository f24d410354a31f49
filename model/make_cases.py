import argparse
import pathlib

import numpy as np

import l2c_model as model
import l2c_signal as signal


CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
GAINS = 0x00003442


# SEARCH CASE

ACQ_PRN = 1
ACQ_SAMPLES = 8192
ACQ_CN0 = 48.0
ACQ_CHIP = 345678.125
ACQ_CENTER = 1250.0
ACQ_STEP = 500.0
ACQ_SEED = 11


def acquisition(columns=model.COLUMNS):
    initial = model.INITIAL[ACQ_PRN]
    bins = model.doppler_bins(columns)
    doppler = bins // 2 + 3
    column = columns // 2 - 3

    step = round(model.hertz_to_units(ACQ_STEP))
    center = round(model.hertz_to_units(ACQ_CENTER))
    carrier = center + (doppler - bins // 2) * step
    code_frequency = model.NOMINAL_CODE + ((center * model.CODE_SCALE) >> 32)

    samples = signal.l2c_samples(ACQ_SAMPLES, initial, ACQ_CHIP, model.units_to_hertz(carrier),
                                 carrier_phase=0.65, cn0=ACQ_CN0,
                                 data=signal.data_symbols(8, ACQ_SEED), seed=ACQ_SEED)
    window = model.Window(
        channel=0,
        replica_mode=model.MASK_CL,
        milliseconds=2,
        first_word=0,
        code=signal.aligned_code_state(ACQ_CHIP, code_frequency, column, initial, columns),
        step=step,
        center=center,
        code_frequency=code_frequency,
    )
    result = model.search(window, samples, initial, columns)
    return {
        "samples": samples,
        "initial": initial,
        "window": window,
        "result": result,
        "doppler": doppler,
        "column": column,
    }


# SECOND SEARCH CASE

# Words 128 to 191 hold two satellites. PRN 3 sends CM data -1 throughout and
# is searched in replica mode 0. PRN 2 is 750 ms into its CL period, and its
# aid states come from jumps, as a navigation processor would compute them.
# It is searched CL only on tile 2 and CM only on tile 3.
ACQ2_WORD = 128
ACQ2_CN0 = 52.0
ACQ2_SEED = 13
ACQ2_PRN = (3, 2, 2)
ACQ2_CHANNEL = (12, 24, 36)
ACQ2_MODE = (0, 2, 1)
ACQ2_CENTER = (-750.0, 2000.0, 2000.0)
ACQ2_STEP = (500.0, 400.0, 400.0)
ACQ2_CHIP = 222222.375
ACQ2_CL_COUNT = 383625
ACQ2_NCO_FRACTION = 0.3


def acquisition_mixed(columns=model.COLUMNS):
    bins = model.doppler_bins(columns)
    doppler = (bins // 2 - 4, bins // 2 + 2, bins // 2 + 2)
    column = (5, columns - 6, columns - 6)

    step = [round(model.hertz_to_units(hertz)) for hertz in ACQ2_STEP]
    center = [round(model.hertz_to_units(hertz)) for hertz in ACQ2_CENTER]
    carrier = [center[k] + (doppler[k] - bins // 2) * step[k] for k in range(3)]
    code_frequency = [model.NOMINAL_CODE + ((center[k] * model.CODE_SCALE) >> 32) for k in range(3)]

    # PRN 2 is at interleaved chip 2 * ACQ2_CL_COUNT at the first replica sample
    mid_chip = 2 * ACQ2_CL_COUNT
    mid_phase = round(ACQ2_NCO_FRACTION * 2**32)
    mid_code_phase = signal.phase_for_chip(mid_chip + ACQ2_NCO_FRACTION, code_frequency[1], column[1],
                                           columns, ACQ2_WORD)

    satellites = [
        signal.Satellite(model.INITIAL[3], ACQ2_CHIP, model.units_to_hertz(carrier[0]), ACQ2_CN0,
                         carrier_phase=0.15, data=[-1]),
        signal.Satellite(model.INITIAL[2], mid_code_phase, model.units_to_hertz(carrier[1]), ACQ2_CN0,
                         carrier_phase=0.8),
    ]
    start = ACQ2_WORD * model.WORD_SAMPLES
    samples = signal.mixed_samples(model.PASS_SAMPLES, satellites, ACQ2_SEED, start=start)

    codes = [
        signal.aligned_code_state(ACQ2_CHIP, code_frequency[0], column[0], model.INITIAL[3], columns, ACQ2_WORD),
        model.code_state_jump(mid_chip, mid_phase, model.INITIAL[2]),
        model.code_state_jump(mid_chip, mid_phase, model.INITIAL[2]),
    ]
    windows = []
    results = []
    padded = np.zeros(start + model.PASS_SAMPLES, dtype=np.uint8)
    padded[start:] = samples
    for k in range(3):
        window = model.Window(
            channel=ACQ2_CHANNEL[k],
            replica_mode=ACQ2_MODE[k],
            milliseconds=1,
            first_word=ACQ2_WORD,
            code=codes[k],
            step=step[k],
            center=center[k],
            code_frequency=code_frequency[k],
        )
        windows.append(window)
        results.append(model.search(window, padded, model.INITIAL[ACQ2_PRN[k]], columns))
    return {
        "samples": samples,
        "windows": windows,
        "results": results,
        "doppler": doppler,
        "column": column,
    }


# TRACKING CASE

TRK_PRN = 2
TRK_PASSES = 4
TRK_CN0 = 45.0
TRK_CHIP = 123456.125
TRK_DOPPLER = -2100.0
TRK_FREQUENCY_ERROR = 15.0
TRK_CHIP_ERROR = 0.1
TRK_SEED = 12
TRK_ASSIGNMENT = 6


def tracking(gains=GAINS, columns=model.COLUMNS):
    initial = model.INITIAL[TRK_PRN]
    samples = signal.l2c_samples(TRK_PASSES * model.PASS_SAMPLES, initial, TRK_CHIP, TRK_DOPPLER,
                                 carrier_phase=0.2, cn0=TRK_CN0,
                                 data=signal.data_symbols(8, TRK_SEED), seed=TRK_SEED)

    carrier = round(model.hertz_to_units(TRK_DOPPLER + TRK_FREQUENCY_ERROR))
    code_frequency = model.NOMINAL_CODE + ((carrier * model.CODE_SCALE) >> 32)
    code = signal.aligned_code_state(TRK_CHIP - TRK_CHIP_ERROR, code_frequency, 1, initial, columns)
    context = model.Context(0, carrier & model.MASK32, code, code_frequency, 0, TRK_ASSIGNMENT)
    state = model.LoopState(carrier, assignment=TRK_ASSIGNMENT)
    steps = model.track_sequence(context, state, model.Gains.from_word(gains), samples, initial,
                                 TRK_PASSES, columns=columns)
    return {
        "samples": samples,
        "initial": initial,
        "context": context,
        "state": state,
        "gains": gains,
        "steps": steps,
    }


# FILES

def write(directory, name, lines, digits, note):
    text = [f"// generated by model/make_cases.py: {note}"]
    text += [f"{value:0{digits}x}" for value in lines]
    (directory / name).write_text("\n".join(text) + "\n")


def write_cases(directory=CASES, columns=model.COLUMNS):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    search = acquisition(columns)
    window = search["window"]
    result = search["result"]
    prn = f"PRN {ACQ_PRN}, COLUMNS {columns}"
    write(directory, "acq_samples.hex", search["samples"], 1,
          f"samples 0 to {ACQ_SAMPLES - 1}, {prn}, {ACQ_CN0:g} dB-Hz")
    write(directory, "acq_ctx4.hex", [model.initial_word(search["initial"])], 16,
          f"context word 4, {prn}")
    write(directory, "acq_aid.hex", model.aid_words(window), 16,
          f"aid words 0 to 3, signal in Doppler bin {search['doppler']} and column {search['column']}")
    write(directory, "acq_expect.hex", model.search_record_words(result, tile=0), 16,
          f"search result, peak bin {result.doppler} column {result.column}")

    mixed = acquisition_mixed(columns)
    first = ACQ2_WORD * model.WORD_SAMPLES
    write(directory, "acq2_samples.hex", mixed["samples"], 1,
          f"samples {first} to {first + model.PASS_SAMPLES - 1}, PRN 3 with CM data -1 and PRN 2 "
          f"at CL count {ACQ2_CL_COUNT}, COLUMNS {columns}, {ACQ2_CN0:g} dB-Hz each")
    write(directory, "acq2_ctx4.hex", [model.initial_word(model.INITIAL[prn]) for prn in ACQ2_PRN], 16,
          "context word 4 of channels " + ", ".join(str(channel) for channel in ACQ2_CHANNEL))
    aid = []
    for window in mixed["windows"]:
        aid += model.aid_words(window)
    write(directory, "acq2_aid.hex", aid, 16,
          "aid words 0 to 3 of each window, replica modes " + ", ".join(str(mode) for mode in ACQ2_MODE))
    expect = []
    for result in mixed["results"]:
        expect += model.search_record_words(result)
    write(directory, "acq2_expect.hex", expect, 16,
          "search result words 0 to 3 of each window, peaks " + ", ".join(
              f"bin {result.doppler} column {result.column}" for result in mixed["results"]))

    track = tracking(columns=columns)
    prn = f"PRN {TRK_PRN}, COLUMNS {columns}"
    write(directory, "trk_samples.hex", track["samples"], 1,
          f"samples 0 to {TRK_PASSES * model.PASS_SAMPLES - 1}, {prn}, {TRK_CN0:g} dB-Hz")
    write(directory, "trk_ctx.hex", model.context_words(track["context"], track["initial"]), 16,
          f"context words 0 to 7, {prn}, tracking from word 0")
    write(directory, "trk_state.hex", model.loop_state_words(track["state"]), 16,
          "loop state words 0 and 1")
    write(directory, "trk_gains.hex", [track["gains"]], 8, "LOOP_GAINS")
    expect = []
    for record, update, _ in track["steps"]:
        if update is not None:
            expect += model.track_record_words(record, update)
    write(directory, "trk_expect.hex", expect, 16,
          f"tracking measurements of passes 0 to {TRK_PASSES - 1}, words 0 to 4 each")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(CASES))
    arguments = parser.parse_args()
    write_cases(arguments.out)
