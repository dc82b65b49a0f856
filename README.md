# Pictor-NLM

Pictor-NLM is a GSM/UMTS network-listen synchronization chip for a small cell. When GPS is
unavailable it searches the carrier for surrounding macro cells and reports their frame
timing, identity and frequency error to the baseband over a 4-bit host link. It takes one
complex sample every 15 cycles of a 115.2 MHz clock from a dual 10-bit ADC, which is carried
as a black box, and is built on IHP SG13G2 in a 59-pad ring with nine kit SRAMs. This
repository holds the whole implementation of the flat level `pictor`: RTL, testbench,
reference model, constraints, flow, sign-off configuration, hand-off scripts and documents.

<img src="doc/figures/layout.png" width="560" alt="Final layout of pictor">

*Final layout of route-12, drawn by the flow's last stage: the west column and north row of
SRAMs, two banks on the south edge, the S-SCH accumulator on the east edge, and the ADC with
its 40 um placement and 20 um routing keep-outs in the south-west corner. The spare clusters
of the same layout, with a 160 um circle round each, are in doc/figures/spares.png; the
floorplan, placement density and global-route congestion of route-12 are in
floorplan.png, placement_density.png and congestion.png.*

## Status

The design is **not signed off**. Release 1.2 is the design at commit edd42a3. The whole
`signoff run` of its final layout, route-12, ends in SIGNOFF OPEN: 27 checks pass,
and the three open items are 'tool:' rows of sign-off itself, each listed in
`signoff/pending` with its stand-in. `make signoff` still exits with an error, because it
passes only on SIGNOFF PASS.

The figures below come from route-12: one `make signoff` from a clean clone of commit
edd42a3 ("Run record figures of route-11 ...") into an empty build folder on 8 threads,
7,086 s in all: about 56 minutes of flow from synthesis to the final layout, the whole sign-off
run in 3,142 s on 8 jobs (beside the release run on 4 jobs), and the twelve own
scripts in 591 s. Sign-off ended in

    SIGNOFF OPEN pictor (not signed off): 27 passed; open: gatesim, power, ir; not applicable: lock, frozen, levels, faults

and all twelve of the project's own scripts passed, the spare check and the revision read
among them. Later commits change documents, figures and the file list of the control unit bench, which
`make signoff` does not run.

Release 1.2 adds to release 1.1 a base that takes metal-only changes: 57 clusters of spare
cells (627 cells, 8,998 um2) on a 222 um grid, with every register within 142 um of a
cluster's nearest cell, and a read-only REVISION register at 0x11 whose four bits come from
kept tie pairs that one metal change can swap. It reads 0 in the bench and on the final
netlist. The RTL change is the only one after freeze (Design review, section Changes after
RTL freeze). The spares cost 0.41 points of utilization, which ends at 53.49%, inside the
target's half point with 0.01 points to spare, and setup at slow is 26 ps lower than in
release 1.1 (Runs, section Spare cells and the revision register).

Closed on route-12 by sign-off: function (bench, coverage), mutants (26 of 30 over all
modules, 19 of 20 in control), gate simulation of the synthesized netlist, size,
equivalence, structure, crossings, placement, macros, power grid, routing, antennas, LVS,
DRC (no marker, metal density included), corners, parasitics, setup, hold, recovery and
removal in both modes at every corner, clock slew and port skew, electrical limits,
constraints and exceptions, the rebuilt ADC views, goals (search time at 4 correlators,
the frozen die area) and the run record. The project's own scripts pass on the same layout:
ADC keep-out, ADC supply drop from the strap geometry, core-rail and ADC static drop, ADC
supply isolation, ADC interface, clock report, clock-gate branch report, floorplan targets,
spare cells, reset X check, revision read and scan shift on the final netlist. `make
handoff` on route-12 wrote the hand-off set with the chip's LEF abstract, Liberty models and
spare list, and the chip-view check passed.

Open, each with its figure in `signoff/pending` or below:

