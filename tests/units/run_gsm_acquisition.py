#!/usr/bin/env python3
# GSM acquisition unit test against the reference model

import argparse
import math
import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import front_end as model  # noqa: E402

BUILD = ROOT / "build" / "front_end"
SOURCES = ["gsm_acquisition.sv", "fcch_detector.sv", "burst_capture.sv", "cordic.sv", "sram_512x32.sv"]
SRAM_DIR = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
TRAINING = [(0xB962040F2D45761B >> (63 - k)) & 1 for k in range(64)]


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "1", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "gsm_acquisition_tb", "-Mdir", str(BUILD / "obj_gsm_acquisition"),
               "-o", "gsm_acquisition_tb", str(ROOT / "tests" / "units" / "gsm_acquisition_tb.sv")]
    command += [str(ROOT / "rtl" / name) for name in SOURCES] + [str(SRAM_DIR / name) for name in SRAM_MODELS]
    print("building gsm_acquisition_tb", flush=True)
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / "obj_gsm_acquisition" / "gsm_acquisition_tb"


def sch_position(words):
    """Window sample of the first SCH symbol, found from the training sequence."""
    data = np.array([((w >> 16) & 0xFFFF) for w in words], dtype=np.int64)
    data = np.where(data >= 32768, data - 65536, data).astype(float)
    imag = np.array([(w & 0xFFFF) for w in words], dtype=np.int64)
    imag = np.where(imag >= 32768, imag - 65536, imag).astype(float)
    window = data + 1j * imag
    # After derotation the window follows the data bits themselves, mapped to 1 - 2d
    symbols = 1.0 - 2.0 * np.array(TRAINING, dtype=float)
    best, best_lag = 0.0, 0
    for lag in range(0, len(window) - 2 * len(symbols)):
        value = abs(np.sum(window[lag:lag + 2 * len(symbols):2] * symbols))
        if value > best:
            best, best_lag = value, lag
    return best_lag - 2 * 42, best / (len(symbols) * np.sqrt(np.mean(np.abs(window) ** 2)))


def expected_reads(expected):
    """Ring addresses that the detector reads after the FCCH is found, last block first."""
    if not expected["found"] or expected["window_blocks"] is None:
        return []
    first, last = expected["window_blocks"]
    return [2 * (block % model.RING_BLOCKS) + word for block in range(last, first - 1, -1) for word in (0, 1)]


def run_reset_case(binary, name, gsm_i, gsm_q, first_index, timeout):
    """Soft reset in the middle of the capture, then a new search from the next sample."""
    expected = model.gsm_acquisition(gsm_i, gsm_q, first_index, 12, 200, timeout)
    reset_at = expected["window_sample"] + 200
    print("case %s: search_reset after %d GSM samples, during the capture" % (name, reset_at), flush=True)
    stimulus = BUILD / (name + ".gsm_in")
    stimulus.write_text("".join("%d %d\n" % (i, q) for i, q in zip(gsm_i, gsm_q)))
    output = BUILD / (name + ".gsm_out")
    subprocess.run([str(binary), "+input=" + str(stimulus), "+output=" + str(output),
                    "+first_index=%d" % first_index, "+timeout=%d" % timeout, "+reset_at=%d" % reset_at],
                   check=True)
    lines = [line.split() for line in output.read_text().splitlines()]
    marker = [k for k, line in enumerate(lines) if line[0] == "reset"]
    before = lines[:marker[0]] if marker else lines
    after = lines[marker[0] + 1:] if marker else []
    restart = model.gsm_acquisition(gsm_i[reset_at:], gsm_q[reset_at:], (first_index + reset_at) % 2500, 12, 200,
                                    timeout)
    ok = True

    def check(label, condition, detail):
        nonlocal ok
        print("  %-24s %s  %s" % (label, "match" if condition else "MISMATCH", detail), flush=True)
        ok &= bool(condition)

    done_before = [line for line in before if line[0] == "done"]
    writes = [int(line[2]) for line in before if line[0] == "write"]
    check("search before the reset", len(done_before) == 1 and int(done_before[0][1]) == 1
          and int(done_before[0][2]) == expected["frequency_error"], "%s" % done_before)
    check("writes before the reset", 0 < len(writes) < 512 and writes == expected["window"][:len(writes)],
          "%d words" % len(writes))
    check("no capture_done", not [line for line in lines if line[0] == "capture"], "")
    done_after = [line for line in after if line[0] == "done"]
    # The new search starts on the sample after the reset and must time out after exactly timeout frames
    check("search after the reset", len(done_after) == 1 and int(done_after[0][1]) == int(restart["found"]) == 0
          and int(done_after[0][3]) == reset_at + restart["done_sample"] + 1 == reset_at + timeout * 2500,
          "model done at %d, RTL %s" % (reset_at + restart["done_sample"] + 1, done_after))
    check("no writes after the reset", not [line for line in after if line[0] == "write"], "")
    return ok


