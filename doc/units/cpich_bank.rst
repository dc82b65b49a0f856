CPICH bank
----------

The CPICH bank tests the 8 primary scrambling codes of the code group that the S-SCH
stage found, at the frame timing that it found. It holds ``NUM_CORRELATORS``
``cpich_correlator`` instances, which correlate that many codes at the same time over a
dwell of 8 slots, and a shared y-sequence generator and multiplier. With 8 correlators
one round tests the whole group. With 4 to 7 correlators a second round tests the rest.
The best code is then tested against the mean of the 8 codes, and its energy and
phase-difference sums are reported.

``NUM_CORRELATORS`` can be set from 4 to 8 (default 8). The ports are those of the
cpich_bank table above, plus:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - Gated CPICH clock
   * - rst_n
     - in
     - Asynchronous reset, active low
   * - search_reset
     - in
     - Synchronous soft reset. It stops a round and clears the results.

The bank reads ``sample_i`` and ``sample_q`` two and three cycles after a
``sample_valid`` pulse, so it relies on the front end holding them between pulses.

Scrambling code generators
~~~~~~~~~~~~~~~~~~~~~~~~~~

Primary code i (0 to 511) is scrambling code n = 16 i of 3GPP TS 25.213, section 5.2.2.
Both generators are 18-bit Fibonacci registers in which bit k holds sequence element
i + k, so bit 0 is the current chip:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Feedback into bit 17
     - Initial state
     - Q mask (taps)
   * - x (one per correlator)
     - bit 0 xor bit 7
     - 0x00001
     - 0x08050 (4, 6, 15)
   * - y (shared)
     - bits 0, 5, 7 and 10
     - 0x3FFFF
     - 0x0FF60 (5, 6, 8 to 15)

The code bits of a chip are I = x[0] xor y[0] and Q = parity(x and 0x08050) xor
parity(y and 0x0FF60). A mask selects the taps whose sum is the sequence element 131,072
chips later, which is the shift of the Q branch. The chip value is 1 - 2I + j (1 - 2Q).
The masks are derived by the reference model from the two recursions, and the model
checks the generator output against the definition of section 5.2.2 over a whole frame
for codes 0, 1, 100 and 511.

Correlator k of round r tests code index j = r N + k of group g, which is scrambling code
n = 16 (8 g + j). Its x register is advanced n steps from the initial state. The y
register is shared because every code uses the same y sequence. A code index of 8 or
more (in the second round at N = 5 to 7) runs but is left out of the test.

The code restarts at chip 0 of every frame. Each correlator saves its x state at chip 0,
and when a step would pass chip 38,399 every correlator reloads its saved state and the y
register reloads 0x3FFFF. A dwell can therefore start in any slot and cross a frame
boundary without losing correlation.

Round timeline
~~~~~~~~~~~~~~

A round starts on ``cpich_start`` (or at the end of the first round) and runs the phases
below. The chip counter c (0 to 38,399) is the chip that the LFSRs hold. The frame
position p of a sample is its sample_index minus ``frame_position``, modulo 76,800, so
chip c is carried by the sample with p = 2c.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Phase
     - Action
     - Cycles
   * - Init
     - Load every x register with its initial state. code_group and frame_position are
       latched at cpich_start.
     - 1
   * - Advance
     - Step every x register 128 g + 16 N r times, then step correlator k a further 16 k
       times, one step per cycle
     - 128 g + 16 N r + 1 + 16 (N - 1), at most 8,178 at N = 8
   * - Locate
     - Save each x state as its frame-start state, load y, set c = 0, and wait for the
       next sample
     - at most 16
   * - Catch-up
     - Step all LFSRs once a cycle while 2c <= p + 4, with p taken from the latest
       sample. The catch-up also stops after chip 38,399, when the registers reload for
       the next frame.
     - at most 38,400
   * - Alignment
     - Follow the chips in real time (one step per 30 cycles) until a chip with
       c mod 2,560 = 0 arrives
     - at most 76,875
   * - Dwell
     - Correlate the 20,480 chips of 8 slots
     - 614,373
   * - Scan
     - Finish the last symbol, read the sums and keep the best code
     - 7 N + 12