- Gate simulation of the final netlist, sign-off's power and drop: sign-off's flattening
  writes a circular wire for each analog supply pad, whose pad pin is on the supply net
  AVDD or AVSS. Carrying those pads as ports (adc_avdd[1:0], adc_avss[1:0]) of the RTL and
  netlists was tried on copies of route-9's database: sign-off's netlist export writes a
  pad pin on a port only where its net is no supply net, and then grid and ir fail, while
  pads on nets of their own are shorts by LVS (Runs, section ADC supply pads as ports).
  These stay 'tool:' rows. They were tried again with signoff 1.6d on route-10's layout,
  which printed the same lines. Stand-ins: equivalence of the final netlist to the
  synthesized one (which passes every gate-simulation run), the reset X check, the revision
  read and the scan shift simulation on the final netlist, and the own static-drop check
  below.
- The bench's eight runs take 68 s together in route-12's sign-off against the 40 s
  aim that sign-off and the bench plan set. Sign-off notes it; no run was cut.
- Utilization is 53.49%, 0.01 points inside the target's half point, so the next change
  that adds area must recover it first.
- Hold is met with 58 ps above the 50 ps uncertainty at the fast corner. The UMTS clock
  gate's branch still arrives late against the ungated registers (Runs, section Clock-gate
  branches); the tree's settings are those of release 1.1.
- Sign-off notes that its equivalence rests, for a few compare points in the FCCH
  detector and the DC removal, on random cycles rather than a proof.
- The chip's Liberty models give each output one arc from clk_main with its latest arrival
  at the 10 pF board load; the earliest arrival and the data-to-ho_clk relation are in the
  interface document and the pad list only.
- `signoff run --release` on the same commit: see Release below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C), 5% OCV, 260 ps setup uncertainty | 115.2 MHz | worst setup +0.412 ns (func, a scan input behind a lockup latch), recovery +0.504 ns, scan mode +0.913 ns | route-12, sign-off |
| Hold at every corner, 50 ps uncertainty | no violation | worst hold +0.058 ns (fast, both modes) | route-12, sign-off |
| Full UMTS search | at most 5 - N/4 frames (4.0 at 4 correlators) | 3.175 frames, N = 4 read from CAPABILITY | route-12, sign-off bench, test=workload |
| Size | 62,000 synthesized cells (planned) | 57,324 synthesized logic cells, 76,289 placed (627 spares among them) | route-12 |
| Utilization over the free core area | 53.0% within 0.5 | 53.49% (1.183 mm2 of 2.213 mm2) | route-12, own floorplan check |
| Core and die | square die of 2,487 um (6,185,169 um2), fixed at RTL freeze | core 1,776.0 x 1,776.6 um (3.155 mm2), die 2,487 um (6.185 mm2) | route-12 |
| Spare cells | clusters on a grid, every register within about 160 um | 57 clusters of 11 cells on a 222 um grid, worst register 142.1 um from a cluster (157.3 um from its centre) | route-12, own spare check |
| Metal revision | REVISION reads the metal revision, 0 in this release | 0x0000 in the bench and on the final netlist | route-12, sign-off bench and own revision read |
| Static drop per core rail | 3% | VDD 0.59% (6.34 mV), VSS 0.45% (4.84 mV) at 40.9 mW from the workload | route-12, own check |
| ADC supply drop at 9 mA | 2% | AVDD 0.63%, AVSS 0.80% by grid analysis (0.76%, 1.00% from the straps alone) | route-12, own checks |
| ADC keep-out (40 um cells, 20 um wires) | none inside | none inside | route-12, own check |
| ADC supply isolation | AVDD, AVSS never joined to VDD, VSS | no shared shape or pad | route-12, own check |
| ADC data to capture flops | no cell between, 4 to 18 ns window | 20 of 20 pins straight to D; setup +5.16 ns (slow), hold +4.26 ns (fast) | route-12, own check on sign-off's timing |
| Clock-pin slew, typical | 150 ps | 118.9 ps; port registers 0.181, 0.257, 0.144 ns from the mean of clk_main, clk_hi, clk_ho at slow | route-12, sign-off |
| Scan chains | 4, about equal | 2,230 to 2,238 flops, all shift on the final netlist; no spare in a chain | route-12, own checks |
| Mutants caught (all modules / control) | 85% / 70% | 86.7% / 95% | route-12, sign-off |

