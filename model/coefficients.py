"""Filter coefficients of the decimation chain"""

import numpy as np

ADC_RATE = 73.0e6
OUTPUT_RATE = ADC_RATE / 32
PASS_EDGE = 0.35 * OUTPUT_RATE
FINAL_STOP_EDGE = 0.45 * OUTPUT_RATE

COEF_BITS = 18
COEF_FRACTION = 17
COEF_ONE = 1 << COEF_FRACTION
COEF_MAX = (1 << (COEF_BITS - 1)) - 1

DEFAULT_FINAL_TAPS = 16
FINAL_TAPS_RANGE = range(16, 33, 2)

HALFBAND_TAPS = {"HB1": 11, "HB2": 11, "HB3": 7, "HB4": 11, "HB5": 23}
HALFBAND_INPUT_RATE = {
    "HB1": ADC_RATE,
    "HB2": ADC_RATE / 2,
    "HB3": ADC_RATE / 4,
    "HB4": ADC_RATE / 8,
    "HB5": ADC_RATE / 16,
}

GRID_POINTS = 4096


def odd_offsets(taps):
    return np.arange(1, (taps - 1) // 2 + 1, 2)


def halfband_from_side(taps, side):
    coef = np.zeros(taps)
    centre = (taps - 1) // 2
    coef[centre] = 0.5
    for offset, value in zip(odd_offsets(taps), side):
        coef[centre - offset] = value
        coef[centre + offset] = value
    return coef


def halfband_maximally_flat(taps):
    # Solve the flatness conditions at half the sample rate
    offsets = odd_offsets(taps).astype(float)
    order = len(offsets)
    matrix = np.array([offsets ** (2 * r) for r in range(order)])
    target = np.zeros(order)
    target[0] = 0.25
    return np.linalg.solve(matrix, target)


def lawson_minimax(basis, target, weight, total, iterations=200):
    # Keep the coefficient sum fixed by fitting only in its null space
    count = basis.shape[1]
    particular = np.full(count, total / count)
    null_space = np.linalg.svd(np.ones((1, count)))[2][1:].T
    reduced = basis @ null_space
    residual_target = target - basis @ particular

    # Reweight a least-squares fit towards equal ripple
    lawson = np.ones(len(target)) / len(target)
    solution = particular
    for _ in range(iterations):
        root = np.sqrt(lawson * weight)
        step = np.linalg.lstsq(reduced * root[:, None], residual_target * root, rcond=None)[0]
        solution = particular + null_space @ step
        error = np.abs(basis @ solution - target)
        lawson = lawson * (error + 1e-30)
        lawson = lawson / lawson.sum()
    return solution


def halfband_minimax(taps, pass_edge):
    # Fit the passband only, the stopband follows by symmetry
    offsets = odd_offsets(taps)
    omega = np.linspace(0.0, 2 * np.pi * pass_edge, GRID_POINTS)
    basis = 2 * np.cos(np.outer(omega, offsets))
    return lawson_minimax(basis, np.full(len(omega), 0.5), np.ones(len(omega)), 0.25)


def quantize_with_sum(values, total):
    # Round every value and move the largest residues until the sum is exact
    scaled = np.asarray(values) * COEF_ONE
    rounded = np.round(scaled).astype(np.int64)
    residue = scaled - rounded
    missing = int(total - rounded.sum())
    step = 1 if missing > 0 else -1
    order = np.argsort(-residue * step)
    for index in order[: abs(missing)]:
        rounded[index] += step
    return [int(v) for v in rounded]


def quantize_halfband(taps, side):
    side_int = quantize_with_sum(side, COEF_ONE // 4)
    coef = [0] * taps
    centre = (taps - 1) // 2
    coef[centre] = COEF_ONE // 2
    for offset, value in zip(odd_offsets(taps), side_int):
        coef[centre - offset] = value
        coef[centre + offset] = value
    return coef


def response(coef, frequency):
    coef = np.asarray(coef, dtype=float)
    taps = np.arange(len(coef))
    centre = (len(coef) - 1) / 2
    return np.cos(np.outer(2 * np.pi * frequency, taps - centre)) @ coef


def alias_attenuation_db(coef, pass_edge):
    # Report the worst gain over the band that folds onto the passband
    frequency = np.linspace(0.5 - pass_edge, 0.5, GRID_POINTS)
    gain = np.max(np.abs(response(coef, frequency))) / COEF_ONE
    return -20 * np.log10(max(gain, 1e-12))


def design_halfband(name):
    taps = HALFBAND_TAPS[name]
    pass_edge = PASS_EDGE / HALFBAND_INPUT_RATE[name]
    candidates = [halfband_maximally_flat(taps), halfband_minimax(taps, pass_edge)]
    quantized = [quantize_halfband(taps, side) for side in candidates]
    return max(quantized, key=lambda coef: alias_attenuation_db(coef, pass_edge))


def design_final(taps):
    half = taps // 2
    offsets = np.arange(half) + 0.5
    pass_edge = PASS_EDGE / OUTPUT_RATE
    stop_edge = FINAL_STOP_EDGE / OUTPUT_RATE
    pass_grid = np.linspace(0.0, pass_edge, GRID_POINTS)
    stop_grid = np.linspace(stop_edge, 0.5, GRID_POINTS // 2)
    omega = 2 * np.pi * np.concatenate([pass_grid, stop_grid])
    basis = 2 * np.cos(np.outer(omega, offsets))
    target = np.concatenate([np.ones(len(pass_grid)), np.zeros(len(stop_grid))])
    weight = np.concatenate([np.ones(len(pass_grid)), np.full(len(stop_grid), 10.0)])
    side = lawson_minimax(basis, target, weight, 0.5)
    side_int = quantize_with_sum(side, COEF_ONE // 2)
    return side_int[::-1] + side_int


def filter_coefficients(final_taps=DEFAULT_FINAL_TAPS):
    if final_taps not in FINAL_TAPS_RANGE:
        raise ValueError(f"final filter length {final_taps} is outside 16..32 or odd")
    table = {name: design_halfband(name) for name in HALFBAND_TAPS}
    table["FIN"] = design_final(final_taps)
    for name, coef in table.items():
        if max(abs(c) for c in coef) > COEF_MAX:
            raise ValueError(f"{name} coefficient does not fit {COEF_BITS} bits")
    return table


if __name__ == "__main__":
    for name, coef in filter_coefficients().items():
        print(f"{name:4s} {len(coef):2d} taps  sum {sum(coef)}  {coef}")
