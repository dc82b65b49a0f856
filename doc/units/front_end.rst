Front end and GSM acquisition
-----------------------------

The front end turns the ADC samples into the 7.68 MS/s stream of the UMTS searcher and the
CPICH bank, and into the 541.67 kS/s stream of the GSM acquisition. Every stage is serial
within the 15 cycles of one ADC sample. The GSM acquisition finds the FCCH tone on the
GSM stream, measures its frequency error, predicts where the SCH of the next TDMA frame
falls and writes that window, derotated, into the burst memory of the GSM decoder.

The front end has no soft reset and runs in both modes. It is cleared by rst_n alone, and
from then on sample_valid comes every 15 cycles and gsm_valid every 12 or 16 ADC samples,
whatever gsm_mode and search_reset do. The frame timer counts these pulses, so
sample_index and gsm_index keep their phase to the air across a search of the other
system and across a soft reset, and the strobes keep following the cell found last.

The reference model ``model/front_end.py`` is bit-accurate for every output in this
section and generates the filter coefficients, the CORDIC angle table and the phase step.
``python3 model/front_end.py --constants`` prints the constants that are typed into
``channel_filter.sv``, ``gsm_resampler.sv`` and ``cordic.sv``. Run without arguments, it
checks the coefficients, a GSM acquisition case and the timeout length, and ends with
``self-check passed``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Output
   * - adc_capture
     - 20 capture flops ``data_i_captured`` and ``data_q_captured``, loaded when adc_load is
       high
     - 10-bit I and Q, one sample per 15 cycles
   * - dc_removal
     - First-order high-pass on each rail
     - 10-bit I and Q
   * - channel_filter
     - Symmetric 29-tap FIR, one multiplier per rail, UMTS or GSM coefficient set
     - sample_i and sample_q, and the 13-bit GSM pre-filter output
   * - gsm_resampler
     - CIC decimator by 4 and a first-order Farrow interpolator on a 32-bit phase
       accumulator
     - gsm_i and gsm_q at 541.67 kS/s
   * - fcch_detector
     - Leaky sums of the differential product and of the power, threshold test and run
       count, a frequency sum over four symbols and the CORDIC angle
     - fcch_done, fcch_found, frequency_error
   * - burst_capture
     - SCH window prediction and derotation
     - capture port, capture_done, window_start

ADC capture and DC removal
~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture flops take adc_data_i and adc_data_q with no logic between the pins and the
flops other than the load enable, because the path is timed as the multicycle path of the
Clocks section. A valid flag follows one cycle later.

The DC removal keeps a 26-bit estimate ``dc`` per rail (10 integer and 16 fractional
bits) and computes, for each sample x:

.. code-block:: text

   y  = saturate10(x - floor(dc / 2^16))
   dc = dc + y * 2^(16 - DC_SHIFT)

The output y is the input of the channel filter. DC_SHIFT 0 follows the input at once and
the default of 10 gives a time constant of 1,024 samples (a 3 dB corner of about 1.2 kHz).
The two rails share one shifter and one adder for the update.

Channel filter
~~~~~~~~~~~~~~

The filter is a 29-tap FIR with symmetric coefficients h(k) = h(28 - k), so 15 products
per sample are enough: c(k) (x(n - k) + x(n - 28 + k)) for k = 0 to 13 and c(14) x(n - 14).
Each rail has one pipelined multiplier that does one product per cycle, so the 15
products fill the 15 cycles of a sample. Its stages are the pre-add, two sums of three
radix-4 Booth rows of the coefficient, and the accumulation. The delay line is held as a newest half, the centre tap and an oldest half. In
each of the 14 cycles between two samples both halves rotate by one, which brings the
next pair of taps to the pre-adder, and 14 rotations restore the order just before the
next sample shifts in. The line is never held, so the input must come exactly every
15 cycles. An assertion in ``channel_filter.sv`` checks that a sample never comes early.

The coefficients are 12-bit two's complement numbers that sum to 2,048, so the DC gain is
exactly 1. ``gsm_mode`` selects the set. The model derives them as follows, rounding each
tap and putting the rounding error of the sum into the centre tap:

