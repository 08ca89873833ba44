import math

import numpy as np

# CODE CONSTANTS

PERIOD = 1_009_470
RECORD_MODULUS = 16 * PERIOD
COMPONENTS = (7, 11, 15, 19, 23)

SEQUENCES = {
    2: "+-",
    7: "+++--+-",
    11: "+++---+-++-",
    15: "++++---+--++-+-",
    19: "++++-+-+----++-++--",
    23: "+++++-+-++--++--+-+----",
}

THRESHOLDS = (6455, 19880, 35030, 53784)

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)
PEAK_MAX = (1 << 39) - 1
PEAK_MIN = -(1 << 39)

REGISTERS = {
    "CONTROL": 0x00,
    "INT_LENGTH": 0x01,
    "INT_GAP": 0x02,
    "DLA_PHASE": 0x04,
    "DLA_RATE": 0x05,
    "DLA_ACCEL": 0x06,
    "DLB_PHASE": 0x08,
    "DLB_RATE": 0x09,
    "DLB_ACCEL": 0x0A,
    "UL_PHASE": 0x0C,
    "UL_RATE": 0x0D,
    "UL_ACCEL": 0x0E,
    "UL_START": 0x0F,
    "COMMIT": 0x10,
    "STATUS_CLEAR": 0x11,
}

RESET_VALUES = {"INT_LENGTH": 0x1000, "INT_GAP": 0x2000}

CHANNELS = ("A", "B")
NCO_BASE = {"A": 0x04, "B": 0x08}


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sequence_values(length):
    return [1 if chip == "+" else -1 for chip in SEQUENCES[length]]


def composite_chip(index, t2b=False):
    clock_weight = 2 if t2b else 4
    total = clock_weight * sequence_values(2)[index % 2]
    for length in COMPONENTS:
        total += sequence_values(length)[index % length]
    return 1 if total > 0 else -1


def composite_table(t2b=False):
    index = np.arange(PERIOD)
    clock = np.array(sequence_values(2))[index % 2]
    total = (2 if t2b else 4) * clock
    for length in COMPONENTS:
        total = total + np.array(sequence_values(length))[index % length]
    return np.where(total > 0, 1, -1).astype(np.int8)


# CLOCK CORRELATOR TABLES

def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


SIN_TABLE = tuple(round_half_away(127 * math.sin(2 * math.pi * (t + 0.5) / 64)) for t in range(64))
COS_TABLE = tuple(round_half_away(127 * math.cos(2 * math.pi * (t + 0.5) / 64)) for t in range(64))


# FINE DELAY AND CRT

def clock_vector(i_sum, q_sum):
    """Normalised (x, y) of the clock correlator sums."""
    shift = 0
    while not (-(1 << 15) <= (i_sum >> shift) < (1 << 15) and -(1 << 15) <= (q_sum >> shift) < (1 << 15)):
        shift += 1
    return i_sum >> shift, -(q_sum >> shift)


def clock_phase(x, y, divisor=None):
    """Clock phase d of a nonzero (x, y). The divisor defaults to max(|x|, |y|)."""
    ax, ay = abs(x), abs(y)
    major = max(ax, ay) if divisor is None else divisor
    minor = min(ax, ay)
    steps = sum(1 for threshold in THRESHOLDS if minor * 65536 > major * threshold)
    angle = steps if ay <= ax else 8 - steps

    if x >= 0 and y >= 0:
        d = angle
    elif x < 0 and y >= 0:
        d = 16 - angle
    elif x < 0:
        d = 16 + angle
    else:
        d = 32 - angle
    return d % 32


def fine_delay(i_sum, q_sum):
    """Clock phase d in 1/16 chip over two chips, and the no-clock flag."""
    if i_sum == 0 and q_sum == 0:
        return 0, True
    return clock_phase(*clock_vector(i_sum, q_sum)), False


def crt(residues):
    """Chip count modulo PERIOD from residues keyed by length 2, 7, 11, 15, 19, 23."""
    value, modulus = 0, 1
    for length in (2,) + COMPONENTS:
        step = ((residues[length] - value) * pow(modulus, -1, length)) % length
        value += modulus * step
        modulus *= length
    return value % modulus


# CONFIGURATION PACKETS

def packet_words(address, data):
    header = 0xA00 | (address & 0xFF)
    word1 = (data >> 20) & 0xFFF
    word2 = (data >> 8) & 0xFFF
    word3 = (data & 0xFF) << 4
    check = header ^ word1 ^ word2 ^ word3
    return [header, word1, word2, word3, check]


