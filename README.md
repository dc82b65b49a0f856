# Pictor-NLM

Pictor-NLM is a GSM/UMTS network-listen synchronization chip for a small cell. When GPS is
unavailable it searches the carrier for surrounding macro cells and reports their frame
timing, identity and frequency error to the baseband over a 4-bit host link. It takes one
complex sample every 15 cycles of a 115.2 MHz clock from a dual 10-bit ADC, which is carried
as a black box, and is built on IHP SG13G2 in a 59-pad ring with nine kit SRAMs. This
repository holds the whole implementation of the flat level `pictor`: RTL, testbench,
reference model, constraints, flow, sign-off configuration, hand-off scripts and documents.

<img src="doc/figures/layout.png" width="560" alt="Final layout of pictor">

*Final layout of route-13, drawn by the flow's last stage: route-12's layout with release
1.3's metal patch, which is too small to see at this scale. The west column and north row of
SRAMs, two banks on the south edge, the S-SCH accumulator on the east edge, and the ADC with
its 40 um placement and 20 um routing keep-outs in the south-west corner. The patched region
with its removed, kept and new wiring is in doc/figures/patch_region.png, the spare clusters
in doc/figures/spares.png, and the floorplan, placement density and global-route congestion
of route-12, whose base layers route-13 keeps, in floorplan.png, placement_density.png and
congestion.png.*

## Status

The design is **not signed off**. Release 1.3 is the design at commit f8f3057, metal
revision 1 of release 1.2's layout. The whole `signoff run` of its final layout, route-13,
ends in SIGNOFF OPEN: 28 checks pass, among them the frozen check against route-12's
database, and the three open items are 'tool:' rows of sign-off itself, each listed in
`signoff/pending` with its stand-in. `make signoff` still exits with an error, because it
passes only on SIGNOFF PASS.

The figures below come from route-13: one `make signoff` from a clean clone of commit
f8f3057 into an empty build folder on 8 threads, 8,353 s in all. It rebuilt route-12 from
release 1.2's commit edd42a3 (about 59 minutes), found its final DEF, netlist and
database equal to route-12's checksums, patched it in metal, ran the patch a second time to
the same DEF, ran the whole sign-off in 3,329 s on 8 jobs (beside the release run on 4
jobs) and the project's 16 own scripts in 948 s. Sign-off ended in

    SIGNOFF OPEN pictor (not signed off): 28 passed; open: gatesim, power, ir; not applicable: lock, levels, faults

and all 16 of the project's own scripts passed. The lock check compares the project with
the locked limits that it finds beside the checkout, which a clone in a cache folder lacks,
so it is not applicable there; it passed in the working checkout. Later commits change
documents and figures only.

Release 1.3 makes one functional change in the metal layers only. SOFT_RESET now clears
IRQ_STATUS bit 0 (search done) in every cycle of search_reset, and the clear wins over a
search-done event in the same cycle, so that an aborted search leaves no interrupt for a
report that SOFT_RESET discarded (Interface, section Resets). REVISION reads 0x0001. The
RTL change is the second after freeze (Design review, section Changes after RTL freeze).
In the layout a spare mux2 of the nearest cluster gates irq_status bit 0's D with
search_reset, and revision bit 0 moves to its tie-high. Seven nets were routed again on
Metal1 to Metal3 only (699 um of new wire), with every other net held. No cell was placed,
moved, resized or removed (sign-off's frozen check counts the spare mux, whose output now
drives a net, and the tie-low whose output is now open as one cell added to the logic and
one removed from it), and the mask list of the patched GDS differs from route-12's on
Metal1, Metal2, Metal3, Via1, Via2 and the Metal2 and Metal3 fill only (Runs, section Metal
revision 1 on route-12).

Closed on route-13 by sign-off: function (bench, coverage), mutants, gate simulation of the
synthesized netlist, size, equivalence of the final netlist with the resynthesized RTL,
structure, crossings, frozen (ports, pins, pin order, outline, placement, base layers, clock
tree and every layer from Via3 up unchanged against route-12), placement, macros, power
grid, routing, antennas, LVS, DRC (no marker, metal density included), corners,
parasitics, setup, hold, recovery and removal in both modes at every corner, clock slew and
port skew, electrical limits, constraints and exceptions, the rebuilt ADC views, goals and
the run record. The project's own scripts pass on the same layout: ADC keep-out, ADC supply
drop from the strap geometry, core-rail and ADC static drop, ADC supply isolation, ADC
interface, clock report, clock-gate branch report, floorplan targets, spare cells (the
patch's mux listed as used), reset X check, revision read (0x0001, and a failure with bit 0
moved back), the SOFT_RESET simulation of the final netlist (and a failure with the patch's
mux taken out), the mask list and scan shift. `make handoff` on route-13 wrote the hand-off
set with the mask list and the spare list with the used spare marked.

