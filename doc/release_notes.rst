Release notes
=============

Release 2.0 (in progress)
-------------------------

Release 2.0 adds a second part, ``pictor8``, with NUM_CORRELATORS at 8 for small cells that
need the faster UMTS search, at most 3 frames against pictor's 4. It is the same RTL under
the top module pictor8, laid out in its own 2,540 um die and signed off as a level of its
own. Faults at the host link, the UMTS tests and the FCCH detector are mended in the
RTL of both parts, so ``pictor`` is laid out again from its RTL (route-18) instead of
release 1.3's patched layout, and pictor8's layout is route8-9. The release is not made yet:
``make signoff`` from a clean clone of one commit for both parts, the hand-off of both from
that build and ``signoff run --release`` for each configuration are still to run. The
figures below come from runs in the working checkout.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- A second SOFT_RESET keeps the SOFT_RESET_DONE reports of earlier ones. They are counted
  apart from the 32-byte report queue and sent after the soft reset, ahead of every later
  report, and only search commands wait for the end of a soft reset. A report of a packet
  that came before a SOFT_RESET and is not yet queued is discarded like the queued ones
  (Interface, section Requests that meet).
- A READ of PACKET_ERRORS or REPORT_DROPS reports the count that no earlier REGISTER
  report of the counter carries, and the count falls by that value only when the REGISTER
  report is sent. A report that the full queue drops or a SOFT_RESET discards leaves the
  count (Interface, section Registers).
- The P-SCH, S-SCH and CPICH tests are strict, so a UMTS search on an input with every
  energy 0 ends in NO_CELL.
- The FCCH frequency sum is placed from the end of the test run, which follows the end of
  the tone, in blocks of 16 samples kept in the burst memory during the search. Legal data
  before the burst that turns the phase like the tone no longer moves it. The sum covers
  128 samples at the default FCCH_RUN, and fcch_done comes 222 cycles after the failing
  sample (Front end, section FCCH detector).
- A report of n bytes takes n + 3 clk_main cycles in the report queue (n + 5 before), so
  the host protocol can no longer fill the host FIFO.
- pictor is built by the flow from its RTL, with pictor8's clock-gate branch balance. The
  scripts of metal revision 1 stay in flow/revision1 and made route-13 at commit ee2c4d3.
- The clock-gate branch report fails on a branch more than 150 ps from the ungated
  registers at slow and on a delay cell on a D path between a gated branch and the ungated
  registers (Specification, section Clocks).
- New part pictor8: top module in rtl/pictor8.sv, which differs from rtl/pictor.sv only in
  the module name and the parameter passed to ``pictor_core``, design file
  designs/pictor8.json, sign-off configuration signoff/pictor8.toml with its limits, flow
  files flow/pictor8 and build folder build/pictor8. A landing check compares the two tops.
- CAPABILITY reads 0x0818 in pictor8 (8 correlators, 1 CPICH round) and 0x0824 in pictor.
  REVISION reads 0x0001 in both, and SOFT_RESET clears IRQ_STATUS bit 0 in both. A host
  driver tells the parts apart by CAPABILITY bits 3 to 0 (Interface, section Parts).
- pictor8's outline is a 1,829.76 um by 1,829.52 um core in a 2,540 um die, sized for 53.0%
  of the free area on the final layout from its scan-stage area scaled by the first part's
  growth (Specification, section Outline). Its pads keep pictor's order, edges and cells.
- pictor8's spare grid has a pitch of 203 um, a ninth of its core, with 68 clusters
  (Specification, section Spare cells).
- pictor8's clock tree balances each clock-gate branch against the ungated registers of
  clk_main with buffers ahead of the early branches (Specification, section Clocks).
- The bench and the reference model take the correlator count and the chip top from the
  NUM_CORRELATORS and CHIP defines of each part's design file, and derive CAPABILITY's
  expected value from them. pictor8 has a tenth run, umts_frame_boundary.
- The own check scripts take the level as an input, and each part has its own pad list
  (doc/pad_list.rst, doc/pad_list_pictor8.rst) and hand-off set (build/handoff/pictor,
  build/handoff/pictor8).
