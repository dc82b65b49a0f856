Floorplan and power
-------------------

Each part is one flat level in a square pad ring. The SRAMs sit along the west, north and
south edges of the core with their pins facing the logic, the ADC takes the south-west
corner, and the standard cells fill the rest. The flow scripts place every pad, macro,
blockage and strap by querying the netlist for its instance, so the numbers below are the
only inputs that you change when the design grows. pictor8 keeps pictor's arrangement,
scaled to its own outline, and the figures of this section are pictor's unless pictor8 is
named.

Outline
~~~~~~~

The core is square and is sized so that the standard cells fill 53% of the area that the
macros, their halos and the ADC keep-out band leave free. Each SRAM halo is counted on all
four sides and the ADC band is its 40 um placement keep-out, both clipped to the core. The
floorplan check and the flow's area reports (``reports/*_area.txt``) count the area in the
same way, although the placement halo itself leaves the pin side open.

The cell area is that of the final layout, with the clock tree, the hold and repair
buffers, the antenna diodes and the ECO stage's cells, counted as the floorplan check counts
it (fill and decap cells left out). The outline is fixed at RTL freeze, before that layout
exists, so the area is predicted from the last final layout: its ratio of final to
synthesized cell area (1,259,121 um2 to 929,230 um2, 1.355, at 8 correlators) applied to the
synthesized area at 4 correlators.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area at 4 correlators
     - 57,408 cells, 865,065 um2
   * - Predicted final cell area (x 1.355)
     - 1,172,200 um2
   * - Free area at 53%
     - 2,211,700 um2
   * - Macros (six 512x32, one 256x32, two 256x16, the ADC)
     - 741,562 um2
   * - SRAM halos and ADC band inside the core
     - 201,120 um2
   * - Core area needed
     - 3,154,420 um2, a side of 1,776.1 um
   * - Core
     - 470 rows of 3.78 um (1,776.60 um) by 3,700 sites of 0.48 um (1,776.00 um),
       3,155,242 um2
   * - Die
     - 2,487 um square, 6,185,169 um2

The die is frozen at this outline. Sign-off's goal on the die area allows only rounding
around it, 6,184,000 to 6,186,400 um2.

pictor8 follows the same rule on the same counting, but its area is predicted from its own
scan stage rather than from synthesis. The first part's final layout (route-12, which
route-13 patches) grew by a factor of 1.0608 from scan stitching to the end (1,115,669 um2
to 1,183,498 um2) and reads 53.49%, at the edge of the target's half point. pictor8 is
therefore aimed at 53.0% on its final layout. Its scan-stage area, with the spare clusters
of its own grid, is scaled by that growth, and the outline is fixed only after a pass
through routing and the ECO stage reads within a quarter point of 53.0%.

.. list-table:: Outline of pictor8
   :header-rows: 1

   * - Quantity
     - Value
   * - Macros, SRAM halos and ADC band inside the core
     - 942,682 um2, as in pictor
   * - Trial core
     - 484 rows of 3.78 um (1,829.52 um) by 3,812 sites of 0.48 um (1,829.76 um),
       3,347,583 um2, origin at (355.20, 355.32) um
   * - Free area
     - 2,404,901 um2
   * - Cell area at scan stitching, 69 spare clusters included
     - 1,201,873 um2, 50.0%
   * - Predicted final cell area (x 1.0608)
     - 1,274,950 um2, 53.01%
   * - Core side for 53.0% at that area
     - 1,829.8 um, so the trial core is kept
   * - Cell area after global routing (route8-1)
     - 1,272,666 um2, 52.92%
   * - Cell area of the final layout (route8-2 and route8-4)
     - 1,271,771 um2, 52.88%
   * - Cell area of the final layout with the mended RTL (route8-5)
     - 1,272,829 um2, 52.93%
   * - Cell area of the final layout with the branch balance after routing (route8-7)
     - 1,269,425 um2, 52.79%
   * - Die
     - 2,540 um square, 6,451,600 um2

