# Rodriguesa-CNS reference model

import argparse
import sys
from collections import namedtuple
from pathlib import Path

CHANNELS = 64
PORTS = 4
SLOTS = 16
TAPS = 16
FRAME_WORDS = 34
MEMORY_WORDS = 256
CODE_MAX = 4095
ABSENT_SAMPLE = 0x8000
SAMPLE_LIMIT = 32767
COEF_MIN = -(1 << 23)
COEF_MAX = (1 << 23) - 1
COEF_FRACTION = 22
NOTCH_FRACTION = 14
NOTCH_LIMIT = 32767
MEDIAN_BITS = 13
MEDIAN_OFFSET = 1 << (MEDIAN_BITS - 1)
SET_BASE = (0, 128)
HEADER_TAG = 0xA
COUNTER_MAX = 63

# Register addresses
CTRL = 0x0000
MED_THR = 0x0001
MED_MIN = 0x0002
MASK0 = 0x0003
MASK1 = 0x0004
LMS = 0x0010
NOTCH = 0x0011
COEF_SET = 0x0012
PEDESTAL = 0x0100

REGISTER_FIELDS = {
    CTRL: 0x1,
    MED_THR: 0x1FFF,
    MED_MIN: 0x7F,
    MASK0: 0xFFFFFFFF,
    MASK1: 0xFFFFFFFF,
    LMS: 0x10F,
    NOTCH: 0x70FFF,
    COEF_SET: 0x1,
}
REGISTER_FIELDS.update({PEDESTAL + channel: 0xFFF for channel in range(CHANNELS)})

REGISTER_RESET = {
    CTRL: 1,
    MED_THR: 256,
    MED_MIN: 0,
    MASK0: 0,
    MASK1: 0,
    LMS: 0x106,
    NOTCH: 0x455,
    COEF_SET: 0,
}
REGISTER_RESET.update({PEDESTAL + channel: 2048 for channel in range(CHANNELS)})

# Downlink opcodes and packet lengths
OP_REGISTER = 0x01
OP_COEFFICIENT = 0x02
OP_NOTCH = 0x03
PACKET_LENGTH = {OP_REGISTER: 7, OP_COEFFICIENT: 15, OP_NOTCH: 7}

Packet = namedtuple("Packet", "opcode address partition word value")
MedianDecision = namedtuple("MedianDecision", "median fallback candidates available unprotected")
PartitionSettings = namedtuple(
    "PartitionSettings",
    "lms_enable mu shift1 shift2 notch_step enable1 enable2 adapt coef_set",
)
Frame = namedtuple("Frame", "number decision samples errors words")


# Integer helpers

def sign(value):
    return 1 if value >= 0 else -1


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Word packing

