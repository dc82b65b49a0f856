Control and host link
---------------------

The control part of ``pictor_core`` generates the clocks and resets, receives and
checks host packets, holds the register file, orders the searches over the five
processing groups, keeps the sample counters and sends the reports. Every unit except
``host_rx`` runs on clk_main. Only the host output registers and the three north output
registers are on clk_ho, and only the capture side of the host FIFO is on clk_hi.

.. list-table::
   :header-rows: 1

   * - Instance (module)
     - Function
   * - u_clock_reset (clock_reset)
     - Dividers for clk_ho and clk_adc, test clock muxes, reset synchronizers, adc_load
   * - u_host_rx (host_rx, host_fifo)
     - Host input capture, nibble to byte, packet framing, FIFO into clk_main
   * - u_packet_parser (packet_parser)
     - Command decode, CRC check, register access, search commands, soft reset
   * - u_config_regs (config_regs)
     - Register file, interrupt
   * - u_report_queue (report_queue)
     - 32-byte report FIFO that takes and sends whole packets
   * - u_host_tx (host_tx)
     - Report serializer onto ho_frame and ho_data
   * - u_search_sequencer (search_sequencer)
     - GSM and UMTS search order, clock-gate enables, result reports
   * - u_frame_timer (frame_timer)
     - Sample counters, gsm_strobe and umts_strobe

Core ports
~~~~~~~~~~

``pictor`` holds the 59 pad cells in the floorplan's order, ``u_adc`` and ``u_core``.
Every signal pad connects its pin to the port of ``pictor_core`` of the same name,
except that the ho_data pads are driven by scan_out_data. The analog pads connect their
padres pins to the ADC's analog pins, and the supply pads have no Verilog connection.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk_main, rst_n, test_mode, scan_en, scan_in[3:0]
     - in
     - From the north pads
   * - hi_clk, hi_frame, hi_data[3:0]
     - in
     - Host input
   * - ho_clk, ho_frame
     - out
     - Host output clock and frame
   * - scan_out_data[3:0]
     - out
     - ho_data in functional mode, the scan chain ends in test mode
   * - gsm_strobe, umts_strobe, irq
     - out
     - North outputs, from falling-edge clk_ho registers
   * - conv_clk, adc_pd
     - out
     - ADC conversion clock and power down (CONTROL bit 0)
   * - adc_data_i[9:0], adc_data_q[9:0]
     - in
     - ADC outputs, to the capture flops in front_end

The parameter ``NUM_CORRELATORS`` (default 8) is passed to ``cpich_bank``.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clock_reset`` divides clk_main by 3 and by 15. The divider counters and their output
registers are ordinary clk_main flops, and each output register drives a
``clock_buffer`` on whose cell output the generated clock is defined. A ``clock_mux``
after each buffer selects clk_main in test mode, and a third one does the same for
hi_clk.

.. list-table::
   :header-rows: 1

   * - Register or cell
     - Clock
     - Value
   * - ho_divider
     - clk_main
     - Counts 0, 1, 2
   * - ho_clock_register
     - clk_main
     - 1 while ho_divider is 0, so clk_ho rises on the clk_main edge that starts count 0
   * - ho_step
     - clk_main
     - 1 while ho_divider is 1
   * - u_ho_clock_buffer, u_ho_test_mux
     - 
     - clk_ho, or clk_main when test_mode is 1
   * - u_ho_clock_out_buffer
     - 
     - Drives the ho_clk pad from the clk_ho tree
   * - adc_divider
     - clk_main
     - Counts 0 to 14, and leaves reset at 14 so that the first conv_clk edge has the
       phase of every later one
   * - adc_clock_register
     - clk_main
     - 1 while adc_divider is 0 to 6, so conv_clk rises on the edge that starts count 0
   * - adc_load
     - clk_main
     - 1 while adc_divider is 2, so the capture flops load on the edge that ends count 2
   * - u_adc_clock_buffer, u_adc_test_mux
     - 
     - clk_adc to the conv_clk pin of u_adc, or clk_main when test_mode is 1
   * - u_hi_test_mux
     - 
     - clk_hi from the hi_clk pad, or clk_main when test_mode is 1