route8-1 was stopped in detailed routing to rebuild the clock tree, so it did not reach
the ECO stage. route8-2 read 52.88% on its final layout, within a quarter point of 53.0%,
and the outline was fixed there. The final layout must read 53% within half a point of the
free area by the floorplan check, and route8-9 reads 52.78% (1,269,407 um2). pictor's final
layout, route-18, reads 53.44% (1,182,428 um2) in its frozen outline, within the half point.

The core origin is at (355.20, 355.32) um, on the site and row grid of the die, and the
tracks of Metal1 to Metal5 are made from the die origin at 0.48 um across the rows and
0.42 um along them, so that the tracks, the rows and the ADC pins share one grid. Each side
of the die holds, from the outside in, 70 um of seal-ring space, 70 um bond pads, 180 um pad
cells and a 35 um channel for the core ring, so the die is the core plus about 710 um. Each
pad row is then 1,847 um long, which gives 23 slots of 80 um for at most 18 pads.
In pictor8 each pad row is 1,900 um long. The pads keep their order, edges and cells,
and only their pitch grows.

Every macro row must fit the side with its gaps: two halos between SRAMs, a pin channel
under each macro of the west column, and the ADC's inset and keep-out and a halo next to
it.

.. list-table::
   :header-rows: 1

   * - Side
     - Macros
     - Length with gaps (um)
     - Side (um)
   * - West
     - u_energy_bank2, u_energy_bank1, u_energy_bank0, u_golay_delay, u_adc
     - 1,303
     - 1,776
   * - North
     - u_energy_bank2, u_survivor_mem, u_burst_mem
     - 1,150
     - 1,776
   * - South
     - u_adc, u_energy_bank3, u_energy_bank4
     - 1,403
     - 1,776
   * - East
     - u_ssch_acc, u_energy_bank4
     - 370
     - 1,776

pictor8's rows hold the same macros in the same order, against a side of 1,829.5 um.

Pad ring
~~~~~~~~

The pads are placed in the order of the pad list, spread evenly along each row, with
``sg13g2_Corner`` cells in the corners and I/O fillers in every gap. Each bond pad sits
in the 70 um band outside its pad. The fillers also keep two supply pads from abutting.

Macros
~~~~~~

Every SRAM has its pins on one Metal2 edge at the bottom of its outline, so a macro on
the north or west edge is placed R0 and a macro on the south edge MX, which turns its
pins to the logic.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Position
   * - u_energy_bank2, u_energy_bank1, u_energy_bank0, u_golay_delay
     - R0
     - West column, flush with the west edge from the north-west corner down, each
       over a 60 um channel
   * - u_survivor_mem, u_burst_mem
     - R0
     - North edge, either side of a 40 um gap centred under the clk_main pad
   * - u_ssch_acc
     - R0
     - East edge, 60 um below the north row
   * - u_energy_bank4, u_energy_bank3
     - MX
     - South edge, bank 4 flush with the east edge and bank 3 one channel to its west
   * - u_adc
     - R0
     - South-west corner, at least 25 um from both core edges, on a track crossing

The west column is 932.8 um tall with its channels, and the ADC with its keep-out takes
415.2 um below it, so 428.6 um of the 1,776.60 um side remain. The north row ends
1,324.9 um from the west edge. The south row leaves 366.8 um between the ADC band and
bank 3.

A hard placement halo of 20 um surrounds each SRAM on the three sides away from its
pins. The pin side has no halo, because the wrapper registers are placed within about
15 um of the pins, so that DOUT reaches its register within the pin's capacitance
limit. In each west channel, a soft placement blockage covers the 45 um below that band
and keeps the placer from filling the channel.

The five host output registers (ho_frame_out and ho_data_out, on clk_ho) are held in a
region of 40.3 um by 30.2 um against the east edge, centred on the ho_frame and ho_data
pads. The scan stitcher cuts the flops into four bands by height and must never chain a
clk_ho flop next to a clk_hi flop, and the host input unit above the output pads can reach
into the band of the upper output registers. The region keeps all five registers in the
band below. It is made after global placement and filled by legalization, because the
global placer misjudges the free area of a region that does not span whole rows, and
legalization keeps every other cell out of it.

