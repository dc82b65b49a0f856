Verification
============

The top-level testbench ``pictor_tb`` drives the chip ``pictor`` at its pins, exactly as a
baseband and a radio would, and checks what comes out against the interface document and
the specification. It was written from those two documents alone. The chip stands once as
``dut``, and the bench never reaches inside it.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - tb/adc_source_pkg.sv
     - Signal sources: UMTS cells, a GSM cell and noise, computed sample by sample from
       seeds, and the status that the ADC model writes back
   * - tb/adc_dual10_model.sv
     - Behavioral model of the black box ``adc_dual10``
   * - tb/pictor_tb.sv
     - Clocks, reset, host-link driver, report monitor, pin checks and the runs

The ADC model takes one complex sample from the package on each rising edge of conv_clk.
Its outputs change 4 ns after the edge and hold the new value from 18 ns, and between those
times they are unknown (X in a four-state simulator, scrambled data in Verilator). A
capture at any other phase than the specified one therefore corrupts the samples and the
searches fail. The model also asserts that conv_clk has a period of 15 main cycles and a high
time of 7, and that the capture edge, 3 main cycles after the rising edge, lies in the valid
window. With CONTROL bit 0 set (pd high) the outputs are 0.

The sources follow the air interface formats of the specification:

- A UMTS cell is the P-SCH, the S-SCH of its group (3GPP TS 25.213, section 5.2.3.2,
  table 4) and the CPICH under primary scrambling code n = 16 i, at two samples per chip
  with its frame start on any half chip, a frequency offset and a carrier phase. The other
  channels of the cell and the receiver noise are Gaussian noise. At start the bench checks
  the P-SCH, two S-SCH codes and three scrambling codes against known chips.
- The GSM cell is linearized GMSK: the Laurent pseudo-symbols of the modulating symbols of
  3GPP TS 45.004, section 2.5, through a three-symbol pulse and two paths (the second at
  half amplitude, 1.25 symbols later), with a frequency offset. After derotation by
  (-j)^n the burst carries the bits themselves, because the phase steps undo the
  differential encoding. Timeslot 0 carries the
  FCCH in frames 0, 10, 20, 30 and 40 of the multiframe and the SCH in the frame after
  each, with the BSIC and reduced frame number coded as the specification states. All
  other symbols are random.
- The levels give about 100 LSB rms per rail in total, as in the specification.

.. list-table:: Source levels (LSB rms per rail)
   :header-rows: 1

   * - Source
     - Level
   * - UMTS noise and other channels
     - 90
   * - Strong UMTS cell: CPICH, and each SCH while it is sent
     - 30, 28
   * - Second cell of the two-cell case
     - 4 dB below the strong cell
   * - Weak UMTS cell
     - 6 dB below the strong cell
   * - Exclusion case: second cell on the strong cell's slot timing, third cell
     - 0.26 dB and 3 dB below the strong cell
   * - GSM cell, noise over the full ADC band
     - 70, 60 (about 16 dB in the GSM channel)
   * - GSM cell at the lowest level (one path), noise
     - 46.8, 88.4 (Es/N0 9 dB in 270.833 kHz)
   * - Noise-only carrier
     - 100

The host driver sends nibbles on hi_clk at 50 MHz, asynchronous to clk_main, with data
changing 0.1 ns to 1.9 ns after each rising edge. It stops hi_clk 1 us after the last packet
and restarts it for the next one, which keeps long searches fast. The report monitor samples
ho_frame and ho_data on the falling edge of ho_clk, and checks every packet for an even nibble
count, its length for its code, its CRC and the gap of 2 periods before it.

The bench powers up with two rst_n pulses. The first sets the reset synchronizers, so that
the second gives every asynchronous reset an edge even from a random start state, as in gate
simulation. The pin checks of reset behaviour start with the second pulse.

Every run also checks these at the pins:

- ho_clk has 3 main periods and is high for one.
- ho_frame and ho_data change only within 2.5 ns of the rising edge of ho_clk.
- gsm_strobe, umts_strobe and irq change within 12 ns of the rising edge of ho_clk, and
  each strobe is high for exactly one ho_clk period.
