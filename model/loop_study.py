import argparse
import functools
import itertools
import multiprocessing

import numpy as np

import l2c_model as model
import l2c_signal as signal


PRN = 2
DOPPLER = 1500.0
START_CHIP = 200000.125
CARRIER_PHASE = 0.3
RESET_GAINS = 0x3442


@functools.lru_cache(maxsize=8)
def received(passes, cn0, seed):
    return signal.l2c_samples(passes * model.PASS_SAMPLES, model.INITIAL[PRN], START_CHIP, DOPPLER,
                              carrier_phase=CARRIER_PHASE, cn0=cn0, data=signal.data_symbols(64, seed),
                              seed=seed)


def closed_loop(gains, frequency_error=50.0, chip_error=0.25, cn0=45.0, passes=200, seed=1,
                fll_angles=False, columns=model.COLUMNS, fll_arithmetic=model.FLL_ARITHMETIC):
    initial = model.INITIAL[PRN]
    samples = received(passes, cn0, seed)

    carrier = round(model.hertz_to_units(DOPPLER + frequency_error))
    code_frequency = model.NOMINAL_CODE + ((carrier * model.CODE_SCALE) >> 32)
    code = signal.aligned_code_state(START_CHIP - chip_error, code_frequency, 1, initial, columns)
    context = model.Context(0, carrier & model.MASK32, code, code_frequency, 0)
    state = model.LoopState(model.wrap32(carrier))

    rows = []
    steps = model.track_sequence(context, state, gains, samples, initial, passes, columns=columns,
                                 fll_angles=fll_angles, fll_arithmetic=fll_arithmetic)
    for record, update, following in steps:
        integrator = model.units_to_hertz(update.state.f_int) - DOPPLER
        carrier = model.units_to_hertz(model.wrap32(update.carrier_frequency)) - DOPPLER
        chips = signal.code_error(following, START_CHIP, DOPPLER, columns)
        start = record.word * model.WORD_SAMPLES
        residual = CARRIER_PHASE + DOPPLER * start / model.SAMPLE_RATE - record.carrier_phase / 2**32
        rows.append((integrator, carrier, chips, update.pll * 360 / 65536, residual))
    rows = np.array(rows)
    rows[:, 4] = np.unwrap(2 * np.pi * rows[:, 4]) / (2 * np.pi)
    return rows


def summary(rows, settle=20):
    # Frequency and code error at 20 ms are averaged over passes 16 to 25
    # because a single pass is dominated by noise.
    late = rows[settle:]
    drift = late[:, 4] - rows[settle, 4]
    return {
        "hz@20": abs(np.mean(rows[settle - 5:settle + 5, 1])),
        "chip@20": abs(np.mean(rows[settle - 5:settle + 5, 2])),
        "hz_rms": np.sqrt(np.mean(late[:, 1] ** 2)),
        "chip_rms": np.sqrt(np.mean(late[:, 2] ** 2)),
        "chip_max": np.max(np.abs(late[:, 2])),
        "phase_rms": np.std(late[:, 4]) * 360,
        "drift_max": np.max(np.abs(drift)) * 360,
    }


LIMITS = {"hz@20": 5, "chip@20": 0.15, "chip_max": 0.35, "drift_max": 90}


def missed(figures):
    return [key for key, limit in LIMITS.items() if not figures[key] < limit]


def locked(figures):
    return not missed(figures)


def format_figures(figures):
    return "  ".join(f"{key} {value:.3g}" for key, value in figures.items())


def scenarios(seeds):
    return [(frequency, chip, seed)
            for seed in range(1, seeds + 1)
            for frequency, chip in ((50.0, 0.25), (-50.0, -0.25), (50.0, -0.25), (-50.0, 0.25))]


def fll_name(fll_angles, fll_arithmetic):
    return "angles" if fll_angles else f"products {fll_arithmetic}"


def run_trial(arguments):
    word, cn0, passes, scenario, fll_angles, fll_arithmetic = arguments
    frequency_error, chip_error, seed = scenario
    rows = closed_loop(model.Gains.from_word(word), frequency_error, chip_error, cn0, passes, seed,
                       fll_angles, fll_arithmetic=fll_arithmetic)
    return summary(rows), np.mean(rows[20:, 0])


