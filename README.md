# Pictor-NLM

Pictor-NLM is a GSM/UMTS network-listen synchronization chip for a small cell. When GPS is
unavailable it searches the carrier for surrounding macro cells and reports their frame
timing, identity and frequency error to the baseband over a 4-bit host link. It takes one
complex sample every 15 cycles of a 115.2 MHz clock from a dual 10-bit ADC, which is carried
as a black box, and is built on IHP SG13G2 in a 59-pad ring with nine kit SRAMs. This
repository holds the whole implementation of two parts, each a flat level: `pictor` with
four scrambling-code correlators and `pictor8` with eight. It holds their RTL, testbench,
reference model, constraints, flow, sign-off configurations, hand-off scripts and documents.

| Part | Correlators | CAPABILITY | REVISION | Full UMTS search | Core, die | Layout |
|---|---|---|---|---|---|---|
| `pictor` | 4 | 0x0824 | 0x0001 | 3.175 frames (at most 4) | 1,776 um, 2,487 um | route-18, not released |
| `pictor8` | 8 | 0x0818 | 0x0001 | 2.575 frames (at most 3) | 1,830 um, 2,540 um | route8-9, not released |

The two tops differ only in the module name and the correlator count passed to the core,
so every instance path, constraint, crossing and register is the same. A host driver tells
the parts apart by CAPABILITY bits 3 to 0 (Interface, section Parts).

<img src="doc/figures/layout_pictor8.png" width="560" alt="Final layout of pictor8">

*Final layout of pictor8, route8-9, drawn by the flow's last stage: the first part's
arrangement on a 1,830 um core. The west column and north row of SRAMs with the clock entry
between the two north ones, banks 3 and 4 on the south edge, the S-SCH accumulator on the
east edge, and the ADC with its 40 um placement and 20 um routing keep-outs in the
south-west corner. pictor's final layout, route-18, is doc/figures/layout.png.*

## Status

Neither part is **signed off**.

