Pictor-NLM specification
========================

Pictor-NLM is a network-listen synchronization chip for a small cell. It takes one
complex baseband sample every 15 cycles of a 115.2 MHz clock from a dual 10-bit ADC,
searches a carrier for GSM or UMTS macro cells, and reports their frame timing, identity
and frequency error to the baseband over a 4-bit host link. It is built on IHP SG13G2 in
a 59-pad ring, with nine kit SRAMs and the ADC as a black box. What is seen at the pins is
given in the interface document. This document gives the design behind them.

The chip is made as two parts, each implemented flat as one level: ``pictor`` with four
scrambling-code correlators and, from release 2.0, ``pictor8`` with eight (section
`Parts`_). Each RTL top holds the pad cells, the ADC instance ``u_adc`` and ``u_core``
(module ``pictor_core``). The two top files differ only in the module name and the
NUM_CORRELATORS value passed to ``pictor_core``, so every instance path that the
constraints, the crossings and the flow name is the same in both parts.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Main clock
     - 115.2 MHz, 8.6806 ns, 30 cycles per UMTS chip
   * - ADC conversion clock
     - main / 15 = 7.68 MHz, one complex sample per 15 cycles (2 per chip)
   * - GSM sample rate
     - 2 x 270.833 ksym/s = 541.67 kS/s, a resampling ratio of 14.17846
   * - UMTS slot and frame
     - 2,560 chips (76,800 cycles, 5,120 samples) and 15 slots (10 ms, 76,800 samples)
   * - Host input
     - 50 MHz, 4 bits per rising edge
   * - Host output
     - main / 3 = 38.4 MHz, 4 bits per rising edge

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC name
     - Source
     - Period (ns)
     - Contents
   * - clk_main
     - port clk_main
     - 8.6806
     - All signal processing, the main side of the host link, SRAMs, dividers
   * - clk_adc
     - main / 15, generated on the buffer after the divider register
     - 130.2084
     - The ADC's conv_clk pin alone
   * - clk_ho
     - main / 3, high for one main period of three, generated on the buffer after the divider register
     - 26.0417
     - host_tx output registers (rising edge), strobe and interrupt registers (falling edge)
   * - clk_ho_out
     - generated on port ho_clk from clk_ho
     - 26.0417
     - Forwarded clock, reference of ho_frame, ho_data and the north outputs
   * - clk_hi
     - port hi_clk
     - 20.0
     - host_rx capture and the FIFO write side, asynchronous to clk_main
   * - clk_scan
     - port clk_main, scan mode only
     - 40.0
     - Every register, through the test clock muxes

The divided clocks belong to clk_main for crossings. In scan mode test_mode selects
clk_main in place of both dividers and of hi_clk. The only asynchronous crossings are the
host FIFO (Gray pointers and two-flop synchronizers) and the reset pin.

The divider for clk_adc counts 0 to 14 and its register is high for counts 0 to 6, so
conv_clk rises on the clk_main edge that starts count 0. The counter leaves reset at 14,
so the first conv_clk edge after reset has the same phase as every later one. The ADC data changes between 4 ns
and 18 ns after that edge. The capture flops load on the third clk_main edge after it (the
edge that ends count 2), the first edge past 18 ns, which gives about 7 ns of setup at the
slow corner and about 3 ns of hold at the fast one. This is a multicycle path of 3 (hold
2) from clk_adc to those 20 flops alone, and the testbench asserts the load phase.

Clock gates (sg13g2_slgcp_1 behind the ``clock_gate`` wrapper, test enable tied to
scan_en) stop the GSM acquisition, the UMTS searcher, the CPICH bank and the GSM decoder
when they are idle. During a soft reset every gate enable is held on.

