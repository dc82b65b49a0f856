#!/usr/bin/env python3
"""CPICH bank reference model."""

import argparse
import sys

import numpy as np

# Scrambling code generators (3GPP TS 25.213, section 5.2.2)
GOLD_DEGREE = 18
GOLD_PERIOD = (1 << GOLD_DEGREE) - 1
Q_SHIFT = 131072
X_INITIAL = 0x00001
Y_INITIAL = 0x3FFFF

# Frame and dwell geometry
CHIPS_PER_FRAME = 38400
CHIPS_PER_SLOT = 2560
SAMPLES_PER_FRAME = 76800
SAMPLES_PER_SLOT = 5120
SLOTS_PER_FRAME = 15
SYMBOL_CHIPS = 256
DWELL_SLOTS = 8
DWELL_CHIPS = DWELL_SLOTS * CHIPS_PER_SLOT
DWELL_SYMBOLS = DWELL_CHIPS // SYMBOL_CHIPS
CODES_PER_GROUP = 8
CYCLES_PER_SAMPLE = 15
SAMPLE_RATE = 7.68e6

# Round timing of the RTL in clock cycles
CATCHUP_MARGIN = 4
POSITION_LATENCY = 1
ROUND_START_CYCLES = 2
ROUND_GAP_CYCLES = 12

# Result scaling
ENERGY_SHIFT = 4
PHASE_SHIFT = 5
SYMBOL_SHIFT = 8


def x_step(state):
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << 17)


