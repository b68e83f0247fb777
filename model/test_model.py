# Reference model checks

import math
import random
import sys
import traceback
from pathlib import Path

import numpy as np

import cns_model as model
from cns_model import (
    COEF_SET, CTRL, LMS, MASK0, MED_MIN, MED_THR, NOTCH, PEDESTAL, CnsModel, coefficient_packet,
    notch_packet, pack_pair, pack_taps, register_packet,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "median_step", "step3thr", "masks", "coefsets")


def flat_frame(value):
    return [2048 + value] * model.CHANNELS


def signed_samples(frame):
    return [model.to_signed(sample, 16) for sample in frame.samples]


# Median

def test_bit_serial_median_matches_sort():
    generator = random.Random(7)
    for trial in range(5000):
        count = generator.randint(1, 64)
        pool = [generator.randint(-4096, 4095), generator.randint(-2, 2), -4096, 4095, -1, 0]
        values = [generator.choice(pool) for _ in range(count)]
        assert model.lower_median_bit_serial(values) == model.lower_median_sorted(values), values
    assert model.lower_median_bit_serial([5, -7]) == -7
    assert model.lower_median_bit_serial([3, 1, 2, 4]) == 2
    try:
        model.lower_median_bit_serial([4096])
    except ValueError:
        pass
    else:
        raise AssertionError("a 14-bit median input was accepted")


def test_median_unit_rules():
    everyone = [True] * 4

    # Unprotected channels form the candidates
    decision = model.median_unit([10, -5, 300, 7], everyone, 0, 20, 0)
    assert decision == (7, False, 3, 4, 3)

    # Threshold is inclusive on both sides
    decision = model.median_unit([20, -20, 21, -21], everyone, 0, 20, 0)
    assert decision == (-20, False, 2, 4, 2)

    # Too few unprotected channels fall back to all available
    decision = model.median_unit([10, 300, 400, 500], everyone, 0, 20, 0)
    assert decision == (300, True, 4, 4, 1)

    # Half of an odd count rounds down
    decision = model.median_unit([10, 300, 400], [True] * 3, 0, 20, 0)
    assert decision == (10, False, 1, 3, 1)

    # MED_MIN replaces half the available count
    decision = model.median_unit([10, 12, 400, 500], everyone, 0, 20, 3)
    assert decision == (12, True, 4, 4, 2)

    # Masked channels take no part
    decision = model.median_unit([10, 12, 14, -900], [True, True, False, True], 0, 20, 0)
    assert decision == (10, False, 2, 3, 2)

    # No available channel keeps the last median and flags the fallback
    decision = model.median_unit([10, 12], [False, False], -33, 20, 0)
    assert decision == (-33, True, 0, 0, 0)


def test_protection_uses_last_median():
    engine = CnsModel()
    engine.write_register(MED_THR, 100)
    headers = []
    for value in (0, 150, 300, 450):
        frame = engine.process_frame(flat_frame(value))
        headers.append(model.decode_header(frame.words[0]))
    assert [header["fallback"] for header in headers] == [0, 1, 1, 1]
    assert [header["candidates"] for header in headers] == [64, 64, 64, 64]
    assert engine.median == 450

    engine.reset()
    engine.write_register(MED_THR, 200)
    flags = [engine.process_frame(flat_frame(value)).decision.fallback for value in (0, 150, 300, 450)]
    assert flags == [False, False, False, False]


# Downlink

def test_downlink_packets():
    data = (
        register_packet(MED_THR, 0x1234)
        + bytes([0x07])
        + coefficient_packet(6, 0x85, 0x0102030405060708090A0B0C)
        + notch_packet(3, 0x13, 0xDEADBEEF)
    )
    packets, errors, left = model.decode_packets(data)
    assert errors == 1 and left == 0
    assert packets[0] == (1, 0x0001, None, None, 0x1234)
    assert packets[1] == (2, None, 2, 0x85, 0x0102030405060708090A0B0C)
    assert packets[2] == (3, None, 3, 0x13, 0xDEADBEEF)
    assert list(data[:7]) == [0x01, 0x00, 0x01, 0x00, 0x00, 0x12, 0x34]


