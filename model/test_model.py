#!/usr/bin/env python3
import argparse
import math
import random
import sys

import numpy as np

import georgina_model as model

CHECKS = ("crt", "autocorrelation", "composite", "fine_delay", "delay_recovery", "peak_clamp", "clamp_flag")


# CRT AGAINST BRUTE FORCE

def brute_force(residues):
    counts = np.arange(model.PERIOD)
    match = counts % 2 == residues[2]
    for length in model.COMPONENTS:
        match &= counts % length == residues[length]
    found = np.flatnonzero(match)
    if len(found) != 1:
        raise AssertionError(f"{len(found)} solutions for {residues}")
    return int(found[0])


def check_crt(inject):
    rng = random.Random(1)
    for count in [0, 1, model.PERIOD - 1] + [rng.randrange(model.PERIOD) for _ in range(12)]:
        residues = {length: count % length for length in (2,) + model.COMPONENTS}
        searched = dict(residues)
        if inject:
            searched[2] ^= 1
        if model.crt(residues) != brute_force(searched):
            return f"crt({residues}) = {model.crt(residues)}, brute force {brute_force(searched)}"
    return None


# TWO-LEVEL AUTOCORRELATION

def check_autocorrelation(inject):
    for length in model.COMPONENTS:
        code = model.sequence_values(length)
        if inject and length == 15:
            code[6] = -code[6]
        for shift in range(length):
            value = sum(code[i] * code[(i + shift) % length] for i in range(length))
            if value != (length if shift == 0 else -1):
                return f"C{length} autocorrelation {value} at shift {shift}"
    return None


# COMPOSITE CODE

def composite_by_vote(index, t2b):
    clock = model.sequence_values(2)[index % 2]
    opposed = sum(1 for length in model.COMPONENTS if model.sequence_values(length)[index % length] != clock)
    limit = 4 if t2b else 5
    return -clock if opposed >= limit else clock


def check_composite(inject):
    for t2b in (False, True):
        table = model.composite_table(t2b != inject)
        for index in list(range(2000)) + list(range(model.PERIOD - 50, model.PERIOD)):
            expected = composite_by_vote(index, t2b)
            if table[index] != expected or model.composite_chip(index, t2b) != expected:
                name = "T2B" if t2b else "T4B"
                return f"{name} chip {index}: table {table[index]}, expected {expected}"
    return None


# FINE DELAY AGAINST ATAN2

def check_fine_delay(inject):
    formula = tuple(round(65536 * math.tan((2 * j - 1) * math.pi / 32)) for j in range(1, 5))
    if formula != model.THRESHOLDS:
        return f"thresholds {model.THRESHOLDS}, formula gives {formula}"

    rng = random.Random(2)
    tested = 0
    while tested < 20000:
        magnitude = 1 << rng.randrange(8, 47)
        i_sum = rng.randrange(-magnitude, magnitude)
        q_sum = rng.randrange(-magnitude, magnitude)
        if i_sum == 0 and q_sum == 0:
            continue

        shift = 0
        while not all(-(1 << 15) <= value >> shift < (1 << 15) for value in (i_sum, q_sum)):
            shift += 1
        x, y = i_sum >> shift, -(q_sum >> shift)
        steps = math.atan2(y, x) * 16 / math.pi
        # Skip angles within 1e-3 step of a decision boundary, where float rounding decides.
        if abs(steps - math.floor(steps) - 0.5) < 1e-3:
            continue
        expected = round(steps) % 32

        arguments = (q_sum, i_sum) if inject else (i_sum, q_sum)
        d, no_clock = model.fine_delay(*arguments)
        if d != expected or no_clock:
            return f"I={i_sum} Q={q_sum}: d {d}, atan2 gives {expected}"
        tested += 1

    if model.fine_delay(0, 0) != (0, True):
        return "I = Q = 0 does not give the no-clock flag"
    return None


# DELAY RECOVERY ON A CLEAN SIGNAL

RATE = 257698038
LENGTH = 6000


