Pictor-NLM interface
====================

Pictor-NLM is controlled over a 4-bit host link. The host sends configuration and search
commands as packets on the host input, and the chip answers with report packets on the
host output. Two frame strobes and an interrupt on the north edge let the baseband follow
the cell that was found last without reading the link. This document gives everything
that is seen at the pins, so that a testbench can be written from it alone.

The chip is made as two parts, pictor with 4 CPICH correlators and pictor8 with 8. They
have the same pins, packets, reports and register map, and differ only in the CAPABILITY
value, the number of CPICH rounds of a UMTS search and its length (section `Parts`_).

Pins
----

All signal pins are 3.3 V pad cells of the kit. Times are at the pads.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Pin
     - Dir
     - Edge
     - Function
   * - clk_main
     - in
     - north
     - 115.2 MHz main clock (30 times the UMTS chip rate). In scan mode, the 25 MHz shift clock.
   * - rst_n
     - in
     - north
     - Chip reset, active low, asynchronous assertion. See `Resets`_.
   * - test_mode
     - in
     - north
     - 0 in functional operation. 1 selects the scan configuration.
   * - scan_en
     - in
     - north
     - Scan shift enable. 0 in functional operation.
   * - scan_in[3:0]
     - in
     - north
     - Scan chain inputs, one per chain.
   * - gsm_strobe
     - out
     - north
     - One ho_clk period high at the start of each TDMA frame of the GSM cell found last.
   * - umts_strobe
     - out
     - north
     - One ho_clk period high at the start of each 10 ms frame of the UMTS cell found last.
   * - irq
     - out
     - north
     - Interrupt, active high, the OR of the enabled bits of IRQ_STATUS.
   * - hi_clk
     - in
     - east
     - Host input clock, 50 MHz, asynchronous to clk_main.
   * - hi_frame
     - in
     - east
     - Host input packet frame.
   * - hi_data[3:0]
     - in
     - east
     - Host input data.
   * - ho_clk
     - out
     - east
     - Host output clock, clk_main divided by 3 (38.4 MHz), high for one clk_main period of three.
   * - ho_frame
     - out
     - east
     - Host output packet frame.
   * - ho_data[3:0]
     - out
     - east
     - Host output data. In scan mode, the outputs of scan chains 3 to 0.
   * - adc_ip, adc_in
     - analog
     - west
     - Differential I input of the receive ADC.
   * - adc_qp, adc_qn
     - analog
     - south
     - Differential Q input of the receive ADC.
   * - adc_avdd[1:0], adc_avss[1:0]
     - supply
     - west, south
     - 1.2 V supply and ground of the ADC (index 0 on the west edge, 1 on the south edge),
       the supply nets AVDD and AVSS. They are never joined to the core supply. Like VDD
       and VSS they are pins of the layout and its abstract, on the bond pads, and not
       ports of the RTL or of the netlists.

The remaining 28 pads are core supply (VDD, VSS, 10 each) and pad-ring supply (IOVDD,
IOVSS, 4 each), with at least one of each kind on every edge. The pad order is given in
the specification's floorplan section.

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Requirement
   * - hi_frame, hi_data
     - hi_clk rising edge at the pad
     - The host changes them within 2.0 ns of the edge. The chip samples them on the
       falling edge of hi_clk.
   * - ho_frame, ho_data
     - ho_clk rising edge at the pad
     - They change within 2.5 ns of the rising edge, with 10 pF on every pin.
       The host samples them on the falling edge of ho_clk.
   * - gsm_strobe, umts_strobe, irq
     - ho_clk rising edge at the pad
     - Clock to out between 0 and 12 ns at 10 pF. They are launched on the falling edge of
       the internal ho_clk, so they change about 9.5 ns after the rising edge of ho_clk.
   * - scan_in, ho_data (scan mode)
     - clk_main rising edge
     - Inputs change between 0 and 10 ns after the rising edge. Outputs are valid 10 ns
       before the next edge.

Host input packets
------------------

