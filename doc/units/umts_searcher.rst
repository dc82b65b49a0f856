UMTS searcher
-------------

The UMTS searcher finds the slot timing, the scrambling code group and the frame boundary
of the strongest UMTS cell on the carrier. It takes the front-end samples (two per chip,
one every 15 cycles) and runs two stages, each ended by a test against a noise
reference:

1. P-SCH: a hierarchical Golay correlator gives the 256-chip primary synchronization
   correlation at every half-chip position, and its energy is accumulated over 15 slots
   at the 5,120 positions of a slot. The strongest position outside the exclusion list
   is tested against the mean of all positions.
2. S-SCH: at the slot timing of that peak, the 16 secondary codes are correlated in each
   of 15 slots, made coherent with the P-SCH correlation of the same slot, and the
   comma-free decoder tests the 64 code groups in their 15 cyclic shifts.

The group has one clock (the gated UMTS clock), ``rst_n`` and ``search_reset``, and the
ports of the ``umts_searcher`` table above. It contains five units and seven SRAMs:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
   * - golay_correlator
     - 16-chip inner stage in flops, 16-term outer stage over the delay line
     - u_golay_delay (sram_256x32)
   * - slot_energy
     - Energy of each correlation, read-modify-write of 15 slots
     - u_energy_bank0 to 4 (sram_512x32)
   * - peak_search
     - Strongest position outside the exclusion list, mean energy, P-SCH test
     -
   * - ssch_correlator
     - Despreading, 16-point fast Hadamard transform, coherent projection
     - u_ssch_acc (sram_256x16)
   * - comma_free_decoder
     - 960 candidate scores, best and second best, S-SCH test, frame position
     - reads u_ssch_acc

``search_reset`` returns every unit to idle, empties the exclusion list and drops any
correlation in flight. Memory contents are not cleared, because no unit reads a word that
the current search has not written.

Operation
~~~~~~~~~

A ``psch_start`` pulse clears the Golay correlator and starts the accumulation. The
correlator counts the samples of even ``slot_position`` that arrive after the pulse. The
pair that starts with the 257th of them is the first whose correlation uses only samples
of this search (512 samples of priming), and slot_energy accumulates exactly 38,400 pairs
from there, so every position gets exactly 15 slots. The first slot of them writes without
reading. The accumulation may start at any even slot position. At its end the peak search
starts by itself, and ``peak_done`` follows.

A ``peak_start`` pulse runs the peak search alone on the stored energies (a follow-up). It
also clears the Golay correlator, because the UMTS clock may have been stopped since the
last search and the delay line then holds a gap.

A ``ssch_start`` pulse takes the current ``peak_position`` p. Chip 0 of each slot is the
sample with slot position c0 = (p - 510) mod 5,120 and chip k is the sample 2k later.
The capture starts at the first sample with slot position c0 that arrives after the pulse
while the Golay correlator is primed (256 even samples since its last clear), so you wait
at most one slot after a P-SCH stage and about 0.03 slot more after a follow-up. After 15
slots the comma-free decoder runs, and ``ssch_done`` follows.

``exclusion_clear`` empties the exclusion list. The search sequencer pulses it with
``psch_start`` for a new UMTS search. Every peak that the peak search returns is added to
the list, whether it passes or not, until the list holds 8 entries (``exclusion_full``).
After that, peaks are still returned but not added.

The UMTS clock must run from ``psch_start`` or ``peak_start`` until ``ssch_done``.

Golay correlator
~~~~~~~~~~~~~~~~

The P-SCH code is c(16i + k) = b(i) a(k) (times 1 + j), with a the 16-chip inner sequence
and b the block signs of 3GPP TS 25.213, section 5.2.3.1. For the sample n with slot
position p, the correlator gives

- inner output I(n) = round8(sum over k of a(k) x(n - 30 + 2k)), a complex 8-bit value,
- correlation S(n) = sum over i of b(i) I(n - 480 + 32i), 13 bits per rail,

