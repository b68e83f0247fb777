# Test case generator

import argparse
import math
import sys
from pathlib import Path

import numpy as np

import cns_model as model
from cns_model import (
    CHANNELS, COEF_MAX, COEF_MIN, COEF_SET, LMS, MASK0, MASK1, MED_MIN, MED_THR,
    NOTCH, PEDESTAL, SAMPLE_LIMIT, coefficient_packet, notch_packet, pack_pair, pack_taps,
    register_packet,
)

GENERATOR = "model/gen_cases.py"
ROOT = Path(__file__).resolve().parent.parent
FRAME_LIMIT = 120


def log(message):
    print(message, flush=True)


def notch_value(r1, r2, step, enable1, enable2, adapt):
    return r1 | r2 << 4 | step << 8 | int(enable1) << 16 | int(enable2) << 17 | int(adapt) << 18


def lms_value(mu, enable):
    return mu | int(enable) << 8


def notch_coefficient(period):
    return round(-2 * math.cos(2 * math.pi / period) * (1 << 14))


def pedestal_packets(pedestals, extra_bits=None):
    data = b""
    for channel, pedestal in enumerate(pedestals):
        value = int(pedestal) if extra_bits is None else int(extra_bits[channel]) << 12 | int(pedestal)
        data += register_packet(PEDESTAL + channel, value)
    return data


def interleave(packets):
    data = b""
    for index in range(max(len(queue) for queue in packets)):
        data += b"".join(queue[index] for queue in packets if index < len(queue))
    return data


def to_codes(signal):
    return np.clip(np.rint(signal), 0, 4095).astype(int)


def step_levels(frames, steps):
    levels = np.zeros(frames)
    for frame, level in steps:
        levels[frame:] = level
    return levels


# Peak workload

def workload(rng):
    frames = 120
    warmup = 4
    n = np.arange(frames + warmup)

    # Common-mode lines and random drift
    microphonic = 720 * np.sin(2 * np.pi * n / 64 + 0.4)
    regulator = 430 * np.sin(2 * np.pi * n / 8 + 1.1)
    drift = np.cumsum(rng.normal(0, 40, n.size))
    drift = np.convolve(drift - drift.mean(), np.ones(6) / 6, mode="same")
    common = microphonic + regulator + drift

    # Board coupling per channel
    gains = rng.uniform(0.72, 1.12, CHANNELS)
    second = rng.uniform(-0.22, 0.22, CHANNELS)
    third = rng.uniform(-0.1, 0.1, CHANNELS)
    baselines = rng.integers(1880, 2220, CHANNELS)
    signal = np.zeros((frames, CHANNELS))
    for channel in range(CHANNELS):
        taps = gains[channel] * np.array([1.0, second[channel], third[channel]])
        coupled = np.convolve(common, taps)[warmup:warmup + frames]
        signal[:, channel] = baselines[channel] + coupled + rng.normal(0, 18, frames)

    # Large pulses on a few channels
    shape = 1.0 - np.exp(-np.arange(8) / 0.7)
    shape = shape * np.exp(-np.arange(8) / 2.5)
    shape /= shape.max()
    for channel in (5, 22, 41, 58, 30):
        for start in rng.choice(np.arange(6, frames - 8), 4, replace=False):
            amplitude = rng.uniform(900, 1500) * rng.choice([1, -1])
            signal[start:start + 8, channel] += amplitude * shape

    # Configure pedestals, median, LMS and notches
    pedestals = baselines + rng.integers(-8, 9, CHANNELS)
    setup = pedestal_packets(pedestals)
    setup += register_packet(MED_THR, 400)
    setup += register_packet(LMS, lms_value(11, True))
    setup += register_packet(NOTCH, notch_value(3, 4, 6, True, True, True))

    # Preload notch coefficients and the first coefficient word on four slots each
    a1 = notch_coefficient(8)
    a2 = notch_coefficient(64)
    typical = np.median(gains)
    packets = [[] for _ in range(4)]
    for partition in range(4):
        for slot in range(4):
            packets[partition].append(notch_packet(partition, 4 * slot + 3, pack_pair(a1, a2)))
        for slot in range(4, 8):
            channel = 16 * partition + slot
            taps = [round(0.8 * gains[channel] / typical * (1 << 22)), round(0.8 * second[channel] * (1 << 22)), 0, 0]
            packets[partition].append(coefficient_packet(partition, 4 * slot, pack_taps(taps)))
    setup += interleave(packets)

    return setup, to_codes(signal)