def y_step(state):
    feedback = (state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1
    return (state >> 1) | (feedback << 17)


def long_sequences():
    """x and y over their full period, straight from the recursions."""
    x = np.zeros(GOLD_PERIOD + GOLD_DEGREE, dtype=np.uint8)
    y = np.ones(GOLD_PERIOD + GOLD_DEGREE, dtype=np.uint8)
    x[0] = 1
    for i in range(GOLD_PERIOD):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    return x[:GOLD_PERIOD], y[:GOLD_PERIOD]


def derive_mask(step, shift):
    """Mask m such that the parity of (state & m) is the output bit shift steps later."""
    basis = np.array([1 << bit for bit in range(GOLD_DEGREE)], dtype=np.int64)
    for _ in range(shift):
        basis = step(basis)
    mask = 0
    for bit in range(GOLD_DEGREE):
        mask |= int(basis[bit] & 1) << bit
    return mask


X_Q_MASK = None
Y_Q_MASK = None
_SEQUENCES = None


def sequences():
    global _SEQUENCES
    if _SEQUENCES is None:
        _SEQUENCES = long_sequences()
    return _SEQUENCES


def masks():
    global X_Q_MASK, Y_Q_MASK
    if X_Q_MASK is None:
        X_Q_MASK = derive_mask(x_step, Q_SHIFT)
        Y_Q_MASK = derive_mask(y_step, Q_SHIFT)
    return X_Q_MASK, Y_Q_MASK


def code_bits(primary_code):
    """I and Q bits of one frame of primary code i from the TS 25.213 definition."""
    x, y = sequences()
    n = 16 * primary_code
    chip = np.arange(CHIPS_PER_FRAME)
    bits_i = x[(chip + n) % GOLD_PERIOD] ^ y[chip]
    shifted = (chip + Q_SHIFT) % GOLD_PERIOD
    bits_q = x[(shifted + n) % GOLD_PERIOD] ^ y[shifted]
    return bits_i.astype(np.int64), bits_q.astype(np.int64)


def lfsr_code_bits(primary_code, chips=CHIPS_PER_FRAME):
    """The same bits as the hardware makes them: LFSR states and Q masks."""
    x_mask, y_mask = masks()
    x_state = X_INITIAL
    for _ in range(16 * primary_code):
        x_state = x_step(x_state)
    y_state = Y_INITIAL
    bits_i = np.zeros(chips, dtype=np.int64)
    bits_q = np.zeros(chips, dtype=np.int64)
    for chip in range(chips):
        bits_i[chip] = (x_state ^ y_state) & 1
        bits_q[chip] = (bin(x_state & x_mask).count("1") + bin(y_state & y_mask).count("1")) & 1
        x_state = x_step(x_state)
        y_state = y_step(y_state)
    return bits_i, bits_q


def scrambling_code(primary_code):
    bits_i, bits_q = code_bits(primary_code)
    return (1 - 2 * bits_i) + 1j * (1 - 2 * bits_q)


# Signal generator
def cpich_signal(cells, frame_position, first_sample, sample_count, noise_rms, seed):
    """8-bit samples with the CPICH of each cell (code, amplitude, frequency in Hz, phase).

    Sample s (global count) has sample_index s mod 76,800, and the sample at
    frame_position + 2c carries chip c of the frame. Odd samples take the mean
    of the two chips around them.
    """
    rng = np.random.default_rng(seed)
    global_index = first_sample + np.arange(sample_count)
    offset = (global_index - frame_position) % SAMPLES_PER_FRAME
    chip = offset // 2
    half = offset % 2
    signal = np.zeros(sample_count, dtype=np.complex128)
    for primary_code, amplitude, frequency, phase in cells:
        code = scrambling_code(primary_code)
        chips = 0.5 * amplitude * (1 + 1j) * code
        nxt = np.roll(chips, -1)
        value = np.where(half == 0, chips[chip], 0.5 * (chips[chip] + nxt[chip]))
        rotation = np.exp(1j * (2 * np.pi * frequency * global_index / SAMPLE_RATE + phase))
        signal += value * rotation
    signal += noise_rms * (rng.standard_normal(sample_count) + 1j * rng.standard_normal(sample_count))
    sample_i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return sample_i, sample_q


# Round timeline
def advance_cycles(code_group, round_number, num_correlators):
    base = 128 * code_group + 16 * num_correlators * round_number
    tail = 16 * (num_correlators - 1)
    return base + tail


def round_timeline(start_cycle, sample_phase, frame_position, code_group, num_correlators):
    """Catch-up and dwell start of every round, with samples counted from 0.

    Sample s is presented in cycle 15 s + sample_phase, and its frame position
    is usable one cycle later. The catch-up steps the LFSRs once a cycle while
    the chip's sample (frame position 2c) is not more than CATCHUP_MARGIN
    samples ahead of the latest sample, and the dwell starts at the next slot
    boundary in real time.
    """
    rounds = -(-CODES_PER_GROUP // num_correlators)
    round_start = start_cycle + 1
    timeline = []
    for round_number in range(rounds):
        locate_entry = round_start + ROUND_START_CYCLES + advance_cycles(code_group, round_number, num_correlators)
        locate_sample = -(-(locate_entry - POSITION_LATENCY - sample_phase) // CYCLES_PER_SAMPLE)
        cycle = CYCLES_PER_SAMPLE * locate_sample + sample_phase + POSITION_LATENCY + 1
        chip = 0
        catchup_start = cycle
        while True:
            latest = (cycle - POSITION_LATENCY - sample_phase) // CYCLES_PER_SAMPLE
            position = (latest - frame_position) % SAMPLES_PER_FRAME
            if 2 * chip > position + CATCHUP_MARGIN:
                break
            cycle += 1
            if chip == CHIPS_PER_FRAME - 1:
                chip = 0
                break
            chip += 1
        slot = -(-chip // CHIPS_PER_SLOT) % SLOTS_PER_FRAME
        offset = (2 * slot * CHIPS_PER_SLOT + frame_position - latest - 1) % SAMPLES_PER_FRAME
        dwell_start = latest + 1 + offset
        timeline.append({"round": round_number, "locate_sample": locate_sample, "slot": slot,
                         "dwell_start": dwell_start, "catchup_cycles": cycle - catchup_start})
        last_chip_cycle = CYCLES_PER_SAMPLE * (dwell_start + 2 * (DWELL_CHIPS - 1)) + sample_phase
        round_start = last_chip_cycle + ROUND_GAP_CYCLES + 7 * num_correlators
    return timeline


# Correlation
def correlate(sample_i, sample_q, first_sample, dwell_start, slot, primary_code):
    """Symbol sums, energy sum and phase-difference sums of one code over one dwell."""
    bits_i, bits_q = code_bits(primary_code)
    dwell_chip = np.arange(DWELL_CHIPS)
    frame_chip = (slot * CHIPS_PER_SLOT + dwell_chip) % CHIPS_PER_FRAME
    sample = dwell_start + 2 * dwell_chip - first_sample
    r_i = sample_i[sample]
    r_q = sample_q[sample]
    c_i = 1 - 2 * bits_i[frame_chip]
    c_q = 1 - 2 * bits_q[frame_chip]
    despread_i = r_i * c_i + r_q * c_q
    despread_q = r_q * c_i - r_i * c_q
    sum_i = despread_i.reshape(DWELL_SYMBOLS, SYMBOL_CHIPS).sum(axis=1)
    sum_q = despread_q.reshape(DWELL_SYMBOLS, SYMBOL_CHIPS).sum(axis=1)
    a = np.clip(sum_i >> SYMBOL_SHIFT, -128, 127)
    b = np.clip(sum_q >> SYMBOL_SHIFT, -128, 127)
    energy = int(np.sum(a * a + b * b))
    phase_real = int(np.sum(a[1:] * a[:-1] + b[1:] * b[:-1]))
    phase_imag = int(np.sum(b[1:] * a[:-1] - a[1:] * b[:-1]))
    return {"symbol_i": a, "symbol_q": b, "energy": energy, "phase_real": phase_real, "phase_imag": phase_imag}


def scale_energy(energy):
    return min(energy >> ENERGY_SHIFT, 0xFFFF)


def scale_phase(phase):
    return max(-32768, min(phase >> PHASE_SHIFT, 32767))


def cpich_search(sample_i, sample_q, first_sample, timeline, code_group, num_correlators, threshold):
    """Every code of the group, the winner and the test, as the bank reports them."""
    codes = []
    for entry in timeline:
        for correlator in range(num_correlators):
            index = entry["round"] * num_correlators + correlator
            if index >= CODES_PER_GROUP:
                continue
            result = correlate(sample_i, sample_q, first_sample, entry["dwell_start"], entry["slot"],
                               8 * code_group + index)
            result["index"] = index
            result["round"] = entry["round"]
            result["correlator"] = correlator
            codes.append(result)
    best = None
    total = 0
    for result in codes:
        energy = scale_energy(result["energy"])
        total += energy
        if best is None or energy > scale_energy(best["energy"]):
            best = result
    best_energy = scale_energy(best["energy"])
    found = best_energy * 128 > total * threshold
    return {"codes": codes, "found": found, "scrambling_code": 8 * code_group + best["index"],
            "cpich_energy": best_energy, "frequency_real": scale_phase(best["phase_real"]),
            "frequency_imag": scale_phase(best["phase_imag"]), "energy_total": total}


# Self-check
def check(condition, message, failures):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def self_check(corrupt):
    failures = []

    print("deriving Q masks for a shift of 131072")
    x_mask, y_mask = masks()
    x_taps = [bit for bit in range(18) if x_mask >> bit & 1]
    y_taps = [bit for bit in range(18) if y_mask >> bit & 1]
    print(f"  x mask 0x{x_mask:05X} taps {x_taps}")
    print(f"  y mask 0x{y_mask:05X} taps {y_taps}")

    print("comparing the LFSR generator with the TS 25.213 definition")
    for primary_code in (0, 1, 100, 511):
        reference_i, reference_q = code_bits(primary_code)
        lfsr_i, lfsr_q = lfsr_code_bits(primary_code)
        check(np.array_equal(reference_i, lfsr_i) and np.array_equal(reference_q, lfsr_q),
              f"code {primary_code}: 38,400 chips of I and Q agree", failures)

    print("checking code properties")
    code_a = scrambling_code(5)
    code_b = scrambling_code(6)
    cross = abs(np.vdot(code_a, code_b)) / CHIPS_PER_FRAME
    check(cross < 0.03, f"codes 5 and 6 cross-correlate at {cross:.4f} of the autocorrelation", failures)

    frame_position = 23457
    code_group = 37
    true_index = 5
    frequency = 250.0
    cells = [(8 * code_group + true_index, 12.0, frequency, 0.7), (8 * code_group + 2, 4.0, -900.0, 0.0)]
    if corrupt:
        cells = [(8 * (code_group + 1) + true_index, 12.0, frequency, 0.7)]
        print("corrupting the input: the cell is placed in the next code group")
    first_sample = 0
    sample_count = 3 * SAMPLES_PER_FRAME
    print("generating 3 frames of samples")
    sample_i, sample_q = cpich_signal(cells, frame_position, first_sample, sample_count, 22.0, seed=1)
    rms = np.sqrt(np.mean(sample_i.astype(float) ** 2))
    print(f"  sample rms {rms:.1f} LSB per rail")

    for num_correlators in (8, 4):
        start_cycle = 15 * (frame_position + 13 * SAMPLES_PER_SLOT + 1200)
        timeline = round_timeline(start_cycle, 0, frame_position, code_group, num_correlators)
        for entry in timeline:
            print(f"  N={num_correlators} round {entry['round']}: slot {entry['slot']}, "
                  f"dwell from sample {entry['dwell_start']}, catch-up {entry['catchup_cycles']} cycles")
        result = cpich_search(sample_i, sample_q, first_sample, timeline, code_group, num_correlators, 48)
        energies = [scale_energy(code["energy"]) for code in result["codes"]]
        print(f"  N={num_correlators} energies {energies}")
        check(result["found"], f"N={num_correlators}: the test passes", failures)
        check(result["scrambling_code"] == 8 * code_group + true_index,
              f"N={num_correlators}: scrambling code {result['scrambling_code']}", failures)
        angle = np.angle(result["frequency_real"] + 1j * result["frequency_imag"])
        measured = angle / (2 * np.pi * SYMBOL_CHIPS / 3.84e6)
        check(abs(measured - frequency) < 40.0, f"N={num_correlators}: frequency {measured:.1f} Hz", failures)
        crossing = any(entry["slot"] + DWELL_SLOTS > SLOTS_PER_FRAME for entry in timeline)
        check(crossing, f"N={num_correlators}: a dwell crosses a frame boundary", failures)

    print("noise only")
    noise_i, noise_q = cpich_signal([], frame_position, first_sample, sample_count, 22.0, seed=2)
    timeline = round_timeline(15 * 3000, 0, frame_position, code_group, 8)
    result = cpich_search(noise_i, noise_q, first_sample, timeline, code_group, 8, 48)
    check(not result["found"], "noise only: no cell", failures)

    if failures:
        print(f"SELF-CHECK FAILED: {len(failures)} checks")
        return 1
    print("SELF-CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description="CPICH bank reference model")
    parser.add_argument("--corrupt", action="store_true", help="place the cell outside the searched group")
    arguments = parser.parse_args()
    return self_check(arguments.corrupt)


if __name__ == "__main__":
    sys.exit(main())
