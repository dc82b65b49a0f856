#!/usr/bin/env python3
"""Chip-level reference chain"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpich_bank  # noqa: E402
import front_end  # noqa: E402
import gsm_decoder  # noqa: E402
import host_link  # noqa: E402
import signals  # noqa: E402
import umts_searcher  # noqa: E402

# Register defaults of the interface document
REGISTERS = {
    "dc_shift": 0x000A,
    "psch_shift": 0x0008,
    "psch_threshold": 0x0040,
    "ssch_threshold": 0x0018,
    "cpich_threshold": 0x0030,
    "fcch_threshold": 0x000C,
    "fcch_run": 0x00C8,
    "gsm_timeout": 0x000C,
}

SLOT_SAMPLES = umts_searcher.SLOT_SAMPLES
FRAME_SAMPLES = umts_searcher.FRAME_SAMPLES
GSM_FRAME = front_end.FRAME_SAMPLES
GSM_SAMPLE_RATIO = front_end.SAMPLE_RATE / front_end.GSM_RATE

# Front-end output n is made from ADC samples up to n + 28, and a chip at ADC sample m
# peaks on output m - 14.
FILTER_FILL = front_end.TAPS - 1
FILTER_DELAY = front_end.TAPS // 2

# The stages follow each other as the sequencer runs them. The gaps cover the peak search,
# the comma-free decode and the start pulses.
PSCH_START = 2048
SSCH_GAP = 600
CPICH_GAP = 1400

# A GSM sample j is taken at ADC time j * GSM_SAMPLE_RATIO + GSM_LATENCY, measured on
# clean bursts with python3 model/chain.py --calibrate.
GSM_LATENCY = 35.0
FCCH_START = 16

UMTS_NO_CELL = {"psch": 1, "ssch": 2, "cpich": 3}


def quiet(_message):
    pass


def umts_samples(num_correlators=8):
    """Stream length that holds one UMTS search from PSCH_START."""
    rounds = -(-8 // num_correlators)
    return (PSCH_START + umts_searcher.PRIME_SAMPLES + 2 + 16 * SLOT_SAMPLES + SSCH_GAP
            + 15 * SLOT_SAMPLES + CPICH_GAP + rounds * 9 * SLOT_SAMPLES + 2 * SLOT_SAMPLES)


def umts_front_end(adc_i, adc_q, registers=REGISTERS):
    streams = front_end.front_end(adc_i, adc_q, registers["dc_shift"], False)
    return streams["sample_i"], streams["sample_q"]


class UmtsSearch:
    """The UMTS searcher and CPICH bank on one front-end stream.

    Stream sample n carries sample_index (index_base + n) mod 76,800.
    """

    def __init__(self, sample_i, sample_q, index_base, registers=REGISTERS, num_correlators=8, report=quiet):
        self.sample_i = sample_i
        self.sample_q = sample_q
        self.timing = umts_searcher.Timing(index_base)
        self.index_base = index_base
        self.registers = registers
        self.num_correlators = num_correlators
        self.report = report
        self.peak_search = umts_searcher.PeakSearch()
        self.bank = None
        self.corr_i, self.corr_q = umts_searcher.golay_correlation(sample_i, sample_q)

    def search(self, start_after=PSCH_START, complete=False):
        """UMTS_SEARCH from a psch_start after sample start_after."""
        self.peak_search.exclusion = []
        energy = umts_searcher.slot_energy(self.corr_i, self.corr_q, self.registers["psch_shift"])
        self.bank, last = umts_searcher.accumulate(energy, self.timing, start_after, self.report)
        self.primed_from = umts_searcher.first_even_after(self.timing, start_after) + umts_searcher.PRIME_SAMPLES - 1
        return self.stages(last, complete)

    def followup(self, start_after, complete=False):
        """UMTS_FOLLOWUP on the stored energies from a peak_start after sample start_after."""
        self.primed_from = umts_searcher.first_even_after(self.timing, start_after) + umts_searcher.PRIME_SAMPLES - 1
        return self.stages(start_after, complete)

    def stages(self, last, complete):
        """Peak, S-SCH and CPICH stages. With complete, every stage runs whatever the tests give."""
        result = {"system": "umts"}
        peak = self.peak_search.run(self.bank, self.registers["psch_threshold"])
        result.update(peak)
        result["psch_ratio"] = peak["peak_energy"] / max(peak["mean_energy"], 1)
        self.report(f"peak at {peak['peak_position']}, energy {peak['peak_energy']}, "
                    f"mean {peak['mean_energy']}, found {peak['peak_found']}")
        if not peak["peak_found"] and not complete:
            return self.finish(result, "psch")

        # Correlate the S-SCH at the peak's slot timing and decode the group
        table, first, chip0 = umts_searcher.ssch_correlate(
            self.sample_i, self.sample_q, self.corr_i, self.corr_q, self.timing, peak["peak_position"],
            last + SSCH_GAP, self.primed_from, self.report)
        decode = umts_searcher.comma_free_decode(table, self.timing.slot_number(first), chip0,
                                                 self.registers["ssch_threshold"])
        result.update(decode)
        result["ssch_ratio"] = decode["best_score"] / decode["second_score"] if decode["second_score"] > 0 else math.inf
        self.report(f"code group {decode['code_group']}, frame position {decode['frame_position']}, "
                    f"scores {decode['best_score']} and {decode['second_score']}, found {decode['ssch_found']}")
        ssch_end = first + 14 * SLOT_SAMPLES + 2 * 255
        if not decode["ssch_found"] and not complete:
            return self.finish(result, "ssch")

        # Test the group's 8 codes, positions counted on this stream as the bank sees them
        position = (decode["frame_position"] - self.index_base) % FRAME_SAMPLES
        start_cycle = cpich_bank.CYCLES_PER_SAMPLE * (ssch_end + CPICH_GAP)
        timeline = cpich_bank.round_timeline(start_cycle, 0, position, decode["code_group"], self.num_correlators)
        last_sample = timeline[-1]["dwell_start"] + 2 * cpich_bank.DWELL_CHIPS
        if last_sample > len(self.sample_i):
            raise ValueError(f"stream of {len(self.sample_i)} samples ends before the CPICH dwell at {last_sample}")
        cpich = cpich_bank.cpich_search(self.sample_i, self.sample_q, 0, timeline, decode["code_group"],
                                        self.num_correlators, self.registers["cpich_threshold"])
        mean = cpich["energy_total"] / 8
        result.update(scrambling_code=cpich["scrambling_code"], cpich_energy=cpich["cpich_energy"],
                      frequency_real=cpich["frequency_real"], frequency_imag=cpich["frequency_imag"],
                      cpich_found=int(cpich["found"]), energy_total=cpich["energy_total"],
                      cpich_ratio=cpich["cpich_energy"] / mean if mean > 0 else math.inf,
                      end_sample=last_sample)
        self.report(f"scrambling code {cpich['scrambling_code']}, energy {cpich['cpich_energy']}, "
                    f"mean {mean:.1f}, found {int(cpich['found'])}")
        if not cpich["found"]:
            return self.finish(result, "cpich")
        return self.finish(result, None)

    def finish(self, result, failed):
        if failed is None:
            packet = host_link.encode_report(
                "UMTS_CELL", scrambling_code=result["scrambling_code"],
                frame_position=result["frame_position"], cpich_energy=result["cpich_energy"],
                frequency_real=result["frequency_real"], frequency_imag=result["frequency_imag"])
        else:
            packet = host_link.encode_report("NO_CELL", system=0x20, reason=UMTS_NO_CELL[failed])
        result["failed"] = failed
        result["packet"] = packet
        result["report"] = host_link.decode_report(packet)
        return result


def umts_frame_position(cell, index_base):
    """Frame position that the chip reports for a generated cell."""
    return (index_base + cell.frame_position - FILTER_DELAY) % FRAME_SAMPLES


def umts_frequency(result):
    angle = math.atan2(result["frequency_imag"], result["frequency_real"])
    return angle / (2 * math.pi * cpich_bank.SYMBOL_CHIPS / 3.84e6)


# GSM

def gsm_front_end(adc_i, adc_q, registers=REGISTERS):
    streams = front_end.front_end(adc_i, adc_q, registers["dc_shift"], True)
    return streams["gsm_i"], streams["gsm_q"]


def gsm_search(gsm_i, gsm_q, index_base, registers=REGISTERS, start=FCCH_START, trace=None, report=quiet):
    """GSM_SEARCH with fcch_start before GSM sample start. Sample n carries gsm_index index_base + n."""
    result = {"system": "gsm"}
    acquisition = front_end.gsm_acquisition(
        gsm_i[start:], gsm_q[start:], (index_base + start) % GSM_FRAME, registers["fcch_threshold"],
        registers["fcch_run"], registers["gsm_timeout"], trace)
    result["fcch_found"] = acquisition["found"]
    if not acquisition["found"]:
        report("no FCCH within the timeout")
        return gsm_finish(result, 4)
    result["frequency_error"] = acquisition["frequency_error"]
    result["window_start"] = acquisition["window_start"]
    result["fcch_done_sample"] = start + acquisition["done_sample"]
    report(f"FCCH found at GSM sample {result['fcch_done_sample']}, "
           f"frequency error {acquisition['frequency_error']}, window start {acquisition['window_start']}")
    if acquisition["window"] is None:
        raise ValueError("stream ends before the SCH window")

    # Decode the captured SCH window
    decode = gsm_decoder.decode_window(acquisition["window"])
    result.update(decode_ok=decode["decode_ok"], bsic=decode["bsic"],
                  reduced_frame_number=decode["reduced_frame_number"], burst_offset=decode["burst_offset"],
                  frame_position=(acquisition["window_start"] + decode["burst_offset"]) % GSM_FRAME,
                  window_sample=start + acquisition["window_sample"])
    report(f"SCH decoded: CRC {'ok' if decode['decode_ok'] else 'failed'}, BSIC {decode['bsic']}, "
           f"reduced frame number {decode['reduced_frame_number']}, frame position {result['frame_position']}")
    if not decode["decode_ok"]:
        return gsm_finish(result, 5)
    return gsm_finish(result, None)


def gsm_finish(result, reason):
    if reason is None:
        packet = host_link.encode_report(
            "GSM_CELL", bsic=result["bsic"], reduced_frame_number=result["reduced_frame_number"],
            frequency_error=result["frequency_error"], frame_position=result["frame_position"])
    else:
        packet = host_link.encode_report("NO_CELL", system=0x10, reason=reason)
    result["reason"] = reason
    result["packet"] = packet
    result["report"] = host_link.decode_report(packet)
    return result


def gsm_sample_of(adc_time):
    return (adc_time - GSM_LATENCY) / GSM_SAMPLE_RATIO


def gsm_truth(truth, result, index_base):
    """The SCH after the FCCH that the search found, or after the first one when none was found."""
    start_time = GSM_LATENCY + (FCCH_START + 128) * GSM_SAMPLE_RATIO
    pairs = [(burst, following) for burst, following in zip(truth, truth[1:])
             if burst["kind"] == "fcch" and following["kind"] == "sch" and burst["adc_sample"] > start_time]
    if not pairs:
        return None
    if result.get("fcch_done_sample") is not None:
        burst_start = result["fcch_done_sample"] - front_end.FCCH_SAMPLES - front_end.FCCH_END_DELAY
        pairs.sort(key=lambda pair: abs(gsm_sample_of(pair[0]["adc_sample"]) - burst_start))
    burst, following = pairs[0]
    return {"reduced_frame_number": following["reduced_frame_number"],
            "frame_position": (index_base + gsm_sample_of(following["adc_sample"])) % GSM_FRAME,
            "fcch_sample": gsm_sample_of(burst["adc_sample"])}


def cyclic_distance(a, b, period):
    distance = (a - b) % period
    return min(distance, period - distance)


# Scenarios

def umts_case(cells, seed, num_correlators=8, index_base=None, report=quiet, followup=False):
    rng = np.random.default_rng(seed + 5000)
    index_base = int(rng.integers(0, FRAME_SAMPLES)) if index_base is None else index_base
    count = umts_samples(num_correlators) + FILTER_FILL
    if followup:
        count += 32 * SLOT_SAMPLES
    report(f"generating {count} ADC samples with {len(cells)} UMTS cells, seed {seed}")
    adc_i, adc_q = signals.umts_signal(count, cells, seed)
    sample_i, sample_q = umts_front_end(adc_i, adc_q)
    search = UmtsSearch(sample_i, sample_q, index_base, num_correlators=num_correlators, report=report)
    results = [search.search()]
    if followup:
        results.append(search.followup(results[0]["end_sample"] + 1000))
    return results, index_base


def gsm_case(cell, seed, frames=14, index_base=None, registers=REGISTERS, trace=None, report=quiet):
    rng = np.random.default_rng(seed + 6000)
    index_base = int(rng.integers(0, GSM_FRAME)) if index_base is None else index_base
    count = int(frames * signals.GSM_FRAME_SYMBOLS * signals.SAMPLES_PER_SYMBOL)
    report(f"generating {count} ADC samples of a GSM carrier, seed {seed}")
    if cell is None:
        adc_i, adc_q = signals.gsm_noise(count, seed)
        truth = []
    else:
        adc_i, adc_q, truth = signals.gsm_signal(count, cell, seed)
    gsm_i, gsm_q = gsm_front_end(adc_i, adc_q)
    result = gsm_search(gsm_i, gsm_q, index_base, registers, trace=trace, report=report)
    return result, truth, index_base


# CPICH dwell across a frame boundary, with the bench's source

BENCH_SAMPLE_NS = 1000.0 / 7.68


def bench_umts_source(code, frame_ns, cpich_rms, sync_rms, frequency, phase, noise_rms, count, rng):
    """ADC samples of one cell as the testbench makes them: chips held for two samples, sampled at
    t = k * BENCH_SAMPLE_NS, frame start at frame_ns, levels in LSB rms per rail."""
    t = np.arange(count) * BENCH_SAMPLE_NS
    chip = np.floor((t - frame_ns) / (2 * BENCH_SAMPLE_NS)).astype(np.int64) % signals.FRAME_CHIPS
    slot = chip // signals.SLOT_CHIPS
    slot_chip = chip % signals.SLOT_CHIPS
    bits_i, bits_q = cpich_bank.code_bits(code)
    zi = 1.0 - 2.0 * bits_i[chip]
    zq = 1.0 - 2.0 * bits_q[chip]
    scale = cpich_rms / math.sqrt(2.0)
    value = scale * (zi - zq) + 1j * scale * (zi + zq)

    # Add P-SCH and S-SCH as the bench does, on both rails
    sync = slot_chip < signals.SYNC_CHIPS
    psch = umts_searcher.psch_code()
    ssch = np.array([umts_searcher.ssch_code(number) for number in range(1, 17)])
    number = np.array(umts_searcher.COMMA_FREE_TABLE[code // 8])[slot[sync]]
    level = sync_rms * (psch[slot_chip[sync]] + ssch[number - 1, slot_chip[sync]])
    value[sync] += level + 1j * level

    value *= np.exp(1j * (2 * math.pi * frequency * t * 1.0e-9 + phase))
    value += noise_rms * (rng.standard_normal(count) + 1j * rng.standard_normal(count))

    # Round half away from zero, as int'() does
    adc_i = np.clip(np.sign(value.real) * np.floor(np.abs(value.real) + 0.5), -512, 511).astype(np.int64)
    adc_q = np.clip(np.sign(value.imag) * np.floor(np.abs(value.imag) + 0.5), -512, 511).astype(np.int64)
    return adc_i, adc_q


def dwell_energy(sample_i, sample_q, dwell_start, slot, code, restart=True):
    """CPICH energy of one code over a dwell from chip 0 of a slot; without restart the code runs on
    past chip 38,399 instead of starting again, as generators that miss the frame boundary would."""
    if restart:
        return cpich_bank.scale_energy(cpich_bank.correlate(sample_i, sample_q, 0, dwell_start, slot, code)["energy"])
    x, y = cpich_bank.sequences()
    chip = slot * cpich_bank.CHIPS_PER_SLOT + np.arange(cpich_bank.DWELL_CHIPS)
    n = 16 * code
    bits_i = x[(chip + n) % cpich_bank.GOLD_PERIOD] ^ y[chip % cpich_bank.GOLD_PERIOD]
    shifted = (chip + cpich_bank.Q_SHIFT) % cpich_bank.GOLD_PERIOD
    bits_q = x[(shifted + n) % cpich_bank.GOLD_PERIOD] ^ y[shifted]
    sample = dwell_start + 2 * np.arange(cpich_bank.DWELL_CHIPS)
    r_i = sample_i[sample]
    r_q = sample_q[sample]
    c_i = 1 - 2 * bits_i.astype(np.int64)
    c_q = 1 - 2 * bits_q.astype(np.int64)
    sum_i = (r_i * c_i + r_q * c_q).reshape(cpich_bank.DWELL_SYMBOLS, cpich_bank.SYMBOL_CHIPS).sum(axis=1)
    sum_q = (r_q * c_i - r_i * c_q).reshape(cpich_bank.DWELL_SYMBOLS, cpich_bank.SYMBOL_CHIPS).sum(axis=1)
    a = np.clip(sum_i >> cpich_bank.SYMBOL_SHIFT, -128, 127)
    b = np.clip(sum_q >> cpich_bank.SYMBOL_SHIFT, -128, 127)
    return cpich_bank.scale_energy(int(np.sum(a * a + b * b)))


def frame_boundary(code, cpich_rms, sync_rms, frequency, phase, noise_rms, seeds, start_slot=14):
    """Range of the reported CPICH energy for a dwell from start_slot over fractional frame timings,
    both samples of the chip and several noise seeds, with and without the restart."""
    lead = 4 * SLOT_SAMPLES
    energies = {True: [], False: []}
    for seed in range(seeds):
        rng = np.random.default_rng(7000 + seed)
        for fraction in np.arange(0.0, 1.0, 0.125):
            frame_ns = (lead - 2 * start_slot * cpich_bank.CHIPS_PER_SLOT + fraction) * BENCH_SAMPLE_NS
            count = lead + 9 * SLOT_SAMPLES + FILTER_FILL
            adc_i, adc_q = bench_umts_source(code, frame_ns, cpich_rms, sync_rms, frequency, phase, noise_rms,
                                             count, rng)
            sample_i, sample_q = umts_front_end(adc_i, adc_q)
            for restart in (True, False):
                best = max(dwell_energy(sample_i, sample_q, lead + 1 + alignment - FILTER_DELAY, start_slot, code,
                                        restart) for alignment in (0, 1))
                energies[restart].append(best)
    return {"energy_low": min(energies[True]), "energy_high": max(energies[True]),
            "fault_low": min(energies[False]), "fault_high": max(energies[False])}


def report_frame_boundary():
    """Print the energy range that the bench's frame-boundary run takes from the model."""
    print("CPICH dwell from slot 14 of code 511: CPICH 30, SCH 28, noise 20 LSB rms per rail, +900 Hz")
    result = frame_boundary(511, 30.0, 28.0, 900.0, 0.7, 20.0, seeds=3)
    print(f"energy {result['energy_low']} to {result['energy_high']} with the code restarting at chip 0 of the frame")
    print(f"energy {result['fault_low']} to {result['fault_high']} with the code running on past the frame end")
    return 0