## Release

Release 1.2 is the design at commit edd42a3, whose layout route-12 was built and judged by one
`make signoff` from a clean clone of that commit (Status above). It is **not signed off**:
`signoff run --release` on that commit, in the same clone beside the whole run (3,662 s
on 4 jobs), printed
`SIGNOFF FAIL pictor (not signed off): 27 passed; failed: gatesim, power, ir; not applicable: lock, frozen, levels, faults`,
failing on the three 'tool:' rows that the whole run lists as open.

Release 1.1 is the design at commit f744e2c, built and judged as route-10, and release 1.0
the design at commit 74e3dc8, built and judged as route-9, each by `make signoff` from a
clean clone of its commit; each `signoff run --release` printed SIGNOFF FAIL on the same
three rows. Release 1.0's limits file holds the die-area window of its time (2,430 to 2,515
um of side), which the frozen outline has since replaced. A release is built by `make
signoff` in a clean clone of its own commit, as route-9, route-10 and route-12 were; this
release's runs did not rebuild the two older ones. The release notes of all three are in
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

- `make test` runs the checks of every landing (this is the test command that CI runs):
  the testbench, coverage, mutants, unit benches, model self-checks, the ADC view check,
  the chip view check on its faulty cases,
  the flow through placement and scan stitching, the placed-database check in both modes,
  `signoff --early`, the floorplan check on the scan-stage database (macros, pads, keep-outs,
  chains, and utilization at most 53.5% before the clock tree; the 53.0% target itself is
  checked on the final layout by `make signoff`), the reset X check, the scan shift
  simulation, the spare check on the scan-stage database with its faulty cases, and the
  revision read of the scan-stage netlist, as it is and with bit 0 moved to its high tie.
  It ends with a line "N passed, N failed".
- `make synth floorplan pdn place scan cts route eco final` runs the flow stage by stage
  (the final layout is written from the ECO stage's database), and `make signoff`
  rebuilds to the final layout, then runs `signoff` and the project's own sign-off scripts
  (ADC keep-out, supply drop, isolation and interface, core-rail static drop, clock report,
  clock-gate branch report, floorplan targets, spare cells, reset X check, revision read and
  scan shift on the final netlist). `make eco-repeat` runs the ECO stage twice more on the routed database and
  compares the DEF, netlist and lists that the two runs write.
- `make handoff` builds build/handoff from the final layout: the GDS with seal ring and
  fill, the final netlist, the SDC of each mode, the SPEF of each corner, the chip's LEF
  abstract and its Liberty models at three corners, the ADC views, the pad list, the scan
  test note, the spare list and a manifest with sizes and SHA-256. It checks the chip's views against the
  pad list before it writes the manifest, and `make check-chip-views` shows that check
  failing on faulty views. `make pad-list`
  writes doc/pad_list.rst again, `make figures` the layout pictures and `make spare-figure`
  the spare clusters over the final layout. `make check-spares` checks the spare cells of
  the final layout, and `make check-spares-self-test` runs that check on its faulty cases.
- `make bench`, `make mutants` and `make unit` run the benches alone.
- `make thresholds` runs the full detection-threshold study of the reference model.

## Documents

- `doc/specification.rst`: the specification, with units, size, clocking, floorplan,
  power and the static drop.
- `doc/interface.rst`: pins, packets, registers and the outcome of requests that meet.
- `doc/pad_list.rst`: every pad with its position, cell and board timing (generated).
- `doc/integration.rst`: power-up, clocks, host link, ADC supply, test mode, the hand-off views,
  metal-only changes with the spares and the revision register, and open items.
- `doc/scan_test.rst`: scan chains and tester timing.
- `doc/release_notes.rst`: releases 1.0, 1.1 and 1.2.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the test plan.
- `views/adc_dual10/README.rst`: the ADC views and where each figure of its sheet appears.
- `runs/README.rst`: the runs and what each decided.