Both parts are built by the flow from the current RTL (pictor's layout route-18, pictor8's
route8-9), which mends these faults at the pins: SOFT_RESET_DONE kept through a second
SOFT_RESET, strict UMTS threshold tests, a host FIFO that the protocol cannot fill, a
PACKET_ERRORS or REPORT_DROPS count that leaves only with a REGISTER report that is sent
(so a report that the full queue drops or a SOFT_RESET discards keeps it), and an FCCH
frequency sum of at most 12 blocks placed from the end of the test run, which tone-like data
before the burst cannot move at any FCCH_RUN. After routing, a balance stage moves every
clock-gate branch to within 100 ps of the ungated registers by whole buffers, and the tree
and ECO stages take hold repair's delay cells off the D paths between a gated branch and the
ungated registers (Specification, section Clocks). The two core rings are 5 um apart, so that
their TopMetal2 sides meet the kit's recommended rule TM2.bR; sign-off's DRC does not report
this rule's markers on these layouts, and the own check scripts/check_wide_space.py finds 0
markers on both final layouts. Every core supply pad is joined to its own core ring on every
edge: the power-grid stage carries the north and south pad stubs into their own ring, VSS
crossing the VDD ring on TopMetal1, and scripts/check_pad_join.py passes on both final
layouts (Floorplan and power, section Power grid; the close-up doc/figures/pad_join.png shows
pictor's north edge, TopMetal1 red, TopMetal2 blue, TopVia2 black). The ECO stage's second
round buffers the SRAM pins that its own wires take over their limits. Both layouts were
built in the working checkout on 7 threads with the files of a35a833.

Both whole sign-off runs (with `--record`, side by side on 7 threads each) ended in

    SIGNOFF OPEN pictor (not signed off): 27 passed; open: gatesim, power, ir; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN pictor8 (not signed off): 27 passed; open: gatesim, power, ir; not applicable: frozen, levels, faults, record

and wrote runs/signoff.csv. DRC, LVS, antennas and the electrical check (19 of 19) passed at
both parts. The three open rows are the 'tool:' rows: sign-off 1.6d's flattening still
writes a circular wire for each analog supply pad. The own sign-off scripts, run while
sign-off was running after its parasitics and timing had been written, passed 17 of 18 at
each part; the one that fails is the first, which passes only on SIGNOFF PASS.

The landing checks (`.ci/run` with an empty HOME, which runs `make test NUM_CORES=8`) last
ran from a clean clone of 82f1b33 and passed 32 of 32 in 1,912 s, the pad check's self-test
(11 cases) and its two failing inputs among them. Later commits change documents only.

Release 2.0 is not made. `make signoff` from a clean clone of one commit, `make
handoff-parts` on that build and `signoff run --release` for each configuration are still
to run, and neither part's hand-off set has been written from route-18 or route8-9.

Open, each with its figure in `signoff/pending` or below:

- Gate simulation of the final netlist, sign-off's power and drop, at both parts:
  sign-off's flattening writes a circular wire for each analog supply pad, whose pad pin is
  on the supply net AVDD or AVSS, and sign-off 1.6d still does so on route-18 and route8-9.
  Carrying those pads as ports was tried on copies of route-9's database: sign-off's
  netlist export writes a pad pin on a port only where its net is no supply net, and then
  grid and ir fail (Runs, section ADC supply pads as ports). These stay 'tool:' rows.
  Stand-ins: equivalence of the final netlist to the synthesized one (which passes every
  gate-simulation run), the reset X check, the revision read, the SOFT_RESET simulation and
  the scan shift simulation on the final netlist, and the own static-drop check.
- The UMTS clock gate takes its clock from the pad net with no buffer ahead of it, so the
  balance stage cannot make that branch earlier. It lies +110.4 ps from the ungated
  registers at pictor8 (route8-9), the part's worst branch.
- The kit's DRC deck, run alone with its topmetal2 table on a case of two 10 um lines 3 um
  apart over 200 um, reports no TM2.bR marker; the own check reports one. TM2.bR rests on the
  own check, which judges drawn TopMetal2 flattened and only this rule.
- pictor's utilization, 53.44% (route-18) against 53.0% within 0.5, is met with 0.06 points to spare
  (about 1,300 um2). The outline is frozen, so a change that adds cells must recover their
  area first.
- The bench's runs took 234 s (pictor, eleven runs) and 279 s (pictor8, twelve runs) against
  the 40 s aim in the sign-off runs of route-18 and route8-9, on a machine that was also
  running the other part's sign-off and the own scripts. Sign-off notes it; no run was cut.
- The FCCH frequency sum's block skip of 4 rests on 384 model carriers (the last passing
  sample lay 2 to 53 samples after the tone's last lag product, against the 64 skipped).
  A run that ends inside the tone (at low SNR) can sum samples from before the burst.
  The bench's fcch_lead carriers fail on the earlier RTL only with the lead's changes on
  the symbols chosen there; the flips 8, 16 and so on symbols before the burst do not show
  the fault.
- The bench's fcch_long_run checks one lead carrier at each of FCCH_RUN 0x00F0, 0x0100,
  0x0120 and 0x0140 with one seed. On the RTL that summed up to 512 samples its carrier at
  0x00F0 was 23 units off, about twice the 12-unit tolerance, so a sum that reached less far
  before the burst could pass it.
- At FCCH_RUN values above 192 the sum still covers 12 blocks, so its accuracy there is
  that of 192 samples. The GSM acquisition unit bench's 2,600-sample tone at 11 dB reads
  76 Hz off on seed 1 and is held to 200 Hz, the limit of its 12 dB carrier case.
- The bench's counter_clear run never lands a SOFT_RESET while a counter's REGISTER report
  is on the pins, so the hold of READs after such a flush (read_hold) is exercised by no
  bench run.
- Sign-off's equivalence rests, for a few compare points in the FCCH detector and the DC
  removal, on random cycles rather than a proof.
- The chip's Liberty models give each output one arc from clk_main with its latest arrival
  at the 10 pF board load.
- Mutant survivors: the CORDIC start, a peak-search lookahead bit, slot-energy bit 15, the S-SCH store's read enable, one search-sequencer case arm, the report queue's abort of a parser report being written at a SOFT_RESET (with it stuck off, the flush one or two cycles later discards the report all the same, and no bench run tells the two apart), and, in the sign-off runs of route-18 and route8-9, the comma-free decoder's ssch_found left without its reset (control logic 17 of 20, 85%, against 18 of 20 in route-16's and route8-7's runs of the same RTL and bench). Why that mutant was caught in those runs and not in these was not looked into, and no bench run has been added for it (Verification plan).

| Target | Specification | pictor, route-18 | pictor8, route8-9 |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C), 5% OCV, 260 ps setup uncertainty | 115.2 MHz | setup +0.623 ns (func), +0.750 ns (scan) | setup +0.590 ns (func), +0.627 ns (scan) |
| Hold at every corner, 50 ps uncertainty | no violation | +0.051 ns (scan, fast), +0.093 ns (func, fast) | +0.084 ns (scan, fast), +0.105 ns (func, fast) |
| Full UMTS search | at most 5 - N/4 frames | 3.175 frames (N = 4 read from CAPABILITY) | 2.575 frames (N = 8) |
| Size | 62,000 (pictor), 66,000 (pictor8) synthesized cells planned | sign-off's size check passed; 59,049 synthesized, 76,327 placed | size check passed; 62,627 synthesized, 81,535 placed |
| Utilization over the free core area | 53.0% within 0.5 | 53.44% (1,182,428 um2) | 52.78% (1,269,407 um2) |
| Core and die | square | core 1,776.0 x 1,776.6 um, die 2,487 um | core 1,829.76 x 1,829.52 um, die 2,540 um |
| Clock-gate branches against the ungated registers, slow | within 150 ps, no delay cell on a data path between a branch and the ungated registers | worst equalizer +75.0 ps, no delay cell | worst UMTS +110.4 ps, no delay cell |
| Spare cells | every register within about 160 um of a cluster | 57 clusters, 222 um grid, worst register 140.6 um (157.5 um to a cluster's centre), none in use | 69 clusters placed, 203 um grid, worst register 127.8 um (144.7 um to a cluster's centre), none in use |
| Metal revision | REVISION reads it | 0x0001 | 0x0001 |
| SOFT_RESET clears search done | IRQ_STATUS bit 0 clear | irq low 43.5 ns after search_reset (bound 60.8 ns) | irq low 43.5 ns after search_reset |
| Static drop per core rail | 3% | VDD 0.47%, VSS 0.44% at 41.5 mW | VDD 0.48%, VSS 0.40% at 44.5 mW |
| ADC supply drop at 9 mA | 2% | AVDD 0.63%, AVSS 0.80% | AVDD 0.66%, AVSS 0.85% |
| Core supply pads joined to their own core ring | 20 pads, supplies on every side | 20 of 20, a joined stub over the pad or a cell beside it on every edge | 20 of 20 |
| ADC keep-out, isolation | none inside, never joined | pass | pass |
| ADC data to capture flops | 4 to 18 ns window | setup +5.40 ns, hold +4.04 ns | setup +5.50 ns, hold +4.02 ns |
| Clock-pin slew, typical | 150 ps | sign-off's clock check passed; 95.8 ps | clock check passed; 115.3 ps |
| Scan chains | 4, about equal | 2,255 to 2,256 flops | 2,429 flops each |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 85% | 86.7% / 85% |
| Coverage (lines / branches) | 90% / 90% | 99.47% / 98.55% | 99.47% / 98.55% |

