#!/usr/bin/env python3
"""UMTS searcher reference model"""

import argparse
import os
import sys

import numpy as np

SLOT_SAMPLES = 5120
FRAME_SAMPLES = 76800
PRIME_SAMPLES = 512
ACCUMULATE_SAMPLES = 15 * SLOT_SAMPLES
EXCLUSION_ENTRIES = 8
FOLLOW_UPS = 9
CHIP_OFFSET = 510

# 3GPP TS 25.213, section 5.2.3.1
PSCH_INNER = np.array([1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1])
PSCH_OUTER = np.array([1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1])
SSCH_INNER = np.concatenate([PSCH_INNER[:8], -PSCH_INNER[8:]])
SSCH_OUTER = np.array([1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1, -1, -1, -1, -1, -1])

# 3GPP TS 25.213, section 5.2.3.2, table 4: secondary code numbers (1 to 16) of
# slots 0 to 14 for scrambling code groups 0 to 63
COMMA_FREE_TABLE = [
    [1, 1, 2, 8, 9, 10, 15, 8, 10, 16, 2, 7, 15, 7, 16],
    [1, 1, 5, 16, 7, 3, 14, 16, 3, 10, 5, 12, 14, 12, 10],
    [1, 2, 1, 15, 5, 5, 12, 16, 6, 11, 2, 16, 11, 15, 12],
    [1, 2, 3, 1, 8, 6, 5, 2, 5, 8, 4, 4, 6, 3, 7],
    [1, 2, 16, 6, 6, 11, 15, 5, 12, 1, 15, 12, 16, 11, 2],
    [1, 3, 4, 7, 4, 1, 5, 5, 3, 6, 2, 8, 7, 6, 8],
    [1, 4, 11, 3, 4, 10, 9, 2, 11, 2, 10, 12, 12, 9, 3],
    [1, 5, 6, 6, 14, 9, 10, 2, 13, 9, 2, 5, 14, 1, 13],
    [1, 6, 10, 10, 4, 11, 7, 13, 16, 11, 13, 6, 4, 1, 16],
    [1, 6, 13, 2, 14, 2, 6, 5, 5, 13, 10, 9, 1, 14, 10],
    [1, 7, 8, 5, 7, 2, 4, 3, 8, 3, 2, 6, 6, 4, 5],
    [1, 7, 10, 9, 16, 7, 9, 15, 1, 8, 16, 8, 15, 2, 2],
    [1, 8, 12, 9, 9, 4, 13, 16, 5, 1, 13, 5, 12, 4, 8],
    [1, 8, 14, 10, 14, 1, 15, 15, 8, 5, 11, 4, 10, 5, 4],
    [1, 9, 2, 15, 15, 16, 10, 7, 8, 1, 10, 8, 2, 16, 9],
    [1, 9, 15, 6, 16, 2, 13, 14, 10, 11, 7, 4, 5, 12, 3],
    [1, 10, 9, 11, 15, 7, 6, 4, 16, 5, 2, 12, 13, 3, 14],
    [1, 11, 14, 4, 13, 2, 9, 10, 12, 16, 8, 5, 3, 15, 6],
    [1, 12, 12, 13, 14, 7, 2, 8, 14, 2, 1, 13, 11, 8, 11],
    [1, 12, 15, 5, 4, 14, 3, 16, 7, 8, 6, 2, 10, 11, 13],
    [1, 15, 4, 3, 7, 6, 10, 13, 12, 5, 14, 16, 8, 2, 11],
    [1, 16, 3, 12, 11, 9, 13, 5, 8, 2, 14, 7, 4, 10, 15],
    [2, 2, 5, 10, 16, 11, 3, 10, 11, 8, 5, 13, 3, 13, 8],
    [2, 2, 12, 3, 15, 5, 8, 3, 5, 14, 12, 9, 8, 9, 14],
    [2, 3, 6, 16, 12, 16, 3, 13, 13, 6, 7, 9, 2, 12, 7],
    [2, 3, 8, 2, 9, 15, 14, 3, 14, 9, 5, 5, 15, 8, 12],
    [2, 4, 7, 9, 5, 4, 9, 11, 2, 14, 5, 14, 11, 16, 16],
    [2, 4, 13, 12, 12, 7, 15, 10, 5, 2, 15, 5, 13, 7, 4],
    [2, 5, 9, 9, 3, 12, 8, 14, 15, 12, 14, 5, 3, 2, 15],
    [2, 5, 11, 7, 2, 11, 9, 4, 16, 7, 16, 9, 14, 14, 4],
    [2, 6, 2, 13, 3, 3, 12, 9, 7, 16, 6, 9, 16, 13, 12],
    [2, 6, 9, 7, 7, 16, 13, 3, 12, 2, 13, 12, 9, 16, 6],
    [2, 7, 12, 15, 2, 12, 4, 10, 13, 15, 13, 4, 5, 5, 10],
    [2, 7, 14, 16, 5, 9, 2, 9, 16, 11, 11, 5, 7, 4, 14],
    [2, 8, 5, 12, 5, 2, 14, 14, 8, 15, 3, 9, 12, 15, 9],
    [2, 9, 13, 4, 2, 13, 8, 11, 6, 4, 6, 8, 15, 15, 11],
    [2, 10, 3, 2, 13, 16, 8, 10, 8, 13, 11, 11, 16, 3, 5],
    [2, 11, 15, 3, 11, 6, 14, 10, 15, 10, 6, 7, 7, 14, 3],
    [2, 16, 4, 5, 16, 14, 7, 11, 4, 11, 14, 9, 9, 7, 5],
    [3, 3, 4, 6, 11, 12, 13, 6, 12, 14, 4, 5, 13, 5, 14],
    [3, 3, 6, 5, 16, 9, 15, 5, 9, 10, 6, 4, 15, 4, 10],
    [3, 4, 5, 14, 4, 6, 12, 13, 5, 13, 6, 11, 11, 12, 14],
    [3, 4, 9, 16, 10, 4, 16, 15, 3, 5, 10, 5, 15, 6, 6],
    [3, 4, 16, 10, 5, 10, 4, 9, 9, 16, 15, 6, 3, 5, 15],
    [3, 5, 12, 11, 14, 5, 11, 13, 3, 6, 14, 6, 13, 4, 4],
    [3, 6, 4, 10, 6, 5, 9, 15, 4, 15, 5, 16, 16, 9, 10],
    [3, 7, 8, 8, 16, 11, 12, 4, 15, 11, 4, 7, 16, 3, 15],
    [3, 7, 16, 11, 4, 15, 3, 15, 11, 12, 12, 4, 7, 8, 16],
    [3, 8, 7, 15, 4, 8, 15, 12, 3, 16, 4, 16, 12, 11, 11],
    [3, 8, 15, 4, 16, 4, 8, 7, 7, 15, 12, 11, 3, 16, 12],
    [3, 10, 10, 15, 16, 5, 4, 6, 16, 4, 3, 15, 9, 6, 9],
    [3, 13, 11, 5, 4, 12, 4, 11, 6, 6, 5, 3, 14, 13, 12],
    [3, 14, 7, 9, 14, 10, 13, 8, 7, 8, 10, 4, 4, 13, 9],
    [5, 5, 8, 14, 16, 13, 6, 14, 13, 7, 8, 15, 6, 15, 7],
    [5, 6, 11, 7, 10, 8, 5, 8, 7, 12, 12, 10, 6, 9, 11],
    [5, 6, 13, 8, 13, 5, 7, 7, 6, 16, 14, 15, 8, 16, 15],
    [5, 7, 9, 10, 7, 11, 6, 12, 9, 12, 11, 8, 8, 6, 10],
    [5, 9, 6, 8, 10, 9, 8, 12, 5, 11, 10, 11, 12, 7, 7],
    [5, 10, 10, 12, 8, 11, 9, 7, 8, 9, 5, 12, 6, 7, 6],
    [5, 10, 12, 6, 5, 12, 8, 9, 7, 6, 7, 8, 11, 11, 9],
    [5, 13, 15, 15, 14, 8, 6, 7, 16, 8, 7, 13, 14, 5, 16],
    [9, 10, 13, 10, 11, 15, 15, 9, 16, 12, 14, 13, 16, 14, 11],
    [9, 11, 12, 15, 12, 9, 13, 13, 11, 14, 10, 16, 15, 14, 16],
    [9, 12, 10, 15, 13, 14, 9, 14, 15, 11, 11, 13, 12, 16, 10],
]


