#!/usr/bin/env python3
"""Self-check of the data path model"""

import argparse
import os
import pathlib
import sys

# Pin the numerical library threads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import chain
import ddc_model
from coefficients import (ADC_RATE, COEF_ONE, DEFAULT_FINAL_TAPS, HALFBAND_INPUT_RATE, PASS_EDGE,
                          alias_attenuation_db, filter_coefficients, response)

OUTPUT_RATE = ADC_RATE / chain.DECIMATION
NCO_RATE = ADC_RATE / 4
LARMOR_ALIAS = 7 * ADC_RATE / 4
ADC_MAX = (1 << (chain.ADC_W - 1)) - 1

MIN_ALIAS_DB = 60.0

# Allow a short final filter its wider ripple and shallower stopband
PLANNED_FINAL_LIMITS = (0.1, 40.0)
SHORT_FINAL_LIMITS = (0.6, 30.0)
FREQUENCY_TOLERANCE = 50.0

failures = []


def check(condition, text):
    print(f"check_model: {'pass' if condition else 'FAIL'}: {text}")
    if not condition:
        failures.append(text)


def check_coefficients(table):
    for name, coef in table.items():
        taps = len(coef)
        check(coef == coef[::-1], f"{name} is symmetric ({taps} taps)")
        check(sum(coef) == COEF_ONE, f"{name} DC gain is exactly 1 (sum {sum(coef)})")
        if name == "FIN":
            continue
        centre = (taps - 1) // 2
        zeros = [coef[k] for k in range(taps) if k != centre and (k - centre) % 2 == 0]
        check(coef[centre] == COEF_ONE // 2, f"{name} centre tap is 0.5")
        check(all(z == 0 for z in zeros), f"{name} taps at even offsets from the centre are zero")
        check(taps % 4 == 3, f"{name} length is 4q+3")


def check_filter_figures(table):
    max_ripple_db, min_stop_db = PLANNED_FINAL_LIMITS if len(table["FIN"]) >= 24 else SHORT_FINAL_LIMITS
    for name in ("HB1", "HB2", "HB3", "HB4", "HB5"):
        edge = PASS_EDGE / HALFBAND_INPUT_RATE[name]
        attenuation = alias_attenuation_db(table[name], edge)
        check(attenuation >= MIN_ALIAS_DB, f"{name} attenuates the band that folds onto the passband by {attenuation:.1f} dB")

    # Final filter passband and stopband
    final = table["FIN"]
    passband = response(final, np.linspace(0, 0.35, 2048)) / COEF_ONE
    ripple = 20 * np.log10(passband.max() / passband.min())
    stopband = np.abs(response(final, np.linspace(0.45, 0.5, 1024))) / COEF_ONE
    stop_db = -20 * np.log10(stopband.max())
    check(ripple <= max_ripple_db, f"FIN passband ripple to 0.35 fs is {ripple:.3f} dB peak to peak")
    check(stop_db >= min_stop_db, f"FIN stopband from 0.45 fs is {stop_db:.1f} dB down")

    # Whole chain at the ADC rate
    whole = ddc_model.whole_chain_response(table)
    frequency = np.linspace(-PASS_EDGE, PASS_EDGE, 1025) / ADC_RATE
    centre = (len(whole) - 1) / 2
    taps = np.arange(len(whole)) - centre

    def gain(f):
        return np.abs(np.exp(-2j * np.pi * np.outer(f, taps)) @ whole)

    inband = gain(frequency)
    chain_ripple = 20 * np.log10(inband.max() / inband.min())
    worst_alias = 0.0
    for image in range(1, chain.DECIMATION):
        worst_alias = max(worst_alias, gain(frequency + image / chain.DECIMATION).max())
    alias_db = -20 * np.log10(worst_alias / inband.min())
    check(chain_ripple <= max_ripple_db, f"whole chain ripple over +-{PASS_EDGE / 1e3:.0f} kHz is {chain_ripple:.3f} dB")
    check(alias_db >= MIN_ALIAS_DB, f"whole chain aliases onto the passband at {alias_db:.1f} dB or less")


def check_timing(final_taps):
    for taps, planned in ((24, 8.4), (32, 10.1)):
        delay = chain.group_delay_seconds(taps) * 1e6
        check(abs(delay - planned) < 0.1, f"group delay at {taps} taps is {delay:.2f} us (planned {planned})")
    span = chain.impulse_span(final_taps)
    settle = chain.settle_frames(final_taps)
    print(f"check_model: impulse response spans {span + 1} ADC samples, SETTLE_FRAMES = {settle}")

    # Compare a run with old samples before the restart to one without
    rng = np.random.default_rng(7)
    frames = settle + 8
    history = 64 * chain.DECIMATION
    fresh = rng.integers(-4000, 4000, size=(1, frames * chain.DECIMATION))
    old = rng.integers(-8000, 8000, size=(1, history))
    with_history = ddc_model.run_chain(np.concatenate([old, fresh], axis=1), final_taps=final_taps)
    zero_history = ddc_model.run_chain(fresh, final_taps=final_taps)
    shifted = history // chain.DECIMATION
    differs = [k for k in range(frames)
               if with_history["i"][0, shifted + k] != zero_history["i"][0, k]
               or with_history["q"][0, shifted + k] != zero_history["q"][0, k]]
    last = max(differs) if differs else -1
    check(0 <= last < settle, f"old samples change frames 0..{last}, flagged frames 0..{settle - 1}")


def tone_samples(frequency, amplitude=0.5):
    count = 120 * chain.DECIMATION
    n = np.arange(count)
    lane = np.round(amplitude * ADC_MAX * np.cos(2 * np.pi * frequency / ADC_RATE * n)).astype(np.int64)
    return np.array([lane])


def check_signs(table):
    settle = chain.settle_frames(len(table["FIN"]))
    for offset in (20e3, -20e3):
        result = ddc_model.run_chain(tone_samples(LARMOR_ALIAS + offset), coefficients=table)
        measured = ddc_model.tone_frequency(result["i"][0, settle:], result["q"][0, settle:], OUTPUT_RATE)
        check(abs(measured - offset) < FREQUENCY_TOLERANCE,
              f"RF tone at 7fs/4 {offset / 1e3:+.0f} kHz lands at {measured:+.1f} Hz")

    # Move the tone to DC with the NCO
    nco = ddc_model.NcoSettings(freq=int(round(20e3 / NCO_RATE * 2 ** 32)))
    result = ddc_model.run_chain(tone_samples(LARMOR_ALIAS + 20e3), nco=nco, coefficients=table)
    measured = ddc_model.tone_frequency(result["i"][0, settle:], result["q"][0, settle:], OUTPUT_RATE)
    check(abs(measured) < FREQUENCY_TOLERANCE, f"NCO at +20 kHz moves the tone to {measured:+.1f} Hz")


def check_headroom(table):
    settle = chain.settle_frames(len(table["FIN"]))
    peak = 0
    saturated = 0
    for offset in (0.0, 100e3, -400e3, 790e3):
        result = ddc_model.run_chain(tone_samples(ADC_RATE / 4 - offset, 1.0), coefficients=table)
        saturated += sum(result["saturations"].values())
        magnitude = np.abs(result["i"][0, settle:] + 1j * result["q"][0, settle:].astype(float))
        peak = max(peak, magnitude.max())
    headroom = 20 * np.log10((1 << (chain.STAGE_OUT_W["FIN"] - 1)) / peak)
    check(saturated == 0, f"full-scale passband tones saturate no stage ({saturated} events)")
    check(headroom > 5.0, f"full-scale tone peaks at {peak:.0f}, {headroom:.1f} dB below output full scale")


def check_nco():
    table = chain.nco_table()
    exact = all(ddc_model.table_cos_sin(a << 22, table)[0] == round(chain.NCO_TABLE_AMPLITUDE * np.cos(2 * np.pi * a / 1024))
                for a in range(1024))
    check(exact, "quarter-wave table gives round(131071 cos) at all 1024 phases")

    # Commit a new frequency at sample 10
    settings = ddc_model.NcoSettings(freq=1000, drift=0x10000, commits=[(10, 5000, 0)])
    phases = ddc_model.nco_phases(14, settings)
    steps = [(phases[p + 1] - phases[p]) & 0xFFFFFFFF for p in range(13)]
    check(steps[:10] == list(range(1000, 1010)) and steps[10:] == [5000] * 3,
          f"commit restarts the frequency with continuous phase (steps {steps})")


def check_centre_phase(final_taps):
    # Compare the canceller's centre phase with the NCO phase of the centre sample
    # The run retunes at sample 400 and starts a drift of each sign at samples 800 and 1600.
    lag = ddc_model.LMS_NCO_LEAD + chain.nco_centre_lag(final_taps)
    double_sum = lag * (lag + 1) // 2
    retuned = 0x00D875DD + 235343
    settings = ddc_model.NcoSettings(freq=0x00D875DD, commits=[(400, retuned, 0), (800, retuned, 0x008FA5C3),
                                                               (1600, retuned, 0xFF705A3D)])
    phases, accumulators, drifts = ddc_model.nco_states(2400, settings)
    check(lag == 4 * final_taps + 67, f"references step back {lag} NCO samples from sample 8 k + {ddc_model.LMS_NCO_LEAD}")
    steady = []
    drifting = []
    for p in range(lag, 2400):
        error = ddc_model.signed(ddc_model.centre_phase(phases[p], accumulators[p], drifts[p], final_taps)
                                 - phases[p - lag], 32)
        if any(p - lag < commit <= p for commit, _, _ in settings.commits):
            continue
        (drifting if drifts[p] else steady).append(abs(error))
    check(steady and max(steady) == 0, f"centre phase exact at a steady frequency ({len(steady)} samples)")
    check(drifting and max(drifting) < lag + double_sum,
          f"centre phase within {max(drifting, default=-1)} LSB while drifting, bound {lag + double_sum} "
          f"({len(drifting)} samples)")


def check_lms_passthrough(table):
    samples = tone_samples(ADC_RATE / 4 - 200e3)
    plain = ddc_model.run_chain(samples, coefficients=table)
    disabled = ddc_model.run_chain(samples, coefficients=table,
                                   lms=ddc_model.LmsSettings(enable=False, spur_enable=(True, True, True),
                                                             spur_freq=(1 << 28, 0, 0)))
    check(np.array_equal(plain["i"], disabled["i"]) and np.array_equal(plain["q"], disabled["q"]),
          "disabled canceller passes the output through unchanged")


def bad_table(table):
    # Break a halfband zero and the final filter gain
    table = {name: list(coef) for name, coef in table.items()}
    table["HB3"][1] = 1500
    table["HB3"][5] = 1500
    table["FIN"][0] += 3000
    table["FIN"][-1] += 3000
    return table


def main():
    parser = argparse.ArgumentParser(description="Check the data path model")
    parser.add_argument("--final-taps", type=int, default=DEFAULT_FINAL_TAPS)
    parser.add_argument("--bad", action="store_true", help="check a deliberately broken coefficient set")
    arguments = parser.parse_args()

    table = filter_coefficients(arguments.final_taps)
    if arguments.bad:
        print("check_model: using a broken coefficient set, the checks must fail")
        table = bad_table(table)

    print("check_model: coefficients")
    check_coefficients(table)
    print("check_model: filter figures")
    check_filter_figures(table)
    print("check_model: timing and settling")
    check_timing(arguments.final_taps)
    print("check_model: sign convention and NCO")
    check_signs(table)
    check_nco()
    check_centre_phase(arguments.final_taps)
    print("check_model: headroom and canceller")
    check_headroom(table)
    check_lms_passthrough(table)

    if failures:
        print(f"check_model: FAILED, {len(failures)} checks")
        sys.exit(1)
    print("check_model: all checks passed")


if __name__ == "__main__":
    main()