- UMTS: root-raised-cosine with roll-off 0.22 (3GPP TS 25.104, section 6.8.1) at two
  samples per chip, truncated to 29 taps.
- GSM pre-filter: a windowed sinc (Hamming window) with its 6 dB point at 480 kHz. It
  protects the CIC decimator and the interpolator against the adjacent bands.

.. list-table::
   :header-rows: 1

   * - Set
     - c(0) to c(14)
   * - UMTS
     - 2, -8, 4, 6, -14, 6, 26, -31, -39, 79, 51, -184, -59, 641, 1088
   * - GSM
     - -3, -4, -7, -10, -12, -9, 0, 19, 49, 89, 135, 181, 220, 247, 258

.. list-table::
   :header-rows: 1

   * - Set
     - Response
   * - UMTS
     - 0.0 dB to 1.5 MHz, -2.9 dB at 1.92 MHz, -12.2 dB at 2.2 MHz, -34.6 dB at 2.5 MHz,
       below -42 dB from 3 MHz
   * - GSM
     - -0.06 dB at 67.7 kHz, -0.26 dB at 135 kHz, -1.3 dB at 270 kHz, -6.0 dB at 480 kHz,
       below -50 dB from 960 kHz

The accumulator y is 26 bits wide at 2^11 times the ADC scale. The outputs are:

.. code-block:: text

   sample = saturate8(floor((y + 2^12) / 2^13))     (the filter output / 4, rounded)
   pre    = floor(y / 2^9)                          (13 bits, 4 times the ADC scale)

The pre-filter output cannot overflow 13 bits because the sum of the magnitudes of the
GSM taps is 2,228 and the input is at most 512. With the UMTS set (a sum of 3,388) it
still fits, so the resampler can run on it. After rst_n the first 28 samples give no
sample_valid, so that every output is made from samples that entered after the reset. In
GSM mode sample_i and sample_q carry the GSM pre-filter output.

gsm_mode is read for each of the 15 products of a sample, in the cycles 3 to 17 after its
adc_load cycle. An output is made with one set when gsm_mode changes outside that window
(the unit testbench changes it in cycle 3), and with a mix of both sets otherwise. A
change of gsm_mode never delays or drops a sample.

GSM resampler
~~~~~~~~~~~~~

The pre-filter output runs through a third-order CIC decimator by 4 (19-bit modular
integrators at 7.68 MS/s, three combs at 1.92 MS/s) and is scaled back by 2^6 to 13 bits.
The six integrator sums share one adder in the cycles after each sample, and the six comb
differences share one subtractor. The CIC droop is -0.05 dB at 67.7 kHz and -0.20 dB at
135 kHz, and its rejection of the band that folds onto the GSM channel (1.785 MHz and up) is
better than 65 dB.

A first-order Farrow interpolator between the two newest CIC outputs x0 and x1 gives the
GSM samples. One GSM sample lasts 3.544615 CIC samples. A 32-bit phase accumulator holds
the fractional part of the next output time, and a skip count holds the CIC samples to
pass before it. At each CIC sample, if the skip count is 0:

.. code-block:: text

   mu      = phase[31:20]
   gsm     = saturate12(floor((x0 * 2^12 + (x1 - x0) * mu + 2^12) / 2^13))
   phase   = (phase + 0x8B6BE9F2) mod 2^32
   skip    = 2 + carry of that sum

otherwise the skip count is decremented. The phase step is 0.544615 * 2^32, so the rate
error of the rounded step is below 10^-9. The product is formed by shift and add over the
12 bits of mu, I first and then Q. At 1.92 MS/s the interpolator loses 0.14 dB at 135 kHz,
and its images lie at least 45 dB below the signal. Noise between 270 kHz and the
pre-filter edge folds into the GSM band, which costs up to 2.5 dB of SNR against an ideal
channel filter.

The resampler runs in both modes, so gsm_valid and gsm_index never stop. In UMTS mode its
output is not used. After a change to GSM mode the next GSM sample can still carry UMTS-
filtered input in part, because the CIC and the interpolator span about 14 filter outputs.
The 128 samples after fcch_start in which the FCCH test never passes cover it. After rst_n
gsm_valid stays low until five CIC samples have been formed, so that the combs and the
interpolator hold no start-up values.

