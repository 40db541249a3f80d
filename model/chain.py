"""Stage formats of the decimation chain"""

import numpy as np

from coefficients import ADC_RATE, COEF_FRACTION, HALFBAND_TAPS

LANES = 4
DECIMATION = 32
FRAME_CYCLES = 64
ADC_W = 14

# Rounding shift and output width per stage
STAGE_SHIFT = {"HB1": 13, "HB2": 15, "HB3": 15, "HB4": 17, "HB5": 17, "FIN": 17}
STAGE_OUT_W = {"HB1": 18, "HB2": 20, "HB3": 24, "HB4": 24, "HB5": 24, "FIN": 24}

# ADC samples per input sample of each filter
STAGE_INPUT_STEP = {"HB1": 1, "HB2": 2, "HB3": 4, "HB4": 8, "HB5": 16, "FIN": 32}

# Filters after the NCO, and ADC samples per NCO sample
ARRAY_STAGES = ("HB3", "HB4", "HB5", "FIN")
NCO_INPUT_STEP = 4

NCO_PHASE_W = 32
NCO_FRACTION_W = 16
NCO_TABLE_INDEX_W = 10
NCO_TABLE_AMPLITUDE = (1 << COEF_FRACTION) - 1
NCO_SHIFT = 15
NCO_OUT_W = 22

LMS_SPURS = 3
LMS_REF_W = 18
LMS_W_W = 32
LMS_W_FRACTION = 8
LMS_UPDATE_SHIFT = COEF_FRACTION - LMS_W_FRACTION
LMS_ESTIMATE_SHIFT = COEF_FRACTION + LMS_W_FRACTION
LMS_OUT_W = 24


def nco_table():
    index = np.arange(1 << (NCO_TABLE_INDEX_W - 2))
    quarter = np.round(NCO_TABLE_AMPLITUDE * np.sin(2 * np.pi * np.append(index, len(index)) / (1 << NCO_TABLE_INDEX_W)))
    return [int(v) for v in quarter]


def stage_taps(final_taps):
    taps = dict(HALFBAND_TAPS)
    taps["FIN"] = final_taps
    return taps


def impulse_span(final_taps):
    # Count ADC samples from the newest to the oldest that reach one output
    taps = stage_taps(final_taps)
    return sum((taps[name] - 1) * STAGE_INPUT_STEP[name] for name in STAGE_INPUT_STEP)


def nco_span(final_taps):
    # Count NCO samples from the newest to the oldest that reach one output
    taps = stage_taps(final_taps)
    return sum((taps[name] - 1) * STAGE_INPUT_STEP[name] // NCO_INPUT_STEP for name in ARRAY_STAGES)


def nco_centre_lag(final_taps):
    # Count NCO samples from the newest one in an output to its centre
    return nco_span(final_taps) // 2


def settle_frames(final_taps):
    # Output k reads ADC samples 32k - span .. 32k, so it settles once 32k >= span
    return (impulse_span(final_taps) + DECIMATION - 1) // DECIMATION


def group_delay_seconds(final_taps):
    taps = stage_taps(final_taps)
    delay_adc_samples = sum((taps[name] - 1) / 2 * STAGE_INPUT_STEP[name] for name in STAGE_INPUT_STEP)
    return delay_adc_samples / ADC_RATE
