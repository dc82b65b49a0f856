Reference model and thresholds
------------------------------

The chip-level reference model joins the unit models into the two search chains of the
chip and runs them on ADC samples that follow the air interface formats and levels of
this specification. It gives the report packets of the interface document, and its
statistics set the default values of the four stage thresholds. It consists of three
scripts under ``model/``, which import the unit models and do not repeat them:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Script
     - Function
     - Self-check (``--corrupt`` makes it fail)
   * - signals.py
     - GSM and UMTS carriers at the ADC, 7.68 MS/s, 10-bit I and Q
     - Level, spectrum, P-SCH and CPICH Ec/Io, FCCH tone, SCH symbols. The corrupted input is shifted by 3 samples and conjugated.
   * - chain.py
     - front_end, umts_searcher, cpich_bank and front_end, gsm_acquisition, gsm_decoder in
       the sequencer's order, with the report packets of model/host_link.py
     - Two UMTS cells with a follow-up, UMTS noise, one GSM cell, GSM noise. The corrupted
       run checks against a wrong code and frame number.
   * - thresholds.py
     - Statistics of the four stage tests, register values, confirmation by whole searches
     - Separation of the cell and noise statistics, FCCH detection. The corrupted run puts
       the cells 30 dB below the specified level.

You run each one with ``python3 model/NAME.py``. It prints its progress and ends with
``self-check passed``, or exits with status 1. thresholds.py takes about 6 minutes on
4 worker processes and writes its raw figures to build/model/thresholds.json. Its
``--scale`` option runs a fraction of the seeds.

Signals
~~~~~~~

A UMTS cell is a chip stream at 3.84 Mchip/s, shaped with the UMTS coefficient set of the
channel filter as the transmit pulse, at two samples per chip. Its frame position is the
ADC sample at which the pulse of chip 0 of its frame peaks, so the timing has half-chip
resolution. Each cell carries:

- the CPICH, (1 + j) scrambled by its primary code, from the code generator of the CPICH
  bank model,
- the P-SCH and the S-SCH of its group in the first 256 chips of each slot, from the codes
  and the table of the UMTS searcher model,
- random QPSK chips for its other channels, up to the cell's power Ior.

Levels are given in dB against Io, the total power in the band. White noise shaped like
the chips fills Io up to 0 dB. Every cell has its own frequency offset and phase. The sum
is scaled to 100 LSB rms per rail, offset by 6 - 4j LSB of DC, rounded and clipped to
-512 to 511.

A GSM carrier is a bit stream in TDMA frames of 1,250 symbols. Timeslot 0 carries the FCCH
in frames 0, 10, 20, 30 and 40 of the 51-frame multiframe and the SCH in the frame after
each, coded by the SCH coder of the GSM decoder model with T3' = (FN mod 51 - 1) / 10. All
other bits are random. The bits are differentially encoded and GMSK modulated in phase
(BT 0.3, the integrated Gaussian frequency pulse over plus or minus 4 symbols), so the
generator does not use the linearized form that the chip relies on. The channel has three
static paths of 0, -3 and -6 dB at delays of 0, 0.5 to 1 and 1.2 to 2 symbols with random
phases, or one path. The SNR is Es/N0, the carrier against the noise in the 270.833 kHz
symbol band. The noise is white over the ADC band, and the total is scaled to 100 LSB rms
per rail. Note that the front-end figures are given in the 541.67 kHz band, 3 dB lower for
the same signal. The GSM noise-only input is white noise at 100 LSB rms per rail.

Chain
~~~~~

The chain gives every position on the chip's own counters. Stream sample 0 of the front
end carries a sample_index and a gsm_index chosen by the case.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Relation to the generated signal
   * - UMTS frame position
     - A chip at ADC sample m is carried by front-end sample m - 14, because the channel
       filter drops its first 28 outputs and delays by 14 samples.
   * - GSM sample j
     - Taken at ADC sample 14.178 j + 35. The latency was measured on six clean bursts with
       ``python3 model/chain.py --calibrate``, which shows a spread of plus or minus 2 GSM
       samples from the SCH timing search.