- ho_frame, ho_clk, both strobes and irq are 0 from the assertion of rst_n onwards, and no
  control output is unknown after reset.
- A strobe follows the frame start of the cell found last by at most 3.5 us (UMTS) or
  20 us (GSM, which includes the channel delay).
- No strobe comes before a cell of its system has been found since rst_n. The frame timer is
  loaded when the sequencer enters REPORT, so a strobe may lead its cell report by up to 3 us.

Runs
----

Each run is selected by ``+test=NAME``, and sign-off appends ``+period_ns``. A run prints its
progress and ends with BENCH PASS or BENCH FAIL. A watchdog ends a run that hangs. The long
runs use real lengths, about 3 frames for a UMTS search.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review finding
   * - workload
     - A full UMTS search of two cells 4 dB apart in different groups. The stronger cell's
       CPICH dwell starts in slot 14, so it crosses a frame boundary. The report is checked
       for code, energy, frequency estimate and the dwell's slot, and the run prints
       ``FIGURE umts_search_frames`` and the power window (``power_from_ns``,
       ``power_to_ns``). A follow-up then reports the weaker cell, whose code is index 1 of
       its group (correlator 1), with the frame positions and the energy ratio checked
       against the source, while the strobes are off for a frame. After a soft reset with
       every chain idle, a follow-up must accumulate a new frame and find a weak cell at
       another timing, at 0 Hz and with a carrier phase that puts it on the Q rail alone, so
       that every UMTS stage must work from the Q datapath. Its frame position must lie
       within 2 samples of the one that the first report and the source timing give.
       STATUS, IRQ_STATUS, irq and umts_strobe are checked throughout.
     - R1, R2, R3, R6
   * - gsm_soft_reset
     - A GSM search stopped by a soft reset in the SCH capture, a soft reset with every
       chain idle, then a GSM search with two paths and -1,800 Hz that must report the BSIC,
       the reduced frame number and the frequency error within 40 units (165 Hz). A second
       cell on the same channel is then placed from that report so that its SCH starts at
       GSM sample 40, which makes window_start plus burst_offset pass 2,500. Its frame
       position must be 40 within 3 samples, and gsm_strobe must follow it. A cell with a
       wrong SCH parity must give NO_CELL reason 5 while gsm_strobe keeps following the cell
       found last. A noise-only GSM search with GSM_TIMEOUT 2 must end in NO_CELL reason 4
       after 2 TDMA frames (from one GSM sample period less to 6 us more). After a soft reset
       a UMTS search on noise must end in NO_CELL, with reason 1 within 3 us of the
       P-SCH stage of the sequencer timeline (1,164,832 cycles), and gsm_strobe must follow
       the GSM cell in every TDMA frame across the soft reset and that search. Follow-ups on
       the stored noise energies must then fill the exclusion list (STATUS bits 11 to 8),
       each ending within 3 us of its 5,152-cycle peak search, and give NO_CELL reason 6 at
       once.
     - R4, R6, R12 (noise only)
   * - umts_exclusion
     - Two cells in different groups on one slot timing (0.15 sample and 3 slots apart,
       0.26 dB apart, 1 kHz apart in frequency) and a third cell 3 dB below at another
       timing. The search must end in NO_CELL reason 2, because the best and second
       comma-free scores are close, with STATUS showing one exclusion. A follow-up must
       then report the third cell (code, energy, frequency, and its frame position through
       umts_strobe) within 2.2 frames. With FOLLOWUP_AGE set to 1 the stored energies are
       too old, so STATUS must drop bit 3, and the next follow-up, with only the third cell
       on the carrier, must show an empty exclusion list during a new P-SCH accumulation and
       one entry after it. CPICH_THRESHOLD is written to 0xFF in its S-SCH stage, so it
       must end in NO_CELL reason 3, at least 0.95 frame later than the prompt follow-up.
       The third cell is at 0 Hz with a carrier phase that puts it on the I rail alone.
       Last, a new search at 20 LSB of noise sees codes 1 and 5 of one group on one timing
       at 0 Hz, code 5 without SCH and 0.2 dB lower. The report must name code 1 (correlator
       1). The two CPICH energies differ by about 3% (742 against 723 on seed 1), and a
       correlator that drops 8 chips of each symbol loses about 8%, so it reports code 5.
     - S1, S2
   * - gsm_lowest_level
     - A GSM search at the specified lowest level (Es/N0 9 dB in 270.833 kHz, one path, up
       to 2 kHz) with the default thresholds. The FCCH must be found, so the result is
       GSM_CELL, with the BSIC, the reduced frame number and the frequency error within
       115 units (475 Hz) checked, or NO_CELL reason 5. NO_CELL reason 4 fails the run.
       Then a clean cell (one path, 0 Hz, noise of 10 LSB rms per rail, about 30 dB in the
       GSM channel) is searched twice on the same position of the GSM sample counter, the
       second time with its carrier turned by a quarter turn, which moves the channel taps
       from one rail to the other. Both must report the BSIC, the reduced frame number and
       the frequency error, and the second frame position must equal the first exactly.
       At this level the timing search has no noise to resolve, so a tap energy that
       favours one rail or squares a tap wrongly shows as a position one sample off.
       The exact match held at four carrier phases on the bench's seed, but it was not
       tried on other seeds, where a one-sample difference would make the check fail.
       The code check of umts_exclusion has a margin of about 3% on the RTL.
     - R12
   * - host_link
     - Reset values of every register and of unused addresses, write and read-back of every
       implemented bit, ADC power down through CONTROL, back-to-back packets, each packet
       error reason and its count, IRQ_STATUS and irq, report queue overflow and
       REPORT_DROPS, BUSY for every search command during a search, a soft reset in a
       search, and a soft reset landed on every nibble of an outgoing report, each
       followed by a READ in the first possible cycle. Every report must be whole, then
       SOFT_RESET_DONE, then the READ's report.
     - R7
   * - resets
     - rst_n at its minimum of 100 ns alone, at 40 phases of a host FIFO transfer, in 12
       places of an input packet, in 14 places of an outgoing report, at 10 times after a
       soft reset, during a search and with hi_clk stopped. After each reset the first
       command that the interface allows must be taken, with nothing else reported. Last,
       irq is set by a packet error and rst_n is pulsed with test_mode at 1 and scan_en at
       0, where rst_n bypasses the synchronizers and must clear irq at once. The pin checks
       of ho_clk and conv_clk are off in test mode, because clk_main drives both there.
     - R7
   * - (every run)
     - The ADC model's X window and its conv_clk assertions.
     - R9