Every clk_main register whose output is read by a clk_ho register changes only on the
clk_main edge that ends ho_step, which is neither a rising nor a falling edge of
clk_ho. That edge lies one clk_main period before the next rising edge of clk_ho and two
periods before the next falling edge, and two and one periods after the previous ones.
Setup is therefore met with one clk_main period towards the rising edge and two towards
the falling edge. Because no such register changes at a clk_ho edge, a hold check against
the clk_ho edge that coincides with the launching clk_main edge is never exercised, and a
multicycle hold exception that moves it one clk_main period earlier is valid. Without the
exception STA asks for hold buffers on these few paths that the function does not need.
The serializer, the strobe logic and the interrupt logic are clk_main logic enabled by
ho_step, and the clk_ho registers only copy their outputs.

rst_n is taken through ``u_reset_main`` (clk_main) and ``u_reset_hi`` (clk_hi). Both
synchronizers clear at once when rst_n falls, so every reset flop of the chip is cleared
asynchronously, and each releases its domain on the second rising edge of its clock after
rst_n rises. The dividers, host_tx, the strobe registers and the interrupt register use
the clk_main reset. The dividers are held in reset, so ho_clk and conv_clk are low while
rst_n is low. In test mode each synchronizer output is replaced by rst_n.

The minimum low time of 100 ns is set by the host input. Assertion needs no clock edge,
but the two capture flops of hi_frame in ``host_rx`` have no reset (see below) and need a
falling and then a rising edge of hi_clk while rst_n is low to hold a valid value when the
domain is released. That takes at most 30 ns. Release then takes two rising edges of each
clock, 17.4 ns on clk_main and 40 ns on hi_clk, and the remaining margin covers the
insertion delay of the reset tree. The FIFO needs nothing more: both pointer pairs and
the pointer synchronizers are reset flops, so whichever domain leaves reset first sees an
empty FIFO.

The soft reset ``search_reset`` is a 16-cycle pulse from the parser. It goes to the
four gated groups, the search sequencer, the report queue and the register file, where it
clears IRQ_STATUS bit 0. The parser's one-cycle ``soft_reset_execute``, high in the
execute cycle of each SOFT_RESET, goes to the report queue and the register file. The
front end and the frame timer keep running, so the sample counters keep their phase.
While search_reset is high every clock-gate enable is on.

Host input
~~~~~~~~~~

hi_frame and hi_data are sampled on the falling edge of clk_hi, halfway between the
host's launch edges. The rest of ``host_rx`` runs on the rising edge. A packet starts at a
rising edge of the sampled frame and ends when the sampled frame falls. The high nibble
is held, and each low nibble completes a byte that is written to the FIFO. The end of a
packet writes a marker entry whose bit 0 is 1 when the packet had an odd number of
nibbles.

.. list-table::
   :header-rows: 1

   * - FIFO entry bit
     - Meaning
   * - 8
     - 0 for a data byte, 1 for the end-of-packet marker
   * - 7 to 0
     - The byte, or for a marker bit 0 set for an odd nibble count

The two sampling flops (frame sample and previous frame) run without a reset, so that
the rising-edge test sees the frame as it was while the domain was in reset. A packet
whose frame was already 1 in the last sample before the release therefore never shows a
rising edge and is ignored up to the next rising hi_frame. A packet whose first nibble is
sampled after rst_n has been high for two hi_clk periods is taken. ``u_reset_hi`` then
releases the domain no later than the rising edge just before that sample, so the first
cycle out of reset already sees the frame rise from the 0 sampled before it.

``host_fifo`` is a 16-entry asynchronous FIFO of 9-bit entries in flops on clk_hi. Its
5-bit pointers are kept in binary and in Gray code, and each Gray pointer crosses through
a 5-bit ``sync_2ff``, so the read side sees the write pointer 2 to 3 clk_main cycles after
the write. A word is read only after its write pointer has crossed, so the path from
the FIFO flops to the parser needs only a maximum delay of one clk_main period and is
not timed as a synchronous path. The depth follows from the longest parser stall, about
25 cycles (220 ns). That is a report waiting behind a 13-byte sequencer report (14 cycles)
and then being written itself, or a search command waiting for a soft reset of 16 cycles.
Back-to-back 2-byte packets bring 3 entries per 100 ns, so at most 7 entries plus the 3
cycles of synchronizer delay collect during a stall, and half the FIFO remains free.