def hadamard(size):
    matrix = np.array([[1]])
    while matrix.shape[0] < size:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


HADAMARD16 = hadamard(16)


def psch_code():
    return np.kron(PSCH_OUTER, PSCH_INNER)


def ssch_code(number):
    z = np.kron(SSCH_OUTER, SSCH_INNER)
    return hadamard(256)[16 * (number - 1)] * z


def quantize8(value):
    return np.clip((value + 4) >> 3, -128, 127)


def saturate(value, low, high):
    return np.clip(value, low, high)


# Golay correlator

def golay_correlation(samples_i, samples_q):
    """Return the inner outputs and the full 256-chip correlation per sample."""
    count = len(samples_i)
    result = []
    for rail in (samples_i, samples_q):
        padded = np.concatenate([np.zeros(30, dtype=np.int64), rail.astype(np.int64)])
        inner = np.zeros(count, dtype=np.int64)
        for k in range(16):
            inner += PSCH_INNER[k] * padded[2 * k:2 * k + count]
        inner = quantize8(inner)
        padded = np.concatenate([np.zeros(480, dtype=np.int64), inner])
        outer = np.zeros(count, dtype=np.int64)
        for i in range(16):
            outer += PSCH_OUTER[i] * padded[32 * i:32 * i + count]
        result.append(outer)
    return result[0], result[1]