The scale is that of the specification's Levels section: a carrier of 100 LSB rms on each
ADC rail gives about 200 LSB rms on gsm_i and gsm_q.

FCCH detector
~~~~~~~~~~~~~

fcch_start clears the detector and starts the search on the next GSM sample. For each
GSM sample s(n) the detector forms the differential product and the power, and updates
their leaky sums (30 bits, leak 2^-5, a time constant of 32 samples):

.. code-block:: text

   d(n) = s(n) conj(s(n - 2))
   P    = P - floor(P / 32) + d(n)
   E    = E - floor(E / 32) + |s(n)|^2

At two samples per symbol the angle of d(n) is the phase step per symbol, pi/2 plus the
frequency error for the FCCH tone. The ten real products of a sample (four for d(n), four
for the frequency sum below, two for the power) are made one bit per cycle on one adder,
and the leaky sums and the frequency sums share one 34-bit adder. A sample takes
164 cycles, or 166 when it completes a block of the frequency sum, within the 180 cycles
of the shortest GSM sample spacing. An assertion in ``fcch_detector.sv`` checks that no
sample comes while the last one is processed.

The test compares the magnitude of P with E. Both are scaled by the same power of two,
chosen so that E fits 15 bits, and the magnitude is measured by the CORDIC in vectoring
mode, which returns K times the magnitude, with K = 1.64676. The power side is multiplied
by the same gain, approximated as 1 + 2^-1 + 2^-3 + 2^-6 + 2^-8 + 2^-9 (1.64648):

.. code-block:: text

   k    = max(0, bit length of E - 15)
   e    = floor(E / 2^k)
   m    = CORDIC magnitude of (floor(P_real / 2^k), floor(P_imag / 2^k))
   pass = 16 m >= (e + e/2 + e/8 + e/64 + e/256 + e/512) * FCCH_THRESHOLD, and e > 0
          (each division rounded down)

The register is read while the test is made. For a tone in white noise the ratio of the
magnitude of P to E tends to S / (S + N). For GMSK data bursts the ratio is not zero,
because the phase steps of a data burst are not spread evenly: at 30 dB SNR it has a mean
of 0.55 and a 99th percentile of 0.71, and runs above the threshold stay short. The run
count then separates the tone, since FCCH_RUN samples in a row must pass out of the 296
samples of the burst. The defaults (FCCH_THRESHOLD 0.6875, FCCH_RUN 140) are set by the
chain-level threshold study in the reference model section, at the lowest specified GSM
level. The first 128 samples after fcch_start never pass,
so that the sums have settled.

The frequency is measured separately over four symbols, from the end of the run. During a
run the detector sums s(n) conj(s(n - 8)) without leak in blocks of 16 run samples,
counted from the first sample of the run, and writes every complete block into a ring in
the burst memory of the GSM decoder. A run can begin well before the burst on legal data
that turns the phase by +pi/2 on most symbols, for example when the differential code of
the last 64 symbols before the FCCH is 1 on every 8th symbol only. The end of the run
follows the end of the tone, so the sum is placed from there. When a run of at least
FCCH_RUN samples ends with a failed test, the FCCH is found, and the detector reads back
and adds the last blocks that end 4 blocks before the last complete one:

.. code-block:: text

   C     = floor(R / 16)                            (complete blocks of a run of R samples)
   Lb    = max(1, floor(min(FCCH_RUN, 192) / 16))
   last  = max(1, C - 4)
   Nb    = min(Lb, last)
   sum   = blocks last - Nb + 1 to last             (block j holds run samples 16 j - 15 to 16 j)