A packet is the run of nibbles during which hi_frame is 1 at the sampling edges, with the
high nibble of each byte first. Between two packets hi_frame must be 0 for at least one
hi_clk period, and packets can follow each other at that rate with no flow control.
The first byte is the command code, and the last byte is a CRC-8 over all the bytes before
it (polynomial x^8 + x^2 + x + 1, initial value 0, most significant bit first, no final
inversion). The length is fixed by the command.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Payload
     - Bytes with CRC
   * - 0x01
     - WRITE
     - register address, data high byte, data low byte
     - 5
   * - 0x02
     - READ
     - register address
     - 3
   * - 0x10
     - GSM_SEARCH
     - none
     - 2
   * - 0x20
     - UMTS_SEARCH
     - none
     - 2
   * - 0x21
     - UMTS_FOLLOWUP
     - none
     - 2
   * - 0x30
     - SOFT_RESET
     - none
     - 2

WRITE is not answered. Every other command gets one report (READ a REGISTER report, a
search command its result or BUSY, SOFT_RESET a SOFT_RESET_DONE), unless the report is
dropped or discarded as stated under `Requests that meet`_.

A packet with an odd number of nibbles, a length that does not fit its command, an
unknown command code or a wrong CRC is dropped whole. PACKET_ERRORS then counts it,
IRQ_STATUS.packet_error is set and a PACKET_ERROR report is queued.

A command takes effect within 40 ns and 30 clk_main cycles of its last nibble, except that
a search command waits for the end of a soft reset. Packets that make a report of n bytes
without its CRC are taken at most one per n + 3 clk_main cycles (a READ one cycle later)
while their reports are written, and one per 2 to 3 cycles while the full report queue
drops them. Packets that come faster wait in the 16-entry input FIFO.

Report packets
--------------

Reports use the same framing on ho_frame and ho_data, one nibble per ho_clk period with
the high nibble first, and the same CRC-8. ho_frame is 1 for exactly the nibbles of one
packet, and is 0 for at least 2 ho_clk periods between packets. Multi-byte fields are sent
most significant byte first.

.. list-table::
   :header-rows: 1

   * - Code
     - Report
     - Payload
     - Bytes with CRC
   * - 0x81
     - REGISTER
     - register address, data high byte, data low byte
     - 5
   * - 0x82
     - BUSY
     - code of the rejected command
     - 3
   * - 0x83
     - PACKET_ERROR
     - reason: 1 CRC, 2 length, 3 unknown command
     - 3
   * - 0x90
     - GSM_CELL
     - BSIC (1 byte), reduced frame number (3 bytes, 19 bits), frequency error (2 bytes),
       frame position (2 bytes)
     - 10
   * - 0xA0
     - UMTS_CELL
     - primary scrambling code (2 bytes, 0 to 511), frame position (3 bytes, 0 to 76,799),
       CPICH energy (2 bytes), frequency estimate real and imaginary part (2 bytes each)
     - 13
   * - 0xB0
     - NO_CELL
     - system (0x10 GSM, 0x20 UMTS), reason (see below)
     - 4
   * - 0xC0
     - SOFT_RESET_DONE
     - none
     - 2

NO_CELL reasons:

.. list-table::
   :header-rows: 1

   * - Reason
     - Meaning
   * - 1
     - UMTS: no slot-energy peak outside the exclusion list passed the P-SCH test. Further
       follow-ups on this carrier will not find a cell.
   * - 2
     - UMTS: the best comma-free score did not pass the S-SCH test against the second best.
   * - 3
     - UMTS: the best CPICH energy did not pass the test against the mean of the codes tried.
   * - 4
     - GSM: no FCCH passed its test within GSM_TIMEOUT TDMA frames.
   * - 5
     - GSM: the SCH was decoded but its CRC failed.
   * - 6
     - UMTS: the exclusion list is full, so no follow-up can be run before a new UMTS_SEARCH.

Field formats:

- The BSIC is NCC (bits 5 to 3) and BCC (bits 2 to 0). The reduced frame number is T1
  (bits 18 to 8), T2 (bits 7 to 3) and T3' (bits 2 to 0).