def slot_energy(corr_i, corr_q, psch_shift):
    energy = (corr_i * corr_i + corr_q * corr_q) >> psch_shift
    return np.minimum(energy, 65535)


class Timing:
    """Sample n of the stream carries sample_index (base + n) mod 76,800."""

    def __init__(self, base):
        self.base = base

    def slot_position(self, n):
        return (self.base + n) % SLOT_SAMPLES

    def slot_number(self, n):
        return ((self.base + n) % FRAME_SAMPLES) // SLOT_SAMPLES


def first_even_after(timing, n):
    m = n + 1
    while timing.slot_position(m) % 2:
        m += 1
    return m


def accumulate(energy, timing, clear_after, report=print):
    """P-SCH accumulation after a clear that follows sample clear_after."""
    first_pair = first_even_after(timing, clear_after)
    start = first_pair + PRIME_SAMPLES
    bank = np.zeros(SLOT_SAMPLES, dtype=np.int64)
    for n in range(start, start + ACCUMULATE_SAMPLES):
        position = timing.slot_position(n)
        if n < start + SLOT_SAMPLES:
            bank[position] = energy[n]
        else:
            bank[position] = min(bank[position] + energy[n], 65535)
    report(f"accumulated samples {start} to {start + ACCUMULATE_SAMPLES - 1}")
    return bank, start + ACCUMULATE_SAMPLES - 1


def threshold_passes(value, reference, threshold):
    return value * 16 > reference * threshold


class PeakSearch:
    def __init__(self):
        self.exclusion = []

    def excluded(self, position):
        for entry in self.exclusion:
            distance = (position - entry) % SLOT_SAMPLES
            if distance <= 2 or distance >= SLOT_SAMPLES - 2:
                return True
        return False

    def run(self, bank, psch_threshold):
        best = None
        for position in range(SLOT_SAMPLES):
            if self.excluded(position):
                continue
            if best is None or bank[position] > bank[best]:
                best = position
        mean = int(bank.sum()) // SLOT_SAMPLES
        found = threshold_passes(int(bank[best]), mean, psch_threshold)
        if len(self.exclusion) < EXCLUSION_ENTRIES:
            self.exclusion.append(best)
        return {"peak_position": best, "peak_energy": int(bank[best]),
                "mean_energy": mean, "peak_found": int(found),
                "exclusion_count": len(self.exclusion)}


def reference_shift(ref_i, ref_q):
    shift = 0
    while not (-128 <= (ref_i >> shift) <= 127 and -128 <= (ref_q >> shift) <= 127):
        shift += 1
    return shift