ADC keep-out
~~~~~~~~~~~~

The ADC origin is moved from a 25 um inset up to the next crossing of the Metal2 and
Metal3 tracks, 25.44 um from the west edge and 25.20 um from the south edge, so that its
pins lie on the tracks. The core ring is then at least 29.7 um from the ADC. No standard
cell lies within 40 um of it: a hard placement blockage covers that band and the rows under
it are removed. Routing obstructions on the signal layers, Metal1 to Metal5, fill a 20 um band
around it, open 10 um beyond each of its pins, so that the digital pins on the north-east
side, the analog inputs and the supply pins stay reachable. The top metals carry only the
grid, and an obstruction on them over the same 20 um band stops its straps there.

Spare cells
~~~~~~~~~~~

Clusters of spare cells lie on a square grid over the standard-cell area, so that a later
fix can be made in the metal layers only. The grid starts half a pitch from the core's
lower-left corner, so that its columns and rows leave equal margins. The pitch is derived
for each part's core. pictor's 222 um grid would stop about 165 um short of pictor8's east
edge and leave host-link registers 183 to 199 um from a cluster, so pictor8 takes a ninth
of its core.

.. list-table::
   :header-rows: 1

   * - Part
     - Pitch (um)
     - Offset (um)
     - Columns and rows
     - Reach (um)
     - Clusters
   * - pictor
     - 222
     - 111
     - 8
     - 157
     - 57 (route-12)
   * - pictor8
     - 203
     - 101.5
     - 9
     - 143.5
     - 69 (scan stage)

A cluster's box is 30 um by 12 um around its grid point. Grown by 8 um on every side, since
legalization moves cluster cells that far, it must lie in the core and may not touch a
macro, an SRAM halo, the ADC's 40 um keep-out, another hard placement blockage or the host
output region. The soft blockages of the west channels do not count, so a cluster can stand
in a channel beside the wrapper registers. Where a grid
point is blocked, its cluster may move to the nearest clear spot within half a pitch, in
steps of 6 um. Such moved clusters are added one at a time, each where it reaches the most
registers that are still farther than the reach (the pitch divided by the square root of 2)
from every cluster, until none is left. The plan is made after global placement from the
registers' places and kept in the database, and the spare check reads it from there.
Every placed register must then lie within 160 um of a cluster in both parts, measured
from the register's centre to the cluster's nearest cell. On pictor's route-18 the farthest
register lies 140.6 um from a cluster, with 57 clusters placed. On pictor8's route8-9 it
lies 127.8 um from a cluster, with 69 clusters placed. The spare check also reports the
distance to the cluster's centre.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Inputs tied to
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_xnor2_1
     - 1 each
     - low
   * - sg13g2_a21oi_1
     - 1
     - high
   * - sg13g2_mux2_1
     - 1
     - data high, select low
   * - sg13g2_inv_2, sg13g2_buf_2
     - 1 each
     - low
   * - sg13g2_sdfrbpq_1
     - 1
     - low (held in reset, clock low, no scan)
   * - sg13g2_tielo, sg13g2_tiehi
     - 2, 1
     - (sources of the ties above, 8 loads each at most)

