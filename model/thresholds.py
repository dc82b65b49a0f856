#!/usr/bin/env python3
"""Detection thresholds from the reference chain"""

import argparse
import json
import math
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chain  # noqa: E402
import front_end  # noqa: E402
import signals  # noqa: E402

WORKERS = 4
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")

# Lowest specified levels. UMTS: the detectable cell of 3GPP TS 25.133 (CPICH Ec/Io -20 dB,
# SCH Ec/Io -17 dB, so P-SCH and S-SCH at -20 dB each), with the CPICH at -10 dB of the
# cell's power. GSM: Es/N0 of 9 dB in the 270.833 kHz symbol band, the co-channel
# reference interference ratio of 3GPP TS 45.005.
UMTS_LOW = {"cpich_db": -20.0, "psch_db": -20.0, "ssch_db": -20.0, "ior_db": -10.0}
GSM_LOW_DB = 9.0
GSM_DATA_DB = 30.0
FREQUENCY_SPREAD = 2000.0

# Seeds of each case
SEEDS = {"umts_noise": 400, "umts_cell": 300, "gsm_noise": 100, "gsm_low": 150, "gsm_low_multipath": 100,
         "gsm_data": 100}
CONFIRM_SEEDS = {"umts_noise": 60, "umts_cell": 60, "gsm_low": 40, "gsm_noise": 20}

# Register values that are swept
PSCH_VALUES = range(0x20, 0x61)
SSCH_VALUES = range(0x12, 0x31)
CPICH_VALUES = range(0x14, 0x41)
FCCH_VALUES = range(6, 15)
FCCH_RUNS = (60, 80, 100, 120, 140, 160, 180, 200)

# False-alarm targets per stage on noise. The stages see independent samples, so a false
# UMTS_CELL report on an empty carrier needs all three to pass (1e-7), and a wrong code
# group on a real cell needs the S-SCH and the CPICH test to pass (1e-5).
FALSE_ALARM = {"psch_threshold": 1e-2, "ssch_threshold": 1e-2, "cpich_threshold": 1e-3}
RUN_MARGIN = 1.5

# The timing search settles anywhere the five taps hold the burst, so at the low level the
# frame position can come up to three symbols early.
GSM_POSITION_LIMIT = 6

FCCH_SAMPLES = front_end.FCCH_SAMPLES
FCCH_LEAD = 16
FCCH_TAIL = 64


def rng_for(case, seed):
    return np.random.default_rng([hash_case(case), seed])


def hash_case(case):
    return sum((index + 1) * ord(letter) for index, letter in enumerate(case))


# UMTS cases

def umts_task(case, seed, registers=chain.REGISTERS, complete=True):
    rng = rng_for(case, seed)
    cells = []
    if case == "umts_cell":
        cells.append(signals.UmtsCell(primary_code=int(rng.integers(0, 512)),
                                      frame_position=int(rng.integers(0, chain.FRAME_SAMPLES)),
                                      frequency=float(rng.uniform(-FREQUENCY_SPREAD, FREQUENCY_SPREAD)),
                                      phase=float(rng.uniform(0, 2 * math.pi)), **UMTS_LOW))
    index_base = int(rng.integers(0, chain.FRAME_SAMPLES))
    count = chain.umts_samples(8) + chain.FILTER_FILL
    adc_i, adc_q = signals.umts_signal(count, cells, int(rng.integers(1 << 30)))
    sample_i, sample_q = chain.umts_front_end(adc_i, adc_q, registers)
    search = chain.UmtsSearch(sample_i, sample_q, index_base, registers)
    result = search.search(complete=complete)
    record = {"case": case, "seed": seed, "report": result["report"]["name"], "reason": result["report"].get("reason"),
              "peak": result["peak_energy"], "mean": result["mean_energy"]}
    if "best_score" in result:
        record.update(best=result["best_score"], second=result["second_score"])
    if "energy_total" in result:
        record.update(energy=result["cpich_energy"], total=result["energy_total"])
    if cells:
        cell = cells[0]
        frame_position = chain.umts_frame_position(cell, index_base)
        record["peak_right"] = result["peak_position"] == (frame_position + chain.umts_searcher.CHIP_OFFSET) % chain.SLOT_SAMPLES
        record["group_right"] = (result.get("code_group") == cell.group
                                 and result.get("frame_position") == frame_position)
        record["code_right"] = result.get("scrambling_code") == cell.primary_code
    return record


# GSM cases