def test_register_writes():
    engine = CnsModel()
    assert engine.settings() == (True, 6, 6, 6, 4, False, False, False, 0)

    # Send one packet in two pieces and bad packets around it
    packet = register_packet(MED_MIN, 0xFFFFFF85)
    engine.send(bytes([0x00]) + packet[:3])
    engine.send(packet[3:] + register_packet(0x0005, 1) + register_packet(PEDESTAL + 64, 1))
    engine.send(register_packet(PEDESTAL + 63, 0xABCDE123) + register_packet(NOTCH, 0xFFFFFFFF))
    assert engine.registers[MED_MIN] == 0x05
    assert engine.registers[PEDESTAL + 63] == 0x123
    assert engine.settings() == (True, 6, 16, 16, 15, True, True, True, 0)
    assert engine.downlink_errors == 3

    # Errors show in the status word
    frame = engine.process_frame(flat_frame(0))
    assert model.decode_status(frame.words[-1])["downlink_errors"] == 3

    # CTRL.RUN low drops the input
    engine.send(register_packet(CTRL, 0))
    assert engine.process_frame(flat_frame(0)) is None
    engine.send(register_packet(CTRL, 1))
    assert engine.process_frame(flat_frame(0)).number == 1


# Memories

def test_coefficient_layout():
    engine = CnsModel()
    taps = [0x123456, -0x000001, 0x7FFFFF, -0x800000]
    engine.send(coefficient_packet(0xFE, 128 + 4 * 5 + 2, pack_taps(taps)))
    partition = engine.partitions[2]
    address = 128 + 22
    assert partition.coef[0][address] == 0xFF123456
    assert partition.coef[1][address] == 0xFFFFFFFF
    assert partition.coef[2][address] == 0x8000007F
    assert partition.taps(5, 1)[8:12] == taps
    assert partition.taps(5, 0) == [0] * 16

    engine.send(notch_packet(1, 4 * 3 + 3, pack_pair(-2, 300)))
    assert engine.partitions[1].notch[15] == 0xFFFE012C
    assert engine.partitions[1].notch_state(3)[6:] == [-2, 300]


def test_fir_delay_line_and_floor():
    engine = CnsModel()
    engine.send(register_packet(LMS, 0x006) + register_packet(MED_THR, 8191))
    engine.send(coefficient_packet(0, 4 * 1 + 0, pack_taps([0, 0, 0, 1 << 22])))
    engine.send(coefficient_packet(0, 4 * 2 + 0, pack_taps([-(1 << 21), 0, 0, 0])))
    levels = [40, -7, 300, 3, -1000, 55, 3]
    for index, level in enumerate(levels):
        frame = engine.process_frame(flat_frame(level))
        samples = signed_samples(frame)
        delayed = levels[index - 3] if index >= 3 else 0
        assert samples[1] == level - delayed
        assert samples[2] == level - math.floor(-level / 2)
        assert samples[0] == level


def test_fir_output_clamps():
    engine = CnsModel()
    engine.send(register_packet(LMS, 0x006) + register_packet(MED_THR, 8191))
    engine.partitions[3].write_taps(14, 0, [(1 << 23) - 1] * 16)
    engine.partitions[3].write_taps(15, 0, [-(1 << 23)] * 16)
    first = signed_samples(engine.process_frame(flat_frame(2000)))
    assert first[62:] == [2000 - 3999, 2000 + 4000]
    for index in range(8):
        last = signed_samples(engine.process_frame(flat_frame(2000)))
    assert last[62:] == [-32767, 32767]