where round8(v) = saturate((v + 4) >> 3) to -128 ... 127 and >> is an arithmetic shift.
S(n) ends on the last chip, so a peak at p means that chip 0 of the slot is at p - 510.
The real factor 1 - j of the matched filter is left out, because it scales every energy
by 2 and rotates the S-SCH reference and the S-SCH correlations alike.

The inner stage keeps 31 samples in flops and sums 16 taps two per cycle in the 15 cycles
of a sample. History from before a clear reads as zero, which is equivalent to clearing
the flops, so the first inner outputs after a clear are the same in RTL, gate simulation
and the model. The outer stage runs once per pair of samples (even slot position first):
one word of the delay line holds the inner outputs of one pair, and the 15 older words of
a correlation hold both the even and the odd terms, so 15 reads give two correlations.

.. list-table:: Delay-line word
   :header-rows: 1

   * - Bits
     - 31 to 24
     - 23 to 16
     - 15 to 8
     - 7 to 0
   * - Content
     - odd Q
     - odd I
     - even Q
     - even I

The write pointer w advances once per pair modulo 240. Word i of a correlation (pair age
240 - 16i) is at (w + 16i) mod 240, so the oldest word is at w itself and must be read
before the new pair overwrites it. Cycles count from the ``sample_valid`` of the odd
sample, so each line covers two samples:

.. list-table:: Golay schedule per pair (30 cycles)
   :header-rows: 1

   * - Cycle
     - Action
   * - 1 to 10
     - Inner sum of the odd sample (the even one ran 15 cycles earlier)
   * - 11
     - Read word 0 (address w)
   * - 12
     - Write the new pair at w
   * - 13 to 26
     - Read words 1 to 14
   * - 14
     - Both correlations start from the fresh inner outputs plus b(0) times word 0
   * - 16 to 29
     - Add b(i) times words 1 to 14
   * - 30
     - ``pair_valid`` to slot_energy and ssch_correlator, with the even position of the
       pair and whether the pair is primed

That is 15 reads and one write per 30 cycles. The correlation outputs hold for 14 cycles
after ``pair_valid``, so both consumers register what they need in that cycle.

Slot energy
~~~~~~~~~~~

The energy of a position in one slot is

  E = min((S_I^2 + S_Q^2) >> psch_shift, 65,535)

and the stored value is E in the first slot and min(stored + E, 65,535) in the 14
others. Position p is in word p / 2 (bits 15 to 0 for even p), bank (p / 2) / 512, at
address (p / 2) mod 512. Both samples of a pair fall in one word of one bank.

Two serial squarers (the magnitudes of S_I and S_Q, 12 bits, one bit per cycle) square
the even sample in 12 cycles and the odd one in the next 12. Cycles count from
``pair_valid``:

.. list-table:: Slot-energy schedule per pair (30 cycles)
   :header-rows: 1

   * - Cycle
     - Even sample
     - Odd sample
   * - 0
     - Load the squarers, register the odd magnitudes and the word address
     -
   * - 1 to 12
     - Square
     -
   * - 11
     - Read the word (not in the first slot)
     -
   * - 13
     - Sum the squares
     - Load the squarers
   * - 14
     - Shift and saturate
     - Square (14 to 25)
   * - 15
     - Add to the stored value, saturating
     -
   * - 16
     - Masked write of bits 15 to 0
     -
   * - 24
     -
     - Read the word (it returns the even write)
   * - 26, 27
     -
     - Sum, shift and saturate
   * - 28, 29
     -
     - Add, then masked write of bits 31 to 16

Read data passes a 5-to-1 bank multiplexer into a register, so it is used 4 cycles after
the request. The peak search reads the banks through the same port while no accumulation
runs.

Peak search
~~~~~~~~~~~

The peak search reads the 2,560 words in order, one every two cycles, and evaluates one
position per cycle (5,124 cycles including the lead-in). Each position is added to a
29-bit sum. A position is a candidate unless it lies within 2 samples, cyclically, of an
entry of the exclusion list. The peak is the first candidate with the largest energy in
the order 0 to 5,119.