The write side drops an entry when the FIFO is full, which the host protocol cannot
cause. A packet takes at least 40 ns (4.6 cycles) on the link, the parser takes a packet
whose report of n bytes is written every n + 3 cycles and one whose report is dropped
every 2 to 3, and only search commands wait for a soft reset. Every packet that makes a
report, except a malformed single nibble, lasts longer on the link than the n + 3 cycles
of that report. A flood of single nibbles (5 cycles each) fills the report queue within
about 15 reports, after which their reports are dropped, so only a few entries collect.

Packet parser
~~~~~~~~~~~~~

The parser reads one FIFO entry per cycle. It keeps the byte count (saturating at 7), the
command byte, up to three payload bytes and the CRC-8 over every byte received. Because
the CRC has no final inversion, a packet whose last byte is its CRC leaves a remainder of
0. At the marker the packet is classified in this order, and the first rule that applies
gives the outcome:

.. list-table::
   :header-rows: 1

   * - Test
     - Outcome
   * - No whole byte was received
     - PACKET_ERROR reason 2
   * - The first byte is not a command code
     - PACKET_ERROR reason 3
   * - Odd nibble count, or byte count not that of the command
     - PACKET_ERROR reason 2
   * - CRC remainder not 0
     - PACKET_ERROR reason 1
   * - Otherwise
     - The command is executed

A dropped packet also gives a one-cycle pulse to config_regs, which counts it in
PACKET_ERRORS and sets IRQ_STATUS bit 1. WRITE writes the register in the execute cycle.
READ reads it in the execute cycle into the report buffer. A search command is passed to
the sequencer as a one-cycle pulse, or answered with BUSY when STATUS bit 0 is set.

The parser holds one report of up to 4 bytes (REGISTER, BUSY or PACKET_ERROR). A packet
that makes a report executes once the buffer is free, which includes the cycle in which
the queue releases the last report (parser_taken). A READ waits one cycle more, so that
it reads a counter after an earlier READ's report has joined the part in flight (see
below), and while the report queue raises read_hold. A packet whose report
of n bytes is written is therefore taken every n + 3 cycles, and one whose report is
dropped every 2 cycles (a READ every 3).

WRITE and SOFT_RESET never wait. SOFT_RESET starts or restarts the 16-cycle search_reset,
gives the one-cycle pulse soft_reset_execute to the report queue and config_regs, and
drops a report in the buffer that the queue has not taken, so a report made before the
SOFT_RESET is discarded like the queued ones. A search command waits until search_reset
is low, so that its search does not start into a group that is held in reset. No other
packet waits for the soft reset, and the report queue counts the SOFT_RESET_DONE
reports.

Registers
~~~~~~~~~

``config_regs`` implements the bits below. Every other bit reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits held
   * - IRQ_STATUS, IRQ_ENABLE
     - 2 to 0
   * - CONTROL
     - 1 to 0
   * - DC_SHIFT, PSCH_SHIFT
     - 3 to 0
   * - PSCH_THRESHOLD, SSCH_THRESHOLD, CPICH_THRESHOLD, FCCH_THRESHOLD, GSM_TIMEOUT, FOLLOWUP_AGE
     - 7 to 0
   * - FCCH_RUN, PACKET_ERRORS, REPORT_DROPS
     - 15 to 0

When an IRQ_STATUS bit is set by an event in the cycle in which a WRITE clears it, the
bit stays set. IRQ_STATUS bit 0 is set when the sequencer's cell or NO_CELL report is
written into the report queue, bit 1 on a dropped packet and bit 2 on a dropped report.
While ``search_reset`` is high, bit 0 is cleared in every cycle, and this clear is written
last so that it wins over a search-done event in the same cycle, because SOFT_RESET
discards the report that raised it.
The OR of the enabled bits is registered on clk_main at ho_step and copied by the
falling-edge clk_ho register ``irq_out``, so irq follows an event within 5 clk_main cycles.

PACKET_ERRORS and REPORT_DROPS saturate at 0xFFFF. Beside each counter, config_regs
keeps the part of it that REGISTER reports in the report queue carry and that has not yet
been sent. A READ reports the counter less that part, so reports of one counter never
carry the same count twice. The report joins the part when the queue releases it as
written (parser_taken without report_drop, its value from the parser's buffer on
``report_value``), so a dropped report leaves its count. When host_tx has taken the last
value byte of a counter report, the queue pulses ``counter_sent`` with the value, and the
counter and the part fall by it. The pulse waits one cycle where the queue releases a
written parser report, so the part changes once per cycle. The flush of a SOFT_RESET
(``queue_discard``) empties both parts, because it discards every report in the queue
except one already on the pins.