The summed samples therefore end 64 to 79 samples before the last passing sample, and at
the default FCCH_RUN of 140 they are 8 blocks (128 samples). A run with 1 to 4 complete
blocks sums its first block alone, and a run with none, which needs an FCCH_RUN below 16,
sums its own samples. The block skip of 4 is the smallest that keeps the summed samples
inside the tone for every run length. On carriers with random data from 7 dB to 37 dB the
last passing sample lies 2 to 53 samples after the last lag product of the tone, which is
more than the 48 samples that a skip of 3 leaves in the worst case, and at the default the
summed blocks begin at least 83 samples after the first lag product of the tone
(``model/fcch_accuracy.py --placement``). The tone's lag products span 288 samples and the
summed samples end up to 77 samples before the last of them, so the sum is limited to 12
blocks (192 samples) whatever FCCH_RUN is. A longer sum would begin on the data before the
burst whenever the run began there. The model's lead check (``model/fcch_accuracy.py
--lead``) runs the lead carriers above at FCCH_RUN 0x008C, 0x00F0, 0x0100, 0x0120 and
0x0140, and every sum begins 26 or more samples after the first lag product of the tone.

For the tone this sum turns by 2 pi plus four times the error, so its angle divided by 4
is the error, unambiguous up to 33.8 kHz. Over four symbols the noise of the angle is a
quarter of that over one, and the leaky sum would also be pulled towards 0 by the data
after the burst. The frequency sum is normalised to 15 bits and its angle z taken by the
CORDIC, in units of 2 pi / 65,536, and frequency_error is floor(z / 4) with z read as a
signed number. fcch_done then pulses with fcch_found high, 2 Nb + 206 cycles after
gsm_valid of the sample that failed the test (200 cycles without a complete block, 222 at
the default and 230 at most), so possibly after the next GSM sample. fcch_found and
frequency_error hold until the next fcch_start.

The ring holds 64 blocks of two words at the start of the burst memory, which is idle
during the search. The two words of a block are written in the two cycles after the
sample that completes it. After the FCCH is found they are read one word a cycle, last
block first, and each word returns in the third cycle after its request. A block sum
fits 29 bits (16 products of 25 bits), and the sum of 12 blocks fits the 34-bit register.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents during the search
   * - 2k (k = 0 to 63)
     - Real part of the block j with j mod 64 = k, 32-bit two's complement
   * - 2k + 1
     - Imaginary part of the same block
   * - 128 to 511
     - Not used

The detector reaches the memory through the capture port (capture_write,
capture_address, capture_data, and capture_read with the read data burst_word). The
burst capture writes that port only after fcch_done, and the decoder reads the memory
only after capture_done, so no two users meet. Assertions in ``gsm_acquisition.sv`` and
``gsm_decoder.sv`` check this in every cycle. The sequencer keeps the equalizer clock on during
the FCCH search, because the memory is in that clock group.

Without an FCCH the search ends on the GSM sample that completes exactly GSM_TIMEOUT x
2,500 samples from fcch_start, unless the same sample completes an FCCH. fcch_done then
pulses with fcch_found low, at the end of that sample's test. The detector counts the
samples modulo 2,500 and the frames, so the length does not depend on gsm_index. A
GSM_TIMEOUT of 0 acts as 1. The default of 12 frames covers the longest gap between two
FCCH bursts, 11 TDMA frames (frame 40 to frame 0 of the next multiframe), together with the
warm-up and the burst itself.

The CORDIC (``cordic.sv``) has 18-bit x and y, a 16-bit angle and 16 iterations of two
cycles each, with a pre-rotation by pi for the left half-plane. Its angle table is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The detector uses
it until the FCCH is found and the burst capture uses it afterwards.

The model gives these results at the default FCCH_THRESHOLD and FCCH_RUN for a carrier
with random data around one FCCH burst and an SCH burst a frame later, at a random
frequency offset up to 6 kHz, 64 carriers at each level (model/fcch_accuracy.py, run with
``--cases 64``). SNR is measured in the 541.67 kHz GSM band.

.. list-table::
   :header-rows: 1

   * - SNR
     - Found
     - Frequency error (rms)
     - Largest error
   * - 20 dB
     - 64
     - 26 Hz
     - 60 Hz
   * - 12 dB
     - 64
     - 84 Hz
     - 203 Hz
   * - 9 dB
     - 64
     - 145 Hz
     - 495 Hz
   * - 7 dB
     - 64
     - 188 Hz
     - 558 Hz

Run with ``--lead``, the script checks 16 carriers at 37 dB whose last 64 symbols before the
FCCH have the differential code 1 on every 8th symbol, at each of the five FCCH_RUN values
above. Every one must be found with its frequency within 50 Hz, and all 80 are.