def ssch_correlate(samples_i, samples_q, corr_i, corr_q, timing, peak_position,
                   start_after, primed_from, report=print):
    """Fill the 15 x 16 accumulator and find the first captured sample."""
    chip0 = (peak_position - CHIP_OFFSET) % SLOT_SAMPLES
    first = start_after + 1
    while timing.slot_position(first) != chip0 or first < primed_from:
        first += 1
    z = np.kron(SSCH_OUTER, SSCH_INNER)
    table = np.zeros((15, 16), dtype=np.int64)
    for slot in range(15):
        base = first + slot * SLOT_SAMPLES
        chips = base + 2 * np.arange(256)
        rails = []
        for rail in (samples_i, samples_q):
            despread = z * rail[chips].astype(np.int64)
            blocks = quantize8(despread.reshape(16, 16).sum(axis=1))
            rails.append(HADAMARD16 @ blocks)
        ref_i = int(corr_i[base + CHIP_OFFSET])
        ref_q = int(corr_q[base + CHIP_OFFSET])
        shift = reference_shift(ref_i, ref_q)
        projection = rails[0] * (ref_i >> shift) + rails[1] * (ref_q >> shift)
        table[slot] = saturate(projection >> 3, -32768, 32767)
    report(f"S-SCH slots from sample {first}, chip 0 at slot position {chip0}")
    return table, first, chip0


def comma_free_decode(table, first_slot_number, chip0, ssch_threshold):
    best = second = -(1 << 19)
    best_group = best_shift = 0
    for group in range(64):
        codes = COMMA_FREE_TABLE[group]
        for shift in range(15):
            score = 0
            for slot in range(15):
                score += int(table[slot][codes[(slot + shift) % 15] - 1])
            if score > best:
                second = best
                best = score
                best_group = group
                best_shift = shift
            elif score > second:
                second = score
    frame_slot = (first_slot_number + (15 - best_shift) % 15) % 15
    found = threshold_passes(best, second, ssch_threshold)
    return {"code_group": best_group, "frame_position": frame_slot * SLOT_SAMPLES + chip0,
            "ssch_found": int(found), "best_score": best, "second_score": second,
            "best_shift": best_shift}


# P-SCH and S-SCH generator

def generate_cell(count, base, frame_position, group, psch_amplitude=8.0,
                  ssch_amplitude=8.0, other_amplitude=10.0, noise_rms=8.0,
                  phase=0.7, frequency=1e-4, seed=1):
    """Samples of one cell, two per chip, chip 0 of its frame at frame_position."""
    rng = np.random.default_rng(seed)
    frame_chips = FRAME_SAMPLES // 2
    chips = (rng.choice([-1.0, 1.0], frame_chips)
             + 1j * rng.choice([-1.0, 1.0], frame_chips)) * other_amplitude / np.sqrt(2)
    psc = psch_code()
    for slot in range(15):
        ssc = ssch_code(COMMA_FREE_TABLE[group][slot])
        start = slot * 2560
        chips[start:start + 256] += (1 + 1j) * (psch_amplitude * psc + ssch_amplitude * ssc)

    # Place each chip on its on-time sample and the mean of two chips on the next one
    n = np.arange(count)
    offset = (base + n - frame_position) % FRAME_SAMPLES
    chip = offset // 2
    value = chips[chip].copy()
    late = offset % 2 == 1
    value[late] = 0.5 * (chips[chip[late]] + chips[(chip[late] + 1) % frame_chips])

    value = value * np.exp(1j * (phase + 2 * np.pi * frequency * n))
    value += noise_rms * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    samples_i = np.clip(np.round(value.real), -128, 127).astype(np.int64)
    samples_q = np.clip(np.round(value.imag), -128, 127).astype(np.int64)
    return samples_i, samples_q