Open, each with its figure in `signoff/pending` or below:

- Gate simulation of the final netlist, sign-off's power and drop: sign-off's flattening
  writes a circular wire for each analog supply pad, whose pad pin is on the supply net
  AVDD or AVSS. Carrying those pads as ports (adc_avdd[1:0], adc_avss[1:0]) of the RTL and
  netlists was tried on copies of route-9's database: sign-off's netlist export writes a
  pad pin on a port only where its net is no supply net, and then grid and ir fail, while
  pads on nets of their own are shorts by LVS (Runs, section ADC supply pads as ports).
  These stay 'tool:' rows, and route-13's run printed the same lines with signoff 1.6d.
  Stand-ins: equivalence of the final netlist to the synthesized one (which passes every
  gate-simulation run), the reset X check, the revision read, the SOFT_RESET simulation and
  the scan shift simulation on the final netlist, and the own static-drop check below.
- The bench's nine runs take 96 s together in route-13's sign-off against the 40 s
  aim that sign-off and the bench plan set, 31 s of it in the new run soft_reset_irq.
  Sign-off notes it; no run was cut.
- The main bench cannot look inside the design, so its SOFT_RESET replays hit the cycle of
  the queue's CRC write by timing alone, and its case of a result behind a READ report
  does not meet that cycle. The control unit bench hits the cycle exactly, with and without
  a pop in the next one, on stand-in search groups. The final-netlist simulation forces the
  report-queued net rather than running a search, and meets search_reset's first cycle only.
- Utilization is 53.49%, 0.01 points inside the target's half point, so the next change
  that adds area must recover it first.
- Hold is met with 58 ps above the 50 ps uncertainty at the fast corner. The UMTS clock
  gate's branch still arrives late against the ungated registers (Runs, section Clock-gate
  branches); the tree is route-12's.
- Sign-off notes that its equivalence rests, for a few compare points in the FCCH
  detector and the DC removal, on random cycles rather than a proof.
- The chip's Liberty models give each output one arc from clk_main with its latest arrival
  at the 10 pF board load; the earliest arrival and the data-to-ho_clk relation are in the
  interface document and the pad list only.
- `signoff run --release` on the same commit: see Release below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C), 5% OCV, 260 ps setup uncertainty | 115.2 MHz | worst setup +0.412 ns (func, a scan input behind a lockup latch), recovery +0.504 ns, scan mode +0.913 ns | route-13, sign-off |
| Hold at every corner, 50 ps uncertainty | no violation | worst hold +0.058 ns (fast, both modes) | route-13, sign-off |
| Full UMTS search | at most 5 - N/4 frames (4.0 at 4 correlators) | 3.175 frames, N = 4 read from CAPABILITY | route-13, sign-off bench, test=workload |
| Size | 62,000 synthesized cells (planned) | 57,350 synthesized logic cells, 76,289 placed (627 spares among them, one in use) | route-13 |
| Utilization over the free core area | 53.0% within 0.5 | 53.49% (1.183 mm2 of 2.213 mm2) | route-13, own floorplan check |
| Core and die | square die of 2,487 um (6,185,169 um2), fixed at RTL freeze | core 1,776.0 x 1,776.6 um (3.155 mm2), die 2,487 um (6.185 mm2) | route-13 |
| Metal-only change | base layers and every mask from Via3 up as route-12's | frozen check 15 of 15; cells added, moved, resized, removed in placement 0; 7 nets rerouted; 7 GDS layers differ, all on Metal1 to Metal3 | route-13, sign-off and own mask list |
| Spare cells | clusters on a grid, every register within about 160 um | 57 clusters of 11 cells on a 222 um grid, worst register 142.1 um from a cluster (157.3 um from its centre), 1 spare in use | route-13, own spare check |
| Metal revision | REVISION reads the metal revision, 1 in this release | 0x0001 in the bench and on the final netlist | route-13, sign-off bench and own revision read |
| SOFT_RESET clears search done | IRQ_STATUS bit 0 clear, irq low within two ho_clk periods | bit 0 clear, irq low 52.1 ns after search_reset rises (bound 60.8 ns) on the final netlist | route-13, own simulation; sign-off bench |
| Static drop per core rail | 3% | VDD 0.59% (6.34 mV), VSS 0.45% (4.84 mV) at 40.9 mW from the workload | route-13, own check |
| ADC supply drop at 9 mA | 2% | AVDD 0.63%, AVSS 0.80% by grid analysis | route-13, own checks |
| ADC keep-out (40 um cells, 20 um wires) | none inside | none inside | route-13, own check |
| ADC supply isolation | AVDD, AVSS never joined to VDD, VSS | no shared shape or pad | route-13, own check |
| ADC data to capture flops | no cell between, 4 to 18 ns window | 20 of 20 pins straight to D; setup +5.16 ns (slow), hold +4.26 ns (fast) | route-13, own check on sign-off's timing |
| Clock-pin slew, typical | 150 ps | 118.9 ps; port registers 0.181, 0.257, 0.144 ns from the mean of clk_main, clk_hi, clk_ho at slow | route-13, sign-off |
| Scan chains | 4, about equal | 2,230 to 2,238 flops, all shift on the final netlist; no spare in a chain | route-13, own checks |
| Mutants caught (all modules / control) | 85% / 70% | 86.7% / 95% | route-13, sign-off |