## Release

| Release | Commit | Part, layout | How it is built |
|---|---|---|---|
| 2.0 | not yet made | pictor (route-18) and pictor8 (route8-9) so far, both from the current RTL | `make signoff` in a clean clone of the commit builds and signs off both parts |
| 1.3 | f8f3057 | pictor, route-13 (route-12 with metal revision 1) | `make signoff` in a clean clone of the commit; it builds release 1.2's layout from commit edd42a3 itself |
| 1.2 | edd42a3 | pictor, route-12 | `make signoff` in a clean clone of the commit |
| 1.1 | f744e2c | pictor, route-10 | `make signoff` in a clean clone of the commit |
| 1.0 | 74e3dc8 | pictor, route-9 | `make signoff` in a clean clone of the commit |

A release is a commit whose own CI passes. Each `signoff run --release` of releases 1.0 to
1.3 printed SIGNOFF FAIL on the three 'tool:' rows that the whole runs list as open (release
1.3: `SIGNOFF FAIL pictor (not signed off): 28 passed; failed: gatesim, power, ir`). Commit
edd42a3's own landing checks do not pass: its control unit bench does not build, because the
bench's file list lacks metal_revision. Commit 9d4d4ac mended the list and changed no design
file, and `make signoff` does not run the unit benches, so route-12 is what edd42a3 builds.
Release 1.0's limits file holds the die-area window of its time, which the frozen outline
has since replaced. The scripts of metal revision 1 (flow/revision1, the base, patch and
mask-list targets of flow/revision1.mk) stay in the tree and made route-13 at commit
ee2c4d3; `make signoff` and the landing checks no longer run them. The release notes are in
doc/release_notes.rst.

## Tools

The project needs these installed tools, and no others:

- `signoff`, the machine's sign-off command, which judges everything that the project
  builds. Only its verdict SIGNOFF PASS counts as signed off.
- Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and
  Python 3 with numpy.
- The IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow's IHP platform files under
  `$FLOW_HOME`, which the flow reads in place.

## Use

