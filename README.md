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
| `pictor` | 4 | 0x0824 | 0x0001 | 3.175 frames (at most 4) | 1,776 um, 2,487 um | route-13, release 1.3 |
| `pictor8` | 8 | 0x0818 | 0x0001 | 2.575 frames (at most 3) | 1,830 um, 2,540 um | route8-4, not yet released |

The two tops differ only in the module name and the correlator count passed to the core,
so every instance path, constraint, crossing and register is the same. A host driver tells
the parts apart by CAPABILITY bits 3 to 0 (Interface, section Parts).

<img src="doc/figures/layout_pictor8.png" width="560" alt="Final layout of pictor8">

*Final layout of pictor8, route8-4, drawn by the flow's last stage: the first part's
arrangement on a 1,830 um core. The west column and north row of SRAMs with the clock entry
between the two north ones, banks 3 and 4 on the south edge, the S-SCH accumulator on the
east edge, and the ADC with its 40 um placement and 20 um routing keep-outs in the
south-west corner. The first part's final layout, route-13, is doc/figures/layout.png.*

## Status

Neither part is **signed off**.

**pictor (release 1.3).** The released part is unchanged: release 1.2's layout from commit
edd42a3 with metal revision 1. route-13, one `make signoff` from a clean clone of commit
f8f3057, ended in SIGNOFF OPEN with 28 checks passed and only the three 'tool:' rows of
`signoff/pending` open, and all 16 of the project's own scripts passed (its figures are in
the table below and in runs/README.rst, section Release 1.3 closing run). This release
renames the cells that the flow draws in each GDS for its part (`pictor_sealring` and the
via cells), so pictor's final layout was written again from the same patched database in the
working checkout (route-13n). Its whole sign-off ended as route-13's did, in SIGNOFF OPEN with
29 passed (the lock check among them) and the same figures, and all 16 own scripts passed.

**pictor8 (release 2.0, in progress).** The eight-correlator part has its own outline,
floorplan, layout and sign-off configuration. Its layout route8-4 was built stage by stage
in the working checkout with the flow files of commit 584ef7f, on 8 threads. Its whole
`signoff run` ended in

    SIGNOFF OPEN pictor8 (not signed off): 27 passed; open: gatesim, power, ir; not applicable: frozen, levels, faults, record

(the record check is not applicable in the run that writes runs/signoff.csv with
`--record`), and all of its own scripts passed (runs/README.rst, section pictor8 outline and
first layout). The outline was fixed after route8-2 read 52.88% of the free area on its
final layout. Closed on route8-4 by sign-off: function (bench, coverage), mutants, gate
simulation of the synthesized netlist, size, equivalence, structure, crossings, placement,
macros, power grid, routing, antennas, LVS, DRC with density, corners, parasitics, setup,
hold, recovery and removal in both modes at every corner, clock slew and port skew,
electrical limits, constraints and exceptions, the rebuilt ADC views and the goals.

The figures of route8-4 and route-13n come from runs in the working checkout of commit
d13613b; later commits change documents, run records and runs/signoff.csv only. The landing
checks (`.ci/run` with an empty HOME, which runs `make test NUM_CORES=8`) passed 27 of 27 in
1,400 s from a clean clone of commit 52cd758 on an otherwise idle machine, against 1,802 s for
release 1.3's.

Release 2.0 is not made yet. `make signoff` from a clean clone of one commit, building and
signing off both parts, `make handoff-parts` on that build and `signoff run --release` for
each configuration are still to run.

Open, each with its figure in `signoff/pending` or below:

- Gate simulation of the final netlist, sign-off's power and drop, at both parts:
  sign-off's flattening writes a circular wire for each analog supply pad, whose pad pin is
  on the supply net AVDD or AVSS. Carrying those pads as ports was tried on copies of
  route-9's database: sign-off's netlist export writes a pad pin on a port only where its
  net is no supply net, and then grid and ir fail (Runs, section ADC supply pads as ports).
  These stay 'tool:' rows; both parts' runs printed the same lines with signoff 1.6d.
  Stand-ins: equivalence of the final netlist to the synthesized one (which passes every
  gate-simulation run), the reset X check, the revision read, the SOFT_RESET simulation and
  the scan shift simulation on the final netlist, and the own static-drop check.
- The bench's runs take 96 s (pictor, nine runs) and 110 s (pictor8, ten runs) against the
  40 s aim. Sign-off notes it; no run was cut.
- The main bench meets the queue's CRC-write cycle in its SOFT_RESET replays by timing
  alone, and its case of a result behind a READ report does not meet that cycle. The
  control unit bench hits the cycle exactly on stand-in search groups. The final-netlist
  SOFT_RESET simulation forces the report-queued net and meets search_reset's first cycle
  only.
- pictor's utilization is 53.49%, 0.01 points inside the window, and its UMTS clock-gate
  branch arrives 1.44 ns after the ungated registers (route-13), with hold across it resting
  on ECO delay cells. pictor8's tree is balanced (below).
- pictor8's clock-gate balance leaves delay cells on scan shift paths and reset removal
  paths between a gated branch and the ungated registers, though none on a data path.
- Sign-off's equivalence rests, for a few compare points in the FCCH detector and the DC
  removal, on random cycles rather than a proof.
- The chip's Liberty models give each output one arc from clk_main with its latest arrival
  at the 10 pF board load.
- Mutant survivors: the CORDIC start, a peak-search lookahead bit, slot-energy bit 15, the
  S-SCH store's read enable and one search-sequencer case arm (Verification plan).