The review findings R5, R8, R10, R11 and R13 are covered by the scan simulation, the
floorplan script, the synthesis reports and sign-off's timing and electrical checks, not by
this bench.

Running the bench
-----------------

Sign-off builds the bench with Verilator from the files listed in design.json, in the order
package, RTL, model, bench, so that the package is compiled before the model that reads it.
To run it yourself, build with ``verilator --binary --timing`` and the same files, the
kit's SRAM models and pad models, and run the program with ``+test=NAME +period_ns=8.6806``.

.. list-table:: Run times on the RTL (sign-off's bench step, Verilator, one thread per run)
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - workload
     - 67 ms
     - 25.3 s
   * - gsm_soft_reset
     - 45 ms
     - 18.7 s
   * - umts_exclusion
     - 88 ms
     - 35.5 s
   * - gsm_lowest_level
     - 21 ms
     - 13.0 s
   * - host_link (two seeds)
     - 0.6 ms each
     - 0.36 s and 0.33 s
   * - resets (two seeds)
     - 0.35 ms each
     - 0.23 s and 0.18 s

The eight runs simulate 223 ms together, and sign-off reported 70 s for its bench step
(94 s of processor time). The search of two codes on one timing added 27 ms to
umts_exclusion (from 24.4 s), and the two clean-cell searches added 15 ms to
gsm_lowest_level (from 3.6 s). The wall times vary by half or more with the load of the
machine.

Nearly all of that time is the design itself. A build with ``--prof-cfuncs`` (gprof) shows,
for the workload, about 87% in the evaluation of the design, about 11% in Verilator's timing
scheduler and the timed processes of the bench (mostly the main clock, two events per
cycle), 1% in the bench's pin checks and less than 1% in the signal sources and the ADC
model. Cheaper sources would not shorten the runs.

Limits
------

The bench checks the reports against the sources and the specification's formulas, with
tolerances for noise, and not bit for bit against the reference model. The lowest-level GSM
run is one search on one seed, and the FCCH is found in its first burst. On seeds 1 to 17
the run found the FCCH in 16 searches (13 in the first burst, 3 in the second), and one
search ended in NO_CELL reason 4. The frequency error of the 16 reports had an rms of
245 Hz, and one of them (504 Hz) lay outside the 475 Hz that the run allows. Gate simulation
starts from random register values, but the bench itself always starts from reset. Scan
shifting is not exercised here, and test mode only for the reset bypass.

The GSM frame position is checked against an earlier report on the same channel, because
the documents do not fix the phase of the GSM sample counter against the ADC input. Every
position lies within 2 samples before to 4 after the burst start, so the check allows 6
samples. On seeds 1 to 6 the second report lay 4 samples before to 2 after the expected
position. The wrap of window_start plus burst_offset past 2,500 is therefore checked for
gross errors only.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic. The
bench catches 24 of the 30 (4 more are proved equivalent) and 18 of the 20.
Three former survivors are caught by the search of two codes on one timing
(umts_exclusion) and by the clean GSM cell at two carrier phases (gsm_lowest_level): the
first-symbol flag of CPICH correlator 1 set again at chip 8 (code 5 reported), and the SCH
tap energy taken from Q alone or squared with operand bit 4 stuck at 0 (frame position 1019
in place of 1020). The survivors below change no report field, STATUS value or pin timing
in any run. The first three cannot change any pin, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Why the pins do not show it
     - What would show it
   * - cordic, rotate/vector mode register loaded in every cycle but the start cycle
     - The mode input (capture_active) changes only while the CORDIC is idle. It rises one
       cycle before the first capture operation and falls after the last one, and the FCCH
       detector starts no operation from its detection to the next fcch_start, which also
       clears the CORDIC. The register therefore holds the same value in every operation.
     - Nothing, it changes no pin
   * - peak_search, position bit 6 stuck at 0 in the compare with exclusion entry 7
     - Entry 7 is compared only while the list holds 8 entries. The sequencer never starts a
       peak search then: UMTS_SEARCH and a follow-up on invalid energies clear the list
       first, and a follow-up with a full list ends at once with reason 6.
     - Nothing, it changes no pin
   * - sram_256x16 of u_ssch_acc, read enable also set during writes
     - The read register is loaded on every store, and the comma-free decoder reads only
       after the last store of the stage, so it always reads a fresh word.
     - Nothing, it changes no pin
   * - round_saturate of the Q block sums, result bit 4 stuck at 0
     - Every Q block value with bit 4 set (from 16 to 31 and from -16 to -1, for example)
       loses 16. The error follows the sign of the block, so the Hadamard transform mostly
       sees a change of gain, and the group and frame boundary decoded from a cell on the Q
       rail alone are unchanged.
     - The best and second comma-free scores in registers
   * - serial_square of the Q rail, bit 4 of the partial sum stuck at 0
     - The square of a magnitude near 190 (a P-SCH peak at the default PSCH_SHIFT) is about
       4% low, and 10% to 17% low near the noise magnitudes of 30 to 60. The peak of a cell
       on the Q rail alone still wins, and a test would need two cells whose 15-slot sums
       differ by less than their scatter.
     - peak_energy and mean_energy in registers
   * - slot_energy, energy bit 15 stuck at 0
     - A slot energy reaches 32,768 only with PSCH_SHIFT below 8, and the 15-slot sums of
       the peak and its neighbours then saturate at 65,535 with or without the fault, so
       the first saturated position wins either way.
     - peak_energy and mean_energy in registers
   * - search_sequencer, GSM_WRAP case arm inverted (control)
     - The wrap search reports the right position with it, so the wrap is still made
       before the report reads the position.
     - Nothing, it changes no pin
   * - comma_free_decoder, ssch_found without a reset (control)
     - ssch_found is only read with ssch_done, and every decode updates it.
     - Nothing, it changes no pin