def pack_taps(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= to_unsigned(tap, 24) << (24 * index)
    return word


def unpack_taps(word):
    return [to_signed(word >> (24 * index), 24) for index in range(4)]


def pack_pair(high, low):
    return to_unsigned(high, 16) << 16 | to_unsigned(low, 16)


def unpack_pair(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


# Median

def lower_median_sorted(values):
    ordered = sorted(values)
    return ordered[(len(ordered) - 1) // 2]


def lower_median_bit_serial(values):
    codes = [value + MEDIAN_OFFSET for value in values]
    for code in codes:
        if not 0 <= code < 1 << MEDIAN_BITS:
            raise ValueError(f"median input {code - MEDIAN_OFFSET} is outside 13 bits")
    rank = (len(codes) - 1) // 2
    equal = [True] * len(codes)
    below = 0
    result = 0

    # Resolve one bit a cycle, most significant first
    for bit in range(MEDIAN_BITS - 1, -1, -1):
        clear = [same and not (code >> bit) & 1 for same, code in zip(equal, codes)]
        count = sum(clear)
        if below + count > rank:
            equal = clear
        else:
            result |= 1 << bit
            below += count
            equal = [same and bool((code >> bit) & 1) for same, code in zip(equal, codes)]

    return result - MEDIAN_OFFSET


def median_unit(values, available, previous, threshold, minimum):
    unprotected = [ok and abs(value - previous) <= threshold for value, ok in zip(values, available)]
    available_count = sum(available)
    unprotected_count = sum(unprotected)
    required = minimum if minimum else available_count // 2

    # Pick the candidates
    if unprotected_count >= required and unprotected_count > 0:
        chosen = unprotected
        fallback = False
    else:
        chosen = available
        fallback = True
    candidates = [value for value, keep in zip(values, chosen) if keep]

    median = lower_median_bit_serial(candidates) if candidates else previous
    return MedianDecision(median, fallback, len(candidates), available_count, unprotected_count)


# Notch section

def notch_section(sample, s1, s2, t1, t2, coefficient, shift, enabled, adapt, step):
    p1 = (coefficient * s1) >> NOTCH_FRACTION
    ra = coefficient - (coefficient >> shift)
    p2 = (ra * t1) >> NOTCH_FRACTION
    q = t2 - (t2 >> (shift - 1)) + (t2 >> (2 * shift))
    t = clamp(sample + p1 + s2 - p2 - q, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    out = t if enabled else sample
    if enabled and adapt:
        coefficient = clamp(coefficient - sign(t) * sign(s1) * (1 << step), -NOTCH_LIMIT, NOTCH_LIMIT)
    return out, coefficient


# Partition

class Partition:
    def __init__(self):
        self.history = [0] * (TAPS + 1)
        self.error_sign = [1] * SLOTS
        self.pending = [False] * SLOTS
        self.clear_memories()

    def clear_memories(self):
        self.coef = [[0] * MEMORY_WORDS for _ in range(3)]
        self.notch = [0] * MEMORY_WORDS
        self.pending = [False] * SLOTS

    def coefficient_word(self, address):
        return self.coef[0][address] | self.coef[1][address] << 32 | self.coef[2][address] << 64

    def write_coefficient_word(self, address, value):
        for index in range(3):
            self.coef[index][address] = (value >> (32 * index)) & 0xFFFFFFFF

    def taps(self, slot, coef_set):
        base = SET_BASE[coef_set] + 4 * slot
        taps = []
        for word in range(4):
            taps.extend(unpack_taps(self.coefficient_word(base + word)))
        return taps

    def write_taps(self, slot, coef_set, taps):
        base = SET_BASE[coef_set] + 4 * slot
        for word in range(4):
            self.write_coefficient_word(base + word, pack_taps(taps[4 * word:4 * word + 4]))

    def notch_state(self, slot):
        state = []
        for word in range(4):
            state.extend(unpack_pair(self.notch[4 * slot + word]))
        return state

    def write_notch_state(self, slot, state):
        for word in range(4):
            self.notch[4 * slot + word] = pack_pair(state[2 * word], state[2 * word + 1])

    def run_frame(self, samples, median, settings):
        self.history = [median] + self.history[:TAPS]
        samples_out = []
        errors = []
        for slot in range(SLOTS):

            # Absent channel keeps its state
            if samples is None:
                self.pending[slot] = False
                samples_out.append(ABSENT_SAMPLE)
                errors.append(None)
                continue

            taps = self.taps(slot, settings.coef_set)

            # Apply the pending sign-sign update
            if settings.lms_enable and self.pending[slot]:
                step = self.error_sign[slot] * (1 << (settings.mu + 4))
                taps = [
                    clamp(tap + step * sign(self.history[k + 1]), COEF_MIN, COEF_MAX)
                    for k, tap in enumerate(taps)
                ]

            # Subtract the FIR estimate
            estimate = sum(tap * self.history[k] for k, tap in enumerate(taps)) >> COEF_FRACTION
            error = clamp(samples[slot] - estimate, -SAMPLE_LIMIT, SAMPLE_LIMIT)
            self.error_sign[slot] = sign(error)
            self.pending[slot] = True

            # Run both notch sections
            x1, x2, u1, u2, y1, y2, a1, a2 = self.notch_state(slot)
            out1, a1 = notch_section(
                error, x1, x2, u1, u2, a1, settings.shift1,
                settings.enable1, settings.adapt, settings.notch_step,
            )
            out2, a2 = notch_section(
                out1, u1, u2, y1, y2, a2, settings.shift2,
                settings.enable2, settings.adapt, settings.notch_step,
            )
            self.write_notch_state(slot, [error, x1, out1, u1, out2, y1, a1, a2])

            self.write_taps(slot, settings.coef_set, taps)
            samples_out.append(to_unsigned(out2, 16))
            errors.append(error)

        return samples_out, errors


# Downlink

def register_packet(address, value):
    return bytes([OP_REGISTER]) + address.to_bytes(2, "big") + to_unsigned(value, 32).to_bytes(4, "big")


def coefficient_packet(partition, word, value):
    return bytes([OP_COEFFICIENT, partition, word]) + to_unsigned(value, 96).to_bytes(12, "big")


def notch_packet(partition, word, value):
    return bytes([OP_NOTCH, partition, word]) + to_unsigned(value, 32).to_bytes(4, "big")


class DownlinkDecoder:
    def __init__(self):
        self.buffer = bytearray()
        self.errors = 0

    def push(self, byte):
        if not self.buffer and byte not in PACKET_LENGTH:
            self.errors += 1
            return None
        self.buffer.append(byte)
        if len(self.buffer) < PACKET_LENGTH[self.buffer[0]]:
            return None

        # Split the completed packet
        data = bytes(self.buffer)
        self.buffer.clear()
        if data[0] == OP_REGISTER:
            return Packet(data[0], int.from_bytes(data[1:3], "big"), None, None, int.from_bytes(data[3:], "big"))
        return Packet(data[0], None, data[1] & 0x3, data[2], int.from_bytes(data[3:], "big"))


def decode_packets(data):
    decoder = DownlinkDecoder()
    packets = [packet for packet in map(decoder.push, data) if packet]
    return packets, decoder.errors, len(decoder.buffer)


# Uplink

def pack_data(samples):
    words = []
    for j in range(SLOTS):
        words.append(samples[16 + j] << 16 | samples[j])
        words.append(samples[48 + j] << 16 | samples[32 + j])
    return words


def unpack_data(words):
    samples = [0] * CHANNELS
    for j in range(SLOTS):
        samples[j] = words[2 * j] & 0xFFFF
        samples[16 + j] = words[2 * j] >> 16
        samples[32 + j] = words[2 * j + 1] & 0xFFFF
        samples[48 + j] = words[2 * j + 1] >> 16
    return samples


def decode_header(word):
    return {
        "tag": word >> 28,
        "absent": (word >> 24) & 0xF,
        "fallback": (word >> 23) & 1,
        "candidates": (word >> 16) & 0x7F,
        "frame": word & 0xFFFF,
    }


def decode_status(word):
    return {
        "median": to_signed(word >> 19, 13),
        "bist_fault": (word >> 18) & 1,
        "frame_drops": (word >> 12) & 0x3F,
        "write_drops": (word >> 6) & 0x3F,
        "downlink_errors": word & 0x3F,
    }


# Engine

class CnsModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.partitions = [Partition() for _ in range(PORTS)]
        self.decoder = DownlinkDecoder()
        self.median = 0
        self.frame_number = 0
        self.write_drops = 0
        self.frame_drops = 0
        self.bist_fault = False

    @property
    def downlink_errors(self):
        return self.decoder.errors

    def send(self, data):
        for byte in data:
            packet = self.decoder.push(byte)
            if packet:
                self.execute(packet)

    def execute(self, packet):
        if packet.opcode == OP_REGISTER:
            if not self.write_register(packet.address, packet.value):
                self.decoder.errors += 1
        elif packet.opcode == OP_COEFFICIENT:
            self.partitions[packet.partition].write_coefficient_word(packet.word, packet.value)
        else:
            self.partitions[packet.partition].notch[packet.word] = packet.value

    def write_register(self, address, value):
        if address not in REGISTER_FIELDS:
            return False
        self.registers[address] = value & REGISTER_FIELDS[address]
        return True

    def run_bist(self, fault=False):
        for partition in self.partitions:
            partition.clear_memories()
        self.bist_fault = fault

    def settings(self):
        lms = self.registers[LMS]
        notch = self.registers[NOTCH]
        return PartitionSettings(
            lms_enable=bool(lms >> 8 & 1),
            mu=lms & 0xF,
            shift1=(notch & 0xF) + 1,
            shift2=(notch >> 4 & 0xF) + 1,
            notch_step=notch >> 8 & 0xF,
            enable1=bool(notch >> 16 & 1),
            enable2=bool(notch >> 17 & 1),
            adapt=bool(notch >> 18 & 1),
            coef_set=self.registers[COEF_SET],
        )

    def header(self, number, absent_ports, decision):
        return (
            HEADER_TAG << 28
            | absent_ports << 24
            | int(decision.fallback) << 23
            | decision.candidates << 16
            | number
        )

    # The counters hold at 63 until reset
    def status(self):
        return (
            to_unsigned(self.median, 13) << 19
            | int(self.bist_fault) << 18
            | min(self.frame_drops, COUNTER_MAX) << 12
            | min(self.write_drops, COUNTER_MAX) << 6
            | min(self.downlink_errors, COUNTER_MAX)
        )

    def process_frame(self, codes, absent_ports=0, output_dropped=False):
        if len(codes) != CHANNELS or any(not 0 <= code <= CODE_MAX for code in codes):
            raise ValueError("a frame needs 64 codes of 12 bits")
        absent_ports &= 0xF
        if not self.registers[CTRL] & 1 or absent_ports == 0xF:
            return None

        # Subtract pedestals and judge availability
        values = [int(code) - self.registers[PEDESTAL + channel] for channel, code in enumerate(codes)]
        mask = self.registers[MASK0] | self.registers[MASK1] << 32
        available = [
            not (mask >> channel) & 1 and not (absent_ports >> (channel // SLOTS)) & 1
            for channel in range(CHANNELS)
        ]

        # Search the median
        decision = median_unit(
            values, available, self.median, self.registers[MED_THR], self.registers[MED_MIN]
        )
        self.median = decision.median

        # Run the partitions
        settings = self.settings()
        samples = []
        errors = []
        for index, partition in enumerate(self.partitions):
            present = not (absent_ports >> index) & 1
            port_values = values[SLOTS * index:SLOTS * (index + 1)] if present else None
            port_samples, port_errors = partition.run_frame(port_values, decision.median, settings)
            samples.extend(port_samples)
            errors.extend(port_errors)

        number = self.frame_number
        self.frame_number = (number + 1) & 0xFFFF

        # Pack the uplink words
        if output_dropped:
            self.frame_drops += 1
            words = None
        else:
            words = [self.header(number, absent_ports, decision)] + pack_data(samples) + [self.status()]
        return Frame(number, decision, samples, errors, words)


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        for token in text.split():
            if token.startswith("@"):
                raise ValueError(f"{path}: address marks are not supported")
            values.append(int(token, 16))
    return values


def write_hex(path, values, digits, generator):
    lines = [f"// generated by {generator}"]
    lines.extend(f"{value:0{digits}x}" for value in values)
    Path(path).write_text("\n".join(lines) + "\n")


def load_case(directory):
    directory = Path(directory)
    meta = read_hex(directory / "meta.hex")
    if len(meta) != 2:
        raise ValueError(f"{directory}/meta.hex: expected two words, found {len(meta)}")
    frames, setup_bytes = meta
    setup = read_hex(directory / "setup.hex")
    codes = read_hex(directory / "adc.hex")
    if len(setup) != setup_bytes or any(byte > 0xFF for byte in setup):
        raise ValueError(f"{directory}/setup.hex: expected {setup_bytes} bytes")
    if len(codes) != frames * CHANNELS or any(code > CODE_MAX for code in codes):
        raise ValueError(f"{directory}/adc.hex: expected {frames * CHANNELS} codes of 12 bits")
    adc = [codes[CHANNELS * frame:CHANNELS * (frame + 1)] for frame in range(frames)]
    return bytes(setup), adc


def run_case(setup, adc, absent=None, downlink=None, dropped=(), progress=None):
    absent = absent or {}
    downlink = downlink or {}
    model = CnsModel()
    model.send(setup)
    words = []
    for index, codes in enumerate(adc):
        model.send(downlink.get(index, b""))
        frame = model.process_frame(codes, absent.get(index, 0), index in dropped)
        if frame and frame.words:
            words.extend(frame.words)
        if progress and (index + 1) % 20 == 0:
            progress(f"frame {index + 1} of {len(adc)}")
    return words, model


def describe_word(index, word):
    frame, offset = divmod(index, FRAME_WORDS)
    if offset == 0:
        return f"frame {frame} header {decode_header(word)}"
    if offset == FRAME_WORDS - 1:
        return f"frame {frame} status {decode_status(word)}"
    return f"frame {frame} data word {offset - 1}"


def compare_words(expected, actual, limit=10):
    mismatches = [index for index, pair in enumerate(zip(expected, actual)) if pair[0] != pair[1]]
    lines = [
        f"word {index}: expected {expected[index]:08x} got {actual[index]:08x}, {describe_word(index, expected[index])}"
        for index in mismatches[:limit]
    ]
    if len(expected) != len(actual):
        lines.append(f"expected {len(expected)} words, got {len(actual)}")
    return lines


# Command line

def parse_bytes(text):
    digits = "".join(character for character in text if character not in " _,:")
    return bytes.fromhex(digits)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compute the uplink words for a test case.")
    parser.add_argument("--case", required=True, help="case folder with meta.hex, setup.hex and adc.hex")
    parser.add_argument("--absent-port", type=int, action="append", default=[], help="port absent from the frame range")
    parser.add_argument("--from-frame", type=int, default=0, help="first frame with the ports absent")
    parser.add_argument("--to-frame", type=int, default=None, help="first frame after the absent range")
    parser.add_argument("--register", nargs=3, action="append", default=[], metavar=("FRAME", "ADDRESS", "VALUE"),
                        help="register write applied before the frame (numbers in C notation)")
    parser.add_argument("--downlink", nargs=2, action="append", default=[], metavar=("FRAME", "BYTES"),
                        help="downlink bytes in hex applied before the frame")
    parser.add_argument("--drop-frame", type=int, action="append", default=[], help="frame dropped at the output buffer")
    parser.add_argument("--output", help="write the words here in expect.hex format")
    parser.add_argument("--compare", help="uplink words captured from the design, one hex word a line")
    args = parser.parse_args(argv)

    setup, adc = load_case(args.case)
    print(f"case {args.case}: {len(adc)} frames, {len(setup)} setup bytes", file=sys.stderr)

    # Build the schedule
    last = len(adc) if args.to_frame is None else args.to_frame
    ports = 0
    for port in args.absent_port:
        if not 0 <= port < PORTS:
            parser.error(f"port {port} does not exist")
        ports |= 1 << port
    absent = {frame: ports for frame in range(args.from_frame, last)} if ports else {}
    downlink = {}
    for frame, address, value in args.register:
        packet = register_packet(int(address, 0), int(value, 0))
        downlink[int(frame, 0)] = downlink.get(int(frame, 0), b"") + packet
    for frame, text in args.downlink:
        downlink[int(frame, 0)] = downlink.get(int(frame, 0), b"") + parse_bytes(text)

    def report(message):
        print(message, file=sys.stderr)

    words, model = run_case(setup, adc, absent, downlink, set(args.drop_frame), report)
    print(f"{len(words) // FRAME_WORDS} frames sent, {model.downlink_errors} downlink errors", file=sys.stderr)

    # Write or compare the words
    if args.output:
        write_hex(args.output, words, 8, "model/cns_model.py")
        print(f"wrote {len(words)} words to {args.output}", file=sys.stderr)
    if args.compare:
        mismatches = compare_words(words, read_hex(args.compare))
        for line in mismatches:
            print(line)
        print("FAIL" if mismatches else "PASS", f"{len(words)} words compared")
        return 1 if mismatches else 0
    if not args.output:
        for word in words:
            print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