def check_workload(result):
    protected = [CHANNELS - frame.decision.unprotected for frame in result.frames]
    fallback = sum(frame.decision.fallback for frame in result.frames)
    early = np.sqrt(np.mean(np.square(result.errors[:20])))
    late = np.sqrt(np.mean(np.square(result.errors[-20:])))
    codes = result.adc
    log(f"  codes {codes.min()} to {codes.max()}, {np.mean(codes == 0) + np.mean(codes == 4095):.4f} clipped")
    log(f"  protected channels a frame {min(protected)} to {max(protected)}, {fallback} fallback frames")
    log(f"  FIR output rms {early:.0f} in the first 20 frames, {late:.0f} in the last 20")
    notch_words = [partition.notch[4 * slot + 3] for partition in result.model.partitions for slot in range(16)]
    adapted = sum(word != result.initial_notch.get(index, 0) for index, word in enumerate(notch_words))
    log(f"  {adapted} of 64 notch coefficient words adapted")
    return [
        (codes.min() < 200 and codes.max() > 3900, "codes cover most of the ADC range"),
        (max(protected) > 0 and min(protected) < CHANNELS, "protection varies"),
        (0 < fallback < len(result.frames), "some but not all frames fall back"),
        (late < 0.7 * early, "LMS reduces the FIR output"),
        (adapted == 64, "every notch coefficient word adapts"),
    ]


# Median step and staircase

def median_step(rng):
    frames = 64
    offsets = rng.integers(-25, 26, CHANNELS)
    noise = np.clip(np.rint(rng.normal(0, 4, (frames, CHANNELS))), -12, 12)
    levels = step_levels(frames, [(12, 600), (36, -1800), (44, -300)])
    levels[24:36] = 600 - 200 * np.arange(1, 13)
    values = levels[:, None] + offsets[None, :] + noise

    # Exact values around the threshold
    values[52:] = 100
    values[54, :32] = 400
    values[54, 32:] = 401
    values[55] = 400
    values[56, :33] = 100
    values[56, 33:] = 99
    values[57, :31] = 401
    values[57, 31:] = 100
    values[58:] = 100 + np.arange(CHANNELS)[None, :]

    setup = register_packet(MED_THR, 300)
    setup += register_packet(LMS, lms_value(8, True))
    return setup, to_codes(values + 2048)


def check_median_step(result):
    flags = [frame for frame, item in enumerate(result.frames) if item.decision.fallback]
    stale = stale_median_changes(result)
    log(f"  fallback frames {flags}")
    log(f"  a median one frame late would change {stale} headers")
    medians = [item.decision.median for item in result.frames]
    return [
        (flags == [12, 44, 52], "fallback exactly at the steps"),
        (stale >= 10, "headers depend on m[n-1] rather than m[n-2]"),
        (result.frames[54].decision.candidates == 32 and medians[54] == 400, "threshold is inclusive"),
        (result.frames[56].decision.candidates == 33 and medians[56] == 100, "threshold is inclusive below the median"),
    ]


def stale_median_changes(result):
    changes = 0
    medians = [0, 0] + [item.decision.median for item in result.frames]
    for frame, item in enumerate(result.frames):
        values = [int(code) - 2048 for code in result.adc[frame]]
        late = model.median_unit(values, [True] * CHANNELS, medians[frame], 300, 0)
        changes += (late.fallback, late.candidates) != (item.decision.fallback, item.decision.candidates)
    return changes


# Step of three thresholds

def step_three_thresholds(rng):
    frames = 64
    threshold = 150
    step = 3 * threshold
    offsets = rng.integers(-20, 21, CHANNELS)
    noise = np.clip(np.rint(rng.normal(0, 4, (frames, CHANNELS))), -10, 10)
    order = rng.permutation(CHANNELS - 1)
    group = order[:40]
    pulsed = order[40:60]
    levels = np.zeros((frames, CHANNELS))
    levels[10:] = step
    levels[20:28, group] = 2 * step
    levels[28:40] = 2 * step
    levels[30, order[:32]] = 3 * step
    levels[34:40, pulsed] = 3 * step
    levels[40:46] = step
    levels[46:52] = 0
    levels[52:58] = -step
    levels[58:] = -2 * step
    values = levels + offsets[None, :] + noise

    # Mask the last channel so that half of the available count rounds down
    pedestals = 2048 + rng.integers(-30, 31, CHANNELS)
    setup = pedestal_packets(pedestals)
    setup += register_packet(MED_THR, threshold)
    setup += register_packet(MASK1, 1 << 31)
    return setup, to_codes(values + pedestals[None, :])