def run_case(binary, name, gsm_i, gsm_q, first_index, threshold, run_length, timeout, expect_found, offset=None,
             limit=200, sch=True):
    print("case %s: %d GSM samples, first index %d, threshold %d, run %d, timeout %d"
          % (name, len(gsm_i), first_index, threshold, run_length, timeout), flush=True)
    stimulus = BUILD / (name + ".gsm_in")
    stimulus.write_text("".join("%d %d\n" % (i, q) for i, q in zip(gsm_i, gsm_q)))
    output = BUILD / (name + ".gsm_out")
    subprocess.run([str(binary), "+input=" + str(stimulus), "+output=" + str(output),
                    "+first_index=%d" % first_index, "+threshold=%d" % threshold,
                    "+run=%d" % run_length, "+timeout=%d" % timeout], check=True)
    expected = model.gsm_acquisition(gsm_i, gsm_q, first_index, threshold, run_length, timeout)
    done = [line.split() for line in output.read_text().splitlines() if line.startswith("done")]
    writes = [line.split() for line in output.read_text().splitlines() if line.startswith("write")]
    captures = [line.split() for line in output.read_text().splitlines() if line.startswith("capture")]
    stores = [tuple(int(v) for v in line.split()[1:]) for line in output.read_text().splitlines()
              if line.startswith("store")]
    reads = [int(line.split()[1]) for line in output.read_text().splitlines() if line.startswith("read")]
    ok = True

    def check(label, condition, detail):
        nonlocal ok
        print("  %-24s %s  %s" % (label, "match" if condition else "MISMATCH", detail), flush=True)
        ok &= bool(condition)

    check("fcch_done once", len(done) == 1, "%d pulses" % len(done))
    if len(done) != 1:
        return False
    check("block sums stored", stores == expected["stores"],
          "model %d words, RTL %d" % (len(expected["stores"]), len(stores)))
    check("block sums read", reads == expected_reads(expected),
          "%d words read, %s complete blocks, blocks %s summed" % (len(reads), expected.get("blocks"),
                                                                   expected.get("window_blocks")))
    found, error, count = (int(v) for v in done[0][1:])
    if expect_found is None:
        expect_found = expected["found"]
    check("fcch_found", found == int(expected["found"]) == int(expect_found),
          "model %d RTL %d expected %d" % (expected["found"], found, expect_found))
    # fcch_done may come after the next sample, up to 200 cycles after the deciding one
    check("done sample", count in (expected["done_sample"] + 1, expected["done_sample"] + 2),
          "model %s RTL %d" % (expected["done_sample"] + 1, count))
    if not expected["found"]:
        check("timeout length", count == expected["done_sample"] + 1 == timeout * 2500,
              "%d samples, %d frames of 2500" % (count, timeout))
        check("no capture", not writes and not captures, "%d writes" % len(writes))
        return ok
    hertz = error * model.SYMBOL_RATE / 65536
    check("frequency_error", error == expected["frequency_error"],
          "model %d RTL %d (%.0f Hz)" % (expected["frequency_error"], error, hertz))
    if offset is not None:
        check("error against offset", abs(hertz - offset) < limit, "applied %.0f Hz, limit %d Hz" % (offset, limit))
    if expected["window"] is None:
        return ok
    check("capture_done", len(captures) == 1 and int(captures[0][1]) == expected["window_start"],
          "window_start model %d RTL %s" % (expected["window_start"], captures[0][1] if captures else "none"))
    addresses = [int(w[1]) for w in writes]
    words = [int(w[2]) for w in writes]
    check("write addresses", addresses == list(range(512)), "%d writes" % len(writes))
    mismatch = [m for m in range(min(512, len(words))) if words[m] != expected["window"][m]]
    check("window words", len(words) == 512 and not mismatch,
          "first mismatch %s" % (mismatch[0] if mismatch else "none"))
    if not sch:
        return ok
    position, quality = sch_position(expected["window"])
    check("SCH near sample 128", abs(position - 128) <= 24, "first symbol at %d, correlation %.2f" % (position, quality))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    binary = build()
    ok = True

    # FCCH with a frequency offset and noise, then the SCH a frame later
    offset = rng.uniform(-6000, 6000)
    fcch_symbol = int(rng.integers(200, 900))
    adc_i, adc_q = model.gsm_signal(rng, 2.35, fcch_symbol, offset, 12.0, 141.0)
    streams = model.front_end(adc_i, adc_q, 10, True)
    print("FCCH at symbol %d, offset %.0f Hz, %d GSM samples" % (fcch_symbol, offset, len(streams["gsm_i"])))
    first_index = int(rng.integers(0, 2500))
    ok &= run_case(binary, "fcch_%d" % args.seed, streams["gsm_i"], streams["gsm_q"], first_index, 12, 200, 12, True,
                   offset)

    # Tone-like lead of 64 symbols before the FCCH, on which the run starts early
    offset = rng.uniform(-6000, 6000)
    fcch_symbol = int(rng.integers(200, 900))
    adc_i, adc_q = model.gsm_signal(rng, 2.35, fcch_symbol, offset, 37.0, 141.0, int(rng.integers(0, 8)))
    lead = model.front_end(adc_i, adc_q, 10, True)
    print("FCCH at symbol %d after the tone-like lead, offset %.0f Hz" % (fcch_symbol, offset))
    ok &= run_case(binary, "lead_%d" % args.seed, lead["gsm_i"], lead["gsm_q"], int(rng.integers(0, 2500)), 11, 140,
                   12, True, offset, 50)

    # Tone of 2,600 samples at 11 dB, whose blocks wrap the ring, summed over the longest window of
    # 12 blocks. It is held to the 200 Hz of the 12 dB carrier above (front-end notes, largest
    # error 203 Hz at 12 dB over 8 blocks), since 12 blocks at 11 dB leave about the same noise.
    tone_offset = rng.uniform(-6000, 6000)
    n = np.arange(4000)
    phase = (math.pi / 4 + 2 * math.pi * tone_offset / model.GSM_RATE) * n + rng.uniform(0, 2 * math.pi)
    tone = np.where((n >= 300) & (n < 2900), 300.0, 0.0) * np.exp(1j * phase)
    tone += rng.normal(0, 60, 4000) + 1j * rng.normal(0, 60, 4000)
    tone_i = np.clip(np.round(tone.real), -2048, 2047).astype(np.int64)
    tone_q = np.clip(np.round(tone.imag), -2048, 2047).astype(np.int64)
    print("tone from sample 300 to 2899, offset %.0f Hz" % tone_offset)
    ok &= run_case(binary, "tone_%d" % args.seed, tone_i, tone_q, 0, 12, 600, 2, True, tone_offset)

    # Short runs found on data at low thresholds, with fewer blocks skipped or the partial block alone
    for threshold in (8, 9, 10):
        ok &= run_case(binary, "short_%d_%d" % (threshold, args.seed), streams["gsm_i"][:3000],
                       streams["gsm_q"][:3000], first_index, threshold, 10, 2, None, sch=False)

    # Soft reset during the capture, then a search that times out
    padding = np.clip(np.round(rng.normal(0, 150, (2, 5200))), -2048, 2047).astype(np.int64)
    ok &= run_reset_case(binary, "reset_%d" % args.seed, np.concatenate([streams["gsm_i"], padding[0]]),
                         np.concatenate([streams["gsm_q"], padding[1]]), first_index, 2)

    # Noise only, which must time out, from a random and from a frame-aligned gsm_index
    noise_i = np.clip(np.round(rng.normal(0, 150, 8000)), -2048, 2047).astype(np.int64)
    noise_q = np.clip(np.round(rng.normal(0, 150, 8000)), -2048, 2047).astype(np.int64)
    ok &= run_case(binary, "noise_%d" % args.seed, noise_i, noise_q, int(rng.integers(1, 2500)), 12, 200, 2, False)
    ok &= run_case(binary, "noise_aligned_%d" % args.seed, noise_i, noise_q, 0, 12, 200, 3, False)

    print("gsm_acquisition seed %d: %s" % (args.seed, "PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