# Trials rather than settings go to the workers, so that one setting also
# spreads over all of them.
def evaluate_all(words, cn0, passes, seeds, fll_angles, fll_arithmetic, workers):
    trials = scenarios(seeds)
    jobs = [(word, cn0, passes, scenario, fll_angles, fll_arithmetic)
            for word in words for scenario in trials]
    with multiprocessing.Pool(workers) as pool:
        outcomes = pool.map(run_trial, jobs)
    results = []
    for index, word in enumerate(words):
        chunk = outcomes[index * len(trials):(index + 1) * len(trials)]
        figures = [figure for figure, _ in chunk]
        worst = {key: max(figure[key] for figure in figures) for key in figures[0]}
        offsets = [integrator for figure, integrator in chunk if locked(figure)]
        offset = np.mean(offsets) if offsets else float("nan")
        results.append((word, sum(locked(figure) for figure in figures), worst, offset, figures))
    return results


def compare(words, cn0, passes, seeds, fll_angles, fll_arithmetic=model.FLL_ARITHMETIC, workers=2,
            per_trial=False):
    results = evaluate_all(words, cn0, passes, seeds, fll_angles, fll_arithmetic, workers)
    for word, count, figures, offset, trials in results:
        print(f"0x{word:08X} {cn0} dB-Hz {fll_name(fll_angles, fll_arithmetic)}: "
              f"locked {count}/{4 * seeds}, f_int mean {offset:+.2f} Hz when locked, "
              f"worst {format_figures(figures)}")
        if per_trial:
            for (frequency_error, chip_error, seed), trial in zip(scenarios(seeds), trials):
                print(f"  seed {seed} {frequency_error:+} Hz {chip_error:+} chip: "
                      f"{' '.join(missed(trial)) or 'locked'}")
    return results


def sweep(kd, cn0, passes, seeds, fll_angles, fll_arithmetic=model.FLL_ARITHMETIC, workers=2):
    words = [model.Gains(kp, ki, kf, kd).word
             for kp, ki, kf in itertools.product(range(0, 6), range(0, 10), range(0, 8))
             if ki > kp]
    results = [result[:3] for result in evaluate_all(words, cn0, passes, seeds, fll_angles, fll_arithmetic,
                                                     workers)]
    ranked = sorted(results, key=lambda item: (-item[1], item[2]["phase_rms"] + 100 * item[2]["chip_rms"]))
    count = sum(item[1] == 4 * seeds for item in ranked)
    print(f"{count} of {len(results)} settings lock in all {4 * seeds} scenarios")
    for word, locks, figures in ranked[:25]:
        print(f"0x{word:08X} {model.Gains.from_word(word)} {locks} {format_figures(figures)}")


def trace(word, frequency_error, chip_error, cn0, passes, seed=1, fll_angles=False,
          fll_arithmetic=model.FLL_ARITHMETIC):
    gains = model.Gains.from_word(word)
    rows = closed_loop(gains, frequency_error, chip_error, cn0, passes, seed, fll_angles,
                       fll_arithmetic=fll_arithmetic)
    print(f"LOOP_GAINS 0x{word:08X} {gains}, start {frequency_error:+} Hz {chip_error:+} chip, "
          f"{cn0} dB-Hz, seed {seed}")
    for index in (0, 1, 2, 4, 9, 14, 19, 29, 49, 99, 199, 299, 499):
        if index < passes:
            integrator, carrier, chips, phase, _ = rows[index]
            print(f"  pass {index + 1:4d}: f_int {integrator:8.2f} Hz, carr {carrier:8.2f} Hz, "
                  f"code {chips:8.4f} chip, PLL {phase:7.1f} deg")
    print(f"  {format_figures(summary(rows))}")


def signs():
    # Each loop alone on a noiseless signal: a shift of 15 leaves a term at
    # a few NCO units, which switches that loop off.
    cases = (
        ("FLL alone", model.Gains(15, 15, 2, 15), 50.0, 0.0),
        ("FLL alone", model.Gains(15, 15, 2, 15), -50.0, 0.0),
        ("PLL alone", model.Gains(2, 4, 15, 15), 20.0, 0.0),
        ("PLL alone", model.Gains(2, 4, 15, 15), -20.0, 0.0),
        ("DLL alone", model.Gains(15, 15, 15, 3), 0.0, 0.375),
        ("DLL alone", model.Gains(15, 15, 15, 3), 0.0, -0.375),
    )
    for name, gains, frequency_error, chip_error in cases:
        rows = closed_loop(gains, frequency_error, chip_error, None, 40)
        steps = ", ".join(f"{rows[index, 0]:.1f} Hz {rows[index, 2]:+.3f} chip" for index in (0, 9, 19, 39))
        print(f"{name} 0x{gains.word:04X} from {frequency_error:+} Hz {chip_error:+} chip: {steps}")


