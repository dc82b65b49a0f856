#!/usr/bin/env python3
"""FCCH bursts found and frequency error of the model, on carriers with random data around the burst."""
import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import front_end

SNRS_DB = (20.0, 12.0, 9.0, 7.0)
RUN_END_SNRS_DB = (37.0, 30.0, 20.0, 12.0, 9.0, 7.0)
FCCH_THRESHOLD = 0x0B
FCCH_RUN = 0x008C
GSM_TIMEOUT = 12
AMPLITUDE = 141.0
LEAD_LIMIT_HZ = 50.0
# FCCH_RUN values of the lead check: the default, and values whose runs sum the most blocks
LEAD_RUNS = (0x008C, 0x00F0, 0x0100, 0x0120, 0x0140)
# A lag product belongs to the tone while its angle on the noiseless carrier is this close to the tone's
TONE_DEGREES = 10.0


def carrier(snr_db, seed, lead):
    rng = np.random.default_rng(seed)
    offset = rng.uniform(-6000.0, 6000.0)
    start_symbol = int(rng.integers(300, 400))
    lead_phase = int(rng.integers(0, 8)) if lead else None
    adc_i, adc_q = front_end.gsm_signal(rng, 1.5, start_symbol, offset, snr_db, AMPLITUDE, lead_phase)
    return offset, front_end.front_end(adc_i, adc_q, 10, True)


def tone_span(seed, lead):
    """First and last GSM sample whose lag product on the noiseless carrier is the tone's."""
    offset, streams = carrier(300.0, seed, lead)
    s = streams["gsm_i"].astype(float) + 1j * streams["gsm_q"].astype(float)
    lag = s[front_end.FREQUENCY_LAG:] * np.conj(s[:-front_end.FREQUENCY_LAG])
    expected = 2 * math.pi * 4 * offset / front_end.SYMBOL_RATE
    error = np.degrees(np.abs(np.angle(lag * np.exp(-1j * expected))))
    tone = np.concatenate([np.zeros(front_end.FREQUENCY_LAG, dtype=bool), error < TONE_DEGREES])
    # Take the longest stretch of tone samples
    best, start = (0, 0), None
    for n, inside in enumerate(np.append(tone, False)):
        if inside and start is None:
            start = n
        elif not inside and start is not None:
            if n - start > best[1] - best[0]:
                best = (start, n)
            start = None
    return best[0], best[1] - 1


def one_case(arguments):
    snr_db, seed, lead, measure, fcch_run = arguments
    offset, streams = carrier(snr_db, seed, lead)
    result = front_end.gsm_acquisition(streams["gsm_i"], streams["gsm_q"], 0, FCCH_THRESHOLD, fcch_run,
                                       GSM_TIMEOUT)
    if not result["found"]:
        return snr_db, offset, None, None
    hertz = result["frequency_error"] * front_end.SYMBOL_RATE / 65536
    if not measure:
        return snr_db, offset, hertz, None

    # Place the run and the summed blocks against the tone
    tone_first, tone_last = tone_span(seed, lead)
    run_last = result["done_sample"] - 1
    run_first = run_last - result["run"] + 1
    placement = {"run_start": run_first - tone_first, "run_end": run_last - tone_last}
    if result.get("window_blocks"):
        first, last = result["window_blocks"]
        placement["window_start"] = run_first + (first - 1) * front_end.BLOCK_LENGTH - tone_first
        placement["window_end"] = run_first + last * front_end.BLOCK_LENGTH - 1 - tone_last
    return snr_db, offset, hertz, placement


def run_cases(work, jobs):
    with ProcessPoolExecutor(jobs) as pool:
        return list(pool.map(one_case, work))


def accuracy_table(results, snrs):
    print("SNR (dB)  found  rms error (Hz)  worst (Hz)")
    for snr in snrs:
        errors = [measured - offset for value, offset, measured, _ in results if value == snr and measured is not None]
        if not errors:
            print(f"{snr:8.0f}  {0:5d}  {'-':>14}  {'-':>10}")
            continue
        rms = math.sqrt(sum(error * error for error in errors) / len(errors))
        worst = max(abs(error) for error in errors)
        print(f"{snr:8.0f}  {len(errors):5d}  {rms:14.0f}  {worst:10.0f}")


def placement_table(results, snrs):
    print("Samples from the tone's first and last lag product (negative: inside the tone)")
    print("SNR (dB)  run start  run end        window start   window end")
    for snr in snrs:
        found = [placement for value, _, _, placement in results if value == snr and placement is not None]
        if not found:
            print(f"{snr:8.0f}  none found")
            continue

        def spread(key):
            values = [placement[key] for placement in found if key in placement]
            return f"{min(values):5d} to {max(values):4d}" if values else "-"

        print(f"{snr:8.0f}  {spread('run_start'):>13}  {spread('run_end'):>13}  {spread('window_start'):>13}  "
              f"{spread('window_end'):>13}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=int, default=16, help="carriers for each SNR")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--placement", action="store_true",
                        help="also place the run and the summed blocks against the tone, from 7 to 37 dB")
    parser.add_argument("--lead", action="store_true",
                        help="carriers whose last 64 symbols before the FCCH look almost like the tone, at 37 dB")
    args = parser.parse_args()

    # Check the carriers with the tone-like lead, each of which must give the tone's frequency at
    # every FCCH_RUN of the check
    if args.lead:
        work = [(37.0, 5000 + case, True, True, run) for run in LEAD_RUNS for case in range(args.cases)]
        print(f"fcch_accuracy: {args.cases} carriers with the lead at 37 dB, FCCH_RUN "
              f"{', '.join(f'0x{run:04X}' for run in LEAD_RUNS)}, limit {LEAD_LIMIT_HZ:.0f} Hz", flush=True)
        results = run_cases(work, args.jobs)
        misses = 0
        for (_, seed, _, _, run), (_, offset, measured, placement) in zip(work, results):
            good = measured is not None and abs(measured - offset) <= LEAD_LIMIT_HZ
            misses += not good
            error = "not found" if measured is None else f"error {measured - offset:+6.0f} Hz"
            where = "" if placement is None else f", run starts {placement['run_start']:+d}, ends {placement['run_end']:+d}"
            if placement is not None and "window_start" in placement:
                where += f", sum starts {placement['window_start']:+d}"
            print(f"  FCCH_RUN 0x{run:04X} seed {seed}: offset {offset:+7.0f} Hz, {error}{where}  "
                  f"{'pass' if good else 'FAIL'}", flush=True)
        print(f"fcch_accuracy lead: {len(work) - misses} of {len(work)} within {LEAD_LIMIT_HZ:.0f} Hz")
        return 1 if misses else 0

    # Run every case, each with its own seed
    snrs = RUN_END_SNRS_DB if args.placement else SNRS_DB
    work = [(snr, 1000 * index + case, False, args.placement, FCCH_RUN) for index, snr in enumerate(snrs)
            for case in range(args.cases)]
    print(f"fcch_accuracy: {len(work)} carriers, FCCH_THRESHOLD 0x{FCCH_THRESHOLD:02X}, FCCH_RUN 0x{FCCH_RUN:04X}",
          flush=True)
    results = run_cases(work, args.jobs)
    accuracy_table(results, snrs)
    if args.placement:
        placement_table(results, snrs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