class PacketDecoder:
    def __init__(self):
        self.words = []
        self.skipping = False
        self.errors = 0

    def sample(self):
        if self.words:
            self.errors += 1
        self.words = []
        self.skipping = False

    def config(self, word):
        if self.skipping:
            return None
        self.words.append(word)
        if len(self.words) < 5:
            return None

        header, word1, word2, word3, check = self.words
        self.words = []
        address = header & 0xFF
        valid = (
            header >> 8 == 0xA
            and word3 & 0xF == 0
            and check == header ^ word1 ^ word2 ^ word3
            and address in REGISTERS.values()
        )
        if not valid:
            self.errors += 1
            self.skipping = True
            return None
        data = (word1 << 20) | (word2 << 8) | (word3 >> 4)
        return address, data


# NUMERICALLY CONTROLLED OSCILLATORS

class Nco:
    """Chip NCO shared by the downlink (one step per slot) and the uplink (one step per out_clk cycle)."""

    def __init__(self):
        self.chip = 0
        self.fraction = 0
        self.rate = 0
        self.accel = 0

    def step(self):
        total = self.fraction + (self.rate >> 16)
        self.fraction = total & MASK32
        carry = total >> 32
        if carry:
            self.chip = (self.chip + 1) % PERIOD
        self.rate = (self.rate + self.accel) & MASK48
        return bool(carry)

    def load(self, phase, rate, accel):
        self.fraction = phase & MASK32
        self.rate = (rate & MASK32) << 16
        self.accel = signed(accel, 32)

    def position(self):
        return 16 * self.chip + (self.fraction >> 28)


def uplink_trace(start, phase, rate, accel, cycles, t2b=False):
    """Uplink pins per out_clk cycle after the load, as (upl_code, upl_chip, upl_epoch).

    The pins show the NCO state of two cycles earlier, so the first two entries are None.
    """
    table = composite_table(t2b)
    nco = Nco()
    nco.chip = start
    nco.load(phase, rate, accel)
    states = [(nco.chip, False)]
    while len(states) < cycles:
        advanced = nco.step()
        states.append((nco.chip, advanced))

    trace = [None, None]
    for chip, advanced in states[: cycles - 2]:
        trace.append((int(table[chip] > 0), int(advanced), int(advanced and chip == 0)))
    return trace


# FOLD AND POST-CORRELATION

class ChannelAccumulator:
    def __init__(self, preset):
        self.preset = preset
        self.clear()

    def clear(self):
        self.memory = {length: [self.preset] * (16 * length) for length in COMPONENTS}
        self.overflow = {length: False for length in COMPONENTS}
        self.i_sum = 0
        self.q_sum = 0
        self.power = 0
        self.count = 0

    def fold(self, sample, chip, fraction):
        bin_index = fraction >> 28
        for length in COMPONENTS:
            words = self.memory[length]
            address = (chip % length) * 16 + bin_index
            value = words[address] + sample
            if value > INT32_MAX:
                value = INT32_MAX
                self.overflow[length] = True
            elif value < INT32_MIN:
                value = INT32_MIN
                self.overflow[length] = True
            # The test preset replaces every write of zero in the macro model, a fold sum included.
            if value == 0 and self.preset != 0:
                raise ModelError("fold sum of zero while a clear preset is in use")
            words[address] = value

        phase = ((chip & 1) << 5) | (fraction >> 27)
        self.i_sum += sample * SIN_TABLE[phase]
        self.q_sum += sample * COS_TABLE[phase]
        self.power += sample * sample
        self.count += 1


def shift_matrix(length):
    code = np.array(sequence_values(length), dtype=np.int64)
    position = np.arange(length)
    return code[(position[None, :] - position[:, None]) % length]


def post_correlate(words, length, fine):
    """Chip-aligned R[m] for every code shift m.

    Bins below the fine bin hold the end of the previous received chip, so they are
    correlated one shift further on: R[m] takes their part of the per-bin sum at m + 1.
    """
    memory = np.array(words, dtype=np.int64).reshape(length, 16)
    per_bin = shift_matrix(length) @ memory
    early = per_bin[:, :fine].sum(axis=1)
    late = per_bin[:, fine:].sum(axis=1)
    correlation = [int(value) for value in late + np.roll(early, -1)]
    if any(not -(1 << 40) <= value < (1 << 40) for value in correlation):
        raise ModelError(f"C{length} correlation outside 41 bits")
    return correlation


def resolve(accumulator):
    d, no_clock = fine_delay(accumulator.i_sum, accumulator.q_sum)
    fine = d % 16

    residues = {2: d >> 4}
    peaks = {}
    for length in COMPONENTS:
        correlation = post_correlate(accumulator.memory[length], length, fine)
        best = correlation.index(max(correlation))
        residues[length] = best
        peaks[length] = min(max(correlation[best], PEAK_MIN), PEAK_MAX)

    return {
        "d": d,
        "no_clock": no_clock,
        "residues": residues,
        "peaks": peaks,
        "delta": 16 * crt(residues) + fine,
    }


# RESULT RECORDS