- The GSM frequency error is the FCCH tone's phase step per symbol less pi/2, in units of
  2 pi / 65,536 rad, two's complement. One unit is 4.13 Hz.
- The GSM frame position is the index (0 to 2,499) of the first SCH symbol's first sample
  on the chip's free-running GSM sample counter (two samples per symbol, 2,500 per TDMA frame).
  On a single path it lies within one symbol of the sample at which the main pulse of the
  linearized GMSK signal for SCH symbol 0 begins. That pulse spans four symbol periods and
  peaks at the end of the symbol's own period, so it begins one symbol period before that
  period. Delayed paths can move the position later, and against the air timing it can
  differ by up to 4 samples from one single-path carrier to another.
- The UMTS frame position is the index (0 to 76,799) of the sample that carries chip 0 of
  the frame on the chip's free-running sample counter (two samples per chip, 76,800 per frame).
- The frequency estimate is the sum over the dwell of the product of each CPICH symbol
  with the conjugate of the symbol before it, in two's complement. Its angle divided by
  the symbol time (66.67 us) is the frequency error.
- The CPICH energy is the winner's accumulated energy, scaled as in the specification.

Registers
---------

Registers are 16 bits wide. Reserved bits read 0, and writes to them are ignored. A READ
of an address outside the table returns 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 12 52

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x504E
     - Chip identification.
   * - 0x01
     - STATUS
     - RO
     - 0x0000
     - bit 0 busy, bit 1 GSM search running, bit 2 UMTS search running,
       bit 3 stored slot energies valid for a follow-up, bits 11 to 8 number of excluded positions.
   * - 0x02
     - IRQ_STATUS
     - W1C
     - 0x0000
     - bit 0 search done (a cell or NO_CELL report was queued), bit 1 packet error,
       bit 2 report dropped. Writing 1 to a bit clears it. SOFT_RESET clears bit 0
       (section `Resets`_).
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0x0001
     - Enables of the IRQ_STATUS bits onto irq.
   * - 0x04
     - CONTROL
     - RW
     - 0x0000
     - bit 0 ADC power down (drives the ADC's pd input), bit 1 strobes off.
   * - 0x05
     - DC_SHIFT
     - RW
     - 0x000A
     - bits 3 to 0: time constant of the DC removal, 2^-shift per sample.
   * - 0x06
     - PSCH_SHIFT
     - RW
     - 0x0008
     - bits 3 to 0: right shift of each slot's P-SCH energy before it is accumulated.
   * - 0x07
     - PSCH_THRESHOLD
     - RW
     - 0x002E
     - The peak passes when peak x 16 > mean x PSCH_THRESHOLD (default 2.875).
   * - 0x08
     - SSCH_THRESHOLD
     - RW
     - 0x0018
     - The best comma-free score passes when best x 16 > second x SSCH_THRESHOLD (default 1.5).
   * - 0x09
     - CPICH_THRESHOLD
     - RW
     - 0x0018
     - The best code passes when energy x 16 > mean x CPICH_THRESHOLD (default 1.5).
   * - 0x0A
     - FCCH_THRESHOLD
     - RW
     - 0x000B
     - The FCCH test passes when the tone's leaky sum x 16 >= power sum x FCCH_THRESHOLD (default 0.6875).
   * - 0x0B
     - FCCH_RUN
     - RW
     - 0x008C
     - Samples for which the FCCH test must pass without a break (default 140, 70 symbols).
   * - 0x0C
     - GSM_TIMEOUT
     - RW
     - 0x000C
     - TDMA frames after which a GSM search without an FCCH ends in NO_CELL. It is compared
       at the end of each TDMA frame of the search, so a WRITE takes effect in the running
       search.
   * - 0x0D
     - FOLLOWUP_AGE
     - RW
     - 0x0008
     - Stored slot energies are valid for a follow-up from the end of the peak search of a
       P-SCH accumulation until the FOLLOWUP_AGE-th frame boundary after it (the sample
       counter wrapping to 0), between FOLLOWUP_AGE - 1 and FOLLOWUP_AGE frames of 10 ms
       later.
   * - 0x0E
     - PACKET_ERRORS
     - RC
     - 0x0000
     - Dropped input packets, saturating at 0xFFFF. A READ reports the errors that no
       earlier REGISTER report of this register carries, and they leave the count when its
       own report is sent, so a report that is dropped or discarded leaves them counted.
       Counts made meanwhile are kept.
   * - 0x0F
     - REPORT_DROPS
     - RC
     - 0x0000
     - Reports lost because the report queue was full, saturating. A READ clears it as it
       does PACKET_ERRORS.
   * - 0x10
     - CAPABILITY
     - RO
     - 0x0824 (pictor), 0x0818 (pictor8)
     - Build figures: bits 3 to 0 number of CPICH correlators (4 or 8), bits 7 to 4 CPICH
       rounds per code group (2 or 1), bits 11 to 8 exclusion list entries (8).
   * - 0x11
     - REVISION
     - RO
     - 0x0001
     - bits 3 to 0: metal revision of the part, 1 in both parts of release 2.0, changed
       only by a metal-only revision (section `Metal revision`_).

Writes to RO and RC registers are ignored. Registers that hold a count or a threshold
keep bits 7 to 0 only (FOLLOWUP_AGE, GSM_TIMEOUT and the four thresholds), and FCCH_RUN
keeps all 16. ho_clk and the ADC's conv_clk are stopped while rst_n is low.

The thresholds are read by each stage in the cycle in which it makes its test, so a WRITE
during a search changes the test of every stage that has not yet made it. The UMTS tests
are strict, so on an input with no signal (every energy 0) a UMTS search ends in NO_CELL.

Metal revision
~~~~~~~~~~~~~~

Each bit of the REVISION field is wired from its own tie cell, next to a tie cell of the
other value, so a revision that changes only metal can set a bit by moving its wire to the
other tie. Each part counts its own metal revisions. Read REVISION together with CAPABILITY
to tell one metal revision of a part from another. The field holds its value at all times,
after reset, during and after a search and after a WRITE. Addresses above 0x11 read 0x0000.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Part
     - REVISION
     - Release
     - Change
   * - pictor
     - 0x0000
     - 1.2
     - First release with the REVISION register and spare cells. SOFT_RESET leaves
       IRQ_STATUS bit 0 as it is.
   * - pictor
     - 0x0001
     - 1.3
     - Made in the metal and via layers of release 1.2. SOFT_RESET clears IRQ_STATUS
       bit 0 (section `Resets`_).
   * - pictor8
     - 0x0001
     - 2.0
     - First release of the part, built with the RTL of release 1.3, so SOFT_RESET clears
       IRQ_STATUS bit 0. The RTL ties REVISION bit 0 high.

Release 1.1 has no REVISION register and returns 0x0000 at 0x11, as at any unused address.

Parts
~~~~~

A host driver tells the parts apart by CAPABILITY bits 3 to 0, the correlator count N. It
can rely on SOFT_RESET clearing IRQ_STATUS bit 0 when N is 8, or when N is 4 and REVISION
reads 0x0001 or more. Both parts of release 2.0 meet that rule. On any other combination,
write 1 to IRQ_STATUS bit 0 after SOFT_RESET_DONE to clear it.

.. list-table::
   :header-rows: 1

   * - Part
     - CAPABILITY
     - REVISION
     - CPICH rounds
     - Full UMTS search
     - SOFT_RESET clears search done
   * - pictor (releases 1.0 to 1.2)
     - 0x0824
     - 0x0000
     - 2
     - at most 4 frames
     - no
   * - pictor (releases 1.3 and 2.0)
     - 0x0824
     - 0x0001
     - 2
     - at most 4 frames
     - yes
   * - pictor8 (release 2.0)
     - 0x0818
     - 0x0001
     - 1
     - at most 3 frames
     - yes

Searches
--------

GSM search
~~~~~~~~~~

GSM_SEARCH switches the channel filter to its GSM coefficient set (the 541.67 kS/s
resampler runs at all times) and waits for an FCCH burst. When one passes the FCCH test, its frequency error is measured
and the SCH window of the next TDMA frame is captured, derotated, correlated with the
extended training sequence, equalized and decoded. The result is a GSM_CELL report, or a
NO_CELL report with reason 4 (no FCCH within GSM_TIMEOUT frames) or 5 (CRC failure). After
a GSM_CELL report, gsm_strobe follows the cell's TDMA frame.

UMTS search
~~~~~~~~~~~

UMTS_SEARCH clears the exclusion list and runs three stages, each of which must pass its
test before the next starts:

1. P-SCH: 512 samples prime the Golay delay line, then slot energies are accumulated over
   15 slots (one frame) at 5,120 half-chip positions, and the strongest position outside
   the exclusion list is tested against the mean of all 5,120.
2. S-SCH: 15 slots of S-SCH correlation at that slot timing, then the comma-free decode
   gives the scrambling code group and the frame boundary.
3. CPICH: the group's 8 primary scrambling codes are correlated over 8 slots each, N codes
   at a time (CAPABILITY bits 3 to 0), in two rounds in pictor and one in pictor8, and the
   best is tested against the mean.

Whatever the outcome, the tried position is added to the exclusion list (8 entries). A
search that passes all three ends with a UMTS_CELL report, and umts_strobe then follows the
cell's frame. A failed stage ends the search with NO_CELL and reason 1, 2 or 3. The
channel filter gives no output until 28 samples have filled it after rst_n rises, so a
search started within a few microseconds of the reset reports up to about 3.3 us later.

UMTS_FOLLOWUP runs the same stages on the stored slot energies, skipping every position
within 2 samples (cyclically) of an entry of the exclusion list. The energies are valid
from the end of the peak search of a P-SCH accumulation until the FOLLOWUP_AGE-th frame
boundary after it, between FOLLOWUP_AGE - 1 and FOLLOWUP_AGE frames later. The default
of 8 bounds the drift of the stored timing to 0.6 samples at 1 ppm. A follow-up with no
valid energies (none stored, a soft reset since, or too old) first clears the exclusion
list and accumulates a new frame, so it reports the strongest cell again. A follow-up with
a full list ends at once with NO_CELL reason 6.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A search command while a search runs
     - Rejected with a BUSY report. The running search goes on.
   * - WRITE or READ during a search
     - Served at once. A WRITE takes effect as stated under `Registers`_.
   * - A search command or READ that executes while a search's result report is being
       queued
     - The search runs until the queue has taken its result report (written or dropped),
       so a search command gets BUSY and STATUS shows the search running. That answer
       follows the result report.
   * - READ of PACKET_ERRORS or REPORT_DROPS in the cycle a new error or drop is counted
     - The report carries the value before the increment, and the increment is kept.
   * - READ of PACKET_ERRORS or REPORT_DROPS whose report is dropped because the queue is
       full
     - The count stays, and REPORT_DROPS counts the drop.
   * - READ of PACKET_ERRORS or REPORT_DROPS followed by a SOFT_RESET
     - If the SOFT_RESET discards the REGISTER report, the count stays whole. A report that
       has started on ho_data is completed and takes its value off the count. A READ that
       comes during the rest of that report waits for it (at most about 160 ns).
   * - Several READs of one counter before their reports are sent
     - Each report carries the count made since the report before it, so the sum of the
       reports received is the count.
   * - Packets back to back
     - Each is taken in order. Reports are queued in order of the commands and events that
       made them.
   * - Report queue full (32 bytes)
     - The queue holds 32 bytes that the transmitter has not yet taken. The transmitter
       takes each byte as it starts sending it, a report's first byte included, so after
       a flood 32 bytes can wait behind the byte on the pins. SOFT_RESET_DONE reports are
       counted apart from the 32 bytes, and up to 7 can wait to be sent. A report that does
       not fit whole, or the SOFT_RESET_DONE of a SOFT_RESET while 7 wait, is dropped,
       REPORT_DROPS counts it and IRQ_STATUS.report_drop is set. A packet is never cut.
   * - Bad CRC, odd length or unknown command
     - The packet is dropped whole, as stated under `Host input packets`_.
   * - SOFT_RESET during a search
     - The search stops with no result report. The search engine is cleared, stored slot
       energies become invalid and the exclusion list is cleared.
   * - SOFT_RESET while a report is being sent
     - The report in flight is completed whole. Queued reports behind it are discarded,
       except SOFT_RESET_DONE reports, which are kept. The SOFT_RESET_DONE reports are
       sent after the soft reset, ahead of every report made after the SOFT_RESET.
   * - SOFT_RESET in the cycle in which a search's result report is queued, or while a
       result report is being sent
     - The soft reset's clear of IRQ_STATUS bit 0 wins over the search-done event of that
       cycle, and bit 0 is 0 when SOFT_RESET_DONE is sent. A result report in flight, or one queued in that cycle
       and sent at once, still arrives whole ahead of SOFT_RESET_DONE, with bit 0 clear.
       Take every result report that arrives before SOFT_RESET_DONE as the aborted search's.
   * - A packet with more than one fault
     - One PACKET_ERROR report, with the first reason that applies in this order: no whole
       byte (2), unknown command code (3), odd nibble count or wrong length (2), bad CRC (1).
   * - Several SOFT_RESET packets close together
     - Each restarts the 16-cycle reset and gets its own SOFT_RESET_DONE, up to the limit
       stated for a full report queue. No SOFT_RESET_DONE starts while a soft reset runs.
   * - A report made by a command that came before a SOFT_RESET but not yet queued
     - Discarded, like the queued reports.
   * - An event and a write of 1 to its IRQ_STATUS bit in the same cycle
     - The event wins and the bit stays set. The search-done bit is set only when the
       result report is actually queued, not when it is dropped.
   * - A command in the first hi_clk cycle after a reset ends
     - Taken, if its first nibble is sampled after rst_n has been high for 2 hi_clk
       periods. A packet whose hi_frame was already 1 when the host side left reset is ignored up
       to the next rising hi_frame.
   * - A packet during rst_n low
     - Ignored. No port accepts a transfer while the logic behind it is in reset.

Resets
------

rst_n resets the whole chip. It is asserted asynchronously and released through one
synchronizer per clock domain (clk_main and hi_clk). It must stay low for at least 100 ns
with clk_main and hi_clk running, which covers two periods of hi_clk and the clearing of
the host FIFO from both sides. After rst_n rises, a packet is taken if its first nibble is
sampled after rst_n has been high for 2 hi_clk periods, and ho_frame, gsm_strobe,
umts_strobe and irq are 0 from reset onwards. There is no pin that resets one clock
domain alone: if hi_clk is stopped, the host side simply stays in reset until two edges
have passed.

SOFT_RESET resets the search engine (GSM and UMTS chains, CPICH bank, search sequencer)
for 16 clk_main cycles, with every clock gate open. At its start the report queue discards
every report behind the one on the pins, which is completed, and every report being
written or not yet queued. SOFT_RESET_DONE reports of earlier soft resets are kept. A
search command that comes during the soft reset waits for its end. Other packets do not
wait, and their reports follow SOFT_RESET_DONE. In each of the 16 cycles the soft reset
also clears IRQ_STATUS bit 0 (search done), and the clear wins over a search-done event in
the same cycle (section `Requests that meet`_). A write of 1 to IRQ_STATUS still
loses to an event. irq follows IRQ_STATUS and IRQ_ENABLE as at any other time, and falls
within two ho_clk periods of the clear when no other enabled bit is set. IRQ_STATUS bits 1
and 2, IRQ_ENABLE, the counters and every other register keep their state, as do the host
link, its FIFO and the frame timer. The front end keeps running, so gsm_strobe and
umts_strobe keep following the cell found last. SOFT_RESET_DONE is sent when the soft reset
has finished, after the report on the pins and any earlier SOFT_RESET_DONE.

Scan
----

With test_mode = 1, clk_main clocks every register, including those on the divided clocks
and the host input side, and the reset synchronizers are bypassed by rst_n. With scan_en = 1
the four chains shift from scan_in[3:0] to ho_data[3:0] on the rising edge of clk_main,
at up to 25 MHz, with rst_n held high. The chain lengths are given in the specification.
