"""Bit-true model of the lane data path"""

from dataclasses import dataclass, field

import numpy as np

import chain
from coefficients import COEF_FRACTION, filter_coefficients

# Output frame k carries the filter output whose newest ADC sample is 32 k + FRAME_SAMPLE_OFFSET
FRAME_SAMPLE_OFFSET = 0

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# Canceller timing in core cycles from the sync capture edge of a realigning sync, at 16 final taps
# The references of output frame k are taken at edge SYNC_TO_REFERENCE + 64 k, from the spur phases as
# they stand before it and from the NCO state of sample 8 k + LMS_NCO_LEAD, stepped back to the centre
# sample of the output. Lane l of frame k has its slot at edge SYNC_TO_REFERENCE + REFERENCE_TO_SLOT +
# 64 k + 16 l, and a re-sync drops every lane whose slot would start after its restart edge,
# SYNC_TO_RESTART after the new sync.
SYNC_TO_REFERENCE = 138
REFERENCE_TO_SLOT = 9
SLOT_CYCLES = 16
SYNC_TO_RESTART = 13
LMS_NCO_LEAD = 14


@dataclass
class NcoSettings:
    freq: int = 0
    drift: int = 0
    # Commits as (NCO sample index, new freq, new drift)
    commits: list = field(default_factory=list)


@dataclass
class LmsSettings:
    enable: bool = False
    freeze: bool = False
    mu_shift: int = 0
    spur_enable: tuple = (False, False, False)
    spur_freq: tuple = (0, 0, 0)
    # Core cycles that the spur phases have run with spur_freq when frame 0 takes them
    spur_cycles: int = 0
    # Quarter turns by which the demodulator's restart turns each lane's references, modulo 4
    lane_quarters: tuple = (0, 0, 0, 0)
    # Core cycles by which each lane's framed sample has moved against the sync, -4 to 3
    lane_offsets: tuple = (0, 0, 0, 0)
    # Weights at the release as [lane][spur] = [re, im], zero if None
    weights: list = None
    # Lane outputs that reach the canceller, counted from lane 0 of frame 0, all if None
    lane_outputs: int = None


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width, counter=None):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    clipped = np.clip(value, low, high)
    if counter is not None:
        counter[0] += int(np.count_nonzero(clipped != value))
    return clipped


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def decimate(data, coef, count):
    # Output m is formed when input 2m arrives, older inputs than index 0 are zero
    full = np.convolve(np.asarray(data, dtype=np.int64), np.asarray(coef, dtype=np.int64))
    return full[0:2 * count:2]