| Target | Specification | pictor, route-13 | pictor8, route8-4 |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C), 5% OCV, 260 ps setup uncertainty | 115.2 MHz | setup +0.412 ns, recovery +0.504 ns, scan +0.913 ns | setup +0.549 ns (ho_data[1] output; register to register +1.007 ns), recovery +0.764 ns, scan +0.754 ns |
| Hold at every corner, 50 ps uncertainty | no violation | +0.058 ns (fast, both modes) | +0.057 ns (scan, fast), +0.085 ns (func, fast) |
| Full UMTS search | at most 5 - N/4 frames | 3.175 frames (N = 4 read from CAPABILITY) | 2.575 frames (N = 8) |
| Size | 62,000 (pictor), 66,000 (pictor8) synthesized cells planned | 57,350 synthesized, 76,289 placed | 61,072 synthesized, 81,367 placed (759 spares among them, none in use) |
| Utilization over the free core area | 53.0% within 0.5 | 53.49% | 52.88% (1.272 mm2 of 2.405 mm2) |
| Core and die | square | core 1,776.0 x 1,776.6 um, die 2,487 um | core 1,829.76 x 1,829.52 um, die 2,540 um |
| Clock-gate branches against the ungated registers | about 150 ps (pictor8) | UMTS +1,436 ps, equalizer +1,105 ps | equalizer +150 ps, UMTS +138 ps; no delay cell on a data path between branches |
| Spare cells | every register within about 160 um of a cluster | 57 clusters, 222 um grid, 1 in use | 69 clusters, 203 um grid, worst register 131.0 um |
| Metal revision | REVISION reads it | 0x0001 | 0x0001 |
| SOFT_RESET clears search done | IRQ_STATUS bit 0 clear | irq low 52.1 ns after search_reset (bound 60.8 ns) | irq low 52.1 ns after search_reset |
| Static drop per core rail | 3% | VDD 0.59%, VSS 0.45% at 40.9 mW | VDD 0.61%, VSS 0.47% at 44.4 mW |
| ADC supply drop at 9 mA | 2% | AVDD 0.63%, AVSS 0.80% | AVDD 0.66%, AVSS 0.85% |
| ADC keep-out, isolation | none inside, never joined | pass | pass |
| ADC data to capture flops | 4 to 18 ns window | setup +5.16 ns, hold +4.26 ns | setup +5.48 ns, hold +4.01 ns |
| Clock-pin slew, typical | 150 ps | 118.9 ps | 147.5 ps |
| Scan chains | 4, about equal | 2,230 to 2,238 flops | 2,402 to 2,413 flops |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 95% | 86.7% / 95% (90% in route8-2) |
| Coverage (lines / branches) | 90% / 90% | 99.42% / 98.66% | 99.42% / 98.66% |

## Release

| Release | Commit | Part, layout | How it is built |
|---|---|---|---|
| 2.0 | not yet made | pictor8 (route8-4 so far) and pictor as 1.3 | `make signoff` in a clean clone of the commit builds and signs off both parts |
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
has since replaced. The release notes are in doc/release_notes.rst.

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
  benches, the model self-checks, the ADC and chip view checks on faulty cases and the
  self-tests of the mask list, the base comparison and the library check. It ends with a
  line "N passed, N failed".
- `make signoff` builds and signs off both parts, one after the other, and exits with an
  error unless both end in SIGNOFF PASS. `make signoff-pictor` builds release 1.2's layout
  from its commit in build/base (`make base`, compared with route-12's checksums), applies
  the metal patch of flow/revision1/changes.txt (`make patch`), writes the patched layout
  (`make final`), runs the patch a second time to the same DEF, then runs `signoff` and the
  own sign-off scripts (scripts/run_signoff.sh pictor). `make signoff-pictor8` runs
  pictor8's flow stage by stage to its final layout (`make final BLOCK=pictor8`) and then
  scripts/run_signoff.sh pictor8. The own scripts are the ADC keep-out, supply drop,
  isolation and interface checks, core-rail static drop, clock report, clock-gate branch
  report, floorplan targets, spare cells, reset X check, revision read, SOFT_RESET
  simulation and scan shift on the final netlist, and for pictor the mask list. Each names
  its part and files in its log under build/checks/LEVEL.
- `make handoff-parts` writes both parts' hand-off sets. `make handoff` builds build/handoff/pictor from the final layout (with BLOCK=pictor8,
  build/handoff/pictor8 from the eight-correlator part's): the GDS with seal ring and
  fill, the final netlist, the SDC of each mode, the SPEF of each corner, the chip's LEF
  abstract and its Liberty models at three corners, the ADC views, the pad list, the scan
  test note, the spare list with the used spares marked, the mask list of the metal patch
  (pictor only) and a manifest with sizes and SHA-256. It checks the chip's views against the
  pad list before it writes the manifest, and `make check-chip-views` shows that check
  failing on faulty views. It then loads both parts' final layouts into one library and
  fails on a shared cell name whose contents differ, or on a part whose layout is missing.
  `make handoff-merge` runs that check alone, and `make check-library` runs it on small
  faulty layouts. `make pad-list` writes doc/pad_list.rst again (doc/pad_list_pictor8.rst
  with BLOCK=pictor8), `make figures` the layout pictures, `make spare-figure`
  the spare clusters over the final layout and `make patch-figure` the patched region.
  `make mask-list` lists the GDS layers whose shapes differ between the base and the patched
  layout. `make check-spares` checks the spare cells of
  the final layout, and `make check-spares-self-test` runs that check on its faulty cases.
- `make bench`, `make mutants` and `make unit` run the benches alone.
- `make thresholds` runs the full detection-threshold study of the reference model.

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