# Self-check

def self_check(corrupt):
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    print("UMTS: two cells 4 dB apart in different groups, search and follow-up")
    strong = signals.UmtsCell(primary_code=213, frame_position=31007, cpich_db=-10, psch_db=-12, ssch_db=-12,
                              ior_db=-3, frequency=700.0, phase=1.1)
    weak = signals.UmtsCell(primary_code=446, frame_position=52232, cpich_db=-14, psch_db=-16, ssch_db=-16,
                            ior_db=-7, frequency=-400.0, phase=0.2)
    if corrupt:
        print("corrupting the input: the second cell is given the first cell's code in the truth")
        truth_cells = [strong, signals.UmtsCell(**{**weak.__dict__, "primary_code": 213})]
    else:
        truth_cells = [strong, weak]
    results, index_base = umts_case([strong, weak], seed=11, report=print, followup=True)
    for result, cell in zip(results, truth_cells):
        expected = umts_frame_position(cell, index_base)
        check(result["failed"] is None, f"{result['report']['name']} report, code {result.get('scrambling_code')}")
        check(result.get("scrambling_code") == cell.primary_code,
              f"scrambling code {result.get('scrambling_code')}, generated {cell.primary_code}")
        check(result.get("frame_position") == expected,
              f"frame position {result.get('frame_position')}, expected {expected}")
        if result["failed"] is None:
            hertz = umts_frequency(result)
            check(abs(hertz - cell.frequency) < 100, f"frequency {hertz:.0f} Hz, generated {cell.frequency:.0f} Hz")

    print("UMTS: noise only")
    results, _ = umts_case([], seed=12, report=print)
    check(results[0]["report"]["name"] == "NO_CELL", f"{results[0]['report']} report on noise")

    print("GSM: one cell at 25 dB on a three-path channel, +900 Hz")
    cell = signals.GsmCell(bsic=37, frame_number=51 * 1234 + 44, time_offset=-9000.0, snr_db=25.0,
                           frequency=900.0, phase=0.4)
    result, truth, index_base = gsm_case(cell, seed=15, report=print)
    expected = gsm_truth(truth, result, index_base)
    if corrupt:
        expected["reduced_frame_number"] ^= 1
    check(result["reason"] is None, f"{result['report']['name']} report")
    check(result.get("bsic") == cell.bsic, f"BSIC {result.get('bsic')}, generated {cell.bsic}")
    check(result.get("reduced_frame_number") == expected["reduced_frame_number"],
          f"reduced frame number {result.get('reduced_frame_number')}, generated {expected['reduced_frame_number']}")
    if result.get("frame_position") is not None:
        distance = cyclic_distance(result["frame_position"], expected["frame_position"], GSM_FRAME)
        check(distance <= 4, f"frame position {result['frame_position']}, expected {expected['frame_position']:.1f}")
        hertz = result["frequency_error"] * front_end.SYMBOL_RATE / 65536
        check(abs(hertz - cell.frequency) < 300, f"frequency error {hertz:.0f} Hz, generated {cell.frequency:.0f} Hz")

    print("GSM: noise only")
    result, _, _ = gsm_case(None, seed=14, report=print)
    check(result["reason"] == 4, f"{result['report']} report on noise")

    if failures:
        print(f"self-check FAILED: {len(failures)} checks")
        return 1
    print("self-check passed")
    return 0