- Every cell that the flow draws in a part's GDS, the seal ring and the vias among them,
  carries the part's name (``pictor_sealring``, ``pictor8_VIA_...``), and ``make handoff`` loads
  both parts' GDS into one library and fails on a shared cell name whose contents differ
  (Integration notes, section Hand-off views).
- ``make signoff`` builds and signs off both parts, one after the other.
- The landing checks run the benches on both design files, pictor's checks on its
  synthesized netlist and pictor8's flow through scan stitching with its placed checks,
  each part as a background group beside the benches, and the self-tests of the library
  check and the clock-gate branch judge, and the cases of the TM2.bR and pad-join checks.
  From a clean clone of commit 82f1b33 they passed 32 of 32 in 1,912 s (release 1.3's: 26
  checks in 1,802 s).
- Placement no longer repairs hold against ideal clocks; the tree stage repairs it. The
  route stage puts no diode beside macro inputs that a tie cell drives, and its hold repair
  leaves the reset pins alone, as the tree stage does. pictor's ECO stage takes pictor8's
  fixes for recovery buffers and clock buffers (Runs, section Read clears at the pins, FCCH
  sum from the run's end).
- The FCCH frequency sum covers at most 12 blocks (192 samples) at any FCCH_RUN, so data
  before the burst stays out of it at long FCCH_RUN values as well, and fcch_done comes at
  most 230 cycles after the failing sample (Front end, section FCCH detector). The bench's
  search_inputs run checks four lead carriers at FCCH_RUN 0x00F0 to 0x0140 (fcch_long_run).
- A balance stage after routing moves each clock-gate branch that lies more than 100 ps from
  the ungated registers by whole buffers ahead of its gate. The tree stage and the ECO stage
  take hold repair's delay cells off D paths between a gated branch and the ungated
  registers where the path keeps 0.03 ns of hold without them (Specification, section
  Clocks). Both parts now meet the clock-gate rule.
- The two core rings are 5 um apart (3 um before), so that their TopMetal2 sides meet the
  kit's recommended rule TM2.bR, 5 um beside a line wider than 5 um over a run of more than
  50 um. ``scripts/check_wide_space.py`` judges that rule on each part's final layout among
  the own sign-off scripts, and the landing checks run its cases (Floorplan and power, section Power
  grid).
- The ECO stage has a second round in a session of its own: it lists the SRAM pins again on
  the ECO's own extraction, with the first round's limits (85% of 64 fF and of 0.595 ns), and
  buffers each one over them beside its macro. The first round's new wires can add coupling
  to a read-data net that it left alone. A pin still over after the second round stops the
  stage.
- Every core supply pad is joined to its own core ring on every edge. The power-grid stage
  carries the north and south pad stubs, which pdngen stopped 2 um short of the rings'
  TopMetal2 sides, into their own ring: VDD on TopMetal2, VSS across the VDD ring on
  TopMetal1 with a TopVia2 array into the VSS ring. ``scripts/check_pad_join.py`` judges the
  joins on each part's final layout among the own sign-off scripts, and the landing checks
  run its cases (Floorplan and power, section Power grid). The worst static drop falls to
  0.47% (VDD) and 0.44% (VSS) at pictor and 0.48% and 0.40% at pictor8.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - pictor (route-18)
     - pictor8 (route8-9)
   * - Synthesized cells (sign-off's count)
     - 59,049
     - 62,627 (planned 66,000)
   * - Placed cells, cell area
     - 76,327, 1,182,428 um2
     - 81,535, 1,269,407 um2
   * - Die
     - 2,487 um
     - 2,540 um
   * - Utilization of the free area
     - 53.44% (target 53.0 within 0.5)
     - 52.78%
   * - Full UMTS search
     - 3.175 frames
     - 2.575 frames
   * - Setup at the slow corner (func, scan)
     - +0.623, +0.750 ns
     - +0.590, +0.627 ns
   * - Hold at the fast corner (func, scan)
     - +0.093, +0.051 ns
     - +0.105, +0.084 ns
   * - Worst clock-gate branch against the ungated registers, slow corner
     - +75.0 ps (equalizer)
     - +110.4 ps (UMTS)
   * - Power at slow from the workload, worst core-rail drop
     - 41.5 mW, 0.47% (VDD)
     - 44.5 mW, 0.48% (VDD)
   * - Wire
     - 2.736 m
     - 2.914 m

Open
~~~~

- The release runs above.
- The three 'tool:' rows of both parts: gate simulation of the final netlist, power and
  drop, with their stand-ins.

Release 1.3
-----------

Release 1.3 is the flat chip ``pictor`` at commit f8f3057, metal revision 1 of release
1.2's layout. Its layout route-13 was built by ``make signoff`` from a clean clone of commit
f8f3057 into an empty build folder on 8 threads (8,353 s with sign-off and the own
scripts): the run rebuilt route-12 from commit edd42a3, found it equal to route-12's
checksums, patched it in metal and judged the patched layout. That run ended in::

    SIGNOFF OPEN pictor (not signed off): 28 passed; open: gatesim, power, ir; not applicable: lock, levels, faults

and the project's 16 own scripts passed. Later commits change documents and figures only.

**The release is not signed off.** ``signoff run --release`` on commit f8f3057, in the same
clone beside the whole run, in 3,973 s on 4 jobs, printed::

    SIGNOFF FAIL pictor (not signed off): 28 passed; failed: gatesim, power, ir; not applicable: lock, levels, faults

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- SOFT_RESET clears IRQ_STATUS bit 0 (search done) in every cycle of search_reset, and the
  clear wins over a search-done event in the same cycle. A result report already in flight
  still arrives ahead of SOFT_RESET_DONE, with bit 0 clear, and the host takes every
  result report before SOFT_RESET_DONE as the aborted search's. Writes of 1 to IRQ_STATUS
  still lose to an event, and bits 1 and 2, IRQ_ENABLE and the counters keep their state
  (Interface, sections Registers, Requests that meet and Resets). This is the second RTL
  change after freeze (Design review, section Changes after RTL freeze).
- REVISION reads 0x0001.
- The change is made in the metal layers of route-12 alone: a spare mux2 gates irq_status
  bit 0's D with search_reset, revision bit 0 moves to its tie-high, and seven nets are
  routed again on Metal1 to Metal3 with every other net held. No cell is added, moved,
  resized or removed, and the base layers and every mask from Via3 up are route-12's
  (Integration notes, section Metal-only changes).
- The flow builds release 1.2's layout from its own commit and stops unless it equals
  route-12's checksums, then patches it in a scripted stage that writes the same DEF twice.
- New own sign-off scripts: the SOFT_RESET simulation of the final netlist and the mask
  list. The spare check reads the patch list and marks the used spares, and the revision
  read expects the model's metal revision.
- The bench has a ninth run, soft_reset_irq, and the control unit bench meets SOFT_RESET in
  the cycle of the report queue's CRC write.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off set of release 1.2, written again from route-13 by ``make handoff``
(26 files, 414.3 MB, manifest naming route-13 and commit f8f3057), with these
changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - Mask list, reports/mask_list.csv and reports/mask_list.rst
     - written by scripts/mask_list.py from route-12's GDS and the patched one: each GDS
       layer whose shapes differ, with its shape counts
   * - Spare list, reports/spares.csv
     - written by scripts/check_spares.tcl, now with a column ``used`` that marks the spare
       that the patch uses

Figures
~~~~~~~

The figures of the release are those of the README's table, all from route-13. Against
release 1.2, the worst setup, hold and recovery are unchanged (+0.412, +0.058 and
+0.504 ns), the placed cells and cell area are the same, and the wire is 623 um longer.
The setup path into irq_status bit 0 lost about 0.66 ns to the patch and keeps 3.8 ns.

Open at release
~~~~~~~~~~~~~~~

- Gate simulation of the final netlist, sign-off's power and its drop analysis, as 'tool:'
  rows, as in release 1.2. Equivalence, the reset X check, the revision read, the SOFT_RESET
  simulation, the scan shift simulation and the own static-drop check stand in.
- Utilization is 53.49%, 0.01 points inside the target's half point.
- The bench's runs take 96 s together against the 40 s aim.
- The main bench meets SOFT_RESET in the cycle of the queue's CRC write by timing alone, and
  the final-netlist simulation forces the report-queued net instead of running a search.
- Hold at the fast corner is 58 ps above the 50 ps uncertainty, and the UMTS clock gate's
  branch still arrives late against the ungated registers.
- The chip's Liberty models carry the latest output arrival from clk_main at the 10 pF board
  load only, and no scan-mode model.

Release 1.2
-----------

Release 1.2 is the flat chip ``pictor`` at commit edd42a3 ("Run record figures of route-11
..."). It changes the base layers once, so that later fixes can be made in the metal layers
only. Its layout route-12 was built by ``make signoff`` from a clean clone of commit edd42a3
into an empty build folder on 8 threads (7,086 s with sign-off and the own scripts).
That run ended in::

    SIGNOFF OPEN pictor (not signed off): 27 passed; open: gatesim, power, ir; not applicable: lock, frozen, levels, faults

and the project's twelve own scripts passed. Later commits change documents, figures and the file list of the control unit bench, which
``make signoff`` does not run. Commit edd42a3's own landing checks do not pass, because its
control unit bench does not build: the bench's file list lacks metal_revision, which
config_regs instantiates. Commit 9d4d4ac mended the list and changed no design file.

**The release is not signed off.** ``signoff run --release`` on commit edd42a3, in the same
clone beside the whole run, in 3,662 s on 4 jobs, printed::

    SIGNOFF FAIL pictor (not signed off): 27 passed; failed: gatesim, power, ir; not applicable: lock, frozen, levels, faults

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- A read-only register REVISION at 0x11 gives the metal revision in bits 3 to 0, 0 in this
  release. Each bit is wired from its own tie-low cell, with a tie-high cell against it on
  the same row, so one metal-only change sets one bit (Interface, section Metal revision).
  This is the only RTL change after freeze (Design review, section Changes after RTL
  freeze). The model, the bench and a four-state read on the final netlist cover it.
- 57 clusters of spare cells, 627 cells and 8,998 um2, stand on a 222 um grid over the
  standard-cell area, 13 of them moved off grid points that a macro or halo blocks. Each
  holds a NAND2, a NOR2, an XNOR2, an AND-OR-invert, a 2:1 multiplexer, an inverter and a
  buffer of drive 2, a scan flop held in reset and three tie cells, with every input tied
  and every output open. Every register lies within 142.1 um of a cluster (Specification,
  section Spare cells).
- The flow adds the clusters after global placement and keeps them out of the scan chains,
  and the ECO stage puts a diode beside each gate that routing left over its antenna ratio.
- New own sign-off scripts: the spare check (plan, ties, open outputs, chains, keep-outs,
  dont_touch, register distance and the revision ties), with nine faulty cases, and the
  revision read.
- The hand-off set holds the spare list, and the integration notes say how a metal-only
  change uses the spares and the revision register (Integration notes, sections
  Metal-only changes and Metal revision).

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off set of release 1.1, written again from route-12 by ``make handoff``
(24 files, 414.3 MB, manifest naming route-12 and commit edd42a3), with the spare list added:

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - Spare list, reports/spares.csv
     - written by scripts/check_spares.tcl from the final database: instance, cell, cluster,
       lower-left corner in um and orientation of each of the 627 spare cells

Figures
~~~~~~~

The figures of the release are those of the README's table, all from route-12. Against
release 1.1, setup at the slow corner is +0.412 ns against +0.438, hold at the fast corner
+0.058 ns against +0.050, placed cells 76,289 against 75,606 and utilization 53.49% against 53.0%.

Open at release
~~~~~~~~~~~~~~~

- Gate simulation of the final netlist, sign-off's power and its drop analysis, as 'tool:'
  rows, as in release 1.1 and tried again with signoff 1.6d. Equivalence, the reset X check,
  the revision read, the scan shift simulation and the own static-drop check stand in.
- Utilization is 53.49%, 0.01 points inside the target's half point.
- The bench's runs take 68 s together in route-12's sign-off against the 40 s aim.
- Hold at the fast corner is 58 ps above the 50 ps uncertainty, and the UMTS clock
  gate's branch still arrives late against the ungated registers; the tree's settings are
  those of release 1.1.
- The chip's Liberty models carry the latest output arrival from clk_main at the 10 pF board
  load only, and no scan-mode model.
- No metal-only change has yet been made on this base; the spares and the revision bits have
  been checked on the layout and, for bit 0 and bit 2, in a netlist copy, not in a rerouted
  database.

Release 1.1
-----------

Release 1.1 is the flat chip ``pictor`` at commit f744e2c ("Clock gate report: take the worst
branch crossing ..."). The RTL, the constraints and the flow up to routing are those of
release 1.0, and its layout route-10 was built by ``make signoff`` from a clean clone of commit
f744e2c into an empty build folder on 8 threads (7,393 s with sign-off and the own scripts).
route-10's synthesized netlist and routed database are route-9's byte for byte. That run
ended in::

    SIGNOFF OPEN pictor (not signed off): 27 passed; open: gatesim, power, ir; not applicable: lock, frozen, levels, faults

and the project's ten own scripts passed. Later commits change documents only.

**The release is not signed off.** ``signoff run --release`` on commit f744e2c, in the same
clone beside the whole run, in 4,198 s on 4 jobs, printed::

    SIGNOFF FAIL pictor (not signed off): 27 passed; failed: gatesim, power, ir; not applicable: lock, frozen, levels, faults

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The hand-off set holds the chip's own views: a LEF abstract of the die with its 59 bond
  pads as TopMetal2 pins over the pad openings, with use and direction, and Liberty models of
  the functional mode at the slow, typical and fast corners, each written in a session of its
  own from the final layout with sign-off's parasitics. ``make handoff`` checks both against
  the pad list before it writes the manifest (Integration notes, section Chip abstract and
  timing models).
- The ECO stage takes the SRAM pins and the hold endpoints in name order, so it writes one
  result from run to run. ``make eco-repeat`` shows it: two more runs on route-10's routed
  database and the stage of the run itself wrote the same DEF, netlist and lists.
- The own sign-off scripts include a report of each clock-gate branch's insertion delay
  against the ungated registers, with the worst paths between them and the branches of the
  worst hold paths.
- The die-area goal holds the outline frozen at RTL freeze, 2,487 um square (6,185,169 um2),
  within rounding.
- The specification's static-drop figures are route-10's.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off set of release 1.0 with these additions, from ``make handoff`` on route-10
(23 files, 413.1 MB, manifest naming route-10 and commit f744e2c):

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - Chip LEF abstract, pictor/pictor.lef
     - written by scripts/chip_lef.py from the final database
   * - Chip Liberty models, pictor/pictor_<corner>.lib, at three corners
     - written by scripts/chip_timing_model.tcl, OpenROAD's write_timing_model with the
       output arcs added

Figures
~~~~~~~

The figures of the release are those of the README's table, all from route-10 and all equal
to release 1.0's: setup +0.438 ns at the slow corner and hold +0.050 ns at the fast corner in
both modes, 57,320 synthesized logic cells, 75,606 placed cells at 53.0% of the free core area,
a 2,487 um die, static drop 0.62% on VDD and 0.45% on VSS, and a full UMTS search in 3.175
frames.

Open at release
~~~~~~~~~~~~~~~

- Gate simulation of the final netlist, sign-off's power and its drop analysis, as 'tool:'
  rows. The ADC supply pads as ports of the RTL and netlists were tried: sign-off writes them
  only where AVDD and AVSS are not supply nets, and then its grid and ir checks fail, while
  pads on nets of their own are shorts by LVS (Runs, section ADC supply pads as ports). The
  RTL and layout keep the representation of release 1.0. Equivalence, the reset X check, the
  scan shift simulation and the own static-drop check stand in.
- The bench's runs take 69 s together in route-10's sign-off against the 40 s aim.
- Hold is met with 50 ps of slack above the 50 ps uncertainty, on paths into the UMTS clock
  gate's branch, which arrives 0.54 ns late at the fast corner because the tree stage does
  not balance the gated trees with the ungated one. The ECO's 10 hold cells stay; the tree
  was not changed (Runs, section Clock-gate branches).
- The chip's Liberty models carry the latest output arrival from clk_main at the 10 pF board
  load only, and no scan-mode model; the scan test note covers the scan mode.

Release 1.0
-----------

Release 1.0 is the flat chip ``pictor`` at commit 74e3dc8 ("Run record figure: hold slack
0.05 ns ..."), with NUM_CORRELATORS at 4, the CAPABILITY register at 0x10 (reads 0x0824)
and the nine outputs on the 30 mA pad. Its layout is route-9: the whole flow, synthesis to
GDS, run by ``make signoff`` from a clean clone of commit 74e3dc8 into an empty build folder
on 8 threads (about 43 minutes of flow, 6,651 s with sign-off and the own scripts). route-9
is route-8, a clean rebuild of route-7 that reproduced its netlist and layout byte for byte,
with an ECO stage that adds 10 hold cells. That run ended in::

    SIGNOFF OPEN pictor (not signed off): 27 passed; open: gatesim, power, ir; not applicable: lock, frozen, levels, faults

and the project's nine own scripts passed. Later commits change documents only.

**The release is not signed off.** ``signoff run --release`` on commit 74e3dc8, in the
same clone beside the whole run, in 4,060 s on 4 jobs, printed::

    SIGNOFF FAIL pictor (not signed off): 27 passed; failed: gatesim, power, ir; not applicable: lock, frozen, levels, faults

The release bars allow no open row, so the three items that the whole run lists as open
('tool:' rows of sign-off itself) fail there. Every other check passed. Its DRC noted that
the kit's extra rules were not run, which sign-off leaves out for a release of over 10,000
cells. Two earlier candidates got the same two verdicts: commit 3c83083 on route-7, not
landed because its landing checks stopped on the floorplan check of the scan-stage
database, and commit 9b925a3 on route-8, whose hold margin was 7 ps.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the closing layout writes build/handoff. The hand-off set is not
committed, because it holds the GDS, the netlist and the parasitics; its generator is.

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - GDS with seal ring and fill
     - build/pictor/6_final.gds
   * - Final netlist
     - build/pictor/6_final.v
   * - SDC of the functional and scan-shift modes
     - constraints/func.sdc, constraints/scan.sdc
   * - SPEF at the slow, typical and fast corners
     - sign-off's extraction of the final layout
   * - ADC views (LEF, Liberty at three corners, behavioral model)
     - views/adc_dual10, tb/adc_dual10_model.sv
   * - Pad list with board timing
     - doc/pad_list.rst
   * - Scan test note
     - doc/scan_test.rst
   * - Manifest with each file's size and SHA-256, the run and the commit
     - written by scripts/handoff.py

Figures
~~~~~~~

The figures of the release are those of the README's table, all from route-9. The main
ones: setup +0.438 ns at the slow corner and hold +0.050 ns at the fast corner in both
modes, 57,320 synthesized logic cells, 75,606 placed cells at 53.0% of the free core area,
a 2,487 um die, and a full UMTS search in 3.175 frames.

Open at release
~~~~~~~~~~~~~~~

- Gate simulation of the final netlist, sign-off's power and its drop analysis, as
  'tool:' rows: sign-off's flattening writes a circular wire for each analog supply pad.
  Equivalence, the reset X check, the scan shift simulation and the own static-drop check
  stand in.
- The bench's runs take 62 s together in route-9's sign-off (91 s in route-7's) against the
  40 s aim.
- Hold is met with 50 ps of slack above the 50 ps uncertainty, on the Golay correlator.
- The ECO stage orders the SRAM pins that it buffers by database handle, so buffer names
  and the router's result can differ from run to run.

Changes since the route-5 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- NUM_CORRELATORS is 4, so a full CPICH test takes two rounds, and the host reads the count
  from the new CAPABILITY register.
- The ADC capture flops are clocked through a clock gate on the load, so every ADC data pin
  drives its capture flop's D pin alone.
- The outputs use sg13g2_IOPadOut30mA (Pad list).
- The core is 1,776 um square and the die 2,487 um, sized for 53% of the free area.
- The ECO stage puts a buffer or delay cell in front of each endpoint under 0.07 ns of hold
  at the fast corner (10 on route-9), which took hold from +0.007 to +0.050 ns.
- The landing checks read the scan-stage floorplan against an upper bound (at most 53.5%
  before the clock tree), and make signoff keeps the 53.0% target on the final layout.