RECORD_BYTES = 76
FIELD_START = 4
FIELD_TAU = 13
FIELD_UL = 19
FIELD_CHECKSUM = 75


def record_bytes(fields):
    out = bytearray()

    def put(value, width):
        out.extend((value & ((1 << (8 * width)) - 1)).to_bytes(width, "big"))

    put(0xA5, 1)
    put(1 if fields["channel"] == "A" else 2, 1)
    put(fields["number"], 2)
    put(fields["start"], 4)
    put(fields["count"], 4)
    put(fields["flags"], 1)
    put(fields["tau"], 3)
    put(fields["delta"], 3)
    put(fields["ul"], 3)
    put(fields["dl"], 3)
    put(fields["d"], 1)
    for length in COMPONENTS:
        put(fields["residues"][length], 1)
    for length in COMPONENTS:
        put(fields["peaks"][length], 5)
    put(fields["i"], 6)
    put(fields["q"], 6)
    put(fields["p"], 7)

    checksum = 0
    for byte in out:
        checksum ^= byte
    put(checksum, 1)
    assert len(out) == RECORD_BYTES
    return bytes(out)


# CHIP AT SLOT LEVEL

class Georgina:
    """Sample path of one reset period, stepped one slot at a time."""

    def __init__(self, preset=0):
        self.preset = signed(preset, 32)
        self.decoder = PacketDecoder()
        self.shadow = {address: 0 for address in REGISTERS.values()}
        for name, value in RESET_VALUES.items():
            self.shadow[REGISTERS[name]] = value
        self.control = 0
        self.int_length = RESET_VALUES["INT_LENGTH"]
        self.int_gap = RESET_VALUES["INT_GAP"]

        self.nco = {channel: Nco() for channel in CHANNELS}
        self.accumulator = {channel: ChannelAccumulator(self.preset) for channel in CHANNELS}

        self.ul_exact = 0
        self.ul_known = True
        self.ul_commit_slot = None

        self.slot = 0
        self.next_start = None
        self.active = None
        self.last_end = None
        self.number = 0
        self.error_flag = False
        self.records = []
        self.nco_commits = []
        self.starts = []

    # configuration writes

    def write(self, address, data, commit_actions):
        if address == REGISTERS["COMMIT"]:
            commit_actions.append(data & 0xF)
        elif address == REGISTERS["STATUS_CLEAR"]:
            if data & 1:
                self.error_flag = False
        else:
            self.shadow[address] = data & MASK32

    def commit(self, bits):
        for index, channel in enumerate(CHANNELS):
            if bits >> index & 1:
                base = NCO_BASE[channel]
                phase, rate, accel = (self.shadow[base + offset] for offset in range(3))
                self.nco[channel].load(phase, rate, accel)
                self.nco_commits.append((self.slot, channel, phase, rate, signed(accel, 32)))

        if bits & 4:
            start = self.shadow[REGISTERS["UL_START"]] & 0xFFFFF
            if start >= PERIOD:
                raise ModelError(f"UL_START {start} outside the code period")
            self.ul_exact = (start << 32) | self.shadow[REGISTERS["UL_PHASE"]]
            self.ul_commit_slot = self.slot
            # A load while the uplink is already disabled is held, so UL is known again.
            # A disable in the same commit races the load and leaves UL unknown.
            if not self.control & 2:
                self.ul_known = True

        if bits & 8:
            was_running = self.control & 1
            self.control = self.shadow[REGISTERS["CONTROL"]] & 7
            self.int_length = self.shadow[REGISTERS["INT_LENGTH"]] & 0x0FFFFFFF
            self.int_gap = self.shadow[REGISTERS["INT_GAP"]] & 0x0FFFFFFF
            if self.control & 2:
                self.ul_known = False
            if self.control & 1 and not was_running:
                if self.active is not None:
                    raise ModelError("run set during an integration: the start depends on the dump")
                self.next_start = self.slot + 1
            if not self.control & 1:
                self.next_start = None

    # slot

    def step(self, frame_a, word_a, frame_b, word_b, minimum_gap):
        commit_actions = []
        for frame, word in ((frame_a, word_a), (frame_b, word_b)):
            errors = self.decoder.errors
            if frame:
                write = self.decoder.config(word)
                if write is not None:
                    self.write(*write, commit_actions)
            else:
                self.decoder.sample()
            if self.decoder.errors != errors:
                self.error_flag = True

        if self.next_start == self.slot:
            self.begin(minimum_gap)

        for channel, frame, word in (("A", frame_a, word_a), ("B", frame_b, word_b)):
            nco = self.nco[channel]
            if self.active is not None and not frame:
                self.accumulator[channel].fold(signed(word, 12), nco.chip, nco.fraction)
            nco.step()

        for bits in commit_actions:
            self.commit(bits)

        if self.active is not None and self.slot == self.active["start"] + self.active["length"] - 1:
            self.finish()

        self.slot += 1

    def begin(self, minimum_gap):
        if self.int_length < 64:
            raise ModelError("INT_LENGTH below 64")
        if self.last_end is not None and self.slot - self.last_end - 1 < minimum_gap:
            raise ModelError(f"integration start at slot {self.slot} too close to the previous dump")
        if self.ul_known and self.ul_commit_slot is not None and self.slot - self.ul_commit_slot < 16:
            raise ModelError("uplink commit too close to an integration start to predict UL")

        self.active = {
            "start": self.slot,
            "length": self.int_length,
            "number": self.number,
            "dl": {channel: self.nco[channel].position() for channel in CHANNELS},
            "local": {channel: (self.nco[channel].chip << 32) | self.nco[channel].fraction for channel in CHANNELS},
            "ul": self.ul_exact >> 28 if self.ul_known else None,
            "ul_exact": self.ul_exact,
        }
        self.starts.append(self.slot)
        for accumulator in self.accumulator.values():
            accumulator.clear()
        self.next_start = self.slot + self.int_length + self.int_gap

    def finish(self):
        integration = self.active
        for channel in CHANNELS:
            accumulator = self.accumulator[channel]
            result = resolve(accumulator)
            flags = sum(accumulator.overflow[length] << bit for bit, length in enumerate(COMPONENTS))
            # A clamp sets the error flag when its channel's dump begins. The slot model has no dump
            # and sets it at the last slot, so a STATUS_CLEAR in the slots of the dump is not modelled.
            if flags:
                self.error_flag = True
            flags |= result["no_clock"] << 6
            ul = integration["ul"]
            dl = integration["dl"][channel]
            tau = (ul - dl + result["delta"]) % RECORD_MODULUS if ul is not None else 0
            fields = {
                "channel": channel,
                "number": integration["number"] & 0xFFFF,
                "start": integration["start"] & MASK32,
                "count": accumulator.count,
                "flags": flags,
                "tau": tau,
                "delta": result["delta"],
                "ul": ul if ul is not None else 0,
                "dl": dl,
                "d": result["d"],
                "residues": {length: result["residues"][length] for length in COMPONENTS},
                "peaks": result["peaks"],
                "i": accumulator.i_sum,
                "q": accumulator.q_sum,
                "p": accumulator.power,
            }
            self.records.append({
                "fields": fields,
                "ul_known": ul is not None,
                "bytes": record_bytes(fields),
                "integration": integration,
                "end": self.slot,
            })
        self.number += 1
        self.last_end = self.slot
        self.active = None

    def run(self, slots, minimum_gap=0):
        for frame_a, word_a, frame_b, word_b in slots:
            self.step(frame_a, word_a, frame_b, word_b, minimum_gap)
        return self.records