def calibrate():
    """Print the offset of the decoded GSM frame position against the generated burst time."""
    offsets = []
    for seed in range(6):
        cell = signals.GsmCell(bsic=5, frame_number=51 * 10 + 49, time_offset=-3000.0 - 700 * seed, snr_db=40.0,
                               multipath=False)
        result, truth, index_base = gsm_case(cell, seed=seed, frames=5, index_base=0)
        sch = next(burst for burst in truth if burst["kind"] == "sch")
        if result.get("frame_position") is None:
            print(f"seed {seed}: {result['report']}")
            continue
        found = result["frame_position"]
        while found * GSM_SAMPLE_RATIO < sch["adc_sample"] - 2000:
            found += GSM_FRAME
        offsets.append(sch["adc_sample"] - found * GSM_SAMPLE_RATIO)
        print(f"seed {seed}: SCH at ADC sample {sch['adc_sample']:.1f}, frame position {result['frame_position']}, "
              f"latency {offsets[-1]:.1f} ADC samples")
    print(f"mean latency {np.mean(offsets):.1f} ADC samples")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt", action="store_true", help="check against a wrong truth")
    parser.add_argument("--calibrate", action="store_true", help="measure the GSM sample latency")
    parser.add_argument("--frame-boundary", action="store_true",
                        help="CPICH energy range of the bench's dwell across a frame boundary")
    arguments = parser.parse_args()
    if arguments.calibrate:
        return calibrate()
    if arguments.frame_boundary:
        return report_frame_boundary()
    return self_check(arguments.corrupt)


if __name__ == "__main__":
    sys.exit(main())