Each entry opens a five-position window when the scan is two positions before it, so only
8 equality comparators are needed. The scan begins four positions early (5,116 to 5,119,
not evaluated) so that windows that wrap past position 0 are open when position 0 comes.

The mean is floor(sum / 5,120), from a 16-step restoring division. The peak passes when
``peak_energy`` x 16 > ``mean_energy`` x ``psch_threshold``, so a peak and mean of 0 fail.
The product is formed by a serial multiplier in 9 cycles, and ``peak_done`` comes 5,152
cycles (0.07 slot) after the start.

S-SCH correlator
~~~~~~~~~~~~~~~~

The secondary code k + 1 (k = 0 to 15) is c(16i + j) = h(k, i) z(16i + j) (times 1 + j),
where z(16i + j) = s(i) b(j) with b and the block signs s of 3GPP TS 25.213, section
5.2.3.1, and h is the 16-point Sylvester Hadamard matrix, h(k, i) = (-1)^popcount(k AND i).
For each slot the correlator computes

- block sums T(i) = round8(sum over j of z(16i + j) r(16i + j)), 8 bits per rail, where
  r(m) is the sample of chip m,
- C(k) = sum over i of h(k, i) T(i), 12 bits per rail,
- reference R = S at the sample of chip 255 (the Golay correlation at p in this slot),
  shifted right by the smallest s (0 to 5) that brings both rails into 8 bits,
- entry(slot, k) = saturate16((C_I(k) R_I + C_Q(k) R_Q) >> 3).

The transform is a single-path delay-feedback pipeline of four stages (delays 8, 4, 2
and 1) with registered stage outputs. It is stepped once per block during the slot, then
flushed after the reference has arrived. C(0) to C(15) leave it in natural order, each
projected on R by a serial multiplier in 18 cycles and written to u_ssch_acc at address
16 x slot + k. That is 16 writes per slot, about 400 cycles after the last chip.

Comma-free decoder
~~~~~~~~~~~~~~~~~~

The score of group g (0 to 63) at shift t (0 to 14) is

  score(g, t) = sum over slots s of entry(s, code(g, (s + t) mod 15) - 1)

with code(g, n) the secondary code number of slot n of group g (3GPP TS 25.213, section
5.2.3.2, table 4). The table is a ROM, rtl/comma_free_table.sv, generated by
scripts/gen_comma_free_table.py from the table typed into the reference model. The
decoder reads one entry per cycle, in the order g, then t, then s, 14,400 reads in all
(0.19 slot). A score that is strictly larger than the best so far becomes the best and the
old best becomes the second, otherwise a score strictly larger than the second becomes the
second, so the first of equal scores wins. Scores are 20 bits, signed.

The decode passes when best x 16 > second x ``ssch_threshold`` (signed), so scores of 0
fail. The code group is g of the best. Captured slot s is slot (s + t) mod 15 of the
frame, so with n0 the ``slot_number`` of the first captured chip 0,

  frame_position = ((n0 + (15 - t) mod 15) mod 15) x 5,120 + c0.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Inner history
     - 31 x 16 bits
     - Taps at 0, 2, ..., 30 samples
   * - Delay line
     - 240 words
     - 480 samples, two a word
   * - Correlation S
     - 13 bits per rail
     - 16 inner outputs of up to 128
   * - Energy sum
     - 29 bits
     - 5,120 x 65,535 < 2^29
   * - Block sum, C(k)
     - 13, 12 bits per rail
     - 16 x 128, 16 x 128 after rounding
   * - Projection
     - 21 bits
     - 2 x 2,048 x 128
   * - Score
     - 20 bits
     - 15 x 2^15

Time of a search
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Slots
   * - Priming (at most 1 sample of alignment plus 512)
     - 0.1
   * - Accumulation (76,800 samples)
     - 15.0
   * - Peak search
     - 0.07
   * - Wait for chip 0 of the peak's slot
     - up to 1.0
   * - S-SCH capture (chip 0 of slot 0 to chip 255 of slot 14), last flush
     - 14.1
   * - Comma-free decode
     - 0.19