class Scenario:
    """One P-SCH search, its S-SCH stage and a follow-up peak search."""

    def __init__(self, seed=1, corrupt=False, frame_position=None, noise_only=False, abort=False,
                 amplitude=8.0):
        rng = np.random.default_rng(seed)
        self.base = int(rng.integers(0, FRAME_SAMPLES))
        self.frame_position = int(rng.integers(0, FRAME_SAMPLES))
        if frame_position is not None:
            self.frame_position = frame_position
        self.group = int(rng.integers(0, 64))
        self.noise_only = noise_only
        self.psch_shift = 8
        self.psch_threshold = 64
        self.ssch_threshold = 24
        self.psch_after = int(rng.integers(20, 60))

        # An aborted search first fills the delay line and some banks with other data
        self.abort_after = -1
        self.reset_after = -1
        if abort:
            self.abort_after = self.psch_after
            self.reset_after = self.abort_after + int(rng.integers(2000, 4000))
            self.psch_after = self.reset_after + int(rng.integers(1, 40))
        self.count = self.psch_after + PRIME_SAMPLES + ACCUMULATE_SAMPLES + 3 * SLOT_SAMPLES + 15 * SLOT_SAMPLES
        if noise_only:
            amplitude = 0.0
        self.samples_i, self.samples_q = generate_cell(
            self.count, self.base, self.frame_position, self.group, psch_amplitude=amplitude,
            ssch_amplitude=amplitude, seed=seed + 100)
        if corrupt:
            self.samples_i = np.roll(self.samples_i, 7)
            self.samples_q = np.roll(self.samples_q, 7)

    def run(self, report=print):
        timing = Timing(self.base)
        report(f"cell: group {self.group}, frame position {self.frame_position}, "
               f"stream starts at sample index {self.base}")
        corr_i, corr_q = golay_correlation(self.samples_i, self.samples_q)
        energy = slot_energy(corr_i, corr_q, self.psch_shift)
        bank, last = accumulate(energy, timing, self.psch_after, report)
        self.bank = bank
        search = PeakSearch()
        peak = search.run(bank, self.psch_threshold)
        report(f"peak at {peak['peak_position']}, energy {peak['peak_energy']}, "
               f"mean {peak['mean_energy']}, found {peak['peak_found']}")
        # The S-SCH stage starts 600 samples after the last accumulated one.
        self.ssch_after = last + 600
        primed_from = first_even_after(timing, self.psch_after) + PRIME_SAMPLES - 1
        acc, first, chip0 = ssch_correlate(self.samples_i, self.samples_q, corr_i, corr_q,
                                           timing, peak["peak_position"], self.ssch_after,
                                           primed_from, report)
        self.ssch_table = acc
        decode = comma_free_decode(acc, timing.slot_number(first), chip0, self.ssch_threshold)
        report(f"code group {decode['code_group']}, frame position {decode['frame_position']}, "
               f"scores {decode['best_score']} and {decode['second_score']}, found {decode['ssch_found']}")
        follow = search.run(bank, self.psch_threshold)
        report(f"follow-up peak at {follow['peak_position']}, energy {follow['peak_energy']}")

        # Fill the exclusion list, then empty it and search once more
        self.more_follow = [search.run(bank, self.psch_threshold) for _ in range(FOLLOW_UPS - 1)]
        search.exclusion = []
        self.after_clear = search.run(bank, self.psch_threshold)
        report(f"{FOLLOW_UPS} follow-ups leave {self.more_follow[-1]['exclusion_count']} entries, "
               f"after a clear the peak is at {self.after_clear['peak_position']}")
        self.peak = peak
        self.decode = decode
        self.follow = follow
        return peak, decode, follow

    def expected_peak(self):
        return (self.frame_position + CHIP_OFFSET) % SLOT_SAMPLES

    def check(self):
        failures = []
        if self.noise_only:
            if self.peak["peak_found"]:
                failures.append("P-SCH test passed on noise")
            return failures
        if self.peak["peak_position"] != self.expected_peak():
            failures.append(f"peak {self.peak['peak_position']}, expected {self.expected_peak()}")
        if not self.peak["peak_found"]:
            failures.append("P-SCH test failed")
        if self.decode["code_group"] != self.group:
            failures.append(f"code group {self.decode['code_group']}, expected {self.group}")
        if self.decode["frame_position"] != self.frame_position:
            failures.append(f"frame position {self.decode['frame_position']}, expected {self.frame_position}")
        if not self.decode["ssch_found"]:
            failures.append("S-SCH test failed")
        distance = (self.follow["peak_position"] - self.peak["peak_position"]) % SLOT_SAMPLES
        if distance <= 2 or distance >= SLOT_SAMPLES - 2:
            failures.append("follow-up peak inside the exclusion window")
        if self.more_follow[-1]["exclusion_count"] != EXCLUSION_ENTRIES:
            failures.append("exclusion list not full after the follow-ups")
        if self.after_clear["peak_position"] != self.peak["peak_position"]:
            failures.append("peak after a clear differs from the first")
        return failures


