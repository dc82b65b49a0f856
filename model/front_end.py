#!/usr/bin/env python3
# Front end and GSM acquisition reference model
#
# Bit-accurate integer model of front_end (adc_capture, dc_removal, channel_filter,
# gsm_resampler) and gsm_acquisition (fcch_detector, burst_capture), plus the
# generators of the filter coefficients and CORDIC angle table. The constants in
# rtl/channel_filter.sv, rtl/gsm_resampler.sv and rtl/cordic.sv were typed from the
# output of "python3 model/front_end.py --constants".

import argparse
import math
import sys

import numpy as np

MAIN_CLOCK = 115.2e6
SAMPLE_RATE = MAIN_CLOCK / 15
SYMBOL_RATE = 1625e3 / 6
GSM_RATE = 2 * SYMBOL_RATE

TAPS = 29
UNIQUE_TAPS = 15
COEFFICIENT_SCALE = 2048
ROLL_OFF = 0.22
GSM_CUTOFF = 480e3

CIC_RATIO = 4
CIC_WIDTH = 19
CIC_SHIFT = 6
FILL = 5
PHASE_WIDTH = 32
MU_WIDTH = 12

LEAK_SHIFT = 5
WARM_UP = 128
NORM_WIDTH = 15
CORDIC_STEPS = 16
WINDOW_LENGTH = 512
# Samples summed at most: the tone's lag products span 288 samples and the summed samples end up to
# 77 samples before the last of them, so a longer sum can begin before the burst
SUM_LIMIT = 192
BLOCK_LENGTH = 16
BLOCK_SKIP = 4
RING_BLOCKS = 64
FREQUENCY_LAG = 8
WINDOW_LEAD = 128
FRAME_SAMPLES = 2500
FCCH_SAMPLES = 296
FCCH_END_DELAY = 6
WINDOW_OFFSET = FRAME_SAMPLES - FCCH_SAMPLES - WINDOW_LEAD - FCCH_END_DELAY