A REGISTER report on the pins during that flush still takes its value off the counter
when its value bytes have been taken, and its part stays at 0. From the flush until then
the queue raises ``read_hold``, and the parser executes no READ, so that no READ reports
that value a second time. The hold lasts at most three bytes of the report (about 18
cycles).

REVISION holds no flop. ``metal_revision`` gives each of its four bits a pair of kit tie
cells (``u_bit0_low`` and ``u_bit0_high`` for bit 0, and so on). The bit's net leaves the
high cell for bit 0, which metal revision 1 set, and the low cell for bits 3 to 1. Both cells carry the keep attribute, and the flow marks them and the bit nets
dont_touch, so synthesis cannot fold the bit into the read multiplexer and tie splitting
cannot replace the cell. The placement stage puts each pair side by side on one row. Moving
the bit's wire from one cell's output to the other's sets the bit in a metal-only revision.

Report queue
~~~~~~~~~~~~

``report_queue`` holds 32 bytes in flops with a read pointer, a write pointer and a
commit pointer, each 6 bits with the wrap bit, and a 3-bit count of SOFT_RESET_DONE
reports, which are not stored. Two sources share one write port: the parser's report
buffer and the sequencer's result report, the parser first when both ask in the same
cycle. A source asks with its length without the CRC and presents the byte selected by
the queue's shared index. The queue takes one report at a time:

1. In its idle cycle it takes the request and compares the free space with the length
   plus one. A report that does not fit is dropped whole, REPORT_DROPS counts it and the
   source is released in the next cycle.
2. It then writes one byte per cycle while computing the CRC-8, and writes the CRC last.
3. In the CRC cycle the commit pointer moves past the packet, and the source is released
   in the next cycle.

host_tx sees only committed bytes, so a packet is never sent in part. The CRC of a report
of n bytes with CRC is written n cycles after the idle cycle in which the queue takes the
request, and the source is released in the cycle after that.

A SOFT_RESET is handled in the first cycle of search_reset, or in the second when host_tx
takes a byte in the first, because the pointers move only in a cycle without a pop. The
write and commit pointers are set to the read pointer plus the bytes of the packet in
flight that host_tx has not yet taken, which discards every stored report behind that
packet and any report being written, and the SOFT_RESET_DONE count rises by one. A parser
report being written stops in the cycle in which the SOFT_RESET executes, because the
parser drops it. The queue takes no sequencer report while search_reset is high, but it
takes parser reports made after the SOFT_RESET.

The SOFT_RESET_DONE count holds up to 7, and a SOFT_RESET while it is 7 gives a one-cycle
pulse that REPORT_DROPS counts instead. When the count is not 0, the queue shows itself
empty while search_reset is high, and otherwise it presents a SOFT_RESET_DONE (0xC0 and
its CRC) to host_tx at the next packet start, ahead of the stored packets. Every stored
packet was made after the last SOFT_RESET, so the reports leave in the order of the
commands and events that made them. A SOFT_RESET while a SOFT_RESET_DONE is on the pins
discards every stored packet and lets that one finish.

Host output
~~~~~~~~~~~

``host_tx`` is clk_main logic that steps once per ho_clk period on ho_step, and its
frame and nibble registers are copied by rising-edge clk_ho registers to the pins (the
data bits through the scan output muxes). At a step it sends the low nibble of the
current byte, or takes the next byte and sends its high nibble. It decodes the packet
length from the report code in the first byte, so it knows where the packet ends. After
the last nibble two steps are sent with ho_frame at 0 before the next packet can start.

.. list-table::
   :header-rows: 1

   * - Event
     - Delay
   * - Commit of a report in an empty queue to the first nibble at ho_data
     - 2 to 4 clk_main cycles (the next ho_step, then the next rising edge of clk_ho)
   * - A report of n bytes
     - 2n ho_clk periods with ho_frame at 1
   * - Between two packets
     - 2 ho_clk periods with ho_frame at 0 when the queue holds the next one

Search sequencer
~~~~~~~~~~~~~~~~

``search_sequencer`` runs one search at a time. STATUS bit 0 is set from the command until
the result report has been taken by the queue (written or dropped).

