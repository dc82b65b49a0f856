Design review
=============

The plan was reviewed before design work began, by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below came with a concrete
failing case. The plan was changed for each, and each is covered by the test or run named
in the last column. A second review of the plan added findings S1 and S2, a review of
the release 1.3 plan added E1 to E4, and a review of the release 2.0 plan, which adds the
eight-correlator part pictor8, added D1 to D7. Where the last column says a run is still to come, the test exists but
has not yet been run on the commit that it needs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scrambling code restarts every 38,400 chips, so a CPICH dwell that starts in
       slot 14 keeps 1/8 of the right code's energy. At 4 correlators every search has a
       round that crosses a frame boundary.
     - high
     - Each correlator keeps its frame-start x state, and the x and y generators reload at
       every frame boundary.
     - Bench run with the dwell crossing a frame boundary; CPICH unit bench at 8 and 4
       correlators.
   * - R2
     - Outer Golay taps read delay-line words that the search never wrote, which gives
       false peaks at positions 0 to 31 for a weak cell.
     - high
     - The first slot starts after 512 samples of the current search have entered the
       delay line, and the inner-stage flops clear at search start.
     - Bench run of two back-to-back searches (strong cell, then weak cell at another
       timing); gate simulation from random starts.
   * - R3
     - Two cells on one carrier: every search peaks on the stronger one, so the weaker is
       never reported.
     - high
     - The banks keep their contents, and a follow-up excludes the reported positions
       (plus or minus 2 samples) and decodes the next peak.
     - Bench run with two cells 4 dB apart and a follow-up that reports both.
   * - R4
     - With noise only, each stage returns its best candidate, so a cell that does not
       exist is reported.
     - high
     - Each stage tests its winner against a noise reference, and a failed stage gives a
       NO_CELL report.
     - Noise-only bench runs for UMTS and GSM that expect NO_CELL.
   * - R5
     - In scan shift the reset synchronizers are scan flops, and a 0 in the last stage
       resets the domain, chain segments included.
     - high
     - In test mode each synchronizer output is bypassed by rst_n through a mux.
     - Scan shift simulation on the final netlist with a pattern that puts 0 in every
       position.
   * - R6
     - A gated chain stopped mid-capture gets no clock edge during a soft reset, so a later
       search resumes from stale state.
     - medium
     - Every clock-gate enable is held on while the soft reset is asserted.
     - Bench run that soft-resets with every chain idle, then runs a GSM and a UMTS search.
   * - R7
     - A soft reset in the middle of an outgoing report leaves a truncated packet.
     - medium
     - The report queue is cleared only at the next packet boundary.
     - Bench run that lands the soft reset on each nibble of a report, then sends a command
       in the first cycle after the reset.
   * - R8
     - Full halos counted in the outline, and the north row with four macros nearly fills
       the side, so a smaller design breaks the floorplan.
     - high
     - Halos are clipped to the core, and the S-SCH accumulator moves to the east edge.
       Each macro row is checked against the side at RTL freeze.
     - The floorplan check in CI, at 8 and at 4 correlators.
   * - R9
     - "Valid 4 to 18 ns after its rising edge" read as a window would fail a capture
       130 ns later, and no check would show it.
     - high
     - Read as an output delay. Capture on the third clk_main edge after conv_clk rises,
       as a multicycle of 3 (hold 2) on the 20 capture flops.
     - The ADC model drives X from 4 ns to 18 ns, so every bench run checks the phase; the
       capture flops' timing at the slow and fast corners.
   * - R10
     - One trellis step per cycle needs 10 real multiplies per cycle.
     - medium
     - The ACS step is enabled once every 16 cycles and the branch metrics share one
       multiplier. The ACS loop stays a single-cycle path.
     - First synthesis area by module; GSM decoder unit bench (cycles per step).
   * - R11
     - North outputs launched on the same clk_ho edge as ho_clk fail output hold by about
       0.2 ns at the fast corner.
     - medium
     - clk_ho is high for one main period of three and the north outputs launch on its
       falling edge.
     - Sign-off output hold and setup of gsm_strobe, umts_strobe and irq at func/slow and
       func/fast.
   * - R12
     - A sliding FCCH window needs 2,300 to 3,400 flops.
     - medium
     - Leaky sums of the differential product and of the power, with a run-length count.
     - Module area at synthesis; GSM bench run and the GSM noise-only run.
   * - R13
     - A soft blockage over a whole channel pushes the wrapper registers 430 um from the
       SRAM pins, over the pin's capacitance limit.
     - medium
     - The wrapper registers sit in a 15 um band under their own pins, and only the rest of
       the channel is soft-blocked.
     - Capacitance after global placement, and sign-off's electrical check.
   * - S1
     - A UMTS peak that fails a later stage was never excluded, so it hid every weaker cell
       on every follow-up and every new search.
     - high
     - Every tried position joins the exclusion list, whichever stage rejects it. NO_CELL
       reason 1 says that no peak is left, and reason 6 that the list is full.
     - Bench run with a strong peak that fails the S-SCH test above a decodable cell.
   * - S2
     - Follow-ups use stored slot timing that drifts with the clock error (7.7 samples
       after 1 s at 1 ppm).
     - medium
     - Stored energies are valid for FOLLOWUP_AGE frames (default 8, 0.2 samples at 1 ppm).
       An older follow-up accumulates a new frame first.
     - Bench run with a follow-up after the age limit.
   * - E1
     - A result report queued (the report queue's CRC write) in the cycle in which
       SOFT_RESET executes raises search_done in the first cycle of search_reset. With the
       event winning over the soft reset's clear, as it does over a write, the RTL would not
       be equivalent to the AND at the register's D input that the layout makes, and
       equivalence would fail hours into the closing run. A result report in flight would also arrive with a
       state of IRQ_STATUS bit 0 that no document gives.
     - high
     - The clear wins in every cycle of search_reset and is written last in the RTL. A result
       report in flight still arrives ahead of SOFT_RESET_DONE with bit 0 clear, and the host
       takes every result report before SOFT_RESET_DONE as the aborted search's. Writes of 1
       keep the rule that an event wins. The interface document lists the case among the
       requests that meet.
     - The bench's SOFT_RESET items against the model: SOFT_RESET in the cycle of the CRC
       write, with and without a packet starting in the next cycle, and on each nibble of an
       outgoing result report.
   * - E2
     - The patch stage reroutes on the routed database with the flow's routing layers
       (Metal2 to Metal5), and the router moves neighbouring wires and clock trunks, which
       FIXED and dont_touch do not prevent. Upper masks change, moved clock wires can use up
       the +0.058 ns hold margin, and no cell may be added to repair it. No sign-off check
       looks at the layers.
     - high
     - The touched nets are routed in a scratch session from the base DEF with every other
       net held as special wiring, on Metal1 to Metal3 only, checked for antennas there and
       spliced into the patched database. The frozen check holds Via3 to TopMetal2 unchanged.
     - Sign-off's frozen check with layers Via3 to TopMetal2, and the mask list of the
       patched GDS against the base.
   * - E3
     - The base is rebuilt in the same run and compared with nothing. The Makefile's default
       of 4 threads differs from the 8 that route-12 used, and any tool change moves cells,
       so the frozen placement and base-layer checks would pass against a base that differs
       from the layers already made, and net names that the patch uses could disappear.
     - high
     - The base is rebuilt from release 1.2's commit on 8 threads, and the stage stops unless
       its final DEF and netlist match the checksums of route-12 in release 1.2's hand-off
       manifest.
     - The base stage's checksum comparison with route-12's hand-off, which must fail once
       on a changed input.
   * - E4
     - The four-state simulation of the final netlist needs IRQ_STATUS bit 0 set, which only
       a finished search does (109,000 cycles to the SCH capture, 532,000 for a GSM timeout
       of one frame). The revision read simulates about 2,400 cycles on 76,289 cells under a
       one-hour limit, and a simulation that waits for a search would time out and fail
       ``make signoff`` hours into the run.
     - medium
     - The simulation sets bit 0 by forcing the report queue's report-queued net for one
       cycle, then sends SOFT_RESET and reads IRQ_STATUS and irq. The search path is left
       to the bench and the next-state function to equivalence.
     - The four-state final-netlist simulation that forces the report-queued net.
   * - D1
     - Synthesis reads only the design file's source list, with its own fixed define, so a
       define that sets N in pictor8's design file never reaches it. build/pictor8 would
       then hold the 4-correlator netlist, the outline would be sized from it, and only
       sign-off's RTL check would show it, hours later. A wrapper around ``pictor`` instead
       moves every instance path, and the SDC (``u_core.u_clock_reset``,
       ``u_pad_adc_*``), the crossings, the region patterns and the revision pairs then
       match nothing.
     - high
     - A top module ``pictor8`` whose file differs from rtl/pictor.sv only in its name and
       the parameter passed to ``pictor_core``, so every instance path is the same. A
       landing check compares the two tops.
     - pictor8's first synthesis: 8 cpich_correlator instances of 779 cells, a bank of
       10,361 cells. The top comparison (scripts/check_tops.py) in the landing checks, with
       a changed line (tests/cases/tops) on which it must fail. ``signoff run --early`` on
       pictor8's scan-stage database in the landing checks, which passed from clean clones
       of this release's commits.
   * - D2
     - Only the workload run reads N. The bench's register table and the model expect
       CAPABILITY 0x0824, where pictor8 reads 0x0818, so the host_link and resets runs
       would fail at pictor8, and with them the bench, gate simulation and mutants.
     - high
     - The bench and the model take N from the NUM_CORRELATORS define of each part's design
       file and derive CAPABILITY's expected value from it. pictor8's limits hold
       bench_num_correlators at exactly 8, which cross-checks the define.
     - The bench on both design files in the landing checks. pictor8's bench with the
       define set to 4 (tests/cases/bench/pictor8_four_correlators.toml) fails all three of
       its runs on CAPABILITY 0x0818 against 0x0824 (Verification plan, section Runs).
   * - D3
     - An outline sized for 53% from the area between scan stitching and the clock tree
       misses the window. The first part grew about 6% from scan to the final layout and
       about 1% from the tree, and reads 53.49%. Sized at scan, pictor8 would read about
       56%, sized after the tree about 53.5%, and the outline would then be fixed.
     - high
     - Aim at 53.0% on the final layout. The stage's area is scaled by the measured growth
       with the new grid's spare clusters counted, and the outline is fixed only after a
       pass through routing and the ECO stage reads within a quarter point of 53.0%
       (Specification, section Outline).
     - route8-1 read 52.92% after global routing, and the floorplan check read 52.88% on
       route8-2's final layout, within a quarter point, before the outline was fixed. It
       read 52.88% again on route8-4. The reading at release is still to come.
   * - D4
     - Every landing check at both levels would about double the CI time. CI took about 27
       minutes with 11 checks at route-7 and ran 19 checks before this release. A placement of the current
       RTL as ``pictor`` predicts nothing that ships, because pictor's layout is rebuilt
       from release 1.2's commit and patched.
     - medium
     - The bench on both design files, pictor's checks on its synthesized netlist, and
       pictor8's flow through scan stitching with the placed, early, floorplan, spare,
       revision, SOFT_RESET and scan shift checks. Coverage and mutants of pictor8 run in
       its whole sign-off.
     - A timed ``.ci/run`` from a clean clone, with an empty HOME and NUM_CORES=8: 27 of
       27 checks passed in 1,400 s (commit 52cd758, otherwise idle machine), against
       1,802 s for release 1.3's landing. A run beside a flow run and a whole sign-off run
       took 1,815 s (commit d13613b).
   * - D5
     - Both GDS files hold the kit's seal-ring cell under the same name at different sizes
       (about 2,487 and 2,540 um), so loading both into one library merges them or
       overwrites one. Renaming only the top cell, LEF macro and Liberty cell does not let
       the parts share a library.
     - medium
     - Every cell that the flow draws in a part's GDS, the seal ring and the vias among
       them, carries the part's name.
     - ``make handoff`` loads both parts' GDS into one library with
       scripts/library_check.py and fails on a shared cell name whose contents differ. Its
       self-test (``make check-library``) must fail on small layouts that keep the kit's
       names. ``make handoff`` of each part (route-13n and
       route8-4) loaded both final GDS into one library of 323 cells, 240 of them shared
       and identical.
   * - D6
     - pictor's spare grid (222 um pitch) would stop about 165 um short of the east edge of
       a 1,830 um core and leave host-link registers 183 to 199 um from a cluster, against
       the 160 um rule.
     - medium
     - The pitch is derived again for pictor8's core, 203 um (a ninth of the core), which
       gives 69 clusters in the scan-stage database.
     - The spare check on pictor8's route8-4: 69 clusters placed, every register within
       131.0 um of a cluster.
   * - D7
     - The check scripts export BLOCK=pictor and read build/pictor, the chip view check
       names the macro ``pictor``, and the pad list and hand-off set exist once, so
       pictor8's own checks would judge the first part's data or overwrite its pad list.
       The constraints are shared, so an edit made for pictor8 also retimes route-13.
     - medium
     - The scripts take the level as an input (block, build folder, design file, chip
       name), and each part has its own pad list and hand-off set. A change to the shared
       constraints is signed off on both parts.
     - Each own check run at pictor8 names pictor8's level, design file, build folder and
       inputs in its log (build/checks/pictor8). pictor's whole sign-off on its final
       layout written again with this release's cell names (route-13n) ended as route-13
       did, with the same figures. Both whole runs on the release commit are still to
       come.

Changes after RTL freeze
------------------------

The RTL changed after freeze for release 1.2 (C1) and for release 1.3 (C2). Each change,
its reason and its cover are listed here in the form of the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Release 1.1 has no register that software can read to tell one metal revision from
       another, and no spare cells, so a late fix cannot be made in the metal layers only.
     - medium
     - A read-only REVISION register at 0x11, whose four bits come from kept tie pairs
       that one metal change can swap, and clusters of spare cells on a 222 um grid.
     - Bench reads of REVISION after reset and after a search against the model; the
       final netlist's trace of each bit from its tie cell to the read logic; the spare
       check on the final layout; reset X check and scan shift on the final netlist.
   * - C2
     - A host aborts a GSM or UMTS search with SOFT_RESET after its result report is queued
       and before reading it. SOFT_RESET discards the queued report, but IRQ_STATUS bit 0
       keeps its state, and irq stays asserted for a report that never comes. The bench's
       SOFT_RESET items expect bit 0 clear after SOFT_RESET_DONE, which release 1.2's RTL
       does not give.
     - medium
     - SOFT_RESET clears IRQ_STATUS bit 0 in every cycle of search_reset, ahead of a
       search-done event in the same cycle (E1), and REVISION reads 0x0001. In the layout, a
       spare 2:1 multiplexer of the nearest cluster ANDs the D net of irq_status bit 0 with
       the inverse of search_reset, and revision bit 0 moves from its tie-low to the tie-high
       beside it. No cell is added, removed, resized or moved.
     - The bench's SOFT_RESET items and REVISION reads against the model; equivalence of the
       final netlist with the resynthesized RTL; the four-state final-netlist simulations of
       the REVISION read and the SOFT_RESET clear; sign-off's frozen check against the base.