`build/` holds every result. It may be a link to a cache folder; the flow redoes a stage
when the content of its inputs changes.

- `make test` runs the checks of every landing (this is the test command that CI runs).
  For pictor it runs the testbench with coverage and mutants, synthesis, and the reset X
  check, the revision read (as it is and with bit 0 moved to its low tie) and the SOFT_RESET
  simulation on the synthesized netlist. For pictor8 it runs the testbench, the flow through
  placement and scan stitching, the placed-database check in both modes, `signoff --early`,
  the floorplan check on the scan-stage database (at most 53.5% before the clock tree), the
  spare check with its faulty cases, the revision read and its flip, the SOFT_RESET
  simulation and its failure with the clear disabled, and the scan shift simulation. It
  also runs the top comparison (scripts/check_tops.py) and its failing case, the unit
  benches, the model self-checks, the ADC and chip view checks on faulty cases, the
  self-tests of the library check and the clock-gate branch judge, the TM2.bR check's
  cases with its two failing inputs, and the pad-join check's cases with its two failing
  inputs (route-17's final layout, whose north and south stubs end short, and an unparsed
  case). It ends with a line "N
  passed, N failed".
- `make signoff` builds and signs off both parts, one after the other, and exits with an
  error unless both end in SIGNOFF PASS. `make signoff-pictor` runs pictor's flow stage by
  stage to its final layout (`make final`: synthesis, floorplan, power grid, placement, scan
  stitching, clock tree, routing, the clock-gate branch balance, the ECO and the final
  layout) and then `signoff` and the own sign-off scripts
  (scripts/run_signoff.sh pictor); `make signoff-pictor8` does the same for pictor8
  (`make final BLOCK=pictor8`, scripts/run_signoff.sh pictor8). The own scripts are the ADC
  keep-out, supply drop, isolation and interface checks, core-rail static drop, clock
  report, clock-gate branch report, floorplan targets, the space beside wide TopMetal2 lines
  (the kit's recommended rule TM2.bR) and the joins of the core supply pads to their own ring
  on the final layout, spare cells, reset X check,
  revision read, SOFT_RESET simulation and scan shift on the final netlist. Each names its part and
  files in its log under build/checks/LEVEL.
- `make handoff-parts` writes both parts' hand-off sets. `make handoff` builds build/handoff/pictor from the final layout (with BLOCK=pictor8,
  build/handoff/pictor8 from the eight-correlator part's): the GDS with seal ring and
  fill, the final netlist, the SDC of each mode, the SPEF of each corner, the chip's LEF
  abstract and its Liberty models at three corners, the ADC views, the pad list, the scan
  test note, the spare list with the used spares marked and a manifest with sizes and
  SHA-256. It checks the chip's views against the
  pad list before it writes the manifest, and `make check-chip-views` shows that check
  failing on faulty views. It then loads both parts' final layouts into one library and
  fails on a shared cell name whose contents differ, or on a part whose layout is missing.
  `make handoff-merge` runs that check alone, and `make check-library` runs it on small
  faulty layouts. `make pad-list` writes doc/pad_list.rst again (doc/pad_list_pictor8.rst
  with BLOCK=pictor8), `make figures` the layout pictures and `make spare-figure`
  the spare clusters over the final layout (`scripts/figures/pad_join_figure.py` draws the
  close-up doc/figures/pad_join.png from a final GDS; its command line is in its header). `make check-spares` checks the spare cells of
  the final layout, and `make check-spares-self-test` runs that check on its faulty cases.
- `make bench`, `make mutants` and `make unit` run the benches alone.
- `make thresholds` runs the full detection-threshold study of the reference model, and
  `python3 model/fcch_accuracy.py --cases 64` the model's FCCH detection and frequency
  error on carriers with random data.

## Documents

- `doc/specification.rst`: the specification, with units, size, clocking, floorplan,
  power and the static drop.
- `doc/interface.rst`: pins, packets, registers and the outcome of requests that meet.
- `doc/pad_list.rst` and `doc/pad_list_pictor8.rst`: every pad of each part with its position, cell and board timing (generated).
- `doc/integration.rst`: power-up, clocks, host link, ADC supply, test mode, the hand-off views,
  metal-only changes with the spares and the revision register, and open items.
- `doc/scan_test.rst`: scan chains and tester timing.
- `doc/release_notes.rst`: releases 1.0 to 1.3, and release 2.0 in progress.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the test plan.
- `views/adc_dual10/README.rst`: the ADC views and where each figure of its sheet appears.
- `runs/README.rst`: the runs and what each decided.