The catch-up moves the LFSRs 2 samples per cycle while the samples advance one per 15
cycles, so it always overtakes the signal. It stops with the next chip at least 5 samples
ahead, which leaves at least 60 cycles before that chip's sample arrives. A round at
N = 8 takes at most 737,920 cycles (0.641 frame), which keeps the whole UMTS search
within 3 frames. At N = 4 the two rounds take at most 1.29 frames.

After the last round a serial test takes 9 cycles and ``cpich_done`` is asserted for one
cycle. The result ports then hold until the next ``cpich_start``. A ``cpich_start``
during a search restarts it with the new code_group and frame_position.

Chip processing
~~~~~~~~~~~~~~~

The chip with frame position 2c is processed in four cycles after its ``sample_valid``
pulse: the position is compared with 2c, the code bits are registered, and the coherent
sums of the real and imaginary part are updated in the next two cycles. The despread
value is the sample times the conjugate of the code:

   d = (rI cI + rQ cQ) + j (rQ cI - rI cQ)

For each combination of code signs this is one of plus or minus (rI + rQ) and plus or
minus (rQ - rI) on each part. The bank forms both sums once, and each correlator adds one
of them, with its sign, to the real sum in the first cycle and to the imaginary sum in the
second. In the fourth cycle every LFSR steps, or reloads at chip 38,399. The odd samples
(half-chip phases) are not used.

Because the CPICH symbol is the constant 1 + j, any 256 chips can be summed coherently.
The symbols are aligned to the slot, 10 to a slot and 80 to a dwell.

Sums and scaling
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Quantity
     - Definition
     - Width
   * - Coherent sum
     - Sum of d over the 256 chips of a symbol
     - 18 bits signed, each part
   * - Symbol S(k)
     - Coherent sum divided by 256, rounded down and saturated to -128 to 127
     - 8 bits signed, each part
   * - Energy sum E
     - Sum over k = 0 to 79 of S(k) times its conjugate
     - 22 bits
   * - Phase sum P
     - Sum over k = 1 to 79 of S(k) times the conjugate of S(k - 1)
     - 23 bits signed, each part
   * - cpich_energy
     - E / 16 rounded down, saturated to 65,535
     - 16 bits
   * - frequency_real, frequency_imag
     - Real and imaginary part of P / 32 rounded down, saturated to -32,768 to 32,767
     - 16 bits signed

None of the sums can overflow. E is at most 2 x 128 x 128 x 80, which is below 2^22, and
each part of P is at most E. The frequency error is the angle of P divided by 2 pi times
the symbol time (66.67 us), so the estimate is unambiguous within plus or minus 7.5 kHz.

After each symbol every correlator holds its symbol S = a + jb and keeps the one before
it, c + jd. The bank then runs 6 operations per correlator through one 8 x 8 multiplier:
a a and b b into E, a c and b d into the real part of P, and b c and -a d into the
imaginary part. The order a a, a c, b c, b b, b d, -a d keeps two writes to the same sum
three cycles apart, which the read-modify-write pipeline needs (operands, product and
read, add and write). The service of one symbol takes 6 N cycles, well within the 7,680
cycles of a symbol. The first write of each sum in a round adds the product to zero, so
the sums need no separate clear. The first symbol of a dwell has no predecessor and
contributes to E alone.

Test and results
~~~~~~~~~~~~~~~~

At the end of each round the bank reads the scaled energy of each valid code, adds it to
the total of the codes tried, and keeps the code with the largest scaled energy. A tie
keeps the lower code index. The frequency outputs take the scaled phase sums of the best
code of the round if it is the best so far.

After the last round the code passes when

   cpich_energy x 128 > total x CPICH_THRESHOLD