def wrap(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# Coefficient generators

def quantize(taps):
    """Round to integers that sum to COEFFICIENT_SCALE, correcting the centre tap."""
    taps = np.asarray(taps, dtype=float)
    taps = taps / taps.sum() * COEFFICIENT_SCALE
    rounded = np.round(taps).astype(np.int64)
    rounded[TAPS // 2] += COEFFICIENT_SCALE - rounded.sum()
    return rounded


def umts_coefficients():
    t = (np.arange(TAPS) - TAPS // 2) / 2.0
    taps = np.zeros(TAPS)
    for index, time in enumerate(t):
        if time == 0:
            taps[index] = 1 - ROLL_OFF + 4 * ROLL_OFF / math.pi
        elif abs(abs(4 * ROLL_OFF * time) - 1) < 1e-12:
            taps[index] = ROLL_OFF / math.sqrt(2) * (
                (1 + 2 / math.pi) * math.sin(math.pi / (4 * ROLL_OFF))
                + (1 - 2 / math.pi) * math.cos(math.pi / (4 * ROLL_OFF)))
        else:
            numerator = (math.sin(math.pi * time * (1 - ROLL_OFF))
                         + 4 * ROLL_OFF * time * math.cos(math.pi * time * (1 + ROLL_OFF)))
            taps[index] = numerator / (math.pi * time * (1 - (4 * ROLL_OFF * time) ** 2))
    return quantize(taps)


def gsm_coefficients():
    n = np.arange(TAPS) - TAPS // 2
    cutoff = GSM_CUTOFF / SAMPLE_RATE
    taps = 2 * cutoff * np.sinc(2 * cutoff * n) * np.hamming(TAPS)
    return quantize(taps)


def cordic_angles():
    return [int(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi))) for i in range(CORDIC_STEPS)]


def phase_step():
    ratio = SAMPLE_RATE / GSM_RATE / CIC_RATIO
    return int(round((ratio - math.floor(ratio)) * 2 ** PHASE_WIDTH))


SKIP_BASE = int(SAMPLE_RATE / GSM_RATE / CIC_RATIO) - 1


UMTS_TAPS = umts_coefficients()
GSM_TAPS = gsm_coefficients()
CORDIC_ANGLES = cordic_angles()
PHASE_STEP = phase_step()


# Front end

def dc_removal(x, dc_shift):
    dc = 0
    out = np.empty(len(x), dtype=np.int64)
    for n, value in enumerate(x):
        error = int(value) - (dc >> 16)
        y = saturate(error, 10)
        out[n] = y
        dc = wrap(dc + (y << (16 - dc_shift)), 26)
    return out


def channel_filter(x, gsm_mode):
    """Filter output for input samples 28 on. gsm_mode is one value or one per input sample."""
    x = np.asarray(x, dtype=np.int64)
    umts = np.convolve(x, UMTS_TAPS.astype(np.int64))[TAPS - 1:len(x)]
    gsm = np.convolve(x, GSM_TAPS.astype(np.int64))[TAPS - 1:len(x)]
    mode = np.broadcast_to(np.asarray(gsm_mode, dtype=bool), x.shape)[TAPS - 1:]
    return np.where(mode, gsm, umts)


def umts_output(y):
    return np.clip((y + (1 << 12)) >> 13, -128, 127)


def cic_decimator(p):
    mask = (1 << CIC_WIDTH) - 1
    i1 = np.cumsum(p) & mask
    i2 = np.cumsum(i1) & mask
    i3 = np.cumsum(i2) & mask
    v = i3[CIC_RATIO - 1::CIC_RATIO]
    out = []
    d1 = d2 = d3 = 0
    for value in v:
        value = int(value)
        c1 = (value - d1) & mask
        d1 = value
        c2 = (c1 - d2) & mask
        d2 = c1
        c3 = (c2 - d3) & mask
        d3 = c2
        out.append(wrap(c3, CIC_WIDTH) >> CIC_SHIFT)
    return out


def farrow(q):
    """First-order Farrow interpolator between the two newest CIC outputs."""
    x0 = x1 = 0
    phase = 0
    skip = 0
    fill = 0
    out = []
    for value in q:
        x0, x1 = x1, value
        fill = min(fill + 1, FILL)
        if skip:
            skip -= 1
            continue
        mu = phase >> (PHASE_WIDTH - MU_WIDTH)
        total = (x0 << MU_WIDTH) + (x1 - x0) * mu + (1 << MU_WIDTH)
        if fill >= FILL:
            out.append(saturate(total >> (MU_WIDTH + 1), 12))
        phase += PHASE_STEP
        skip = SKIP_BASE + (phase >> PHASE_WIDTH)
        phase &= (1 << PHASE_WIDTH) - 1
    return out


def front_end(adc_i, adc_q, dc_shift, gsm_mode):
    """Return the sample stream (8-bit) and the GSM stream (12-bit), which runs in both modes.

    gsm_mode is one value, or one per ADC sample, selecting the coefficient set with which
    the filter output of that sample is formed.
    """
    result = {}
    for rail, data in (("i", adc_i), ("q", adc_q)):
        y = channel_filter(dc_removal(data, dc_shift), gsm_mode)
        result["sample_" + rail] = umts_output(y)
        result["gsm_" + rail] = np.array(farrow(cic_decimator(y >> 9)), dtype=np.int64)
    return result


# GSM acquisition

def cordic_vector(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return x, z & 0xFFFF


def cordic_rotate(x, y, z):
    z = wrap(z, 16)
    if z >= 16384 or z < -16384:
        x, y, z = -x, -y, wrap(z + 32768, 16)
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return x, y


def power_scale(energy):
    return (energy + (energy >> 1) + (energy >> 3) + (energy >> 6)
            + (energy >> 8) + (energy >> 9))


def normalize(real, imag, width):
    magnitude = (real ^ (real >> 63)) | (imag ^ (imag >> 63))
    shift = max(0, magnitude.bit_length() - width)
    return real >> shift, imag >> shift


def gsm_acquisition(gsm_i, gsm_q, first_index, threshold, run_length, timeout, trace=None):
    """Search from the first sample on, with gsm_index of that sample given.

    Without an FCCH the search ends on sample timeout x 2500 - 1 (timeout 0 acts as 1).
    Every block sum written to the burst memory is listed in "stores" as (address, word).
    """
    product_real = product_imag = energy = 0
    block_real = block_imag = 0
    blocks = []
    stores = []
    history = [(0, 0)] * FREQUENCY_LAG
    run = 0
    warm = 0
    frames = 0
    last_index = 0
    window_blocks = max(1, min(run_length, SUM_LIMIT) // BLOCK_LENGTH)
    result = {"found": False, "done_sample": None, "stores": stores}
    count = len(gsm_i)
    n = 0
    while n < count:
        i, q = int(gsm_i[n]), int(gsm_q[n])
        index = (first_index + n) % FRAME_SAMPLES
        i2, q2 = history[1]
        i8, q8 = history[FREQUENCY_LAG - 1]
        difference_real = i * i2 + q * q2
        difference_imag = q * i2 - i * q2
        lag_real = i * i8 + q * q8
        lag_imag = q * i8 - i * q8
        product_real = wrap(product_real - (product_real >> LEAK_SHIFT) + difference_real, 30)
        product_imag = wrap(product_imag - (product_imag >> LEAK_SHIFT) + difference_imag, 30)
        energy = wrap(energy - (energy >> LEAK_SHIFT) + i * i + q * q, 30)
        history = [(i, q)] + history[:-1]
        shift = max(0, energy.bit_length() - NORM_WIDTH)
        magnitude, angle = cordic_vector(product_real >> shift, product_imag >> shift)
        scaled = power_scale(energy >> shift)
        passed = warm >= WARM_UP and (energy >> shift) != 0 and magnitude * 16 >= scaled * threshold
        warm = min(warm + 1, WARM_UP)
        if trace is not None:
            trace.append((magnitude, scaled, passed))
        if passed:
            run = min(run + 1, 0xFFFF)
            last_index = index
            block_real = wrap(block_real + lag_real, 34)
            block_imag = wrap(block_imag + lag_imag, 34)
            # Store each block of 16 run samples in the ring, real word first
            if run % BLOCK_LENGTH == 0:
                slot = (run // BLOCK_LENGTH) % RING_BLOCKS
                blocks.append((block_real, block_imag))
                stores.append((2 * slot, block_real & 0xFFFFFFFF))
                stores.append((2 * slot + 1, block_imag & 0xFFFFFFFF))
                block_real = block_imag = 0
        elif run != 0 and run >= run_length:
            result.update(found=True, done_sample=n, last_index=last_index, run=run)
            break
        else:
            run = 0
            blocks = []
            block_real = block_imag = 0
        if (n + 1) % FRAME_SAMPLES == 0:
            frames += 1
            if frames >= timeout:
                result["done_sample"] = n
                return result
        n += 1
    if not result["found"]:
        return result

    # Sum the last blocks that end BLOCK_SKIP blocks before the run end, fewer skipped on a
    # short run, and the partial block when no block is complete
    complete = len(blocks)
    if complete:
        last = max(1, complete - BLOCK_SKIP)
        first = last - min(window_blocks, last) + 1
        sum_real = sum(wrap(real, 32) for real, _ in blocks[first - 1:last])
        sum_imag = sum(wrap(imag, 32) for _, imag in blocks[first - 1:last])
        result["window_blocks"] = (first, last)
    else:
        sum_real, sum_imag = block_real, block_imag
        result["window_blocks"] = None
    result["blocks"] = complete

    # The sum turns by four symbol steps, 2 pi plus four times the error
    _, lag_angle = cordic_vector(*normalize(sum_real, sum_imag, NORM_WIDTH))
    last_angle = (16384 + (wrap(lag_angle, 16) >> 2)) & 0xFFFF
    result["angle"] = last_angle
    result["frequency_error"] = wrap(last_angle - 16384, 16)
    window_start = (last_index + WINDOW_OFFSET) % FRAME_SAMPLES
    result["window_start"] = window_start
    n += 1
    while n < count and (first_index + n) % FRAME_SAMPLES != window_start:
        n += 1
    if n + WINDOW_LENGTH > count:
        result["window"] = None
        return result
    words = []
    phase = 0
    for m in range(WINDOW_LENGTH):
        x, y = cordic_rotate(int(gsm_i[n + m]) << 2, int(gsm_q[n + m]) << 2, -(phase >> 1))
        words.append(((x & 0xFFFF) << 16) | (y & 0xFFFF))
        phase = (phase + last_angle) & 0x1FFFF
    result["window"] = words
    result["window_sample"] = n
    return result


# Signal generators for the tests

def gmsk_phase(bits, samples_per_symbol, length, start):
    """Phase of a GMSK (BT 0.3) signal whose symbol k starts at time start + k."""
    bt = 0.3
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt)
    t = np.arange(length) / samples_per_symbol - start
    phase = np.zeros(length)
    erf = np.vectorize(math.erf)
    for k, a in enumerate(bits):
        centre = t - k - 0.5
        near = np.abs(centre) < 4
        ramp = np.zeros(length)
        ramp[centre >= 4] = 1.0
        u = centre[near]
        lo = (u + 0.5) / sigma
        hi = (u - 0.5) / sigma
        integral = (lo * (1 + erf(lo / math.sqrt(2))) / 2 + np.exp(-lo * lo / 2) / math.sqrt(2 * math.pi)
                    - hi * (1 + erf(hi / math.sqrt(2))) / 2 - np.exp(-hi * hi / 2) / math.sqrt(2 * math.pi))
        ramp[near] = integral * sigma
        phase += a * ramp
    return phase * math.pi / 2


def gsm_signal(rng, frames, fcch_start_symbol, frequency_offset, snr_db, amplitude, lead_phase=None):
    """ADC samples of a carrier with an FCCH burst and one SCH burst a frame later.

    With lead_phase (0 to 7) the 64 symbols before the FCCH carry the differential code 1 on
    every 8th symbol and 0 otherwise, legal data that looks almost like the tone.
    """
    sps = SAMPLE_RATE / SYMBOL_RATE
    symbols = int(frames * 1250)
    bits = rng.integers(0, 2, symbols)
    bits[fcch_start_symbol:fcch_start_symbol + 148] = 0
    sch = fcch_start_symbol + 1250
    training = [(0xB962040F2D45761B >> (63 - k)) & 1 for k in range(64)]
    if sch + 148 <= symbols:
        bits[sch:sch + 3] = 0
        bits[sch + 42:sch + 106] = training
        bits[sch + 145:sch + 148] = 0
    differential = bits ^ np.concatenate([[0], bits[:-1]])
    differential[fcch_start_symbol:fcch_start_symbol + 148] = 0
    if lead_phase is not None:
        lead = np.arange(fcch_start_symbol - 64, fcch_start_symbol)
        differential[lead] = (lead - lead[0]) % 8 == lead_phase
    a = 1 - 2 * differential.astype(float)
    length = int(symbols * sps)
    phase = gmsk_phase(a, sps, length, 0.0)
    t = np.arange(length) / SAMPLE_RATE
    signal = amplitude * np.exp(1j * (phase + 2 * math.pi * frequency_offset * t + rng.uniform(0, 6.3)))
    noise_rms = amplitude / math.sqrt(2) * 10 ** (-snr_db / 20) * math.sqrt(SAMPLE_RATE / GSM_RATE)
    noise = rng.normal(0, noise_rms, length) + 1j * rng.normal(0, noise_rms, length)
    received = signal + noise + (7 - 4j)
    adc_i = np.clip(np.round(received.real), -512, 511).astype(np.int64)
    adc_q = np.clip(np.round(received.imag), -512, 511).astype(np.int64)
    return adc_i, adc_q


def umts_like_signal(rng, length, amplitude):
    chips = (rng.integers(0, 2, length // 2 + 40) * 2 - 1) + 1j * (rng.integers(0, 2, length // 2 + 40) * 2 - 1)
    upsampled = np.zeros(2 * len(chips), dtype=complex)
    upsampled[::2] = chips
    shaped = np.convolve(upsampled, UMTS_TAPS / 1024.0)[:length]
    noise = rng.normal(0, 20, length) + 1j * rng.normal(0, 20, length)
    received = amplitude * shaped / math.sqrt(2) + noise - 12 + 5j
    adc_i = np.clip(np.round(received.real), -512, 511).astype(np.int64)
    adc_q = np.clip(np.round(received.imag), -512, 511).astype(np.int64)
    return adc_i, adc_q


# Self-check

def print_constants():
    print("UMTS channel filter c[0..14]:", ", ".join(str(v) for v in UMTS_TAPS[:UNIQUE_TAPS]))
    print("GSM pre-filter c[0..14]:", ", ".join(str(v) for v in GSM_TAPS[:UNIQUE_TAPS]))
    print("CORDIC angles:", ", ".join(str(v) for v in CORDIC_ANGLES))
    print("phase step: %d (0x%08X)" % (PHASE_STEP, PHASE_STEP))
    print("window offset: %d" % WINDOW_OFFSET)


def response_db(taps, frequency):
    w = 2 * math.pi * frequency / SAMPLE_RATE
    n = np.arange(len(taps))
    return 20 * math.log10(abs(np.sum(taps * np.exp(-1j * w * n))) / COEFFICIENT_SCALE)


def self_check(corrupt):
    failures = 0

    def check(name, condition, detail):
        nonlocal failures
        print("%-44s %s  %s" % (name, "pass" if condition else "FAIL", detail))
        failures += 0 if condition else 1

    print("checking coefficients")
    for name, taps in (("UMTS", UMTS_TAPS), ("GSM", GSM_TAPS)):
        check(name + " taps symmetric, sum 2048", np.array_equal(taps, taps[::-1]) and taps.sum() == 2048,
              "sum %d" % taps.sum())
        check(name + " taps fit 12 bits", np.abs(taps).max() < 2048, "max %d" % np.abs(taps).max())
    check("UMTS gain at 1.92 MHz", abs(response_db(UMTS_TAPS, 1.92e6) + 3.0) < 1.5,
          "%.2f dB" % response_db(UMTS_TAPS, 1.92e6))
    check("GSM pre-filter gain at 135 kHz", abs(response_db(GSM_TAPS, 135e3)) < 0.5,
          "%.2f dB" % response_db(GSM_TAPS, 135e3))
    check("GSM pre-filter gain at 960 kHz", response_db(GSM_TAPS, 960e3) < -10,
          "%.2f dB" % response_db(GSM_TAPS, 960e3))

    print("checking GSM chain on an FCCH case (10 dB, +1.5 kHz)")
    rng = np.random.default_rng(1)
    adc_i, adc_q = gsm_signal(rng, 1.5, 300, 1500.0, 10.0, 141.0)
    if corrupt:
        adc_q = adc_i.copy()
    streams = front_end(adc_i, adc_q, 10, True)
    gsm_i, gsm_q = streams["gsm_i"], streams["gsm_q"]
    rms = math.sqrt(np.mean(gsm_i.astype(float) ** 2 + gsm_q.astype(float) ** 2) / 2)
    check("GSM output level", 150 < rms < 260, "%.1f LSB rms" % rms)
    result = gsm_acquisition(gsm_i, gsm_q, 0, 12, 200, 12)
    check("FCCH found", result["found"], "")
    if result["found"]:
        hertz = result["frequency_error"] * SYMBOL_RATE / 65536
        check("frequency error", abs(hertz - 1500) < 400, "%.0f Hz" % hertz)
        check("window captured", result["window"] is not None, "start %d" % result["window_start"])

    print("checking the GSM timeout on noise")
    noise = np.round(rng.normal(0, 150, (2, 6000))).astype(np.int64)
    result = gsm_acquisition(noise[0], noise[1], 1234, 12, 200, 2)
    check("no FCCH, done after 2 frames", not result["found"] and result["done_sample"] == 2 * FRAME_SAMPLES - 1,
          "done on sample %s" % result["done_sample"])

    print("checking an FCCH case after a tone-like lead (37 dB, -2,424 Hz)")
    adc_i, adc_q = gsm_signal(rng, 1.5, 350, -2424.0, 37.0, 141.0, lead_phase=3)
    streams = front_end(adc_i, adc_q, 10, True)
    result = gsm_acquisition(streams["gsm_i"], streams["gsm_q"], 0, 11, 140, 12)
    check("FCCH found after the lead", result["found"], "")
    if result["found"]:
        hertz = result["frequency_error"] * SYMBOL_RATE / 65536
        check("frequency error after the lead", abs(hertz + 2424) < 50, "%.0f Hz" % hertz)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constants", action="store_true", help="print the RTL constants")
    parser.add_argument("--corrupt", action="store_true", help="run the self-check on a corrupted input")
    args = parser.parse_args()
    print_constants()
    if args.constants:
        return 0
    failures = self_check(args.corrupt)
    print("self-check %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