def test_fir_matches_numpy():
    generator = np.random.default_rng(3)
    engine = CnsModel()
    engine.send(register_packet(LMS, 0x00F) + register_packet(MED_THR, 8191))
    weights = generator.integers(-(1 << 23), 1 << 23, (64, 16))
    for channel in range(64):
        for word in range(4):
            value = pack_taps([int(tap) for tap in weights[channel, 4 * word:4 * word + 4]])
            engine.send(coefficient_packet(channel // 16, 4 * (channel % 16) + word, value))

    # Compare with an independent integer FIR
    codes = generator.integers(0, 4096, (40, 64))
    history = np.zeros(16, dtype=np.int64)
    for codes_frame in codes:
        values = codes_frame.astype(np.int64) - 2048
        median = np.sort(values)[31]
        history = np.concatenate(([median], history[:15]))
        estimate = np.floor_divide(weights.astype(np.int64) @ history, 1 << 22)
        expected = np.clip(values - estimate, -32767, 32767)
        frame = engine.process_frame([int(code) for code in codes_frame])
        assert frame.decision.median == median
        assert signed_samples(frame) == expected.tolist()


def test_lms_update():
    engine = CnsModel()
    engine.send(register_packet(LMS, 0x102) + register_packet(MED_THR, 8191))
    start = [(1 << 23) - 10, -(1 << 23) + 10] + [0] * 14
    engine.partitions[0].write_taps(0, 0, start)

    # Frame 0 has no pending update
    first = engine.process_frame(flat_frame(100))
    assert engine.partitions[0].taps(0, 0) == start
    error = first.errors[0]
    assert error == 100 - ((((1 << 23) - 10) * 100) >> 22)

    # Frame 1 applies sgn(e[0]) sgn(m[0 - k]) 2^6
    engine.process_frame(flat_frame(-50))
    direction = 1 if error >= 0 else -1
    expected = [min(max(tap + direction * 64, -(1 << 23)), (1 << 23) - 1) for tap in start]
    assert engine.partitions[0].taps(0, 0) == expected

    # Absent port clears the pending update
    before = engine.partitions[0].taps(0, 0)
    frame = engine.process_frame(flat_frame(10), absent_ports=0x1)
    assert frame.samples[:16] == [0x8000] * 16
    assert model.decode_header(frame.words[0])["absent"] == 1
    engine.process_frame(flat_frame(10))
    assert engine.partitions[0].taps(0, 0) == before


def test_lms_reduces_error():
    generator = np.random.default_rng(5)
    engine = CnsModel()
    engine.send(register_packet(LMS, 0x10B) + register_packet(MED_THR, 8191))
    gains = np.linspace(0.5, 1.5, 64)
    errors = []
    for level in generator.normal(0, 600, 200):
        codes = np.clip(np.rint(2048 + level * gains), 0, 4095).astype(int)
        errors.append(engine.process_frame(codes.tolist()).errors)
    errors = np.array(errors, dtype=float)
    early = np.sqrt(np.mean(errors[:20] ** 2))
    late = np.sqrt(np.mean(errors[-20:] ** 2))
    assert late < 0.35 * early, (early, late)

    # White common mode gives the channel's gain on tap 0
    for channel in (0, 31):
        taps = np.array(engine.partitions[channel // 16].taps(channel % 16, 0)) / (1 << 22)
        assert abs(taps[0] - gains[channel] / gains[31]) < 0.1, (channel, taps[0])
        assert np.max(np.abs(taps[1:])) < 0.15, (channel, taps)


# Notch

def test_notch_single_step():
    out, coefficient = model.notch_section(1000, 200, -100, 50, -30, -16384, 2, True, True, 3)
    assert (out, coefficient) == (755, -16392)
    out, coefficient = model.notch_section(1000, 200, -100, 50, -30, -16384, 2, False, True, 3)
    assert (out, coefficient) == (1000, -16384)
    out, coefficient = model.notch_section(-40000, 0, 0, 0, 0, 32767, 1, True, True, 15)
    assert (out, coefficient) == (-32767, 32767)


def test_notch_matches_float_filter():
    generator = np.random.default_rng(9)
    shift = 3
    radius = 1 - 2.0 ** -shift
    for period in (5, 9, 20):
        a = round(-2 * math.cos(2 * math.pi / period) * (1 << 14))
        inputs = np.rint(generator.normal(0, 2000, 400)).astype(int)
        state = [0, 0, 0, 0]
        exact = [0.0, 0.0, 0.0, 0.0]
        deviation = []
        for sample in inputs:
            s1, s2, t1, t2 = state
            out, _ = model.notch_section(int(sample), s1, s2, t1, t2, a, shift, True, False, 0)
            state = [int(sample), s1, out, t1]
            f1, f2, g1, g2 = exact
            value = sample + a / 16384 * f1 + f2 - radius * a / 16384 * g1 - radius ** 2 * g2
            exact = [sample, f1, value, g1]
            deviation.append(out - value)
        assert np.max(np.abs(deviation)) < 40, (period, np.max(np.abs(deviation)))

    # Tone at the notch frequency is removed
    a = round(-2 * math.cos(2 * math.pi / 8) * (1 << 14))
    state = [0, 0, 0, 0]
    outputs = []
    for index in range(300):
        sample = round(3000 * math.sin(2 * math.pi * index / 8 + 0.3))
        s1, s2, t1, t2 = state
        out, _ = model.notch_section(sample, s1, s2, t1, t2, a, shift, True, False, 0)
        state = [sample, s1, out, t1]
        outputs.append(out)
    assert max(abs(value) for value in outputs[-100:]) < 30


def test_notch_memory_sequence():
    for enable1 in (1, 0):
        engine = CnsModel()
        engine.send(register_packet(NOTCH, 0x60323 | enable1 << 16) + register_packet(MED_THR, 8191))
        engine.send(notch_packet(0, 3, pack_pair(-23170, 1000)))
        state = [0, 0, 0, 0, 0, 0, -23170, 1000]
        for value in (500, -200, 900, 0, -700, 1500, -30):
            frame = engine.process_frame(flat_frame(value))
            error = frame.errors[0]

            # Section 2 reads section 1's old output history
            x1, x2, u1, u2, y1, y2, a1, a2 = state
            out1, a1 = model.notch_section(error, x1, x2, u1, u2, a1, 4, enable1, True, 3)
            out2, a2 = model.notch_section(out1, u1, u2, y1, y2, a2, 3, True, True, 3)
            state = [error, x1, out1, u1, out2, y1, a1, a2]
            assert engine.partitions[0].notch_state(0) == state
            assert signed_samples(frame)[0] == out2
        assert (state[6] != -23170) == bool(enable1) and state[7] != 1000
        if not enable1:
            assert state[2] == state[0]


# Uplink

def test_frame_packing():
    engine = CnsModel()
    engine.send(register_packet(LMS, 0) + register_packet(MED_THR, 8191))
    codes = [2048 + channel for channel in range(64)]
    frame = engine.process_frame(codes)
    assert len(frame.words) == 34
    assert frame.words[0] == 0xA0400000
    assert frame.words[1] == 0x00100000 and frame.words[2] == 0x00300020
    assert frame.words[31] == 0x001F000F and frame.words[32] == 0x003F002F
    assert frame.words[33] == 31 << 19
    assert model.unpack_data(frame.words[1:33]) == list(range(64))

    # Absent ports and a discarded frame
    frame = engine.process_frame(codes, absent_ports=0b0110)
    assert frame.words[0] >> 16 == 0xA620
    assert frame.words[1] == 0x80000000 and frame.words[2] == 0x00308000
    assert engine.process_frame(codes, absent_ports=0xF) is None
    frame = engine.process_frame(codes, output_dropped=True)
    assert frame.words is None
    frame = engine.process_frame(codes)
    assert frame.words[0] & 0xFFFF == 3
    assert model.decode_status(frame.words[-1])["frame_drops"] == 1


def test_status_counters_hold_at_63():
    engine = CnsModel()
    codes = flat_frame(0)

    # Downlink errors from 62 past 63, then ten more
    engine.send(bytes(range(0x80, 0x80 + 62)))
    assert model.decode_status(engine.process_frame(codes).words[-1])["downlink_errors"] == 62
    engine.send(register_packet(0x0006, 1) + bytes([0xE7]))
    assert model.decode_status(engine.process_frame(codes).words[-1])["downlink_errors"] == 63
    engine.send(bytes([0x10]) * 5 + register_packet(0x0030, 0) * 5)
    assert engine.downlink_errors == 74
    assert model.decode_status(engine.process_frame(codes).words[-1])["downlink_errors"] == 63

    # Frames dropped past 63
    for _ in range(75):
        assert engine.process_frame(codes, output_dropped=True).words is None
    status = model.decode_status(engine.process_frame(codes).words[-1])
    assert status["frame_drops"] == 63 and status["downlink_errors"] == 63

    # The model keeps no write buffer, so the write counter is set directly
    engine.write_drops = 76
    status = model.decode_status(engine.process_frame(codes).words[-1])
    assert (status["frame_drops"], status["write_drops"], status["downlink_errors"]) == (63, 63, 63)
    assert status["median"] == 0 and status["bist_fault"] == 0

    # Reset clears every counter
    engine.reset()
    status = model.decode_status(engine.process_frame(codes).words[-1])
    assert (status["frame_drops"], status["write_drops"], status["downlink_errors"]) == (0, 0, 0)


def test_mask_register():
    engine = CnsModel()
    engine.send(register_packet(MASK0, 0xFFFFFFFF) + register_packet(0x0004, 0x0000FFFF))
    frame = engine.process_frame([4095] * 48 + [2048 + 5] * 16)
    assert frame.decision == (5, False, 16, 16, 16)


def test_coefficient_set_switch():
    engine = CnsModel()
    engine.send(register_packet(MED_THR, 8191) + register_packet(LMS, 0x104))
    engine.send(coefficient_packet(1, 4 * 3, pack_taps([1 << 22, 0, 0, 0])))
    engine.send(coefficient_packet(1, 128 + 4 * 3, pack_taps([-(1 << 22), 0, 0, 0])))
    first = engine.process_frame(flat_frame(100))
    assert signed_samples(first)[19] == 0
    engine.send(register_packet(COEF_SET, 1))
    second = engine.process_frame(flat_frame(100))
    estimate = ((-(1 << 22) + 256) * 100 + 256 * 100) >> 22
    assert estimate == -100 and signed_samples(second)[19] == 200
    assert engine.partitions[1].taps(3, 0)[0] == 1 << 22
    assert engine.partitions[1].taps(3, 1)[:2] == [-(1 << 22) + 256, 256]


# Committed cases

def test_committed_cases():
    for name in CASE_NAMES:
        folder = CASES / name
        for file in ("meta.hex", "setup.hex", "adc.hex", "expect.hex"):
            first = (folder / file).read_text().splitlines()[0]
            assert first == "// generated by model/gen_cases.py", f"{name}/{file}"
        setup, adc = model.load_case(folder)
        assert 0 < len(adc) <= 120
        words, engine = model.run_case(setup, adc)
        expected = model.read_hex(folder / "expect.hex")
        assert engine.downlink_errors == 0
        assert words == expected, model.compare_words(expected, words)[:3]
        print(f"  {name}: {len(adc)} frames, {len(expected)} words match")


if __name__ == "__main__":
    if not __debug__:
        sys.exit("the checks use assert, run them without -O")
    tests = [(name, item) for name, item in list(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}", flush=True)
        except Exception:
            failed += 1
            print(f"FAIL {name}", flush=True)
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    sys.exit(1 if failed else 0)