Clock trees are built with leaves of at most 8 sinks (the kit's fanout limit) and then
touched up so that every register on a port path is clocked near its clock's mean
arrival: within 0.5 ns on clk_main and 0.6 ns on clk_hi at every corner. The host
input's five falling-edge sample registers are
driven by their own inverter, which takes clk_hi from the root of its tree rather than
from a leaf, because the falling edge comes through the pad and the inverter later than
the rising edge. Every scan chain starts on the ungated main clock, because registers
behind a clock gate can arrive up to 0.6 ns after the mean. A chain head that the tree
clocks more than 0.2 ns early at the slow corner gets clock delay buffers, one at a time,
until it is within 0.2 ns of the mean. A port register that arrives more than 0.2 ns late
moves to a nearby leaf of the same clock whose registers sit near the mean.

In both parts, the mean clock arrival of each clock-gate branch must lie within 150 ps of
the mean arrival of the ungated registers of the same clock at the slow corner, and no delay
cell may lie on a path to a D pin between a gated branch and the ungated registers. A delay
cell here is an sg13g2_dlygate cell or a buffer that hold repair inserted. The clock-gate
branch report (scripts/clock_gate_report.tcl) measures both on the final layout with
sign-off's extraction and fails on a branch more than 150 ps from the ungated registers or
on any such delay cell. Delay cells on scan shift (SCD) and reset removal (RESET_B) paths
between branches are listed but allowed. The tree builder gives the ungated registers a
tree of their own from the clock's source net and hangs the gates three buffers down a
second tree, so after it has run, a gate whose branch is late takes its clock from the
source net. Every branch that is then more than 0.1 ns early, the ungated registers' tree
included, gets one buffer ahead of it per round until all are within 0.1 ns of the latest
(``balance_gate_branches`` in flow/lib/clock_balance.tcl).

The tree stage's hold repair works on the placement estimate with a margin of 0.1 ns. It then
takes each delay cell off a D path between a gated branch and the ungated registers again where
the worst hold path through the cell keeps 0.03 ns without it, and repairs the rest with no
margin (``release_gate_path_delays``). The placement estimate reads the ungated registers'
tree up to 265 ps later than the routed layout does, so the balance stage after routing
(flow/balance.tcl) measures every branch again on the routing stage's extraction at slow. A
branch more than 100 ps from the ungated registers loses buffers ahead of its gate when it is
late, or gets sg13g2_buf_8 buffers beside its gate when it is early, one for each step of the
median buffer delay (about 110 ps), and the touched clock nets are routed again. The ECO stage
takes off the remaining delay cells on such D paths where the worst hold path at fast keeps
0.03 ns without them in both modes, and puts no delay cell of its own in front of such a D pin
that keeps 0.03 ns.

.. list-table:: Clock-gate branches against the ungated registers, final layouts with sign-off's extraction, slow corner (ps)
   :header-rows: 1

   * - Branch
     - pictor (route-18)
     - pictor8 (route8-9)
   * - CPICH
     - -42.1
     - +5.9
   * - Equalizer
     - +75.0
     - +70.0
   * - GSM
     - -12.9
     - +22.8
   * - ADC capture
     - -57.9
     - -5.4
   * - UMTS
     - +38.2
     - +110.4

On the final layouts every branch lies within 75 ps of the ungated registers at pictor and
within 111 ps at pictor8, and no delay cell lies on a D path between a gated branch and the
ungated registers at either part. The UMTS gate takes its clock from the pad net with no
buffer ahead of it, so the balance stage cannot make its branch earlier.

Resets
------

rst_n asserts asynchronously and is released through a two-flop synchronizer per domain
(``u_reset_main`` on clk_main, ``u_reset_hi`` on clk_hi). The divided domains use the
clk_main reset. In test mode each synchronizer output is bypassed by rst_n through a mux,
so that shifting a pattern through the synchronizer flops never resets a domain.

The release must meet recovery at the slow corner on every reset pin and removal at
the fast corner. The host output registers (clk_ho and its falling edge) are clocked about
1 ns after the synchronizer, so their removal check needs delay. That delay sits in a
short chain of delay cells beside them, and hold repair never delays the shared reset
net, which would cost recovery everywhere else.

The minimum low time of rst_n is 100 ns. Assertion clears every flip-flop with a reset
at once, including both sides of the host FIFO, so the length only has to cover the
release: two rising edges of each clock with margin (17.4 ns on clk_main, 40 ns on hi_clk).
Datapath registers without a reset hold no state that is read before it is written.

The soft reset is a synchronous 16-cycle pulse ``search_reset`` from the packet parser. It
clears both GSM units, the UMTS searcher, the CPICH bank and the search sequencer. In its
first cycle (the second when host_tx takes a byte in the first) the report queue discards
every stored report behind the packet that host_tx is sending, which host_tx finishes, and
counts one SOFT_RESET_DONE, which it keeps apart from the stored reports. The parser
drops its own report that the queue has not taken. Search commands wait for the end of
the pulse, and other packets are served during it. The front end and the frame timer keep
running, so that the sample counters keep their phase and the strobes keep following the
cell found last. Sixteen cycles cover every pipeline that it clears, with every clock gate
held open.

``config_regs`` also takes ``search_reset`` and clears IRQ_STATUS bit 0 in every cycle in
which it is high. The clear is written after the event
and write terms of the register, so it wins over a search-done event in the same cycle.
Such an event arises when the report queue writes a result report's CRC byte in the cycle
in which SOFT_RESET executes, because ``search_done`` then rises in the first cycle of
``search_reset``. IRQ_STATUS bits 1 and 2, IRQ_ENABLE, the counters and every other
register keep their state.

ADC interface
-------------

``adc_dual10`` is the analog team's dual 10-bit receive ADC, carried as a black box
450 um x 350 um. Its views (abstract, Liberty at the slow, typical and fast corners, a
behavioral model and a pins-only GDS) are written from its interface sheet and kept under
views/adc_dual10. The digital pins (conv_clk, pd, data_i[9:0], data_q[9:0]) sit at its
north-east corner on Metal2 and Metal3. The analog inputs face their pads on the west and
south edges, and avdd and avss are on the same edges on Metal4 and Metal5. Data is two's
complement.

The sheet's "valid 4 to 18 ns after the rising edge" is read as an output delay: each bit
changes between 4 ns and 18 ns after the conv_clk rising edge at the pin, then holds until
4 ns after the next one. The testbench's behavioral model presents each sample only from
18 ns after the edge until half a main period after the third clk_main edge, and drives X
at all other times, so a capture on any other main edge fails the testbench. The capture
flops are clocked through a clock gate on the load, so each data pin drives its flop's D
pin with no cell between. A Liberty arc holds one delay, so each
corner carries the end of the window that is signed off there: 18 ns at the slow and
typical corners (setup) and 4 ns at the fast corner (hold). A hold check at the slow or
typical corner is therefore 14 ns optimistic for the 20 capture flops, and only the fast
corner's hold figure counts for them.

The ADC draws 9 mA from its own 1.2 V supply (10.8 mW), which sign-off's power table adds
to the instance. The supply is never tied to the core grid.

Memories
--------

Every SRAM is a single-port kit macro behind a wrapper module of its size (``sram_512x32``,
``sram_256x32``, ``sram_256x16``). The wrapper registers the request, so the macro's inputs
come from flops beside it that can be hold-fixed there, and registers DOUT straight away,
because read data arrives 6.4 ns after the clock at the slow corner. A_DLY is tied to 1 and
the BIST port is tied off.

Wrapper ports (W is the width, A the address width):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - Clock of the unit that owns the memory
   * - rst_n
     - in
     - Asynchronous reset of the request register
   * - request
     - in
     - An access in this cycle
   * - write
     - in
     - 1 for a write, 0 for a read
   * - address[A-1:0]
     - in
     - Word address
   * - write_data[W-1:0]
     - in
     - Data to write
   * - write_mask[W-1:0]
     - in
     - 1 for each bit that a write changes
   * - read_data[W-1:0]
     - out
     - The word of a read presented in cycle n, valid from cycle n+3 until the next read returns

One access can be presented every cycle. Read data of a location written earlier is the
written data, whatever the spacing.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Access
   * - u_energy_bank0 to 4
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Slot energy, 5,120 half-chip positions, two 16-bit positions a word (even position in bits 15 to 0)
     - One read and one masked write per sample, one bank active at a time. The first slot
       writes without reading, so no clear is needed.
   * - u_golay_delay
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Outer Golay delay line, two complex inner-stage outputs (8-bit I and Q) a word, 480 samples
     - 15 reads and 1 write per 30 cycles
   * - u_burst_mem
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - GSM burst capture, 16-bit I (bits 31 to 16) and Q
     - Writes at 541.67 kS/s, then reads by the SCH correlator and the branch metrics
   * - u_survivor_mem
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 16 decisions per trellis step
     - One write per step, traceback reads
   * - u_ssch_acc
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 15 slots x 16 codes of S-SCH correlation
     - 16 writes per slot, 14,400 reads per decode

Units
-----

Every unit runs on clk_main or a gated copy of it, except the two halves of the host
link. The datapath has 15 cycles per sample, so most units are serial and share one
multiplier per rail. The equalizer's add-compare-select step and every SRAM read are the
only single-cycle paths that the rate does not relax.

``pictor_core`` holds the clock and reset unit, the host link, the frame timer, the
search sequencer and five processing groups, each with one clock input:

.. list-table::
   :header-rows: 1

   * - Group (module)
     - Units
     - Clock
   * - front_end
     - adc_capture, dc_removal, channel_filter, gsm_resampler
     - clk_main
   * - gsm_acquisition
     - fcch_detector, burst_capture
     - gated GSM clock
   * - gsm_decoder
     - u_burst_mem, sch_correlator, branch_metric, acs_array, traceback (u_survivor_mem), sch_decoder
     - gated equalizer clock
   * - umts_searcher
     - golay_correlator (u_golay_delay), slot_energy (u_energy_bank0 to 4), peak_search,
       ssch_correlator (u_ssch_acc), comma_free_decoder
     - gated UMTS clock
   * - cpich_bank
     - NUM_CORRELATORS x cpich_correlator, the y-sequence generator, the squarer
     - gated CPICH clock

Every group has ``clk`` and ``rst_n`` (asynchronous, from the clk_main synchronizer),
and every group but the front end has ``search_reset`` (the synchronous soft reset). A
start input is a one-cycle pulse, and a done output is a one-cycle pulse after which the
result outputs hold until the next start.

Sample counters
~~~~~~~~~~~~~~~

``frame_timer`` keeps two free-running counters, which give every position in this chip:

- ``sample_index`` (0 to 76,799) counts front-end samples. It is the index of the sample
  presented with ``sample_valid`` in the same cycle. ``slot_position`` (0 to 5,119) and
  ``slot_number`` (0 to 14) are its remainder and quotient by 5,120, kept as counters.
- ``gsm_index`` (0 to 2,499) counts GSM samples in the same way with ``gsm_valid``.

A P-SCH peak at position p means that the correlator output for the sample with
slot_position p was largest. That correlation ends on p, so chip 0 of the slot is carried
by the sample p - 510 (modulo 5,120), and every later chip k by p - 510 + 2k.

front_end
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - adc_load
     - in
     - From clock_reset: the capture flops load at the end of this cycle
   * - adc_data_i[9:0], adc_data_q[9:0]
     - in
     - ADC outputs, two's complement
   * - gsm_mode
     - in
     - 1 selects the GSM coefficient set. The resampler runs in both modes.
   * - dc_shift[3:0]
     - in
     - DC_SHIFT register
   * - sample_valid
     - out
     - One cycle per 15, marks a new filtered sample
   * - sample_i[7:0], sample_q[7:0]
     - out
     - Filtered 7.68 MS/s sample, two's complement, held between valid pulses
   * - gsm_valid
     - out
     - One cycle per GSM sample (541.67 kS/s on average)
   * - gsm_i[11:0], gsm_q[11:0]
     - out
     - Resampled GSM sample, two's complement, held between valid pulses

gsm_acquisition
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - gsm_valid, gsm_i, gsm_q, gsm_index
     - in
     - From front_end and frame_timer
   * - fcch_start
     - in
     - Start the FCCH search
   * - fcch_threshold[7:0], fcch_run[15:0], gsm_timeout[7:0]
     - in
     - Registers
   * - fcch_done, fcch_found
     - out
     - FCCH test passed (found) or timed out
   * - frequency_error[15:0]
     - out
     - As in the GSM_CELL report
   * - capture_write, capture_read, capture_address[8:0], capture_data[31:0]
     - out
     - Port into u_burst_mem in gsm_decoder, for the FCCH detector's block sums and the
       burst capture
   * - burst_word[31:0]
     - in
     - Read data of u_burst_mem, three cycles after capture_read
   * - capture_done
     - out
     - The 512-sample SCH window is in u_burst_mem
   * - window_start[11:0]
     - out
     - gsm_index of the window's first sample

gsm_decoder
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - capture_write, capture_read, capture_address, capture_data
     - in
     - FCCH block sums and burst capture writes, only between fcch_start and capture_done
   * - burst_word
     - out
     - Read data of u_burst_mem
   * - decode_start
     - in
     - Correlate, equalize and decode the window in u_burst_mem
   * - decode_done, decode_ok
     - out
     - Finished, and the CRC passed
   * - bsic[5:0], reduced_frame_number[18:0]
     - out
     - As in the GSM_CELL report
   * - burst_offset[8:0]
     - out
     - Window sample of the SCH burst's first symbol

umts_searcher
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - sample_valid, sample_i, sample_q, slot_position, slot_number
     - in
     - From front_end and frame_timer
   * - psch_start
     - in
     - Prime the delay line with 512 samples, accumulate 15 slots, then run the peak search
   * - peak_start
     - in
     - Run the peak search on the stored energies
   * - exclusion_clear
     - in
     - Empty the exclusion list
   * - psch_shift[3:0], psch_threshold[7:0], ssch_threshold[7:0]
     - in
     - Registers
   * - peak_done, peak_found
     - out
     - Peak search finished, and the peak passed its test. Every peak tried is added to
       the exclusion list.
   * - peak_position[12:0], peak_energy[15:0], mean_energy[15:0]
     - out
     - The peak and the mean of the 5,120 positions
   * - exclusion_count[3:0], exclusion_full
     - out
     - Entries in the list (8 at most)
   * - ssch_start
     - in
     - Correlate the S-SCH over 15 slots at the peak's timing, then decode
   * - ssch_done, ssch_found
     - out
     - Decode finished, and the best score passed its test
   * - code_group[5:0], frame_position[16:0]
     - out
     - Scrambling code group, and the sample_index of chip 0 of the frame

cpich_bank
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - sample_valid, sample_i, sample_q, sample_index
     - in
     - From front_end and frame_timer
   * - cpich_start
     - in
     - Test the 8 codes of code_group at frame_position
   * - code_group[5:0], frame_position[16:0], cpich_threshold[7:0]
     - in
     - From umts_searcher and the registers
   * - cpich_done, cpich_found
     - out
     - Finished, and the best code passed its test
   * - scrambling_code[8:0]
     - out
     - Primary scrambling code, 8 x code_group + code index
   * - cpich_energy[15:0], frequency_real[15:0], frequency_imag[15:0]
     - out
     - As in the UMTS_CELL report

Air interface formats
---------------------

The chip follows the GSM and UMTS physical layers. The points below fix the conventions
that the design, the reference model and the testbench must share.

Levels
~~~~~~

The ADC's full scale is -512 to 511. The carrier is specified at a total level of about
100 LSB rms on each rail. ``sample_i`` and ``sample_q`` are the channel filter's output
divided by 4 with unity passband gain (about 25 LSB rms), rounded and saturated to 8 bits.
``gsm_i`` and ``gsm_q`` are the GSM filter's output times 2, saturated to 12 bits.

The lowest levels at which a cell must be found set the detection thresholds. For UMTS
it is the detectable cell of 3GPP TS 25.133: CPICH Ec/Io of -20 dB and SCH Ec/Io of
-17 dB (P-SCH and S-SCH at -20 dB each), with Ior/Io of -10 dB and a frequency offset of up
to 2 kHz. For GSM it is the co-channel reference of 3GPP TS 45.005, an Es/N0 of 9 dB in
the 270.833 kHz band.

GSM
~~~

- Symbols are GMSK (BT 0.3) at 270.833 ksym/s, with the differential encoding of
  3GPP TS 45.004, section 2.5 (d'(n) = d(n) XOR d(n-1), modulating symbol 1 - 2 d'(n)).
  The chip treats the signal in its linearized form. Each modulating symbol turns the
  phase by plus or minus pi/2, so the phase after symbol n is (n + 1) pi/2 less pi times
  the number of changes of d up to n, and the differential encoding cancels: after
  derotation by (-j)^n, sample n (at one sample per symbol) is the sum over k = 0 to 4 of
  h(k) a(n-k), where a(n) = 1 - 2 d(n) and h includes one unknown sign and phase per burst.
- The FCCH burst is 148 zero bits, so it is a tone at +67.7 kHz (a quarter of the symbol
  rate) for 148 symbols. It is on timeslot 0 of TDMA frames 0, 10, 20, 30 and 40 of each
  51-frame multiframe, and the SCH is on timeslot 0 of the frame after each FCCH. A TDMA
  frame is 1,250 symbols (2,500 samples at two samples per symbol).
- The SCH burst is 3 tail bits (0), coded bits c(0) to c(38), the 64-bit extended training
  sequence 0xB962040F2D45761B (most significant bit first, 3GPP TS 45.002, section 5.2.5),
  coded bits c(39) to c(77), and 3 tail bits.
- The 25 information bits u(0) to u(24) are BSIC bits 5 to 0, T1 bits 10 to 0, T2 bits 4
  to 0 and T3' bits 2 to 0, in that order. They are followed by 10 parity bits p(0) to
  p(9), the inverted remainder of u(D) D^10 divided by D^10 + D^8 + D^6 + D^5 + D^4 + D^2 + 1
  (p(0) the highest power), and 4 zero tail bits (3GPP TS 45.003, section 4.7).
- The 39 bits are coded at rate 1/2 with G0 = 1 + D^3 + D^4 and G1 = 1 + D + D^3 + D^4,
  c(2k) from G0 and c(2k+1) from G1.

UMTS
~~~~

- Chips are at 3.84 Mchip/s. The P-SCH is (1 + j) times the 256-chip hierarchical Golay
  sequence of 3GPP TS 25.213, section 5.2.3.1, sent in the first 256 chips of every slot.
- The S-SCH is (1 + j) times the secondary code of 3GPP TS 25.213, section 5.2.3.2, in the
  same 256 chips. The code of each slot of each group is that section's table 4.
- The CPICH is the symbol (1 + j) spread with 256-chip symbols and scrambled by the
  primary scrambling code. Primary code i (0 to 511, group i / 8) is scrambling code
  n = 16 i of 3GPP TS 25.213, section 5.2.2, restarting at chip 0 of every frame.


Size
----

The main size parameter is ``NUM_CORRELATORS`` of ``pictor_core``, accepted 4 to 8. A full
UMTS search is one frame of P-SCH accumulation, one frame of S-SCH, then one CPICH round
for each group of NUM_CORRELATORS codes, each round being 8 slots of dwell plus the LFSR
advance and the slot alignment. That gives 3 frames at 8 and 4 frames at 4, and the
search-time goal follows the count (at most 5 - NUM_CORRELATORS / 4 frames). The host reads
the count from the CAPABILITY register.

The first synthesis measured the design at about twice its planned size at either setting
(60,543 cells at 8 correlators), so the first part sets the parameter to the end of its
accepted range nearest the planned size, 4. The second part sets it to 8 for small cells
that need the faster search, and is planned at 66,000 synthesized cells: the first part's
62,000 plus the growth of the CPICH bank. Nothing else about the function changes.

The counts below are measured at 4 correlators. Synthesis keeps the hierarchy until its
cells are counted and then flattens, so placed cells are counted for the whole chip only.
Placed cells include the scan flops, the clock tree, the hold and repair buffers and the
ECO stage's cells, the ties, the spare cells and the antenna diodes, and leave out fill and decap cells.

.. list-table::
   :header-rows: 1

   * - Group
     - Synthesized cells
   * - front_end
     - 8,123
   * - gsm_acquisition
     - 9,101
   * - gsm_decoder
     - 13,752
   * - umts_searcher
     - 15,426
   * - cpich_bank (4 correlators)
     - 6,600
   * - host link, registers, sequencer, frame timer, clocks
     - 6,088 (8 of them the revision ties)
   * - Chip (with pads and ties)
     - 59,150
   * - Placed, final layout
     - 76,327 cells with 627 spare cells, 1,182,428 um2 (route-18)

At 8 correlators, pictor8's synthesis gives cpich_bank 10,188 cells, with eight
cpich_correlator instances, and the chip 62,728 cells in 945,752 um2.
The size check allows 1.5 times the planned 66,000.

Parts
-----

Both parts have the same pads, clocks, modes, constraints, register map and reports. They
differ in the correlator count, in what CAPABILITY reads and in their layouts. Each part is
a level of its own with its design file, sign-off configuration and build folder.

.. list-table::
   :header-rows: 1

   * - Part
     - N
     - CAPABILITY
     - REVISION
     - Synthesized cells
     - Core (um)
     - Die (um)
     - Search time (frames)
     - Final utilization
   * - pictor
     - 4
     - 0x0824
     - 0x0001
     - 59,150
     - 1,776.00 x 1,776.60
     - 2,487
     - 3.175 (route-18)
     - 53.44% (route-18)
   * - pictor8
     - 8
     - 0x0818
     - 0x0001
     - 62,728
     - 1,829.76 x 1,829.52
     - 2,540
     - 2.575 (route8-9)
     - 52.78% (route8-9)

.. list-table:: Files of each part
   :header-rows: 1

   * - Part
     - RTL top
     - Design file
     - Sign-off configuration
     - Flow files
     - Build folder
   * - pictor
     - rtl/pictor.sv
     - design.json
     - signoff/pictor.toml
     - flow/pictor
     - build/pictor
   * - pictor8
     - rtl/pictor8.sv
     - designs/pictor8.json
     - signoff/pictor8.toml
     - flow/pictor8
     - build/pictor8

The synthesized cells are the synthesis report's count of the current RTL with pads and
macros, and sign-off counts 57,817 and 61,554 logic cells. The search time is
the bench's workload figure on the RTL (``umts_search_frames``), against the specification's
goal of 4 frames for pictor and 3 frames for pictor8. Utilization is the floorplan check's
reading of the final layout over the free core area (section Outline).

REVISION reads 0x0001 in both parts, whose layouts are built from the current RTL, in
which bit 0 is tied high. A later metal revision of either part moves a bit of that part's
own tie pairs, so from then on REVISION can differ between the parts.

.. include:: units/front_end.rst
.. include:: units/gsm_decoder.rst
.. include:: units/umts_searcher.rst
.. include:: units/cpich_bank.rst
.. include:: units/control.rst
.. include:: units/scan.rst
.. include:: units/floorplan.rst
.. include:: units/model.rst