def gsm_cell(case, rng):
    if case == "gsm_noise":
        return None
    snr = GSM_DATA_DB if case == "gsm_data" else GSM_LOW_DB
    frame_length = signals.GSM_FRAME_SYMBOLS * signals.SAMPLES_PER_SYMBOL
    return signals.GsmCell(bsic=int(rng.integers(0, 64)), frame_number=int(rng.integers(0, signals.GSM_HYPERFRAME)),
                           time_offset=float(-rng.uniform(0, frame_length)), snr_db=snr,
                           frequency=float(rng.uniform(-FREQUENCY_SPREAD, FREQUENCY_SPREAD)),
                           phase=float(rng.uniform(0, 2 * math.pi)), multipath=case == "gsm_low_multipath")


def runs_of(passed):
    """Start and length of every run of passing samples."""
    edges = np.diff(np.concatenate([[0], passed.astype(np.int8), [0]]))
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1)
    return starts, ends - starts


def gsm_task(case, seed):
    rng = rng_for(case, seed)
    cell = gsm_cell(case, rng)
    trace = []
    registers = {**chain.REGISTERS, "fcch_run": 0xFFFF}
    result, truth, index_base = chain.gsm_case(cell, int(rng.integers(1 << 30)), registers=registers, trace=trace,
                                               index_base=int(rng.integers(0, chain.GSM_FRAME)))
    magnitude = np.array([entry[0] for entry in trace], dtype=np.int64)
    scaled = np.array([entry[1] for entry in trace], dtype=np.int64)
    valid = np.arange(len(trace)) >= front_end.WARM_UP

    # Mark the FCCH bursts on the trace, which starts at the fcch_start sample. A burst cut by
    # the warm-up or the timeout is left out of the detection count but still excluded from
    # the runs away from an FCCH.
    regions = []
    for burst in truth:
        if burst["kind"] == "fcch":
            first = chain.gsm_sample_of(burst["adc_sample"]) - chain.FCCH_START
            whole = first - FCCH_LEAD >= front_end.WARM_UP and first + FCCH_SAMPLES + FCCH_TAIL < len(trace)
            regions.append((first - FCCH_LEAD, first + FCCH_SAMPLES + FCCH_TAIL, whole))

    record = {"case": case, "seed": seed, "bursts": sum(whole for _, _, whole in regions),
              "fcch_runs": {}, "other_runs": {}}
    for value in FCCH_VALUES:
        passed = valid & (scaled != 0) & (magnitude * 16 >= scaled * value)
        starts, lengths = runs_of(passed)
        inside = np.zeros(len(starts), dtype=bool)
        burst_runs = []
        for low, high, whole in regions:
            overlap = (starts < high) & (starts + lengths > low)
            inside |= overlap
            if whole:
                burst_runs.append(int(lengths[overlap].max()) if overlap.any() else 0)
        record["fcch_runs"][value] = burst_runs
        record["other_runs"][value] = int(lengths[~inside].max()) if (~inside).any() else 0
    return record


def gsm_confirm(case, seed, registers):
    """Full GSM search with the chosen registers."""
    rng = rng_for(case + "_confirm", seed)
    cell = gsm_cell(case, rng)
    result, truth, index_base = chain.gsm_case(cell, int(rng.integers(1 << 30)), registers=registers,
                                               index_base=int(rng.integers(0, chain.GSM_FRAME)))
    record = {"case": case, "seed": seed, "report": result["report"]["name"], "reason": result["reason"]}
    if cell is not None and result["reason"] is None:
        expected = chain.gsm_truth(truth, result, index_base)
        offset = (result["frame_position"] - expected["frame_position"] + chain.GSM_FRAME / 2) % chain.GSM_FRAME
        record["frame_error"] = offset - chain.GSM_FRAME / 2
        record["right"] = (result["bsic"] == cell.bsic
                           and result["reduced_frame_number"] == expected["reduced_frame_number"]
                           and abs(record["frame_error"]) <= GSM_POSITION_LIMIT)
    return record


def run_task(task):
    kind, case, seed, registers = task
    if kind == "umts":
        return umts_task(case, seed, registers or chain.REGISTERS, complete=registers is None)
    if kind == "gsm":
        return gsm_task(case, seed)
    return gsm_confirm(case, seed, registers)