def filter_stage(data, coef, shift, width, counter, decimating=True):
    data = np.asarray(data, dtype=np.int64)
    if decimating:
        sums = decimate(data, coef, (len(data) + 1) // 2)
    else:
        sums = np.convolve(data, np.asarray(coef, dtype=np.int64))[: len(data)]
    return saturate(round_shift(sums, shift), width, counter)


def demodulate(samples, coef, counter):
    # Fold e^{+j pi n / 2} into the HB1 signs
    samples = np.asarray(samples, dtype=np.int64)
    count = (len(samples) + 1) // 2
    centre = (len(coef) - 1) // 2
    in_phase_coef = [c * (-1) ** (k // 2) if k % 2 == 0 else 0 for k, c in enumerate(coef)]
    quadrature_coef = [coef[centre] if k == centre else 0 for k in range(len(coef))]
    alternate = np.where(np.arange(count) % 2 == 0, 1, -1).astype(np.int64)
    in_phase = alternate * decimate(samples, in_phase_coef, count)
    quadrature = -alternate * decimate(samples, quadrature_coef, count)
    shift = chain.STAGE_SHIFT["HB1"]
    width = chain.STAGE_OUT_W["HB1"]
    return (saturate(round_shift(in_phase, shift), width, counter),
            saturate(round_shift(quadrature, shift), width, counter))


def table_sin(index, table):
    quarter = 1 << (chain.NCO_TABLE_INDEX_W - 2)
    region = (index // quarter) % 4
    offset = index % quarter
    if region == 0:
        return table[offset]
    if region == 1:
        return table[quarter - offset]
    if region == 2:
        return -table[offset]
    return -table[quarter - offset]


def table_cos_sin(phase, table):
    index = (phase & MASK32) >> (chain.NCO_PHASE_W - chain.NCO_TABLE_INDEX_W)
    quarter = 1 << (chain.NCO_TABLE_INDEX_W - 2)
    return table_sin(index + quarter, table), table_sin(index, table)


def nco_states(count, settings):
    # Phase of sample p is used for sample p, the accumulators then step
    # Entry p also holds the frequency accumulator and the drift that take the phase from p to p + 1.
    commits = {p: (freq, drift) for p, freq, drift in settings.commits}
    phase = 0
    freq_acc = (settings.freq & MASK32) << chain.NCO_FRACTION_W
    drift = signed(settings.drift, 32)
    phases = []
    accumulators = []
    drifts = []
    for p in range(count):
        if p in commits:
            freq, new_drift = commits[p]
            freq_acc = (freq & MASK32) << chain.NCO_FRACTION_W
            drift = signed(new_drift, 32)
        phases.append(phase)
        accumulators.append(freq_acc)
        drifts.append(drift)
        phase = (phase + (freq_acc >> chain.NCO_FRACTION_W)) & MASK32
        freq_acc = (freq_acc + drift) & MASK48
    return phases, accumulators, drifts


def nco_phases(count, settings):
    return nco_states(count, settings)[0]


def centre_phase(phase, freq_acc, drift, final_taps):
    # Step the phase of sample p back to the centre sample of its output, L samples earlier
    # The L steps before p sum to L F - DS d / 2^16, and the drift term is taken from d >>> 16.
    lag = LMS_NCO_LEAD + chain.nco_centre_lag(final_taps)
    double_sum = lag * (lag + 1) // 2
    correction = (lag * (freq_acc >> chain.NCO_FRACTION_W) - double_sum * (drift >> chain.NCO_FRACTION_W)) & MASK32
    return (phase - correction) & MASK32


def nco_mix(in_phase, quadrature, phases, counter):
    table = chain.nco_table()
    cos_sin = np.array([table_cos_sin(p, table) for p in phases], dtype=np.int64)
    cosine = cos_sin[: len(in_phase), 0]
    sine = cos_sin[: len(in_phase), 1]
    mixed_i = in_phase * cosine + quadrature * sine
    mixed_q = quadrature * cosine - in_phase * sine
    return (saturate(round_shift(mixed_i, chain.NCO_SHIFT), chain.NCO_OUT_W, counter),
            saturate(round_shift(mixed_q, chain.NCO_SHIFT), chain.NCO_OUT_W, counter))


def run_lane(samples, coefficients, phases, saturations):
    stages = {}
    in_phase, quadrature = demodulate(samples, coefficients["HB1"], saturations["HB1"])
    stages["HB1"] = (in_phase, quadrature)

    # Run the second halfband
    name = "HB2"
    in_phase, quadrature = (filter_stage(part, coefficients[name], chain.STAGE_SHIFT[name],
                                         chain.STAGE_OUT_W[name], saturations[name])
                            for part in (in_phase, quadrature))
    stages[name] = (in_phase, quadrature)

    in_phase, quadrature = nco_mix(in_phase, quadrature, phases, saturations["NCO"])
    stages["NCO"] = (in_phase, quadrature)

    # Run the array filters
    for name in ("HB3", "HB4", "HB5", "FIN"):
        in_phase, quadrature = (filter_stage(part, coefficients[name], chain.STAGE_SHIFT[name],
                                             chain.STAGE_OUT_W[name], saturations[name],
                                             decimating=name != "FIN")
                                for part in (in_phase, quadrature))
        stages[name] = (in_phase, quadrature)
    return stages


def spur_cycles(sync_edge, load_edge):
    # The spur phases add a loaded SPUR_FREQ from the edge after its COMMIT load edge on
    return sync_edge + SYNC_TO_REFERENCE - 1 - load_edge


def lane_quarter(frame_index, first_frame_index):
    # Count the lane's samples from its framed sample at its first aligned release
    return (frame_index - first_frame_index) % 4


def lane_offset(frame_index, first_frame_index, sync_edge, first_sync_edge):
    # Take the lane's move in core cycles against the sync's, as a signed count modulo 8
    offset = (2 * (frame_index - first_frame_index) - (sync_edge - first_sync_edge)) % 8
    return offset - 8 if offset >= 4 else offset


def lane_correction(quarter, offset, freq):
    # Turn the spur back by the quarter turns and on by the offset, in steps of the 10-bit angle
    step = (freq >> 20) & 0xFFF
    step = step - 0x1000 if step & 0x800 else step
    return ((offset * step + 128) >> 8) - 256 * (quarter % 4)


def lane_outputs_before(sync_edge, next_sync_edge):
    # Count the lane slots that start no later than the restart of the next sync
    last_start = next_sync_edge + SYNC_TO_RESTART - (sync_edge + SYNC_TO_REFERENCE + REFERENCE_TO_SLOT)
    return max(last_start // SLOT_CYCLES + 1, 0)


def spur_phase(cycles, freq):
    # Take the upper 32 bits of the 38-bit accumulator, which adds SPUR_FREQ as a signed step
    step = freq - (1 << 32) if freq & 0x80000000 else freq
    return ((cycles * step) >> 6) & MASK32


def output_frames(sample_count):
    # Frame k needs ADC samples up to 32 k + FRAME_SAMPLE_OFFSET
    return (sample_count - 1 - FRAME_SAMPLE_OFFSET) // chain.DECIMATION + 1


def run_chain(samples, nco=None, final_taps=24, lms=None, coefficients=None):
    # Take samples as (lanes, N) with index 0 at the restart
    nco = nco or NcoSettings()
    samples = np.asarray(samples, dtype=np.int64)
    coefficients = coefficients or filter_coefficients(final_taps)
    final_taps = len(coefficients["FIN"])
    frames = output_frames(samples.shape[1])
    phases, accumulators, drifts = nco_states((samples.shape[1] + 3) // 4 + LMS_NCO_LEAD, nco)
    saturations = {name: [0] for name in ("HB1", "HB2", "NCO", "HB3", "HB4", "HB5", "FIN", "LMS")}
    lanes = [run_lane(lane, coefficients, phases, saturations) for lane in samples]
    out_i = np.array([lane["FIN"][0][:frames] for lane in lanes])
    out_q = np.array([lane["FIN"][1][:frames] for lane in lanes])

    # Take the NCO phase of each output's centre sample from the state of a later sample
    references = [chain.DECIMATION // 4 * k + LMS_NCO_LEAD for k in range(frames)]
    frame_phases = [centre_phase(phases[p], accumulators[p], drifts[p], final_taps) for p in references]
    settling = np.arange(frames) < chain.settle_frames(final_taps)
    weights = None
    if lms is not None and lms.enable:
        out_i, out_q, weights = lms_cancel(out_i, out_q, frame_phases, settling, lms, saturations["LMS"])
    return {
        "i": out_i,
        "q": out_q,
        "settling": settling,
        "stages": lanes,
        "saturations": {name: count[0] for name, count in saturations.items()},
        "nco_phases": phases[: (samples.shape[1] + 3) // 4],
        "lms_weights": weights,
    }


def lms_cancel(out_i, out_q, frame_phases, settling, settings, counter):
    table = chain.nco_table()
    lanes, frames = out_i.shape
    weights = [[[0, 0] for _ in range(chain.LMS_SPURS)] for _ in range(lanes)]
    if settings.weights is not None:
        weights = [[list(pair) for pair in lane] for lane in settings.weights]
    taken = lanes * frames if settings.lane_outputs is None else settings.lane_outputs
    result_i = np.zeros_like(out_i)
    result_q = np.zeros_like(out_q)
    high = (1 << (chain.LMS_W_W - 1)) - 1
    low = -(1 << (chain.LMS_W_W - 1))
    update_shift = chain.LMS_UPDATE_SHIFT + settings.mu_shift
    for k in range(frames):
        cycles = settings.spur_cycles + chain.FRAME_CYCLES * k
        angles = [spur_phase(cycles, settings.spur_freq[s]) - frame_phases[k] for s in range(chain.LMS_SPURS)]
        update = not settings.freeze and not settling[k]
        for lane in range(min(lanes, taken - lanes * k)):
            turns = [lane_correction(settings.lane_quarters[lane], settings.lane_offsets[lane], settings.spur_freq[s])
                     << (chain.NCO_PHASE_W - chain.NCO_TABLE_INDEX_W) for s in range(chain.LMS_SPURS)]
            references = [table_cos_sin(angles[s] + turns[s], table) for s in range(chain.LMS_SPURS)]

            # Subtract the spur estimate
            estimate_i = 0
            estimate_q = 0
            for s in range(chain.LMS_SPURS):
                if settings.spur_enable[s]:
                    cosine, sine = references[s]
                    weight_i, weight_q = weights[lane][s]
                    estimate_i += weight_i * cosine - weight_q * sine
                    estimate_q += weight_i * sine + weight_q * cosine
            error = [int(out_i[lane, k]) - round_shift(estimate_i, chain.LMS_ESTIMATE_SHIFT),
                     int(out_q[lane, k]) - round_shift(estimate_q, chain.LMS_ESTIMATE_SHIFT)]
            error = [int(saturate(e, chain.LMS_OUT_W, counter)) for e in error]
            result_i[lane, k], result_q[lane, k] = error

            # Step the weights
            if update:
                for s in range(chain.LMS_SPURS):
                    if settings.spur_enable[s]:
                        cosine, sine = references[s]
                        step_i = (error[0] * cosine + error[1] * sine) >> update_shift
                        step_q = (error[1] * cosine - error[0] * sine) >> update_shift
                        weights[lane][s][0] = min(max(weights[lane][s][0] + step_i, low), high)
                        weights[lane][s][1] = min(max(weights[lane][s][1] + step_q, low), high)
    return result_i, result_q, weights


def frame_words(in_phase, quadrature):
    # Pack one lane as I[23:8], {I[7:0], Q[23:16]}, Q[15:0]
    i_bits = int(in_phase) & 0xFFFFFF
    q_bits = int(quadrature) & 0xFFFFFF
    return [i_bits >> 8, ((i_bits & 0xFF) << 8) | (q_bits >> 16), q_bits & 0xFFFF]


def frame_data(result, k):
    words = []
    for lane in range(result["i"].shape[0]):
        words += frame_words(result["i"][lane, k], result["q"][lane, k])
    return words


def tone_frequency(in_phase, quadrature, rate):
    # Estimate the frequency of one complex tone from its phase steps
    signal = np.asarray(in_phase, dtype=float) + 1j * np.asarray(quadrature, dtype=float)
    step = np.angle(np.sum(signal[1:] * np.conj(signal[:-1])))
    return step / (2 * np.pi) * rate


def whole_chain_response(coefficients):
    # Convolve every stage at the ADC rate, ignoring rounding
    response = np.array([1.0])
    for name, step in chain.STAGE_INPUT_STEP.items():
        upsampled = np.zeros((len(coefficients[name]) - 1) * step + 1)
        upsampled[::step] = np.asarray(coefficients[name]) / (1 << COEF_FRACTION)
        response = np.convolve(response, upsampled)
    return response