def fll_bias(passes, fll_arithmetic=model.FLL_ARITHMETIC):
    # Exact carrier and code, loops held open, so the true frequency error
    # is 0 and the FLL output should average 0.
    initial = model.INITIAL[PRN]
    carrier = round(model.hertz_to_units(DOPPLER))
    code_frequency = model.NOMINAL_CODE + ((carrier * model.CODE_SCALE) >> 32)
    code = signal.aligned_code_state(START_CHIP, code_frequency, 1, initial)
    held = model.Gains(15, 15, 15, 15)

    # In lock the PLL term cancels the mean FLL term in f_int, and carr stays
    # unbiased, so f_int is off by that mean times 2^(ki - kp).
    gains = model.Gains.from_word(RESET_GAINS)
    offset_scale = 2.0 ** (4 - gains.kf + gains.ki - gains.kp) / model.hertz_to_units(1.0)

    for cn0 in (50.0, 45.0, 40.0, 35.0):
        context = model.Context(0, carrier, code, code_frequency, 0)
        steps = model.track_sequence(context, model.LoopState(carrier), held, received(passes, cn0, 1),
                                     initial, passes, fll_arithmetic=fll_arithmetic)
        records = [record for record, _, _ in steps]
        errors = {"products " + fll_arithmetic: [], "angles": []}
        floats = []
        zeros = 0
        for previous, record in zip(records, records[1:]):
            state = model.LoopState(0, *previous.prompt, previous.word, True)
            errors["products " + fll_arithmetic].append(
                model.loop_update(record, state, held, fll_arithmetic=fll_arithmetic).fll)
            errors["angles"].append(model.loop_update(record, state, held, fll_angles=True).fll)
            floats.append(np.arctan2(record.prompt[1], record.prompt[0])
                          - np.arctan2(previous.prompt[1], previous.prompt[0]))
            zeros += model.fll_inputs(previous.prompt, record.prompt, fll_arithmetic) == (0, 0)
        magnitude = np.mean([np.hypot(*record.prompt) for record in records])
        print(f"{cn0} dB-Hz: |prompt| {magnitude:.0f}, CORDIC input 0 in {zeros} of {len(records) - 1}")

        floats = np.array(floats) * 65536 / (2 * np.pi)
        scale = 360 / 65536
        for name, values in errors.items():
            values = np.array(values)
            deviation = (values - floats + 32768) % 65536 - 32768
            print(f"  {name}: mean {np.mean(values) * scale:+.2f} deg, rms {np.std(values) * scale:.1f} deg, "
                  f"{np.sqrt(np.mean(deviation ** 2)):.1f} LSB rms from the float angle, "
                  f"f_int offset {np.mean(values) * offset_scale:+.2f} Hz")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--signs", action="store_true")
    parser.add_argument("--fll-bias", action="store_true")
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--compare", type=lambda text: [int(word, 0) for word in text.split(",")])
    parser.add_argument("--trace", type=lambda text: int(text, 0))
    parser.add_argument("--kd", type=int, default=3)
    parser.add_argument("--cn0", type=float, default=45.0)
    parser.add_argument("--passes", type=int, default=200)
    parser.add_argument("--seeds", type=int, default=1)
    parser.add_argument("--fll-angles", action="store_true")
    parser.add_argument("--fll-arithmetic", choices=model.FLL_ARITHMETICS, default=model.FLL_ARITHMETIC)
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--per-trial", action="store_true")
    arguments = parser.parse_args()

    if arguments.signs:
        signs()
    if arguments.fll_bias:
        fll_bias(arguments.passes, arguments.fll_arithmetic)
    if arguments.sweep:
        sweep(arguments.kd, arguments.cn0, arguments.passes, arguments.seeds, arguments.fll_angles,
              arguments.fll_arithmetic, arguments.workers)
    if arguments.compare:
        compare(arguments.compare, arguments.cn0, arguments.passes, arguments.seeds, arguments.fll_angles,
                arguments.fll_arithmetic, arguments.workers, arguments.per_trial)
    if arguments.trace is not None:
        for frequency_error, chip_error, seed in scenarios(arguments.seeds):
            trace(arguments.trace, frequency_error, chip_error, arguments.cn0, arguments.passes, seed,
                  arguments.fll_angles, arguments.fll_arithmetic)
