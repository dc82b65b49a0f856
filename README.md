# Pictor-NLM

Pictor-NLM is a GSM/UMTS network-listen synchronization chip for a small cell. When GPS is
unavailable it searches the carrier for surrounding macro cells and reports their frame
timing, identity and frequency error to the baseband over a 4-bit host link. It takes one
complex sample every 15 cycles of a 115.2 MHz clock from a dual 10-bit ADC, which is carried
as a black box, and is built on IHP SG13G2 in a 59-pad ring with nine kit SRAMs. This
repository holds the whole implementation of the flat level `pictor`: RTL, testbench,
reference model, constraints, flow, sign-off configuration and documents.

<img src="doc/figures/layout.png" width="400" alt="Final layout of pictor">

*Final layout, run route-5 (drawn from its DEF, without the metal fill): the west column
and north row of SRAMs, two banks on the south edge, the S-SCH accumulator on the east
edge, and the ADC with its keep-out in the south-west corner.*

## Status

The design is **not signed off**. The whole `signoff run` of route-5 ends in SIGNOFF OPEN:
every check passes except four items, each listed with its figure in `signoff/pending`.
route-5 is the whole flow rebuilt by `make signoff` from a clean clone of commit "Give
reset pins that miss removal their own delay ..." into an empty build folder, with 8
threads. That run's sign-off failed only on the pending rows that it made obsolete
(slack, clocks, drc) and on the run record. Both were updated in commit "Record route-5's
figures ...", and the same clone, pulled to that commit, ran `make signoff` again: the
flow stages were up to date and one whole sign-off run followed. The figures below come
from these two runs. The second ended in SIGNOFF OPEN (27 checks passed, 4 open, 3 not
applicable) in 71 minutes on 8 jobs, and the project's own scripts all passed after it;
`make signoff` still exits with an error, because it passes only on SIGNOFF PASS.

Closed on route-5 by sign-off: function (bench, coverage), gate simulation of the
synthesized netlist (8 runs from 4 starts), size, equivalence of the final netlist to the
synthesized one and of both to the RTL, structure, crossings, placement, macros, power
grid, routing, antennas, LVS, DRC (no marker, metal density included), corners,
parasitics, setup, hold, recovery and removal in both modes at every corner, clock slew
and port skew, electrical limits, constraints and exceptions, the rebuilt ADC views and
goals. The project's own scripts pass: ADC keep-out, ADC supply drop, floorplan targets,
reset X check and scan shift on the final netlist, and the clock report.
Sign-off notes that its equivalence of the final netlist to the synthesized one rests, for
5 of 30,214 compare points in the FCCH detector and the DC removal, on 20,000 random cycles
rather than a proof.

Open, each with its figure in `signoff/pending`:

- Gate simulation of the final netlist, power and drop: sign-off's flattening writes a
  circular wire for each analog supply pad, whose padres pin is open, and Verilator
  refuses it. These are 'tool:' rows, tried again on route-5 with the same result.
  Equivalence stands in: the final netlist is proved equal to the synthesized one, which
  passes all gate-simulation runs. Static IR drop of the core rails is therefore not
  measured. The ADC feed drop comes from the project's own check of the strap geometry.
- Mutants: 80% (24 of 30) over all modules against 85%. Three of the six survivors
  cannot change any pin, and three change sums that no report field resolves
  (Verification, section Mutants).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C), 5% OCV, 260 ps setup uncertainty | 115.2 MHz | worst setup +0.230 ns (func, a reset recovery check), +0.662 ns (scan) | route-5, sign-off |
| Hold at every corner, 50 ps uncertainty | no violation | worst hold +0.098 ns (fast) | route-5, sign-off |
| Full UMTS search at 8 correlators | at most 3.0 frames | 2.575 frames | route-5, sign-off bench, test=workload |
| Size | about 31,000 placed cells (estimate) | 60,987 synthesized logic cells, 80,522 placed | route-5 |
| Utilization over the free core area | 53% | 54.8% (1.259 mm2 of 2.295 mm2) | route-5, own floorplan check |
| Core and die | square | core 1,799 um, die 2,510 um | cts-1 |
| Static IR drop per core rail | 3% | not measured (power stops, see above) | |
| ADC supply feed drop | 2% | 0.78% AVDD, 1.03% AVSS, from the strap geometry | route-5, own check |
| ADC keep-out (40 um cells, 20 um wires) | none inside | none inside | route-5, own check |
| Port-register clock arrival from the mean | 0.5 ns (clk_main), 0.6 ns (clk_hi) | 0.199 ns, 0.214 ns at slow | route-5, sign-off |
| Clock-pin slew, typical | 150 ps | 131.5 ps | route-5, sign-off |
| Metal2 density of the chip, 800 um windows | 35%, 25% | 40.4%, no window under | route-5, sign-off DRC |
| Scan chains | 4, about equal | 2,403 to 2,412 flops, all shift on the final netlist | route-5, own check |
| Coverage (lines / branches) | 90% / 90% | 99.4% / 98.7% | route-5, sign-off coverage |
| Mutants caught (all modules / control) | 85% / 70% | 80% / 90% | route-5, second sign-off run |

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
  the testbench, mutants, unit benches, model self-checks, the ADC view check, the flow
  through placement and scan stitching, the placed-database check in both modes,
  `signoff --early`, the floorplan and scan targets, the reset X check and the scan shift
  simulation. It ends with a line "N passed, N failed".
- `make synth floorplan pdn place scan cts route eco final` runs the flow stage by stage (the final layout is written from the ECO stage's database), and
  `make signoff` rebuilds to the final layout, then runs `signoff` and the project's own
  sign-off scripts (ADC keep-out and supply drop, clock report, floorplan targets, reset X
  check and scan shift on the final netlist).
- `make bench`, `make mutants` and `make unit` run the benches alone.
- `make thresholds` runs the full detection-threshold study of the reference model.

## Documents

- `doc/specification.rst`: the specification, with units, clocking, floorplan and power.
- `doc/interface.rst`: pins, packets, registers and the outcome of requests that meet.
- `doc/integration.rst`: pad list with board timing, supplies, hand-off views.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the test plan.
- `runs/README.rst`: the runs and what each decided.