def check_codes():
    """Check the code construction against properties of the standard."""
    failures = []
    sscs = np.array([ssch_code(number) for number in range(1, 17)])
    if not np.array_equal(sscs @ sscs.T, 256 * np.eye(16, dtype=int)):
        failures.append("secondary codes are not orthogonal")
    if abs(int(psch_code() @ sscs[0])) > 64:
        failures.append("primary code correlates with secondary code 1")
    for group in range(64):
        word = COMMA_FREE_TABLE[group]
        if len(word) != 15 or min(word) < 1 or max(word) > 16:
            failures.append(f"table row {group} malformed")
    words = {tuple(np.roll(COMMA_FREE_TABLE[g], s)) for g in range(64) for s in range(15)}
    if len(words) != 960:
        failures.append("comma-free table has repeated shifts")
    return failures


def write_vectors(scenario, directory):
    """Write the sample stream and the expected results for the testbench."""
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        for value_i, value_q in zip(scenario.samples_i, scenario.samples_q):
            handle.write(f"{int(value_i) & 0xFF:02x}{int(value_q) & 0xFF:02x}\n")
    rng = np.random.default_rng(7)
    peak = scenario.peak["peak_position"]
    positions = [peak, (peak + 1) % SLOT_SAMPLES, 0, 1, SLOT_SAMPLES - 1]
    positions += [int(p) for p in rng.integers(0, SLOT_SAMPLES, 11)]
    values = [
        scenario.count, scenario.base, scenario.abort_after, scenario.reset_after,
        scenario.psch_after, scenario.ssch_after, scenario.psch_shift,
        scenario.psch_threshold, scenario.ssch_threshold,
        peak, scenario.peak["peak_energy"], scenario.peak["mean_energy"],
        scenario.peak["peak_found"], scenario.decode["code_group"],
        scenario.decode["frame_position"], scenario.decode["ssch_found"],
        scenario.follow["peak_position"], scenario.follow["peak_energy"],
        scenario.follow["peak_found"],
    ]
    values += positions + [int(scenario.bank[p]) for p in positions]
    values += [int(v) for v in scenario.ssch_table.flatten()]
    for result in scenario.more_follow + [scenario.after_clear]:
        values += [result["peak_position"], result["peak_energy"], result["peak_found"],
                   result["exclusion_count"]]
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        for value in values:
            handle.write(f"{value & 0xFFFFFFFF:08x}\n")


def main():
    parser = argparse.ArgumentParser(description="UMTS searcher reference model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="shift the generated stream by 7 samples before the search")
    parser.add_argument("--frame-position", type=int, help="frame position of the generated cell")
    parser.add_argument("--noise-only", action="store_true", help="generate noise and other channels only")
    parser.add_argument("--amplitude", type=float, default=8.0,
                        help="P-SCH and S-SCH amplitude per rail in LSB")
    parser.add_argument("--abort", action="store_true",
                        help="start with a search that a soft reset ends")
    parser.add_argument("--vectors", help="directory for the testbench vectors")
    args = parser.parse_args()

    print("checking code tables")
    failures = check_codes()
    print(f"generating the cell stream, seed {args.seed}")
    scenario = Scenario(args.seed, args.corrupt, args.frame_position, args.noise_only, args.abort,
                        args.amplitude)
    scenario.run()
    failures += scenario.check()
    if args.vectors:
        write_vectors(scenario, args.vectors)
        print(f"vectors written to {args.vectors}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    if args.noise_only:
        print("PASS: no peak passes the P-SCH test on noise")
    else:
        print("PASS: peak, code group and frame position match the generated cell")


if __name__ == "__main__":
    main()
