Verification
============

The top-level testbench ``pictor_tb`` drives one part of the chip (``pictor`` or
``pictor8``) at its pins, exactly as a baseband and a radio would, and checks what comes out
against the interface document and the specification. It was written from those two
documents alone. The chip stands once as ``dut``, and the bench never reaches inside it.

The part is chosen by the bench defines of its design file. CHIP names the top module, and
NUM_CORRELATORS gives the correlator count, from which the bench and the reference model
derive CAPABILITY's expected value (exclusion entries in bits 11 to 8, CPICH rounds in bits
7 to 4, the count in bits 3 to 0). A bench built without NUM_CORRELATORS fails every run at
its start rather than assume a part.

.. list-table::
   :header-rows: 1

   * - Part
     - Design file
     - Defines
     - CAPABILITY expected
   * - pictor
     - design.json
     - NUM_CORRELATORS=4, CHIP=pictor
     - 0x0824
   * - pictor8
     - designs/pictor8.json
     - NUM_CORRELATORS=8, CHIP=pictor8
     - 0x0818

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
Its outputs change 4 ns after the edge and hold the new value from 18 ns. The interface
sheet keeps the value until 4 ns after the next edge, but the model withdraws it half a
main period after the specified capture edge, the third clk_main edge after the rising edge
(26.0 ns), and drives unknown data at every other time (X in a four-state simulator,
scrambled data in Verilator). A capture on any other clk_main edge therefore corrupts the
samples, and every search fails. The model also asserts that conv_clk has a period of 15
main cycles and a high time of 7, and that the capture edge lies in the valid window. With
CONTROL bit 0 set (pd high) the outputs are 0.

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
progress and ends with BENCH PASS or BENCH FAIL. It stops at its first error, which keeps
the runs on a faulty design (mutants, gate simulation) short. A watchdog ends a run that
hangs. The long runs use real lengths, about 3.2 frames for a UMTS search at 4 correlators.
pictor runs the eleven runs below and pictor8 the same eleven and umts_frame_boundary. In the
shared runs only the CPICH stage differs, with two rounds at 4 correlators and one at 8.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review finding
   * - workload
     - CAPABILITY is read first. Its bits 3 to 0 give ``FIGURE num_correlators``, and the
       rounds (bits 7 to 4) and exclusion entries (bits 11 to 8) must match that count. A
       full UMTS search of two cells 4 dB apart in different groups follows. The stronger
       cell's first CPICH dwell starts in slot 14, so it crosses a frame boundary. The
       report is checked for code, energy, frequency estimate and the dwell's slot, and the
       run prints ``FIGURE umts_search_frames`` and the power window (``power_from_ns``,
       ``power_to_ns``). A follow-up then reports the weaker cell, whose code is index 1 of
       its group (correlator 1), with the frame positions and the energy ratio checked
       against the source, while the strobes are off for a frame. After a soft reset with
       every chain idle, a follow-up must accumulate a new frame and report codes 1 and 6
       of one group on another timing at 20 LSB of noise. Code 1 is on the Q rail alone, so
       that every UMTS stage must work from the Q datapath. Code 6 (correlator 2, second
       round) has no SCH and is 0.2 dB lower. The two CPICH energies differ by about 3%,
       and a correlator that drops 8 chips of each symbol loses about 8%, so a fault in
       correlator 1 reports code 6. The frame position must lie within 2 samples of the
       one that the first report and the source timing give. STATUS, IRQ_STATUS, irq and
       umts_strobe are checked throughout. REVISION is read after reset, during the first
       UMTS search, after the last search and after a WRITE of 0xFFFF, and must always give
       the model's metal revision, 0x0001.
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
     - Two cells of SCH alone in different groups on one slot timing (0.15 sample and 3
       slots apart, 0.09 dB apart) and a third cell 3 dB below at another timing, at 10 LSB
       of noise. The pair is at 0 Hz on orthogonal rails, the first on Q and the second on
       I. With SSCH_THRESHOLD at 1.1875 the search must end in NO_CELL reason 2, because the
       best and second comma-free scores are close, with STATUS showing one exclusion. A
       follow-up must then report the third cell (code, energy, frequency, and its frame
       position through umts_strobe) within 2.8 frames (2.2 frames and 9 slots for the
       second CPICH round). The third cell is at 0 Hz on the I rail alone. With
       FOLLOWUP_AGE set to 1 the stored energies are too old, so STATUS must drop bit 3.
       The next follow-up runs on a clean carrier (3 LSB of noise) of a cell on the Q rail
       and, at another timing, a P-SCH alone on the I rail, 0.35 dB weaker. It must show an
       empty exclusion list during a new P-SCH accumulation and one entry after it.
       CPICH_THRESHOLD is written to 0xFF in its S-SCH stage, so it must end in NO_CELL
       reason 3, at least 0.95 frame later than the prompt follow-up.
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
     - R12
   * - host_link
     - Reset values of every register (the part's CAPABILITY and REVISION 0x0001 included) and
       of unused addresses (0x12, 0x7F, 0xFF), write and read-back of every
       implemented bit, ADC power down through CONTROL, back-to-back packets, each packet
       error reason and its count, IRQ_STATUS and irq, report queue overflow and
       REPORT_DROPS, BUSY for every search command during a search, a soft reset in a
       search, and a soft reset landed on every nibble of an outgoing report, each
       followed by a READ in the first possible cycle. Every report must be whole, then
       SOFT_RESET_DONE, then the READ's report.
     - R7
   * - resets
     - CAPABILITY after reset (the part's value), after WRITEs of 0xFFFF, 0x0000 and the complement of the part's value (0xF7DB, 0xF7E7), each of
       which must leave it and every other register at its reset value, and after a second
       reset of minimum length. Then rst_n at its minimum of 100 ns alone, at 40 phases of a
       host FIFO transfer, in 12
       places of an input packet, in 14 places of an outgoing report, at 10 times after a
       soft reset, during a search and with hi_clk stopped. After each reset the first
       command that the interface allows must be taken, with nothing else reported. Last,
       irq is set by a packet error and rst_n is pulsed with test_mode at 1 and scan_en at
       0, where rst_n bypasses the synchronizers and must clear irq at once. The pin checks
       of ho_clk and conv_clk are off in test mode, because clk_main drives both there.
     - R7
   * - SOFT_RESET items (run soft_reset_irq; control unit bench)
     - The bench run soft_reset_irq restarts from rst_n on a fixed clk_main phase, so that a
       one-frame GSM search on noise queues its NO_CELL report in the same cycle each time,
       and moves SOFT_RESET by restarting hi_clk. It finds by bisection the earliest SOFT_RESET
       that the report survives, lands SOFT_RESET on each nibble of the outgoing report, and
       sends SOFT_RESET with the report queued behind READ reports. At the earliest SOFT_RESET
       that the report survives, and with that SOFT_RESET behind one READ report (whose report
       must arrive, and the result must not), the result can be queued a cycle or two before
       the first cycle of the soft reset, so irq may rise there, for one ho_clk period at
       most. The control unit bench probes the queue's CRC write and lands SOFT_RESET in that cycle exactly, once with the
       report popped in the next cycle and once without. In every case each report before
       SOFT_RESET_DONE must be whole, irq must be 0 by SOFT_RESET_DONE when only bit 0 is
       enabled, IRQ_STATUS bit 0 must read 0 after SOFT_RESET_DONE, and IRQ_STATUS bits 1 and
       2, IRQ_ENABLE and the counters must keep their values, against the model. Release
       1.2's RTL leaves bit 0 set, which these items report as a failure. The main bench
       cannot look inside the design, so its same-cycle case rests on timing, and its case
       behind READ reports does not meet the CRC-write cycle.
     - E1, C2
   * - host_pressure
     - The host link at its highest packet rate, one idle hi_clk period between packets.
       Pairs of SOFT_RESET packets whose last nibbles lie 160, 180 and 200 ns apart (12, 24
       and 12 pairs, each on another phase of hi_clk against clk_main) must each give two
       SOFT_RESET_DONE reports. A one-nibble packet and 30 READs then fill the report queue,
       with a READ of PACKET_ERRORS among them, moved from the 9th READ on until three of
       them have lost their report. The next READ must give 1 after a lost report and 0
       after a sent one. The same is done for REPORT_DROPS, whose next READ must count every
       report lost since the last READ that was reported, the lost READ's own included.
       Last, five SOFT_RESET packets and 44 one-nibble packets: PACKET_ERRORS must read 44,
       five SOFT_RESET_DONE reports must arrive ahead of every PACKET_ERROR report, and the
       PACKET_ERROR reports that arrive and REPORT_DROPS must add up to 44.
       The run ends with the read-clear counters against a SOFT_RESET (test counter_clear,
       which can also run alone). A counter read twice, its report received in between,
       must give the count and then 0. Then READ 0x40, 0x41 and 0x42, a READ of the counter
       and SOFT_RESET follow one another one idle hi_clk period apart (one or two periods
       more at random places in later cases), four times for PACKET_ERRORS after one
       counted error and four times for REPORT_DROPS after a flood of 16 READs that drops
       3. The reports that arrive must be REGISTER reports in order and then
       SOFT_RESET_DONE, and the next READ must give the count that no received report
       carried.
     - R7
   * - search_inputs
     - A UMTS search with CONTROL bit 0 set, so that every ADC sample is 0, must end in
       NO_CELL reason 1 within 3 us of the P-SCH stage of the sequencer timeline, with no
       umts_strobe. Then a GSM search of a clean cell (one path, about 30 dB in the GSM
       channel, BSIC 31, -2,424 Hz, FCCH in frame 1,001,211) starts 2 ms before the FCCH.
       Every burst but the FCCH and SCH carries random data, and the last 64 symbols before
       each FCCH change their bit once in 8 symbols, so that 7 symbols of 8 turn the phase
       by +pi/2 as the tone does and the FCCH test can pass before the tone comes. The
       search must report GSM_CELL with the BSIC, the reduced frame number of the first SCH
       and a frequency error within 12 units (50 Hz, four times the front end's 12 Hz rms
       at 20 dB) of the tone's -587. The run ends with 8 clean one-path carriers (about
       37 dB in the GSM band, test fcch_lead, which can also run alone), each with a random
       BSIC, FCCH frame, carrier phase and offset within 3 kHz and its own GSM_SEARCH 0.3 to
       0.8 TDMA frames before an FCCH. In the 64 symbols before each FCCH the differential
       code is 1 on every 8th symbol, ending on the last symbol before the burst, and 0 on
       the others. Each must report GSM_CELL with its BSIC, frame number and a frequency
       error within 12 units. Four more such carriers follow at FCCH_RUN 0x00F0, 0x0100,
       0x0120 and 0x0140 (at -1,988, +1,430, -2,617 and +2,206 Hz, test fcch_long_run,
       which can also run alone), with the same checks, and FCCH_RUN is then written back
       to 0x008C and read. On the RTL with a frequency sum of up to 512 samples these
       carriers gave -504 units for -481 at 0x00F0 and 275 for 346 at 0x0100, and NO_CELL
       reason 5 at the other two.
     - R4, R12
   * - test=umts_frame_boundary (pictor8 only)
     - A full UMTS search at 8 correlators for code 511 (group 63, correlator 7, the longest
       LFSR advance) whose single CPICH dwell starts in slot 14, so that it crosses a frame
       boundary. The code, the dwell's slot, the CPICH energy against the model's 788 to 809
       (104 to 112 without the generators' reload at the frame boundary), the frequency and
       the search time against 5 - N / 4 frames are checked. Either frame-reload fault in
       tests/cases/bench (applied to a scratch copy of the RTL) makes it fail with
       ``ERROR CPICH energy 106 across the frame boundary, model 788 to 809``. It is left out
       of pictor's list, because at 4 correlators code 511 falls in the second round, whose
       dwell crosses the boundary in its last slot only, so the fault would cost about an
       eighth of the energy, at the edge of the band.
     - R1
   * - (every run)
     - The ADC model's valid window around the capture edge and its conv_clk assertions.
     - R9

The review findings R5, R8, R10, R11 and R13 are covered by the scan simulation, the
floorplan script, the synthesis reports and sign-off's timing and electrical checks, not by
this bench. E2 and E3 are covered by the frozen check and the base stage's checksum
comparison, and E4 by the final-netlist simulation of the SOFT_RESET clear (section
`Metal revision on the netlists`_).

Running the bench
-----------------

Sign-off builds the bench with Verilator from the files listed in the part's design file,
in the order package, RTL, model, bench, so that the package is compiled before the model
that reads it, and with the file's defines. To run it yourself, build with
``verilator --binary --timing``, the same files and defines (``-DNUM_CORRELATORS=8
-DCHIP=pictor8`` for pictor8), the kit's SRAM models and pad models, and run the program
with ``+test=NAME +period_ns=8.6806``.

The landing checks run the bench on both design files (``signoff run signoff/pictor.toml``
and ``signoff/pictor8.toml`` with ``--only lock,design,bench``), pictor's with coverage and
mutants as well. tests/cases/bench/pictor8_four_correlators.toml builds pictor8 with the
bench defines set to 4 correlators, and the bench must then fail on CAPABILITY in its
host_link, resets and workload runs.

.. list-table:: Run times on the RTL (sign-off's bench step, Verilator, one thread per run)
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - workload
     - 85 ms
     - 39.0 s
   * - gsm_soft_reset
     - 45 ms
     - 16.1 s
   * - umts_exclusion
     - 73 ms
     - 26.0 s
   * - gsm_lowest_level
     - 21 ms
     - 7.2 s
   * - host_link (two seeds)
     - 0.6 ms each
     - 0.40 s and 0.33 s
   * - resets (two seeds)
     - 0.37 ms each
     - 0.11 s and 0.21 s

The eight runs simulate 226 ms together, and sign-off reported 89 s for them in all (74 s
for its bench step with 4 runs at a time, on a machine with a load of about 7). The same
runs took 105 s and 110 s in two other sign-off runs under load, and 61.5 s in the whole
sign-off run of route-8 (workload 22.6 s, umts_exclusion 20.0 s, gsm_soft_reset 12.6 s,
gsm_lowest_level 5.7 s). At 4 correlators every
CPICH stage has a second round of 9 slots (0.6 frame), which lengthens workload by 18 ms. The
search of codes 1 and 6 replaces the weak cell of workload, and the former fourth search of
umts_exclusion (codes 1 and 5) was dropped, which shortened that run by 32 ms. The wall
times vary by half or more with the load of the machine.

This is more than twice the 40 s that sign-off asks for. A full UMTS search alone takes
32 ms, about 12 s, and the GSM runs take about 25 s, so the 40 s would leave room for the
workload's first search and the GSM runs only. Every other search carries a check of the
specification or catches a mutant, so none was cut. A run stops at its first error, which
keeps the runs on a faulty design short: the mutant check took 26 minutes with 4 threads.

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

The ADC model's valid window checks the capture phase through the searches alone. A
capture on any clk_main edge other than the third after the conv_clk rising edge reads
scrambled data in every bit, and the workload's first UMTS search then ends in NO_CELL
reason 1 (tests/cases/bench, adc_capture_edge2 and adc_capture_edge4). With the sheet's
window, which holds the sample until 4 ns after the next edge, a capture on the fourth edge
passed the whole workload run. The host_link and resets runs read no samples, so they
cannot see the phase. The check cannot see timing within a clk_main period: setup and hold
against the 4 to 18 ns window belong to timing (the multicycle path of the specification).
A wrong phase on the lowest two or three bits alone adds a few LSB of noise, which no
report resolves. The model has no view of the capture flops, only of conv_clk and the main
period that the bench gives it.

The GSM frame position is checked against an earlier report on the same channel, because
the documents do not fix the phase of the GSM sample counter against the ADC input. Every
position lies within 2 samples before to 4 after the burst start, so the check allows 6
samples. On seeds 1 to 6 the second report lay 4 samples before to 2 after the expected
position. The wrap of window_start plus burst_offset past 2,500 is therefore checked for
gross errors only.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic. The draw
at 4 correlators differs from the one at 8, because the RTL changed. The bench catches 26 of
the 30 (86.7%, 4 more are proved equivalent) and, in the whole sign-off runs of route-7,
route-8, route-9 and route-10, 19 of the 20 in control logic (95%: one proved equivalent, one set
aside by sign-off's RAM rule and redrawn, one survivor); the mutants-only run below read 18
of 20. The first run on the
new RTL, with the bench at 8 correlators adapted to two CPICH rounds, caught 23 of the 30.
Three of its survivors are now caught by directed cases:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Case
     - What the pins show
   * - cpich_bank, first-symbol flag of correlator 1 set again at chip 8 (slot_chip bit 3
       stuck at 0)
     - workload, codes 1 and 6 on one timing. At 4 correlators codes 1 and 5 share
       correlator 1, so the former pair of codes 1 and 5 lost the fault.
     - Code 6 reported in place of code 1
   * - round_saturate of the S-SCH Q block sums, result bit 4 stuck at 0
     - umts_exclusion, the pair on orthogonal rails at 10 LSB of noise. The Q blocks of the
       first cell lie near 20, so every positive block loses 16 and SSC 1 loses most. Its
       score drops by about a third, and the second cell passes the S-SCH test at 1.1875.
     - NO_CELL reason 3 in place of 2
   * - serial_square of the slot energy's Q rail, bit 4 of the partial sum stuck at 0
     - umts_exclusion, the aged follow-up on the clean carrier. The Q cell's P-SCH peak
       lies near 75, where the fault takes up to 20% off a square, and the P-SCH alone on
       the I rail, 0.35 dB weaker, then wins.
     - NO_CELL reason 2 in place of 3

The cases were first tried on copies of the RTL with each fault written in, and each one
failed there as sign-off's mutant did later. tests/cases/bench holds those faults as
patches. The cases were tuned on the bench's seed and were not tried on other seeds. On
seed 1 the Q cell's P-SCH sum is 13% above the P-SCH alone without the fault and below it
with the fault, and the pair's comma-free scores are 1.5% apart without the fault and 40%
apart with it.

The four survivors below change no report field, STATUS value or pin timing in any run.
The first three cannot change any pin, for the reasons given, which were checked again
against the RTL at 4 correlators.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Why the pins do not show it
     - What would show it
   * - cordic, rotate/vector mode register loaded in every cycle but the start cycle
     - The register then follows the mode input (capture_active) one cycle late. The first
       operation that uses it starts a cycle after its start pulse, and capture_active rises
       one cycle before the first capture operation and falls after the last one. The FCCH
       detector starts no operation from its detection to the next fcch_start, which also
       clears the CORDIC. The register therefore holds the same value in every operation.
     - Nothing, it changes no pin
   * - peak_search, lookahead bit 6 stuck at 0 in the compare with exclusion entry 7
     - Entry 7 is compared only while the list holds 8 entries. The sequencer never starts a
       peak search then: UMTS_SEARCH and a follow-up on invalid energies clear the list
       first, and a follow-up with a full list ends at once with reason 6. The chain of
       follow-ups in gsm_soft_reset fills all 8 entries, and its ninth follow-up ends with
       reason 6 and no peak search, as the run checks.
     - Nothing, it changes no pin
   * - sram_256x16 of u_ssch_acc, read enable also set during writes
     - The read register is loaded on every store, and the comma-free decoder reads only
       after the last store of the stage, so it always reads a fresh word.
     - Nothing, it changes no pin
   * - slot_energy, energy bit 15 stuck at 0
     - A slot energy reaches 32,768 only where one slot's squared P-SCH correlation, shifted
       right by PSCH_SHIFT, reaches it. At a fixed PSCH_SHIFT the 15-slot sum then saturates
       at 65,535 within two slots, with or without the fault, and so do the sums of the
       peak's neighbours, so the first saturated position wins either way. A sum of only one
       or two such slots, with the neighbours kept below another peak, does show the fault.
     - A search with PSCH_SHIFT at 0 for two slots of the accumulation (a WRITE timed to a
       fraction of a slot), and two peaks whose single-slot energies lie above and below
       32,768 within 1.5 dB. It adds 2 frames to a run, which the run time does not allow.
   * - search_sequencer, GSM_WRAP case arm inverted (control)
     - The wrap search reports the right position with it, so the wrap is still made
       before the report reads the position.
     - Nothing, it changes no pin
   * - comma_free_decoder, ssch_found without a reset (control)
     - ssch_found is only read with ssch_done, and every decode updates it.
     - Nothing, it changes no pin

Metal revision on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench reads REVISION on the RTL in the workload, resets and lowest-level GSM runs. Sign-off's
gate simulation of the final netlist does not build (Integration notes, section Open items),
so ``scripts/revision_read.py`` reads REVISION on a netlist in a four-state Icarus simulation
with the kit's cell models. It resets the chip, sends READ packets for ID and REVISION on the
host input pins and decodes the REGISTER reports on the host output pins. REVISION must read
0x0001, the model's metal revision. The landing checks run it on the scan-stage netlist, as
it is and with bit 0 moved to its other tie, where the read must fail. The own sign-off
scripts run it on the final netlist.

For the same reason a second four-state simulation of the final netlist checks the
SOFT_RESET clear. A search does not fit its time (a GSM timeout of one frame alone is
532,000 cycles), so it sets IRQ_STATUS bit 0 by forcing the report queue's report-queued
net for one cycle. It expects IRQ_STATUS to read 0x0001 and irq to be 1, sends SOFT_RESET,
waits for SOFT_RESET_DONE, and then expects IRQ_STATUS to read 0x0000 and irq to be 0.
The search path is left to the bench, and the next-state function of the register to
equivalence.

What was run
~~~~~~~~~~~~

These sign-off runs were made on the RTL at 4 correlators with the bench as it stands:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``signoff run signoff/pictor.toml --only lock,design,bench -j 4``
     - lock, design and bench pass, 12 of 12 bench items. Figures num_correlators 4 and
       umts_search_frames 3.175, within the goals of 4.0 frames and of 5 - 4 / 4 frames.
   * - ``signoff run signoff/pictor.toml --only lock,design,bench,mutants -j 4``
     - 26 of 30 caught (86.7%, 4 proved equivalent) and 18 of 20 in control logic (90%).
       The check itself fails only because the pending row for the mutant bar no longer
       has anything under it.

Each new check was also run once against a faulty design (tests/cases/bench) and failed
there. The raised CPICH threshold of the aged follow-up was run once without its write,
and the follow-up then reported the cell. Coverage, gate simulation and the other
checks were not run for this change.

In route-18's whole sign-off (pictor) the bench's eleven runs passed in 234 s, mutants
caught 86.7% of all and 85% (17 of 20) of the control unit's, and coverage reached 99.47% of
lines and 98.55% of branches.
Seven mutants survived at both parts: the CORDIC start, a peak-search lookahead bit,
slot-energy bit 15, the S-SCH store's read enable, one search-sequencer case arm, the
report queue's abort of a parser report being written when a SOFT_RESET executes (stuck
off), and the comma-free decoder's ssch_found left without its reset. The last was caught in
route-16's and route8-7's runs of the same RTL and bench (18 of 20 in control logic there);
why it survives in these runs was not looked into, and no run has been written for it. For
the report queue's abort, the flush one or two cycles after the SOFT_RESET discards that
report anyway, and no run has yet been written that tells the two apart. The final-netlist simulations of the REVISION read and the SOFT_RESET clear passed
on route-18's netlist and failed on the faulty inputs that the sign-off scripts give them
(Runs, section Clock-gate branches after routing, FCCH sum of 12 blocks).


Both parts
~~~~~~~~~~

Coverage and mutants are measured on each part's RTL, since the correlator count changes
the CPICH bank's logic and the runs' paths through it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Part
     - Coverage (lines, branches)
     - Mutants caught (all, control logic)
     - Where they run
   * - pictor
     - 99.47%, 98.55% (route-18)
     - 86.7%, 85% (17 of 20) (route-18)
     - Every landing, and the part's whole sign-off
   * - pictor8
     - 99.47%, 98.55% (route8-9)
     - 86.7% (26 of 30), 85% (17 of 20) (route8-9)
     - The part's whole sign-off only

In route8-9's whole sign-off pictor8's twelve bench runs passed in 279 s, and the workload
printed ``FIGURE num_correlators 8`` and a search of 2.575 frames against the 3 frames of
the specification. The bench with pictor8's design file and its defines set to 4
correlators (tests/cases/bench/pictor8_four_correlators.toml, run with
``signoff run tests/cases/bench/pictor8_four_correlators.toml --only design,bench``) fails
all three of its runs on CAPABILITY::

    9847.9 ns: ERROR reset value: register 0x10 = 0x0818, expected 0x0824
    889.2 ns: ERROR CAPABILITY after reset: register 0x10 = 0x0818, expected 0x0824
    1448.3 ns: ERROR CAPABILITY 0x0818, expected 0x0824 for NUM_CORRELATORS 4

Before the bench took its top from the CHIP define, its build found rtl/pictor.sv through the
include path and simulated the first part under pictor8's design file, passing every run
with 4 correlators. Sign-off's design check stopped that run, and the define now names each
part's top.