The stages follow each other as the search sequencer runs them, with NUM_CORRELATORS = 8
unless a case sets it. psch_start comes after front-end sample 2,048, the S-SCH capture
may start 600 samples after the last accumulated sample, and cpich_start comes 1,400
samples after the last S-SCH chip. A follow-up starts 1,000 samples after the CPICH dwell.
fcch_start comes before GSM sample 16. Every register has its interface default unless a
case changes it. With ``complete=True`` every UMTS stage runs whatever the test before it
gave, which thresholds.py uses to collect the statistics of each stage.

Thresholds
~~~~~~~~~~

The specification gives the carrier level but no minimum cell level, so the lowest level
is taken from the standards:

- UMTS: the detectable cell of 3GPP TS 25.133, section 8.1.2.2, with CPICH Ec/Io of -20 dB
  and SCH Ec/Io of -17 dB, which puts the P-SCH and the S-SCH at -20 dB each. The CPICH is
  at -10 dB of the cell's power, so Ior/Io is -10 dB. The frequency offset is uniform
  within plus or minus 2 kHz (1 ppm at 2 GHz).
- GSM: Es/N0 of 9 dB, the co-channel reference interference ratio of 3GPP TS 45.005,
  section 6.3, on one path, with the same frequency offsets. The three-path channel at the
  same level is shown as well, although its static fades of the FCCH tone dominate there.

.. list-table:: Cases of the statistics
   :header-rows: 1
   :widths: 25 55 20

   * - Case
     - Input
     - Searches
   * - UMTS noise
     - Band-limited noise only, every stage run
     - 400
   * - UMTS cell
     - One cell at the lowest level, random code, timing and offset, every stage run
     - 300
   * - GSM noise
     - White noise only, one full GSM_TIMEOUT of 12 frames
     - 100
   * - GSM low, GSM three-path
     - One carrier at 9 dB, one path or three, 12 frames with one or two FCCH bursts
     - 150, 100
   * - GSM data
     - One carrier at 30 dB, one path, where data bursts look most like a tone
     - 100

Every UMTS run is a whole search. Each statistic depends on the window of its stage (15
slots, 15 slots and 8 slots), and none is shortened. The FCCH test is recorded for every
GSM sample from fcch_start to the timeout with FCCH_RUN set to 65,535, so that every pair
of FCCH_THRESHOLD and FCCH_RUN is evaluated on the same samples.

A UMTS threshold is the smallest register value at or above the noise-only ratio that is
exceeded with the target probability. That ratio is extrapolated from an exponential fit
to the top tenth of the noise-only values. The stages see independent samples, so the
targets are 1e-2 for the P-SCH and S-SCH tests and 1e-3 for the CPICH test. A false
UMTS_CELL report on an empty carrier then needs all three to pass (1e-7), and a wrong code
group on a real cell needs both the S-SCH and the CPICH test to pass (1e-5). The default is kept when it
meets its target and detects within 0.02 of the chosen value. Detection counts a pass with
the right result: the right peak position, then the right group and frame position at that
peak, then the right code.

.. list-table:: UMTS thresholds (``python3 model/thresholds.py``)
   :header-rows: 1
   :widths: 16 18 16 12 19 19

   * - Test
     - Noise only, median / 99% / largest
     - Cell, smallest / 5% / median
     - Noise at target
     - Default: false alarm, detection
     - Chosen: false alarm, detection
   * - P-SCH peak / mean
     - 2.34 / 2.81 / 3.02
     - 2.35 / 2.80 / 3.72
     - 2.84 at 1e-2
     - 0x40 (4.0): 0.000, 0.347
     - 0x2E (2.875): 0.005, 0.930
   * - S-SCH best / second
     - 1.06 / 1.43 / 1.68
     - 1.26 / 1.51 / 1.98
     - 1.44 at 1e-2
     - 0x18 (1.5): 0.005, 0.953
     - 0x18 (1.5), kept
   * - CPICH best / mean
     - 1.16 / 1.33 / 1.45
     - 2.03 / 2.37 / 2.63
     - 1.44 at 1e-3
     - 0x30 (3.0): 0.000, 0.030
     - 0x18 (1.5): 0.000, 1.000