Burst capture
~~~~~~~~~~~~~

The last passing sample of the run lies about 6 samples after the end of the FCCH burst,
which starts 296 samples earlier. The SCH burst starts one TDMA frame (2,500 samples)
after the FCCH burst, so the window starts 128 samples before that:

.. code-block:: text

   window_start = (gsm_index of the last passing sample + 2070) mod 2500

From the first GSM sample with that gsm_index on, 512 samples are derotated and written
at addresses 0 to 511 of the capture port, one write per sample. Sample m is rotated by
-m theta / 2, where theta is the measured phase step per symbol (frequency_error + 16,384
in units of 2 pi / 65,536), so the window is free of the pi/2 step of GMSK and of the
frequency error. The phase is kept modulo 2^17 as m theta, and the rotation angle is its
upper 16 bits. The CORDIC in rotation mode works on 4 times the GSM sample:

.. code-block:: text

   word m = {I[15:0], Q[15:0]},  I + jQ = K * 4 * s(window_start + m) * exp(-j m theta / 2)

with K = 1.64676, so a GSM sample of 200 LSB rms gives about 1,320 LSB rms. After the
derotation the window follows the data bits themselves (1 - 2d for each bit d), because the
product of the pi/2 steps of a GMSK burst undoes its differential encoding. capture_done
pulses after the last write, and window_start holds until the next fcch_start. fcch_start
or search_reset abandon a capture in progress.

Timing and size
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - adc_load to sample_valid
     - 21 (the filter group delay of 14 samples comes on top)
   * - channel filter output to gsm_valid
     - 40, for the CIC sample on which an output falls
   * - GSM sample to the end of its FCCH test
     - 164, or 166 when it completes a block of the frequency sum
   * - gsm_valid of the failing sample to fcch_done
     - 2 Nb + 206 with Nb blocks summed (222 at the defaults, at most 230)
   * - gsm_valid of a window sample to its capture write
     - 35

Every path closes at 115.2 MHz without a multicycle exception. The 34-bit adder of the
detector and the comb subtractor of the resampler take their operands and selects from
registers, because a select decoded in the same cycle left less than 0.5 ns.

The groups were synthesized alone with Yosys (``synth -flatten``, the slow 1.08 V, 125 C
library, ``abc -D 8000``) and timed in OpenSTA at 8.68 ns with 0.26 ns of uncertainty.
Yosys does not buffer flip-flop outputs, so the delay line select (358 loads) dominates the
unbuffered front end. The buffered figures come from OpenROAD ``repair_design
-buffer_gain 2.0`` on the same netlist, as placement will buffer these nets. Reset
recovery is timed in the chip flow, where rst_n comes from the synchronizer tree. The
figures are estimates without wires.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Flip-flops
     - Worst slack, unbuffered
     - Worst slack, buffered
   * - front_end
     - 6,205
     - 1,378
     - -5.45 ns
     - +2.54 ns
   * - gsm_acquisition
     - 6,700
     - 1,103
     - -1.62 ns
     - +0.82 ns

Each unit synthesized alone gives the split below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Main contents
   * - adc_capture
     - 41
     - 21
     - Capture flops and the valid flag
   * - dc_removal
     - 679
     - 101
     - Two 26-bit estimates, one shared shifter and adder
   * - channel_filter
     - 3,120
     - 794
     - Delay lines (580 flip-flops, each behind a multiplexer), two radix-4 Booth
       multipliers and accumulators
   * - gsm_resampler
     - 2,353
     - 462
     - CIC registers, the 32-bit phase accumulator, the interpolator
   * - fcch_detector
     - 5,085
     - 852
     - Eight-sample history, leaky and frequency sums, shared adder, normalising shifters,
       threshold, run and timeout logic
   * - cordic
     - 1,144
     - 111
     - 18-bit serial CORDIC
   * - burst_capture
     - 546
     - 141
     - Window prediction, derotation phase, capture port

The plan's figures (about 4,400 and 2,400) left out the delay lines, the frequency
history and the normalising shifters.