The unit testbench cases below give these ratios (the unit stream is weaker than the
specified level, so they read higher than at chip level):

.. list-table::
   :header-rows: 1

   * - Case
     - Peak / mean
     - Best / second score
   * - cell (8 LSB per rail)
     - 162
     - 5.6
   * - weak (1.5 LSB per rail)
     - 7.1
     - 2.8
   * - noise only
     - 2.5 (fails)
     - 1.10

The unit stream is about 11 LSB rms per rail, against 25 LSB at the specified level, so
1.5 LSB is about -17 dB for each sync channel while it is on. With PSCH_SHIFT at 8 the
noise energy per slot is then only about 4 LSB before truncation, which inflates the ratio.
The default thresholds come from the chain-level threshold study of the reference model
section, at the specified level.

Verification
~~~~~~~~~~~~

model/umts_searcher.py is the bit-accurate reference of the five units. It contains a
generator of one cell (P-SCH and S-SCH of a chosen group and frame position, other
channels as random QPSK chips, a phase of 0.7 rad, a frequency offset of 768 Hz and
noise), with each chip on its
on-time sample and the mean of two chips on the sample between, so that the peak is a
single position. Run it alone to see it find the generated cell. It exits with an error
when the peak, group or frame position is wrong, for example with ``--corrupt``, which
shifts the stream by 7 samples.

tests/units/run_umts_searcher.py checks that the table ROM matches its generator, builds
the testbench once with Verilator in build/umts_searcher/ and runs it on four cases that
the model writes there, each with every register and memory word starting from a random
value:

.. list-table::
   :header-rows: 1

   * - Case
     - Stream
   * - cell
     - One cell at a random timing and group
   * - abort_and_wrap
     - A search that a soft reset ends after about 3,000 samples, then a full search of a
       cell whose peak is at position 5,119, so that the follow-up's exclusion window
       wraps past position 0
   * - weak
     - One cell with P-SCH and S-SCH at 1.5 LSB per rail
   * - noise
     - Other channels and noise only, where the P-SCH test must fail

The testbench feeds one sample every 15 cycles, pulses ``psch_start`` (with
``exclusion_clear``) and ``ssch_start`` at sample times given by the model, then runs
follow-up peak searches, and checks against the model:

- peak position, peak energy, mean energy and peak test,
- the stored energies at 16 positions, including the peak and both ends of the slot,
- all 240 entries of u_ssch_acc,
- code group, frame position and S-SCH test,
- the follow-up peak and energy, and the exclusion count,
- eight more follow-ups, of which the last two find the list full and add nothing, then an
  ``exclusion_clear`` and a search that finds the first peak again.

A case is about 2.3 million cycles, and the four take about 25 seconds with the build.
``--rtl DIR`` runs the same cases on another copy of the RTL. The abort_and_wrap case was
also run once in Icarus, where every memory word starts unknown, with the same results and
cycle counts. It takes about 7 minutes there, so the script does not include it.

Synthesis
~~~~~~~~~

The group alone was synthesized with Yosys (``synth -flatten``, ``abc -D 8000`` with
buffering for a 0.01 pF load) on the slow corner library (1.08 V, 125 C), with the SRAM
macros as black boxes, and timed in OpenSTA with the kit's slow SRAM models at 8.68 ns
and 0.26 ns setup uncertainty, with 1 ns of input and output delay and no wires. These
figures are estimates until placement.

.. list-table::
   :header-rows: 1

   * - Unit (with its SRAM wrappers)
     - Cells
   * - golay_correlator
     - 2,541
   * - slot_energy
     - 1,850
   * - peak_search
     - 1,430
   * - ssch_correlator
     - 2,429
   * - comma_free_decoder
     - 1,542
   * - Group, flattened and buffered
     - 11,599 (2,318 flip-flops)

The per-unit counts come from a run that keeps the hierarchy (9,795 cells in all). The
worst register-to-register slack is 2.62 ns, the worst SRAM read path (6.39 ns clock to
A_DOUT) has 1.69 ns, and the SRAM inputs have 8.19 ns.