# SIGNAL GENERATOR

class ReceivedSignal:
    """Received composite code for one channel, placed against the channel's first NCO commit.

    The received code position at slot n, in 2^-32 chip, is the position that the local NCO
    would have after its first commit, less the delay. Later NCO commits move only the local
    code, so the delay seen by the correlator changes with them.
    """

    def __init__(self, spec, reference):
        self.spec = spec
        self.commit_slot, self.phase, self.rate, self.accel = reference
        self.delays = sorted((int(slot), float(delay)) for slot, delay in spec.get("delay", [[0, 0.0]]))

    def delay_at(self, slot):
        current = self.delays[0][1]
        for start, delay in self.delays:
            if slot >= start:
                current = delay
        return current

    def position(self, slot):
        steps = slot - self.commit_slot - 1
        drift = (self.accel * steps * (steps - 1) // 2) >> 16
        return self.phase + self.rate * steps + drift - round(self.delay_at(slot) * 2**32)

    def samples(self, count, rng):
        if "constant" in self.spec:
            return np.full(count, int(self.spec["constant"]), dtype=np.int64)
        if "pulses" in self.spec:
            wave = np.zeros(count, dtype=np.int64)
            for slot, value in self.spec["pulses"]:
                wave[slot] += value
            return wave

        table = composite_table(self.spec.get("code", "T4B") == "T2B")
        positions = [self.position(slot) for slot in range(count)]
        chips = np.array([(position >> 32) % PERIOD for position in positions])
        fractions = np.array([(position & MASK32) / 2**32 for position in positions])

        wave = table[chips].astype(np.float64) * float(self.spec.get("amplitude", 0))
        if self.spec.get("shaping", "rect") == "half_sine":
            wave = wave * np.sin(np.pi * fractions)
        noise = float(self.spec.get("noise", 0))
        if noise:
            wave = wave + rng.normal(0.0, noise, count)
        return np.clip(np.rint(wave), -2048, 2047).astype(np.int64)