.. list-table::
   :header-rows: 1

   * - State
     - Pulse on entry
     - Leaves on
     - Next
   * - IDLE
     -
     - GSM_SEARCH, UMTS_SEARCH, UMTS_FOLLOWUP
     - GSM_FCCH, UMTS_CLEAR, UMTS_PEAK, or REPORT with NO_CELL 6
   * - GSM_FCCH
     - fcch_start
     - fcch_done
     - GSM_CAPTURE, or REPORT with NO_CELL 4
   * - GSM_CAPTURE
     -
     - capture_done
     - GSM_DECODE
   * - GSM_DECODE
     - decode_start
     - decode_done
     - GSM_WRAP, or REPORT with NO_CELL 5
   * - GSM_WRAP
     -
     - 1 cycle
     - GSM_FOUND
   * - GSM_FOUND
     -
     - 1 cycle
     - REPORT with GSM_CELL
   * - UMTS_CLEAR
     - exclusion_clear
     - 1 cycle
     - UMTS_PSCH
   * - UMTS_PSCH
     - psch_start
     - peak_done
     - UMTS_SSCH, or REPORT with NO_CELL 1
   * - UMTS_PEAK
     - peak_start
     - peak_done
     - UMTS_SSCH, or REPORT with NO_CELL 1
   * - UMTS_SSCH
     - ssch_start
     - ssch_done
     - UMTS_CPICH, or REPORT with NO_CELL 2
   * - UMTS_CPICH
     - cpich_start
     - cpich_done
     - REPORT with UMTS_CELL, or with NO_CELL 3
   * - REPORT
     -
     - report released by the queue
     - IDLE

The GSM frame position is window_start plus burst_offset modulo 2,500. The sum is
registered on decode_done and wrapped in GSM_WRAP, so no cycle holds more than one adder. Report fields are read from the groups' result outputs, which
hold until the next start. On entry to REPORT with a cell, the cell's frame position is
passed to the frame timer, so the strobe follows the new cell even when its report is
dropped. gsm_mode is set by GSM_SEARCH and cleared by a UMTS search and by search_reset.

The clock-gate enables are decoded from the state, so each is on in the cycle of its
start pulse and in the cycle of its done pulse. The group's clock therefore gives the edge
that ends the done pulse before it stops.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
   * - u_gsm_clock_gate (gsm_acquisition)
     - GSM_FCCH, GSM_CAPTURE
   * - u_equalizer_clock_gate (gsm_decoder)
     - GSM_FCCH, GSM_CAPTURE, GSM_DECODE, because the burst memory holds the FCCH
       detector's block sums and is written during the capture
   * - u_umts_clock_gate (umts_searcher)
     - UMTS_CLEAR, UMTS_PSCH, UMTS_PEAK, UMTS_SSCH
   * - u_cpich_clock_gate (cpich_bank)
     - UMTS_CPICH

Every enable is also on while search_reset is high, so a gated group is cleared by the soft
reset whatever state it was stopped in.