def run_all(tasks, label):
    print(f"{label}: {len(tasks)} runs on {WORKERS} workers")
    started = time.time()
    records = []
    with multiprocessing.Pool(WORKERS) as pool:
        for index, record in enumerate(pool.imap_unordered(run_task, tasks, chunksize=2)):
            records.append(record)
            if (index + 1) % max(1, len(tasks) // 10) == 0 or index + 1 == len(tasks):
                print(f"  {index + 1} of {len(tasks)} done, {time.time() - started:.0f} s")
    return records


# Statistics

def tail_quantile(values, probability):
    """Value exceeded with the given probability, from an exponential fit to the top tenth."""
    values = np.sort(np.asarray(values, dtype=float))
    knee = np.quantile(values, 0.9)
    excess = values[values > knee] - knee
    scale = excess.mean() if len(excess) else 0.0
    return knee + scale * math.log(0.1 / probability)


def psch_pass(record, value):
    return record["peak"] * 16 > record["mean"] * value


def ssch_pass(record, value):
    return record["best"] * 16 > record["second"] * value


def cpich_pass(record, value):
    return record["energy"] * 128 > record["total"] * value


def rate(records, test):
    return sum(1 for record in records if test(record)) / max(1, len(records))


def choose(noise_ratios, values, target, default, detect):
    """Smallest register value at or above the extrapolated noise level at the target.

    The default is kept when it also meets the target and detects within 0.02 of that value.
    """
    level = tail_quantile(noise_ratios, target)
    chosen = next((value for value in values if value / 16 >= level), values[-1])
    if default / 16 >= level and detect(default) >= detect(chosen) - 0.02:
        chosen = default
    return chosen, level


def umts_summary(noise, cells, defaults):
    rows = []
    chosen = {}

    psch_noise = [r["peak"] / max(r["mean"], 1) for r in noise]
    psch_cell = [r["peak"] / max(r["mean"], 1) for r in cells if r["peak_right"]]
    detect = lambda v: rate(cells, lambda r: r["peak_right"] and psch_pass(r, v))  # noqa: E731
    alarm = lambda v: rate(noise, lambda r: psch_pass(r, v))  # noqa: E731
    value, level = choose(psch_noise, list(PSCH_VALUES), FALSE_ALARM["psch_threshold"], defaults["psch_threshold"], detect)
    chosen["psch_threshold"] = value
    rows.append(("P-SCH peak / mean", psch_noise, psch_cell, (FALSE_ALARM["psch_threshold"], level), defaults["psch_threshold"], value,
                 alarm, detect))

    ssch_noise = [r["best"] / r["second"] for r in noise if r["second"] > 0]
    usable = [r for r in cells if r["peak_right"]]
    ssch_cell = [r["best"] / r["second"] for r in usable if r["group_right"] and r["second"] > 0]
    detect = lambda v: rate(usable, lambda r: r["group_right"] and ssch_pass(r, v))  # noqa: E731
    alarm = lambda v: rate(noise, lambda r: ssch_pass(r, v))  # noqa: E731
    value, level = choose(ssch_noise, list(SSCH_VALUES), FALSE_ALARM["ssch_threshold"], defaults["ssch_threshold"], detect)
    chosen["ssch_threshold"] = value
    rows.append(("S-SCH best / second", ssch_noise, ssch_cell, (FALSE_ALARM["ssch_threshold"], level), defaults["ssch_threshold"], value,
                 alarm, detect))

    cpich_noise = [r["energy"] / (r["total"] / 8) for r in noise if r["total"] > 0]
    usable = [r for r in cells if r["peak_right"] and r["group_right"]]
    cpich_cell = [r["energy"] / (r["total"] / 8) for r in usable if r["code_right"]]
    detect = lambda v: rate(usable, lambda r: r["code_right"] and cpich_pass(r, v))  # noqa: E731
    alarm = lambda v: rate(noise, lambda r: cpich_pass(r, v))  # noqa: E731
    value, level = choose(cpich_noise, list(CPICH_VALUES), FALSE_ALARM["cpich_threshold"], defaults["cpich_threshold"], detect)
    chosen["cpich_threshold"] = value
    rows.append(("CPICH best / mean", cpich_noise, cpich_cell, (FALSE_ALARM["cpich_threshold"], level), defaults["cpich_threshold"], value,
                 alarm, detect))
    return rows, chosen


def fcch_summary(records, defaults):
    """Detection per burst at the low level against the longest run away from an FCCH."""
    low = [r for r in records if r["case"] == "gsm_low"]
    multipath = [r for r in records if r["case"] == "gsm_low_multipath"]
    others = [r for r in records if r["case"] in ("gsm_noise", "gsm_data", "gsm_low", "gsm_low_multipath")]
    table = {}
    for value in FCCH_VALUES:
        longest = {case: max(r["other_runs"][value] for r in records if r["case"] == case)
                   for case in ("gsm_noise", "gsm_data", "gsm_low", "gsm_low_multipath")}
        for run in FCCH_RUNS:
            bursts = [length for r in low for length in r["fcch_runs"][value]]
            faded = [length for r in multipath for length in r["fcch_runs"][value]]
            alarms = sum(1 for r in others if r["other_runs"][value] >= run)
            table[(value, run)] = {
                "detect": sum(1 for length in bursts if length >= run) / max(1, len(bursts)),
                "detect_multipath": sum(1 for length in faded if length >= run) / max(1, len(faded)),
                "alarms": alarms, "searches": len(others), "longest": longest,
                "margin": run >= RUN_MARGIN * max(longest.values())}
    candidates = [key for key, entry in table.items() if entry["margin"]]
    best = max(candidates, key=lambda key: (round(table[key]["detect"], 2), key[1], key[0]))
    default = (defaults["fcch_threshold"], defaults["fcch_run"])
    if default in candidates and table[default]["detect"] >= table[best]["detect"] - 0.02:
        best = default
    return table, best, len([length for r in low for length in r["fcch_runs"][FCCH_VALUES[0]]])


def quantiles(values):
    values = np.asarray(values, dtype=float)
    if not len(values):
        return "none"
    return (f"{np.quantile(values, 0.5):.2f} / {np.quantile(values, 0.99):.2f} / {values.max():.2f}"
            if len(values) >= 10 else f"{values.max():.2f} (max)")


def low_quantiles(values):
    values = np.asarray(values, dtype=float)
    if not len(values):
        return "none"
    return f"{values.min():.2f} / {np.quantile(values, 0.05):.2f} / {np.quantile(values, 0.5):.2f}"


# Self-check

def self_check(rows, table, best, bursts, failures):
    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    for name, noise, cell, level, default, value, alarm, detect in rows:
        check(len(cell) >= 0.3 * SEEDS["umts_cell"] and len(noise) >= 0.9 * SEEDS["umts_noise"],
              f"{name}: {len(cell)} cell and {len(noise)} noise ratios")
        if len(cell):
            check(np.median(cell) > np.quantile(noise, 0.99),
                  f"{name}: median with the cell {np.median(cell):.2f} above the noise 99th percentile "
                  f"{np.quantile(noise, 0.99):.2f}")
    check(bursts > 0.8 * SEEDS["gsm_low"], f"FCCH: {bursts} bursts at the low level")
    check(table[best]["detect"] > 0.5, f"FCCH: detection {table[best]['detect']:.2f} at the chosen setting")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scale", type=float, default=1.0, help="fraction of the seeds to run")
    parser.add_argument("--corrupt", action="store_true",
                        help="generate the cell cases 30 dB below the specified level")
    arguments = parser.parse_args()
    global UMTS_LOW, GSM_LOW_DB
    if arguments.corrupt:
        print("corrupting the input: cells 30 dB below the specified level")
        UMTS_LOW = {name: value - 30.0 for name, value in UMTS_LOW.items()}
        GSM_LOW_DB -= 30.0
    for case in SEEDS:
        SEEDS[case] = max(4, int(SEEDS[case] * arguments.scale))
    for case in CONFIRM_SEEDS:
        CONFIRM_SEEDS[case] = max(4, int(CONFIRM_SEEDS[case] * arguments.scale))
    started = time.time()
    defaults = chain.REGISTERS

    # Collect the statistics
    tasks = [("umts", case, seed, None) for case in ("umts_noise", "umts_cell") for seed in range(SEEDS[case])]
    tasks += [("gsm", case, seed, None) for case in ("gsm_noise", "gsm_low", "gsm_low_multipath", "gsm_data")
              for seed in range(SEEDS[case])]
    tasks.sort(key=lambda task: task[0] != "gsm")
    records = run_all(tasks, "statistics")
    umts = [r for r in records if r["case"].startswith("umts")]
    gsm = [r for r in records if r["case"].startswith("gsm")]
    noise = sorted((r for r in umts if r["case"] == "umts_noise"), key=lambda r: r["seed"])
    cells = sorted((r for r in umts if r["case"] == "umts_cell"), key=lambda r: r["seed"])

    # Choose the UMTS thresholds
    rows, chosen = umts_summary(noise, cells, defaults)
    print()
    print(f"UMTS stage tests, {len(noise)} noise-only and {len(cells)} single-cell searches")
    print(f"{'test':20} {'noise p50/p99/max':>19} {'cell min/p5/p50':>19} {'noise tail':>15}  "
          f"{'register':>22} {'false alarm':>11} {'detection':>9}")
    for name, noise_ratios, cell_ratios, (target, level), default, value, alarm, detect in rows:
        for label, register in (("default", default), ("chosen", value)):
            print(f"{name:20} {quantiles(noise_ratios):>19} {low_quantiles(cell_ratios):>19} "
                  f"{level:6.2f} at {target:.0e}  {label:>7} 0x{register:02X} ({register / 16:.3f}) "
                  f"{alarm(register):11.3f} {detect(register):9.3f}")

    # Choose the FCCH pair
    table, best, bursts = fcch_summary(gsm, defaults)
    print()
    print(f"FCCH test, {bursts} bursts at {GSM_LOW_DB:.0f} dB Es/N0, longest run away from an FCCH per case")
    print(f"{'threshold':>10} {'noise':>6} {'data':>6} {'low':>6} {'3-path':>6}   "
          + " ".join(f"run {run:3d}" for run in FCCH_RUNS))
    for value in FCCH_VALUES:
        longest = table[(value, FCCH_RUNS[0])]["longest"]
        cells_text = " ".join(
            f"{table[(value, run)]['detect']:5.2f}{'*' if not table[(value, run)]['margin'] else ' '}"
            f"{'<' if (value, run) == best else ' '}" for run in FCCH_RUNS)
        print(f"0x{value:02X} {value / 16:5.3f} {longest['gsm_noise']:6d} {longest['gsm_data']:6d} "
              f"{longest['gsm_low']:6d} {longest['gsm_low_multipath']:6d}   {cells_text}")
    print("  detection per burst; * the run is under 1.5 times the longest run away from an FCCH; < chosen")
    default_key = (defaults["fcch_threshold"], defaults["fcch_run"])
    for label, key in (("default", default_key), ("chosen", best)):
        entry = table[key]
        print(f"FCCH {label} 0x{key[0]:02X} run {key[1]}: detection {entry['detect']:.3f} "
              f"(3-path {entry['detect_multipath']:.3f}), false alarms {entry['alarms']} of {entry['searches']} searches")
    chosen["fcch_threshold"], chosen["fcch_run"] = best

    # Confirm the chosen registers on fresh seeds through the whole chain
    registers = {**defaults, **chosen}
    tasks = [("umts", case, 10000 + seed, registers) for case in ("umts_noise", "umts_cell")
             for seed in range(CONFIRM_SEEDS[case])]
    tasks += [("confirm", case, seed, registers) for case in ("gsm_low", "gsm_noise")
              for seed in range(CONFIRM_SEEDS[case])]
    confirm = run_all(tasks, "confirmation with the chosen registers")
    print()
    print("whole searches with the chosen registers")
    for case in ("umts_noise", "umts_cell", "gsm_noise", "gsm_low"):
        group = [r for r in confirm if r["case"] == case]
        cell_reports = sum(1 for r in group if r["report"] in ("UMTS_CELL", "GSM_CELL"))
        right = sum(1 for r in group if r.get("code_right") or r.get("right"))
        reasons = {}
        for r in group:
            if r["reason"] is not None and r["report"] == "NO_CELL":
                reasons[r["reason"]] = reasons.get(r["reason"], 0) + 1
        errors = [r["frame_error"] for r in group if "frame_error" in r]
        spread = f", GSM frame position error {min(errors):+.1f} to {max(errors):+.1f} samples" if errors else ""
        print(f"  {case:12} {len(group):4d} searches: {cell_reports} cell reports ({right} right), "
              f"NO_CELL reasons {reasons}{spread}")

    # Record the raw figures
    os.makedirs(OUTPUT, exist_ok=True)
    name = "thresholds.json" if arguments.scale == 1.0 and not arguments.corrupt else "thresholds_check.json"
    path = os.path.join(OUTPUT, name)
    with open(path, "w") as handle:
        json.dump({"chosen": chosen, "umts": umts, "confirm": confirm,
                   "fcch": {f"{key[0]},{key[1]}": entry for key, entry in table.items()}}, handle, default=str)
    print(f"raw figures in {os.path.normpath(path)}")

    print()
    print("recommended registers: " + ", ".join(
        f"{name.upper()} 0x{value:02X}" + ("" if value == defaults[name] else f" (default 0x{defaults[name]:02X})")
        for name, value in chosen.items()))
    failures = []
    self_check(rows, table, best, bursts, failures)
    print(f"run time {time.time() - started:.0f} s")
    if failures:
        print(f"self-check FAILED: {len(failures)} checks")
        return 1
    print("self-check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