A cluster takes 157.9 um2. The gates are the functions that lead the final netlist of
release 1.1, counted by function over its 75,606 cells: about 13,800 two-input NANDs,
6,300 two-input NORs, 6,300 inverters, 6,200 AND-OR-inverts, 5,800 OR-AND-inverts, 3,900
XOR and XNOR gates and 1,200 two-input multiplexers. The flop is the scan flop that 8,933
of its 8,935 registers use. An OR-AND-invert and a second NAND were left out to keep the
spares within about 9,000 um2, or 0.4 points of utilization (about 10,900 um2 for
pictor8's 69 clusters). The clusters are added after global placement and legalized
with the rest. Gates and ties are dont_touch, so repair, hold repair and the ECO stage
leave them. The flop is not, because the clock tree builder stops on a dont_touch flop. Its
clock and reset are tied, so the tree, the scan stitcher and the reset network never see
it. Every spare output is left open. Instance names begin with ``spare_`` and carry the
column and row of the cluster's grid point (``spare_x3_y5_nand2``).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - TopMetal1, TopMetal2
     - ring
     - 10.0, 5.0 apart
     - 4.5 from the core
     - Core ring, joined to the 20 core supply pads
   * - Metal1
     - horizontal
     - 0.44
     - 3.78
     - Row rails
   * - TopMetal1
     - vertical
     - 3.0
     - 75.6
     - Core straps, VDD and VSS in each pitch
   * - TopMetal2
     - horizontal
     - 3.0
     - 75.6
     - Core straps, VDD and VSS in each pitch
   * - Metal5
     - horizontal
     - 2.0
     - 20.0
     - Over each SRAM, across its Metal4 VDD!, VDDARRAY! and VSS! pins, joined to TopMetal1
   * - Metal5 (west), Metal4 (south)
     - to the ADC pins
     - 14 (AVDD), 12 (AVSS)
     - none
     - ADC supply from its two pads each, under the core ring

The grid is sized for a core current of 150 mA (180 mW at 1.2 V), about three times
the estimate from the cell count, until the workload's power replaces it. With a
TopMetal1 sheet resistance of 0.021 ohm per square, straps of 3.0 um at a 75.6 um pitch act as a
sheet of 0.53 ohm per square on each net. A square sheet fed along its edges with a
uniform load drops at most 0.074 times its sheet resistance times its current, which is
5.9 mV. The Metal1 rails add under 0.1 mV between straps, so the static drop stays near
0.5% against the 3% limit per rail. The straps are wider than that needs because the top
metals carry no signals.

The two rings are 5 um apart because the kit's recommended rule TM2.bR asks 5 um beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um, and the rings' north
and south sides are such lines, side by side over the core's width. The same rule keeps
pictor8's TopMetal2 straps about 25 um inside the core's south and north edges (their
offset is 26.5 um), and pictor's lie 12.1 and 22.7 um inside them. Sign-off's DRC does
not report this rule's markers on these layouts, so ``scripts/check_wide_space.py`` judges it
on the final layout: it takes the rule's space, width and run from the kit's rule values and
reports every space of the merged drawn TopMetal2 below 5 um over a projection of more than
50 um where one side lies along a part wider than 5 um for more than 50 um.
``scripts/run_signoff.sh`` runs it on each part's final layout, and the landing checks run its
cases in tests/cases/wide_space, among them two 10 um ring sides 3 um apart, which must fail.

Every core supply pad is joined to its own ring on every edge. The pad cells carry the core
supply as two buses along the pad row on TopMetal1 (VDD outside, VSS nearer the core), and
pdngen draws a stub from each bus towards the core ring over every cell of the row, on
TopMetal2. On the east and west edges these stubs cross the rings' TopMetal1 sides and join
their own ring through TopVia2 arrays. On the north and south edges the rings' sides are on
TopMetal2 themselves, where pdngen stops each stub at the spacing before the outer ring, so
the grid stage then joins them (``join_pad_stubs`` in flow/lib/power.tcl): a VDD stub is
carried 5 um on into the VDD ring, the outer one, on TopMetal2; a VSS stub crosses the VDD
ring on TopMetal1, from the VSS bus to the far edge of the VSS ring, and joins it through a
TopVia2 array. A crossing keeps 2 um from TopMetal1 that it does not overlap, narrowed or slid
along the bus where a strap lies in its way, and adds no cuts where it lies over a via of its
own net into the ring. The stubs beside the south-west corner, which meet the end of a ring's
TopMetal2 side, are carried on in the same way. At pictor the stage carries 39 stubs on
TopMetal2 and draws 58 crossings, at pictor8 39 and 70, and leaves none out (the grid stage's
log, routes route-18 and route8-9).

``scripts/check_pad_join.py`` judges this on each part's final database. It joins the rings,
the VDD and VSS wires on the top metals outside the rings' inner edge, their TopVia2 arrays
and the bus pins of every cell of the pad row (not following the bus from one cell to the
next, so that a stub counts only where it lands), and fails where a core supply pad has no
stub of its net joined to its own ring over the pad or over a cell within 80 um (one pad
width) of it on the same edge, where a stub within that reach ends short of its ring, or where
a ring is not one connected shape. ``scripts/run_signoff.sh`` runs it on each final layout,
and the landing checks run its cases in tests/cases/pad_join, among them the final layouts
route-17 and route8-8 of the grid before the stage joined the north and south stubs, which
must fail.

The ADC supply joins both pads of each net and the ADC pin into one net, AVDD or AVSS,
which touches no core supply. Each strap is about 16 squares of Metal4 or Metal5 at
0.103 ohm, so 9 mA through the two straps in parallel drops about 7 mV, 0.6% of the
supply against the 2% limit. The vias between the pad pins and the straps are arrays of
about a thousand cuts.

Static drop
~~~~~~~~~~~

Sign-off cannot yet measure power or IR drop on this chip, so ``scripts/check_core_drop.tcl``
holds the final layout to the static drop limits: 3% of the slow-corner supply on each core
rail (32.4 mV of 1.08 V on VDD and on VSS) and 2% of the ADC's 1.2 V on AVDD and AVSS. You run
it from the project root once the workload's activity has been dumped:

.. code-block:: sh

   scripts/workload_saif.sh build/activity/pictor
   BLOCK=pictor DROP_SPEF=build/pictor/6_patch.spef openroad -threads 3 -exit -no_init scripts/check_core_drop.tcl

The first command builds the testbench on the RTL with Verilator, runs ``+test=workload`` and
writes the toggle count and high time of every signal below ``dut`` to
``build/activity/LEVEL/workload.saif``, with the part's bench defines, and the check refuses
activity written for the other part. ``scripts/run_signoff.sh`` runs both for each part. The check reads the final database, the slow-corner Liberty
files, ``constraints/func.sdc`` and the parasitics of the ECO stage (``6_eco.spef``), which
belong to the final database because that is the ECO stage's database with its supplies
joined. The variables DROP_ODB, DROP_SPEF, DROP_SAIF, DROP_OUT and DROP_FIGURES select other
files.

The activity is carried to the final netlist by name. Synthesis names each flop after its
register bit, followed by ``$`` and the cell type (``u_core.u_config_regs.dc_shift[1]$_DFFE_PN1P_``),
so its output takes that bit's toggle rate and duty. Synthesis packs an unpacked array into one
word, named as the array or as its word 0, with element i from bit i times the element width,
and such flops are matched in the same way. A flop whose register has no signal in the SAIF (a
state machine that synthesis re-encoded, or a register that the RTL no longer has) takes the
mean of the matched flops in its nearest enclosing scope. The outputs of the SRAMs, the ADC and
the cells that the RTL places by hand (clock gates, clock buffers and muxes) are matched as
instance and pin, the inputs by port name, and the clocks come from the SDC. Tie cells and
analog pads are held at no activity, because OpenSTA gives the first an undefined activity and
the second, whose pad and padres pins drive each other, an infinite one.

``analyze_power_grid`` then solves each net with the resistances of the technology LEF. The
database holds the flow's timing estimates from ``set_layer_rc`` instead (Metal1 at 1.37 ohm
per square against 0.135, vias at a tenth of the kit's value), which do not describe the grid.
Each net is fed at the bond pads of its own supply pads (``u_pad_vdd_*``, ``u_pad_vss_*``,
``u_pad_adc_avdd_*`` and ``u_pad_adc_avss_*``). The pad cell joins its pins without
resistance, and the drop builds up along the bus of the pad ring, the stubs into the core ring,
the ring, the straps and the rails. The output pads drive the board from the I/O supply, so
their pad pins are held still for the grid, while the input pads' drivers into the core stay on
it. AVDD and AVSS carry 10.8 mW (9 mA at 1.2 V) into ``u_adc``, and the report gives beside
them the drop that ``scripts/check_adc_supply.py`` finds on the straps alone. The report goes
to ``build/checks/LEVEL/core_drop/core_drop.txt`` and a map of each core rail to ``doc/figures`` for pictor, beside the report for pictor8. The
check fails when a drop is over its limit, when a file is missing, or when a report line cannot
be read.

The figures below were measured on route-18, pictor's final layout (2,487 um die, four
scrambling-code correlators), by the check that ``make signoff`` runs on
``build/pictor/6_final.odb`` with its ``6_eco.spef``. The RTL that gave the workload is the
RTL of that layout. Of its 9,092 flops and latches, 8,986 (98.8%) were matched by name, and the
other 106 took the mean of the matched flops in their scope. The 57 spare flops are among those
106, so they are counted as toggling although they are held in reset, which overstates the
power by a few tenths of a percent. In this workload the GSM and equalizer clock gates stay
closed nearly all the time, so the GSM datapath adds almost nothing to the load. The check
took 199 s on two threads, after the SAIF run, beside a sign-off run. On pictor8's route8-9
the same check gives 44.50 mW, a grid load of 39.60 mW and drops of 5.18 mV (0.48%) on VDD,
4.32 mV (0.40%) on VSS, 7.97 mV (0.66%) on AVDD and 10.20 mV (0.85%) on AVSS.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Workload
     - ``+test=workload``, 85.2 ms of simulated time
   * - Flops and latches matched by name
     - 8,986 of 9,092 (98.8%), and 106 by their scope's mean
   * - Power at the slow corner
     - 41.50 mW: sequential 17.90, combinational 6.30, clock 11.70, SRAMs 0.78, pads 4.92
   * - Load on the core grid
     - 36.70 mW, the power without the output pads' pad pins