def check_step_three_thresholds(result):
    flags = [frame for frame, item in enumerate(result.frames) if item.decision.fallback]
    counts = [item.decision.candidates for item in result.frames]
    log(f"  fallback frames {flags}")
    log(f"  candidates at frames 20, 21, 30, 34: {counts[20]}, {counts[21]}, {counts[30]}, {counts[34]}")
    return [
        (flags == [10, 20, 40, 46, 52, 58], "fallback at every step of three thresholds"),
        (result.frames[20].decision.unprotected == 23 and counts[20] == 63, "partial step falls back to all channels"),
        (counts[21] == 40 and counts[34] == 43, "protected channels leave the candidates"),
        (counts[30] == 31 and result.frames[30].decision.available == 63, "minimum of an odd count rounds down"),
    ]


# Masks, minimum and extreme codes

def masks(rng):
    frames = 48
    masked = [4, 5, 6, 7, 16, 31, 32, 47, 56, 57, 58, 59]
    mask = sum(1 << channel for channel in masked)
    pedestals = rng.integers(1500, 2600, CHANNELS)
    pedestals[[3, 40, 50]] = 0
    pedestals[[9, 20, 63]] = 4095
    available = [channel for channel in range(CHANNELS) if channel not in masked]

    # Drifting level with small channel offsets
    level = 300 * np.sin(2 * np.pi * np.arange(frames) / 48)
    offsets = rng.integers(-30, 31, CHANNELS)
    values = level[:, None] + offsets[None, :] + rng.normal(0, 10, (frames, CHANNELS))
    codes = values + pedestals[None, :]

    # Masked channels at the extremes or near the median
    for frame in range(frames):
        choice = frame % 3
        if choice < 2:
            codes[frame, masked] = 4095 * choice

    # Extreme codes on available channels
    for frame in range(12, 17):
        codes[frame, [11, 27, 44]] = 4095 * (frame % 2)
        codes[frame, 61] = 4095 * (1 - frame % 2)

    # Whole frames at 0, at 4095, at one code and at the pedestals
    codes[8] = 0
    codes[9] = 4095
    codes[20] = 2000
    codes[21] = pedestals

    # Unprotected counts between half the available channels and the minimum
    jumped = rng.permutation([channel for channel in available if pedestals[channel] < 4095])
    codes[28:32] = pedestals[None, :] + 40
    codes[30, jumped[:25]] += 600
    codes[31, jumped[:21]] += 600

    extra_bits = rng.integers(0, 1 << 20, CHANNELS)
    setup = pedestal_packets(pedestals, extra_bits)
    setup += register_packet(MED_THR, 0x5A5AE000 | 200)
    setup += register_packet(MED_MIN, 0xFFFFFF80 | 30)
    setup += register_packet(MASK0, mask & 0xFFFFFFFF)
    setup += register_packet(MASK1, mask >> 32)
    setup += register_packet(NOTCH, notch_value(2, 5, 5, True, False, True))
    return setup, to_codes(codes)


def check_masks(result):
    decisions = [item.decision for item in result.frames]
    log(f"  available {decisions[0].available}, candidates at frames 30 and 31: "
        f"{decisions[30].candidates}, {decisions[31].candidates}")
    log(f"  fallback frames {[frame for frame, item in enumerate(decisions) if item.fallback]}")
    return [
        (all(item.available == 52 for item in decisions), "twelve channels masked"),
        (decisions[30].unprotected == 27 and decisions[30].fallback, "MED_MIN overrides half of the available"),
        (decisions[31].unprotected == 31 and not decisions[31].fallback, "MED_MIN reached"),
        (np.any(result.adc == 0) and np.any(result.adc == 4095), "extreme codes present"),
        (decisions[21].median == 0 and decisions[21].candidates > 0, "frame of equal values"),
    ]


# Static coefficient sets