The P-SCH default of 4.0 misses two thirds of the cells at the lowest level, because the
mean energy of the slot contains the cell's own other channels and the P-SCH sidelobes as
well as the noise. The CPICH default of 3.0 lies above nearly every cell at that level. The
best of 8 codes at -20 dB reaches about 2.4 times the mean of the 8, which includes the
best itself, while noise alone stays below 1.5. Any value from 0x18 to 0x20 detects every
cell in these runs.

The FCCH test is judged by two figures: detection per FCCH burst at the lowest level, and
the longest run of passing samples away from an FCCH in any case. A run outside a burst
is taken as safe when FCCH_RUN is at least 1.5 times the longest one seen in the 450
searches. Among those pairs the one with the best detection is chosen, the longer run first
when two are equal.

.. list-table:: FCCH test, detection per burst (``python3 model/thresholds.py``)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - FCCH_THRESHOLD
     - Longest run away from an FCCH, noise / 30 dB data / 9 dB / three-path
     - Run 100
     - Run 120
     - Run 140
     - Run 160
     - Run 180
     - Run 200
   * - 0x0A (0.625)
     - 0 / 162 / 40 / 182
     - 1.00
     - 1.00
     - 1.00
     - 1.00
     - 0.99
     - 0.98
   * - 0x0B (0.688)
     - 0 / 87 / 13 / 93
     - 0.98
     - 0.94
     - 0.87
     - 0.81
     - 0.76
     - 0.66
   * - 0x0C (0.750)
     - 0 / 38 / 0 / 31
     - 0.32
     - 0.23
     - 0.15
     - 0.10
     - 0.06
     - 0.02
   * - 0x0D (0.812)
     - 0 / 4 / 0 / 16
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00

At 0x0A no run length of the sweep reaches 1.5 times the longest run away from an FCCH
(182 samples), so the pair 0x0B with a run of 140 samples is chosen. It detects 0.87 of the bursts on one path (0.47
on three paths) with no false alarm in 450 searches. The defaults (0x0C, 200) detect 0.02
on one path and 0.29 on three. The test cannot pass for 200 samples in a row at this level
because the leaky sums take 60 to 100 of the 296 samples of the burst to settle, and at
9 dB the ratio then lies only just above 0.75 for the rest of it.

The chosen values were confirmed by whole searches through the chain on new seeds:

.. list-table:: Whole searches with the chosen registers (``python3 model/thresholds.py``)
   :header-rows: 1
   :widths: 30 12 58

   * - Case
     - Searches
     - Result
   * - UMTS noise
     - 60
     - 60 NO_CELL (reason 1)
   * - UMTS cell at the lowest level
     - 60
     - 56 UMTS_CELL with the right code and frame position, 2 NO_CELL 1, 2 NO_CELL 2
   * - GSM noise
     - 20
     - 20 NO_CELL (reason 4)
   * - GSM at 9 dB, one path
     - 40
     - 35 GSM_CELL with the right BSIC and frame number, 4 NO_CELL 4, 1 NO_CELL 5

The GSM frame positions of these reports lie 5.6 samples early to 1.3 samples late. At low
SNR the SCH timing search settles on any offset at which the five taps hold the burst, so
the first symbol can be reported up to three symbols early.

The values that these figures support are PSCH_THRESHOLD 0x2E, SSCH_THRESHOLD 0x18,
CPICH_THRESHOLD 0x18, FCCH_THRESHOLD 0x0B and FCCH_RUN 0x008C.

Limits
~~~~~~

The UMTS runs use a single path and one cell. A strong second cell in the same group adds
to the CPICH mean, and a multipath channel spreads the P-SCH peak over more positions, so
both lower the ratios with a cell. No run covers them. The noise-only false-alarm rates
rest on 400 UMTS and 450 GSM searches, so a rate below about 1e-2 is an extrapolation
from the fitted tail, not a count. The GSM runs contain no adjacent carriers.
