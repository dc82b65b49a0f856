#!/usr/bin/env python3
"""FCCH bursts found and frequency error of the model, on carriers with random data around the burst."""
import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import front_end

SNRS_DB = (20.0, 12.0, 9.0, 7.0)
FCCH_THRESHOLD = 0x0B
FCCH_RUN = 0x008C
GSM_TIMEOUT = 12
AMPLITUDE = 141.0


def one_case(arguments):
    snr_db, seed = arguments
    rng = np.random.default_rng(seed)
    offset = rng.uniform(-6000.0, 6000.0)
    start_symbol = int(rng.integers(300, 400))
    adc_i, adc_q = front_end.gsm_signal(rng, 1.5, start_symbol, offset, snr_db, AMPLITUDE)
    streams = front_end.front_end(adc_i, adc_q, 10, True)
    result = front_end.gsm_acquisition(streams["gsm_i"], streams["gsm_q"], 0, FCCH_THRESHOLD, FCCH_RUN,
                                       GSM_TIMEOUT)
    if not result["found"]:
        return snr_db, offset, None
    return snr_db, offset, result["frequency_error"] * front_end.SYMBOL_RATE / 65536


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=int, default=16, help="carriers for each SNR")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    args = parser.parse_args()

    # Run every case, each with its own seed
    work = [(snr, 1000 * index + case) for index, snr in enumerate(SNRS_DB) for case in range(args.cases)]
    print(f"fcch_accuracy: {len(work)} carriers, FCCH_THRESHOLD 0x{FCCH_THRESHOLD:02X}, FCCH_RUN 0x{FCCH_RUN:04X}",
          flush=True)
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(one_case, work))

    # Tabulate by SNR
    print("SNR (dB)  found  rms error (Hz)  worst (Hz)")
    for snr in SNRS_DB:
        errors = [measured - offset for value, offset, measured in results if value == snr and measured is not None]
        if not errors:
            print(f"{snr:8.0f}  {0:5d}  {'-':>14}  {'-':>10}")
            continue
        rms = math.sqrt(sum(error * error for error in errors) / len(errors))
        worst = max(abs(error) for error in errors)
        print(f"{snr:8.0f}  {len(errors):5d}  {rms:14.0f}  {worst:10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