def coefficient_sets(rng):
    frames = 48
    n = np.arange(frames)
    common = 600 + 1100 * np.sin(2 * np.pi * n / 24) + 250 * np.sin(2 * np.pi * n / 7 + 0.5) + 6 * n
    gains = rng.uniform(0.8, 1.2, CHANNELS)
    pedestals = 1000 + 5 * np.arange(CHANNELS)
    values = gains[None, :] * common[:, None] + rng.normal(0, 5, (frames, CHANNELS))

    setup = pedestal_packets(pedestals)
    setup += register_packet(LMS, lms_value(9, False))
    setup += register_packet(COEF_SET, 1)

    # Active set 1 and fallback set 0 with different taps
    packets = [[] for _ in range(4)]
    for partition in range(4):
        for slot in range(16):
            decay = rng.uniform(0.3, 0.7)
            taps = [round(rng.uniform(-1.0, 1.0) * decay ** k * (1 << 22)) for k in range(16)]
            words = 4 if slot < 4 else 1
            for word in range(words):
                value = pack_taps(taps[4 * word:4 * word + 4])
                packets[partition].append(coefficient_packet(partition, 128 + 4 * slot + word, value))
            if slot < 8:
                fallback = [round(rng.uniform(-0.6, 0.6) * (1 << 22)) for _ in range(4)]
                packets[partition].append(coefficient_packet(partition, 4 * slot, pack_taps(fallback)))

    # Taps at both limits on the last two slots
    for slot, tap in ((14, COEF_MAX), (15, COEF_MIN)):
        for word in range(4):
            packets[3].append(coefficient_packet(3, 128 + 4 * slot + word, pack_taps([tap] * 4)))

    setup += interleave(packets)
    return setup, to_codes(values + pedestals[None, :])


def check_coefficient_sets(result):
    samples = np.array([[model.to_signed(sample, 16) for sample in item.samples] for item in result.frames])
    other = model.CnsModel()
    other.send(result.setup)
    other.write_register(COEF_SET, 0)
    differ = set()
    for frame, codes in enumerate(result.adc):
        item = other.process_frame([int(code) for code in codes])
        differ.update(channel for channel in range(CHANNELS) if item.samples[channel] != result.frames[frame].samples[channel])
    log(f"  {len(differ)} channels differ with set 0 active")
    log(f"  clamped samples: {int(np.sum(samples == SAMPLE_LIMIT))} high, {int(np.sum(samples == -SAMPLE_LIMIT))} low")
    return [
        (len(differ) == CHANNELS, "every channel depends on the active set"),
        (np.any(samples[:, 62] == -SAMPLE_LIMIT) and np.any(samples[:, 63] == SAMPLE_LIMIT), "FIR output clamps"),
    ]


CASES = {
    "workload": (workload, check_workload, 11),
    "median_step": (median_step, check_median_step, 12),
    "step3thr": (step_three_thresholds, check_step_three_thresholds, 13),
    "masks": (masks, check_masks, 14),
    "coefsets": (coefficient_sets, check_coefficient_sets, 15),
}


class Result:
    def __init__(self, setup, adc):
        self.setup = setup
        self.adc = adc
        self.model = model.CnsModel()
        self.model.send(setup)
        self.initial_notch = {
            16 * index + slot: partition.notch[4 * slot + 3]
            for index, partition in enumerate(self.model.partitions)
            for slot in range(16)
        }
        self.frames = [self.model.process_frame([int(code) for code in codes]) for codes in adc]
        self.errors = np.array([item.errors for item in self.frames], dtype=float)
        self.words = [word for item in self.frames for word in item.words]


def generate(name, output):
    build, check, seed = CASES[name]
    setup, adc = build(np.random.default_rng(seed))
    frames = len(adc)
    log(f"{name}: {frames} frames, {len(setup)} setup bytes")
    if frames > FRAME_LIMIT:
        raise SystemExit(f"{name}: {frames} frames exceed the limit of {FRAME_LIMIT}")

    # Run the model and check the case's purpose
    result = Result(setup, adc)
    if result.model.downlink_errors:
        raise SystemExit(f"{name}: setup has {result.model.downlink_errors} downlink errors")
    failed = []
    for passed, label in check(result):
        log(f"  {'ok' if passed else 'FAILED'}: {label}")
        if not passed:
            failed.append(label)
    if failed:
        raise SystemExit(f"{name}: case does not exercise {', '.join(failed)}")

    # Write the files
    folder = output / name
    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "meta.hex", [frames, len(setup)], 8, GENERATOR)
    model.write_hex(folder / "setup.hex", setup, 2, GENERATOR)
    model.write_hex(folder / "adc.hex", adc.reshape(-1), 3, GENERATOR)
    model.write_hex(folder / "expect.hex", result.words, 8, GENERATOR)
    log(f"  wrote {folder}, {len(result.words)} uplink words")
    return frames


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the test cases.")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help=f"cases to write, all by default: {', '.join(CASES)}")
    args = parser.parse_args(argv)
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    total = sum(generate(name, args.output) for name in args.cases or CASES)
    log(f"{total} frames in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