## Release

Release 1.3 is the design at commit f8f3057, whose layout route-13 was built and judged by
one `make signoff` from a clean clone of that commit (Status above). It is **not signed
off**: `signoff run --release` on that commit, in the same clone beside the whole run
(3,973 s on 4 jobs), printed
`SIGNOFF FAIL pictor (not signed off): 28 passed; failed: gatesim, power, ir; not applicable: lock, levels, faults`,
failing on the three 'tool:' rows that the whole run lists as open.

| Release | Commit | Layout | How it is built |
|---|---|---|---|
| 1.3 | f8f3057 | route-13, route-12 with metal revision 1 | `make signoff` in a clean clone of the commit; it builds release 1.2's layout from commit edd42a3 itself |
| 1.2 | edd42a3 | route-12 | `make signoff` in a clean clone of the commit |
| 1.1 | f744e2c | route-10 | `make signoff` in a clean clone of the commit |
| 1.0 | 74e3dc8 | route-9 | `make signoff` in a clean clone of the commit |

Each `signoff run --release` of the older three printed SIGNOFF FAIL on the same three
rows. Commit edd42a3's own landing checks do not pass: its control unit bench does not
build, because the bench's file list lacks metal_revision, which config_regs instantiates.
Commit 9d4d4ac mended the list and changed no design file, and `make signoff` does not run
the unit benches, so route-12 is what edd42a3 builds. Release 1.0's limits file holds the
die-area window of its time (2,430 to 2,515 um of side), which the frozen outline has since
replaced. This release's runs rebuilt release 1.2's layout inside route-13 and did not
rebuild the two older ones. The release notes of all four are in doc/release_notes.rst.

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
  revision read of the scan-stage netlist, as it is and with bit 0 moved to its low tie, the
  SOFT_RESET simulation of that netlist, and the self-tests of the mask list and the base
  comparison. It ends with a line "N passed, N failed".
- `make base` builds release 1.2's layout from its commit in build/base and compares it with
  route-12's checksums, `make patch` applies the metal patch of flow/revision1/changes.txt to
  it, and `make final` writes the patched layout. `make signoff` does all three, runs the
  patch a second time to the same DEF (`make patch-repeat`), then runs `signoff` and the
  project's own sign-off scripts (ADC keep-out, supply drop, isolation and interface,
  core-rail static drop, clock report, clock-gate branch report, floorplan targets, spare
  cells, reset X check, revision read, SOFT_RESET simulation, mask list and scan shift on
  the final netlist). `make synth floorplan pdn place scan cts route eco` still runs the
  flow stage by stage on the current RTL, which the landing checks use up to scan.
- `make handoff` builds build/handoff from the final layout: the GDS with seal ring and
  fill, the final netlist, the SDC of each mode, the SPEF of each corner, the chip's LEF
  abstract and its Liberty models at three corners, the ADC views, the pad list, the scan
  test note, the spare list with the used spares marked, the mask list of the metal patch and
  a manifest with sizes and SHA-256. It checks the chip's views against the
  pad list before it writes the manifest, and `make check-chip-views` shows that check
  failing on faulty views. `make pad-list`
  writes doc/pad_list.rst again, `make figures` the layout pictures, `make spare-figure`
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
- `doc/pad_list.rst`: every pad with its position, cell and board timing (generated).
- `doc/integration.rst`: power-up, clocks, host link, ADC supply, test mode, the hand-off views,
  metal-only changes with the spares and the revision register, and open items.
- `doc/scan_test.rst`: scan chains and tester timing.
- `doc/release_notes.rst`: releases 1.0 to 1.3.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the test plan.
- `views/adc_dual10/README.rst`: the ADC views and where each figure of its sheet appears.
- `runs/README.rst`: the runs and what each decided.