def recovered_fields(sent_delay):
    setup = [("DLA_RATE", RATE), ("INT_LENGTH", LENGTH), ("INT_GAP", 3000), ("CONTROL", 1), ("COMMIT", 9)]
    words = []
    for name, data in setup:
        words += model.packet_words(model.REGISTERS[name], data)
    stop = model.packet_words(model.REGISTERS["CONTROL"], 0) + model.packet_words(model.REGISTERS["COMMIT"], 8)

    commit_slot = (len(words) - 1) // 2
    slot_count = commit_slot + 1 + LENGTH
    signal = model.ReceivedSignal(
        {"code": "T2B", "amplitude": 1000, "delay": [[0, sent_delay]]}, (commit_slot, 0, RATE, 0)
    )
    samples = signal.samples(slot_count, None)

    frames = {}
    for position, word in enumerate(words):
        frames[position] = word
    for position, word in enumerate(stop, start=2 * (commit_slot + 100)):
        frames[position] = word

    slots = []
    for slot in range(slot_count):
        entry = []
        for index in range(2):
            word = frames.get(2 * slot + index)
            entry += [0, int(samples[slot]) & 0xFFF] if word is None else [1, word]
        slots.append(tuple(entry))

    records = model.Georgina().run(slots)
    return records[0]["fields"]


def check_delay_recovery(inject):
    # Delays near a chip edge round up into the next chip, and delays near mid-chip
    # leave half of the bins holding the previous chip.
    delays = (0.0, 1000.5, 65535.25, 1009469.8125, 424242.4375, 7.5625,
              1234.97, 1234.03, 0.03, 1009469.97, 500000.47, 500000.53)
    for delay in delays:
        sent = delay + 2.0 if inject else delay
        fields = recovered_fields(sent)
        expected = round(16 * delay) % model.RECORD_MODULUS
        chips, fine = divmod(expected, 16)

        if fields["d"] != 16 * (chips % 2) + fine:
            return f"delay {delay}: clock phase {fields['d']}, expected {16 * (chips % 2) + fine}"
        for length in model.COMPONENTS:
            residue = fields["residues"][length]
            if residue != chips % length:
                return f"delay {delay}: C{length} residue {residue}, expected {chips % length}"
        if fields["delta"] != expected:
            return f"delay {delay}: delta {fields['delta']}, expected {expected}"
    return None


# PEAK CLAMP AT FULL SCALE

def check_peak_clamp(inject):
    shift = 5
    accumulator = model.ChannelAccumulator(0)
    for length in model.COMPONENTS:
        code = model.sequence_values(length)
        words = range(16 * length)
        accumulator.memory[length] = [code[(word // 16 - shift) % length] * model.INT32_MAX for word in words]

    result = model.resolve(accumulator)
    for length in model.COMPONENTS:
        full = 16 * length * model.INT32_MAX
        expected = full if inject else min(full, model.PEAK_MAX)
        if result["residues"][length] != shift or result["peaks"][length] != expected:
            return (f"C{length}: residue {result['residues'][length]} peak {result['peaks'][length]}, "
                    f"expected {shift} and {expected}")
    return None


# ERROR FLAG FROM A CLAMP

def clamp_run(value, preset):
    """Records and error flag of one short integration of a constant input on a frozen NCO."""
    words = []
    for name, data in (("INT_LENGTH", 64), ("CONTROL", 1), ("COMMIT", 8)):
        words += model.packet_words(model.REGISTERS[name], data)
    stop = model.packet_words(model.REGISTERS["CONTROL"], 0) + model.packet_words(model.REGISTERS["COMMIT"], 8)
    frames = dict(enumerate(words))
    frames.update(enumerate(stop, start=2 * 20))

    slots = []
    for slot in range(120):
        entry = []
        for index in range(2):
            word = frames.get(2 * slot + index)
            entry += [0, value & 0xFFF] if word is None else [1, word]
        slots.append(tuple(entry))

    chip = model.Georgina(preset)
    records = chip.run(slots)
    return records, chip.error_flag


def check_clamp_flag(inject):
    # Near the top of the range two full-scale samples on one word still fit and the third clamps.
    preset = 0 if inject else 0x7FFFF000
    for value, clamps in ((2047, True), (-2048, False)):
        records, error_flag = clamp_run(value, preset)
        flags = [record["fields"]["flags"] & 0x1F for record in records]
        if len(records) != 2 or (flags == [0x1F, 0x1F]) != clamps or error_flag != clamps:
            return f"input {value}: flags {flags}, error flag {error_flag}, expected a clamp {clamps}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--inject", choices=CHECKS, help="feed one check a bad input to show that it fails")
    arguments = parser.parse_args()

    failures = 0
    for name in CHECKS:
        problem = globals()[f"check_{name}"](arguments.inject == name)
        if problem is None:
            print(f"PASS {name}")
        else:
            print(f"FAIL {name}: {problem}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