.. list-table::
   :header-rows: 1

   * - Net
     - Supply (V)
     - Load (mW)
     - Worst drop (mV)
     - Drop (%)
     - Limit (%)
   * - VDD
     - 1.08
     - 36.7
     - 5.10
     - 0.47
     - 3
   * - VSS
     - 1.08
     - 36.7
     - 4.79
     - 0.44
     - 3
   * - AVDD
     - 1.2
     - 10.8
     - 7.57 (9.14 on the straps alone)
     - 0.63
     - 2
   * - AVSS
     - 1.2
     - 10.8
     - 9.63 (11.95 on the straps alone)
     - 0.80
     - 2

.. figure:: ../figures/core_drop_vdd.png

   Static drop on VDD on route-18, the worst cell pin in each 20 um tile

The worst drop on both core rails lies in the logic north-east of the ADC. Most of it comes from feeding each rail at ten pads only. On
the route-5 layout, with the whole core ring held at the supply instead (the solver's default,
which feeds a net at all of its block pins), the drop was 1.58 mV on VDD and 1.50 mV on VSS,
close to the sheet estimate under Power grid scaled to that current (1.4 mV); that variant was
not run again. With sign-off's slow-corner parasitics of route-10
(``slow_1p08V_125C.spef``, capacitance raised by 12%) in place of the ECO stage's, the power is
41.50 mW, the grid load 36.60 mW, and the drops 6.77 mV (0.63%) on VDD and 4.92 mV (0.46%) on
VSS. The strap figure of the ADC supply is about a quarter higher than the grid solver's, since
``scripts/check_adc_supply.py`` takes the database's resistances (Metal4 and Metal5 at 0.126
and 0.137 ohm per square against the LEF's 0.103) and leaves out the metal of the pad pins.
Sign-off's own power and drop analyses do not run on this layout (Runs, section ADC supply
pads as ports).

``tests/cases/core_drop/run.sh`` shows the check failing. It multiplies every toggle count of
the workload's SAIF by ten, and the check then finds 266 mW on the core grid, 51.3 mV (4.75%)
on VDD and 39.8 mV (3.69%) on VSS, and fails. It also fails when the SAIF is missing.

The check is static only. It leaves out the resistance inside the pad cells, the current that
the SRAMs and the ADC draw inside their outlines, which is placed at their pins, and any drop
within a clock cycle.
