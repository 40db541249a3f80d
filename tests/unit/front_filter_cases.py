#!/usr/bin/env python3
"""Write stimulus and expected HB1 and HB2 outputs of four lanes from the bit-true model"""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import chain  # noqa: E402
import ddc_model  # noqa: E402
from coefficients import filter_coefficients  # noqa: E402

LANES = 4


def segment_samples(rng, count, kind, lane):
    if kind == "random":
        return rng.integers(-8192, 8192, count)
    if kind == "full_scale":
        # Alternate the extremes in the pattern that the folded signs add up,
        # shifted by two samples on odd lanes to flip its sign
        pattern = np.roll(np.array([8191, 8191, -8192, -8192]), 2 * (lane % 2))
        return np.resize(pattern, count)
    index = np.arange(count)
    return np.round(7000 * np.cos(2 * np.pi * (0.25 + 0.01 * (lane + 1)) * index)).astype(np.int64)


def hb2(parts, coefficients, counter):
    return [ddc_model.filter_stage(part, coefficients["HB2"], chain.STAGE_SHIFT["HB2"],
                                   chain.STAGE_OUT_W["HB2"], counter)
            for part in parts]


def main():
    out_dir = sys.argv[1]
    rng = np.random.default_rng(20)
    coefficients = filter_coefficients()
    counter = [0]

    # Lengths are odd and even so that a restart meets every decimation phase
    segments = [(301, "random"), (122, "full_scale"), (203, "tone"), (160, "random")]
    stimulus = []
    hb1_lines = []
    hb2_lines = []
    starts = []
    for length, kind in segments:
        starts.append((len(hb1_lines), len(hb2_lines)))
        samples = [segment_samples(rng, length, kind, lane) for lane in range(LANES)]
        hb1_lanes = []
        hb2_lanes = []
        for lane in range(LANES):
            in_phase, quadrature = ddc_model.demodulate(samples[lane], coefficients["HB1"], counter)
            hb1_lanes.append((in_phase, quadrature))
            hb2_lanes.append(hb2((in_phase, quadrature), coefficients, counter))
        for index in range(len(hb1_lanes[0][0])):
            hb1_lines.append(" ".join(f"{int(hb1_lanes[lane][part][index]) & 0x3ffff:05x}"
                                      for lane in range(LANES) for part in (0, 1)))
        for index in range(len(hb2_lanes[0][0])):
            hb2_lines.append(" ".join(f"{int(hb2_lanes[lane][part][index]) & 0xfffff:05x}"
                                      for lane in range(LANES) for part in (0, 1)))
        for n in range(length):
            restart = 1 if n == 0 else 0
            values = " ".join(f"{int(samples[lane][n]) & 0x3fff:04x}" for lane in range(LANES))
            stimulus.append(f"{restart:x} {values}")

    with open(os.path.join(out_dir, "filter_stimulus.hex"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(out_dir, "filter_segments.hex"), "w") as handle:
        for hb1_start, hb2_start in starts:
            handle.write(f"{hb1_start:04x} {hb2_start:04x}\n")
    with open(os.path.join(out_dir, "filter_hb1.hex"), "w") as handle:
        handle.write("\n".join(hb1_lines) + "\n")
    with open(os.path.join(out_dir, "filter_hb2.hex"), "w") as handle:
        handle.write("\n".join(hb2_lines) + "\n")

    # Drive the second halfband alone at full scale, including its worst-case sign pattern
    direct = []
    direct_out = []
    for length in (97, 64):
        values = rng.integers(-131072, 131072, (LANES, length, 2))
        signs = {0: 1, 2: -1, 4: 1, 5: 1, 6: 1, 8: -1, 10: 1}
        end = 40
        for lane in range(LANES):
            flip = -1 if lane % 2 else 1
            for k, sign in signs.items():
                values[lane, end - k] = [131071 * sign * flip, -131071 * sign * flip]
        filtered = [hb2((values[lane, :, 0], values[lane, :, 1]), coefficients, counter)
                    for lane in range(LANES)]
        for index in range(len(filtered[0][0])):
            direct_out.append(" ".join(f"{int(filtered[lane][part][index]) & 0xfffff:05x}"
                                       for lane in range(LANES) for part in (0, 1)))
        for n in range(length):
            restart = 1 if n == 0 else 0
            words = " ".join(f"{int(values[lane, n, part]) & 0x3ffff:05x}"
                             for lane in range(LANES) for part in (0, 1))
            direct.append(f"{restart:x} {words}")
    with open(os.path.join(out_dir, "filter_direct.hex"), "w") as handle:
        handle.write("\n".join(direct) + "\n")
    with open(os.path.join(out_dir, "filter_direct_hb2.hex"), "w") as handle:
        handle.write("\n".join(direct_out) + "\n")

    print(f"{len(stimulus)} samples, {len(hb1_lines)} HB1 and {len(hb2_lines)} HB2 outputs per lane, "
          f"{len(direct)} direct HB2 inputs, {counter[0]} saturated outputs")


if __name__ == "__main__":
    main()
