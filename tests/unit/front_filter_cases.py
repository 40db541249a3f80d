#!/usr/bin/env python3
"""Write stimulus and expected HB1 and HB2 outputs from the bit-true model"""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import chain  # noqa: E402
import ddc_model  # noqa: E402
from coefficients import filter_coefficients  # noqa: E402


def segment_samples(rng, count, kind):
    if kind == "random":
        return rng.integers(-8192, 8192, count)
    if kind == "full_scale":
        # Alternate the extremes in the pattern that the folded signs add up
        pattern = np.array([8191, 8191, -8192, -8192])
        return np.resize(pattern, count)
    index = np.arange(count)
    return np.round(7000 * np.cos(2 * np.pi * (0.25 + 0.01) * index)).astype(np.int64)


def main():
    out_dir = sys.argv[1]
    rng = np.random.default_rng(20)
    coefficients = filter_coefficients()
    counter = [0]

    # Lengths are odd and even so that a restart meets every decimation phase
    segments = [(301, "random"), (122, "full_scale"), (203, "tone"), (160, "random")]
    stimulus = []
    hb1 = []
    hb2 = []
    starts = []
    for length, kind in segments:
        starts.append((len(hb1), len(hb2)))
        samples = segment_samples(rng, length, kind)
        in_phase, quadrature = ddc_model.demodulate(samples, coefficients["HB1"], counter)
        hb1 += list(zip(in_phase, quadrature))
        filtered = [ddc_model.filter_stage(part, coefficients["HB2"], chain.STAGE_SHIFT["HB2"],
                                           chain.STAGE_OUT_W["HB2"], counter)
                    for part in (in_phase, quadrature)]
        hb2 += list(zip(*filtered))
        stimulus += [(1 if n == 0 else 0, int(x)) for n, x in enumerate(samples)]

    with open(os.path.join(out_dir, "filter_stimulus.hex"), "w") as handle:
        for restart, value in stimulus:
            handle.write(f"{restart:x} {value & 0x3fff:04x}\n")
    with open(os.path.join(out_dir, "filter_segments.hex"), "w") as handle:
        for hb1_start, hb2_start in starts:
            handle.write(f"{hb1_start:04x} {hb2_start:04x}\n")
    with open(os.path.join(out_dir, "filter_hb1.hex"), "w") as handle:
        for value_i, value_q in hb1:
            handle.write(f"{int(value_i) & 0x3ffff:05x} {int(value_q) & 0x3ffff:05x}\n")
    with open(os.path.join(out_dir, "filter_hb2.hex"), "w") as handle:
        for value_i, value_q in hb2:
            handle.write(f"{int(value_i) & 0xfffff:05x} {int(value_q) & 0xfffff:05x}\n")
    # Drive the second halfband alone at full scale, including its worst-case sign pattern
    direct = []
    direct_out = []
    for length in (97, 64):
        values = rng.integers(-131072, 131072, (length, 2))
        signs = {0: 1, 2: -1, 4: 1, 5: 1, 6: 1, 8: -1, 10: 1}
        end = 40
        for k, sign in signs.items():
            values[end - k] = [131071 * sign, -131071 * sign]
        filtered = [ddc_model.filter_stage(values[:, part], coefficients["HB2"],
                                           chain.STAGE_SHIFT["HB2"], chain.STAGE_OUT_W["HB2"], counter)
                    for part in (0, 1)]
        direct_out += list(zip(*filtered))
        direct += [(1 if n == 0 else 0, int(v[0]), int(v[1])) for n, v in enumerate(values)]
    with open(os.path.join(out_dir, "filter_direct.hex"), "w") as handle:
        for restart, value_i, value_q in direct:
            handle.write(f"{restart:x} {value_i & 0x3ffff:05x} {value_q & 0x3ffff:05x}\n")
    with open(os.path.join(out_dir, "filter_direct_hb2.hex"), "w") as handle:
        for value_i, value_q in direct_out:
            handle.write(f"{int(value_i) & 0xfffff:05x} {int(value_q) & 0xfffff:05x}\n")

    print(f"{len(stimulus)} samples, {len(hb1)} HB1 and {len(hb2)} HB2 outputs, "
          f"{len(direct)} direct HB2 inputs, {counter[0]} saturated outputs")


if __name__ == "__main__":
    main()