Timeline of a UMTS search, in clk_main cycles counted from the cycle in which the parser
executes UMTS_SEARCH (cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - The command pulse reaches the sequencer, which enters UMTS_CLEAR
   * - 2
     - exclusion_clear
   * - 3
     - psch_start. Priming takes 512 samples (7,680 cycles), then 15 slots (1,152,000 cycles)
   * - P + 1
     - peak_done in cycle P, ssch_start in cycle P + 1. The S-SCH takes one frame at the peak's
       slot timing plus the decode
   * - S + 1
     - ssch_done in cycle S, cpich_start in cycle S + 1. A round is 8 slots (614,400 cycles) of
       dwell plus the LFSR advance and slot alignment
   * - C + 1
     - cpich_done in cycle C, REPORT. The CRC of the 13-byte UMTS_CELL is written in cycle
       C + 14
   * - C + 17 to C + 19
     - First nibble on ho_data. The report takes 26 ho_clk periods (78 cycles)

The control part adds about 20 cycles to the stages, so the search time is that of the
three stages, 3 frames at 8 correlators.

A GSM search, counted in the same way:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - The command pulse reaches the sequencer, gsm_mode is set
   * - 2
     - fcch_start. fcch_done comes within GSM_TIMEOUT TDMA frames (531,692 cycles each)
   * - F + 1
     - fcch_done in cycle F, GSM_CAPTURE. The equalizer clock has run since cycle 2,
       because the FCCH detector keeps its block sums in the burst memory
   * - W + 1
     - capture_done in cycle W, after the SCH window of the next TDMA frame. decode_start
       in cycle W + 1, then the correlation and 148 trellis steps of 16 cycles
   * - D + 1, D + 2
     - decode_done in cycle D, GSM_WRAP and GSM_FOUND
   * - D + 3
     - REPORT. The CRC of the 10-byte GSM_CELL is written in cycle D + 13

Follow-up and exclusion
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps a stored flag and an 8-bit age of the slot energies. Every psch_start
clears the flag, and the peak_done of a P-SCH accumulation sets it and clears the age.
The age counts frame boundaries (sample_index wrapping to 0) and saturates at 255. The
energies are valid for a follow-up, and STATUS bit 3 is set, while the flag is set and the
age is below FOLLOWUP_AGE. search_reset clears the flag, and the umts_searcher clears its
exclusion list on the same reset.

UMTS_FOLLOWUP takes the first of these that applies:

1. The energies are not valid. The exclusion list is cleared and a new P-SCH accumulation
   is run, as for UMTS_SEARCH.
2. exclusion_full is set. The search ends at once with NO_CELL reason 6.
3. Otherwise peak_start runs the peak search on the stored energies.

The exclusion list itself, with its window of plus or minus 2 samples, is kept in
umts_searcher, which adds every peak tried. exclusion_count is shown in STATUS bits 11 to 8.

Frame timer
~~~~~~~~~~~

``frame_timer`` advances sample_index, slot_position and slot_number at the end of each
sample_valid cycle, and gsm_index at the end of each gsm_valid cycle, so during a valid
cycle they give the index of the sample presented. They are cleared only by rst_n.

When a cell is found its frame position is loaded and the strobe of that system is
armed. A match (sample_index equal to the UMTS frame position with sample_valid, or
gsm_index equal to the GSM frame position with gsm_valid) is held until the next ho_step,
which sets the strobe level for one step. The falling-edge clk_ho registers
``gsm_strobe_out`` and ``umts_strobe_out`` copy the levels, so each strobe is exactly one
ho_clk period high and rises 2 to 5 clk_main cycles after the matching valid cycle.
CONTROL bit 1 masks the levels, and the positions are kept.

Scan
~~~~

Every register, including those on clk_ho, clk_hi and the gated clocks, is clocked from
clk_main in test mode, and the clock gates are forced open by scan_en. The chains enter at
scan_in[3:0] and leave through ``u_scan_out_mux_3`` to ``u_scan_out_mux_0``, whose select
is test_mode, onto ho_data[3:0]. In the RTL the chain ends are tied to 0 and scan insertion
connects them. The reset synchronizers are bypassed by rst_n in test mode, so their flops
can be in a chain without resetting a domain.

Unit testbench
~~~~~~~~~~~~~~

You run the unit bench with ``python3 tests/units/run_control.py``. The script builds
``tests/units/control_tb.sv`` with Verilator around ``pictor``, with simple models of the
pad cells and stand-ins for the five groups whose durations and outcomes the bench sets. It checks every report for its length and CRC, and
the script decodes each one again with ``model/host_link.py``. The bench covers:

- the reset value, the writable bits and a write of every register, addresses outside the
  table, W1C and read-clear
- a bad CRC, an unknown command, a wrong length and an odd nibble count, with irq
- packets back to back, and a burst of READs that fills the report queue and is counted
  in REPORT_DROPS
- BUSY for each search command, every NO_CELL reason, follow-ups until the exclusion list
  is full, aged energies, and both strobes with their width and CONTROL bit 1
- a soft reset during a search, with every gated group clocked for all 16 cycles
- ten SOFT_RESET packets back to back, which give 7 SOFT_RESET_DONE reports and 3 counts
  in REPORT_DROPS, followed in order by the report of a READ
- a soft reset landing on each of the 10 nibbles of a REGISTER report, where every report
  must be whole and be followed by SOFT_RESET_DONE and a READ sent right after the reset
- a 100 ns rst_n at 60 points 7 ns apart through a READ, from its first nibble to its
  report, then at 12 phases of hi_clk a WRITE across the release, which must be ignored,
  and a READ whose first nibble is sampled 2 hi_clk periods after the release, which must
  be taken
- the clk_main cycles from a search command to its first start pulse and from the last
  done pulse to the CRC of the result report, as given in the timelines above

Every flop starts from a random value (Verilator's random reset, seed set by
``--seed``), and the first rst_n clears it. With ``--real-groups`` the script builds the
whole chip with the groups and SRAM models and runs every test that does not need a
search result.