which is the register's rule (energy x 16 > mean x CPICH_THRESHOLD) with the exact mean
total / 8. The test is strict, so energies of 0 fail. CPICH_THRESHOLD is read once, when
the test starts, and the product is formed one threshold bit per cycle.

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - cpich_done
     - One cycle after the test
   * - cpich_found
     - The test result, updated with cpich_done
   * - scrambling_code
     - 8 x code_group + index of the best code
   * - cpich_energy, frequency_real, frequency_imag
     - Scaled sums of the best code

scrambling_code, cpich_energy and the frequency outputs show the running best during a
search, so you should read them after ``cpich_done``. When cpich_found is 0 they still
hold the best code's values, and the sequencer reports NO_CELL with reason 3.

Reset
~~~~~

rst_n and search_reset return the bank to idle and clear cpich_done, cpich_found and the
results. The LFSRs, the coherent sums and the energy and phase sums have no reset,
because every round writes them before it reads them.

Reference model and unit test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/cpich_bank.py`` is the bit-accurate reference. It generates the codes from the
definition, derives and checks the Q masks, generates CPICH test signals (a set of cells
with code, amplitude, frequency offset and phase, plus noise, quantized to 8 bits), and
computes the round timeline, every code's sums and the result. Run on its own, it checks
itself on a two-cell signal at N = 8 and N = 4 (code, test and frequency within 40 Hz) and
on noise alone. With ``--corrupt`` it moves the cell to another group, and the check fails.

``tests/units/run_cpich_bank.py`` builds ``tests/units/cpich_bank_tb.sv`` with Verilator
in build/cpich_bank/ and feeds it model samples, one every 15 cycles with sample_index
counting 0 to 76,799. For each case it checks the locate and dwell-start samples, the E
and P sums of all 8 codes, the result ports and the round time against the model. Before
the cases, a short Icarus run checks that no result port is unknown after rst_n. The
``--rtl`` option runs the test on another copy of the RTL, which is how a broken copy is
shown to fail (without the y reload at chip 38,399, n8_frame_boundary keeps 1/8 of the
code's energy and cpich_found falls to 0).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Case
     - N
     - Purpose
   * - n8_frame_boundary
     - 8
     - Dwell from slot 14, so it crosses a frame boundary. A second cell in the group
       sits 9.5 dB lower.
   * - n8_in_frame
     - 8
     - Group 63 and code 511, the longest advance, dwell inside one frame
   * - n4_two_rounds
     - 4
     - Two rounds, the first crossing a frame boundary, best code in the second round
   * - n6_partial_round
     - 6
     - Second round with two code indices beyond 7
   * - n7_one_code_round
     - 7
     - Second round with one valid code, which is the best, against a cell 3.5 dB lower
       in the first round
   * - n8_noise_only
     - 8
     - Noise alone, so cpich_found must be 0
   * - n4_soft_reset
     - 4
     - search_reset in the second round's dwell, with a result on the ports, then a new
       search. The ports must read 0 after the reset and the interrupted search must not
       report.
   * - n8_restart
     - 8
     - A second cpich_start during the dwell restarts the search
   * - n8_overload
     - 8
     - A clipped full-scale cell, so the symbols, cpich_energy and frequency_real saturate

Size and timing
~~~~~~~~~~~~~~~

Synthesized alone with Yosys (``synth -flatten``, ABC with a delay target of 8 ns and
buffering) on the slow corner library (1.08 V, 125 C), without scan:

.. list-table::
   :header-rows: 1

   * - NUM_CORRELATORS
     - Cells
     - Flip-flops
     - Area (um2)
     - Worst setup slack at 8.68 ns, 0.26 ns uncertainty
   * - 8
     - 9,197
     - 1,721
     - 159,244
     - 2.23 ns
   * - 4
     - 5,804
     - 1,026
     - 97,533
     - 2.49 ns

Each correlator adds about 850 cells (174 flip-flops) and the shared part is about
2,400 cells. The timing figures are from OpenSTA on the unplaced netlist with ideal
clocks, 1 ns input and output delays and no wire load, so they are estimates.
