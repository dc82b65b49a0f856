Integration notes
=================

Pictor-NLM is delivered as two parts, each one flat, routed chip with its pad ring, seal
ring and fill: pictor with 4 CPICH correlators on a 2,487 um die, and pictor8 with 8 on a
2,540 um die, which searches a UMTS carrier in at most 3 frames instead of 4. You give
either part its main clock, a reset and a 4-bit host link in each direction, and it reports
the macro cells that it finds. The dual 10-bit receive ADC is on the chip, so the board
brings the analog I and Q inputs and the ADC's own supply to its pads. The parts have the
same pads in the same order and the same pin behaviour, which the Interface document
specifies. These notes give what the package and board teams need beyond it. Each part has
its own pad list with the cell, place and board timing of every pad: doc/pad_list.rst for
pictor and doc/pad_list_pictor8.rst for pictor8.

.. figure:: figures/floorplan.png
   :width: 100%
   :alt: Floorplan and power grid of pictor

   Floorplan and power grid, drawn by ``make figures`` from the power-grid stage's
   database. The ADC sits in the south-west corner with its analog and supply pads in the
   ring segments on either side of that corner, and the enlarged corner shows its two
   keep-out bands.

Pads and supplies
-----------------

The ring holds 59 pads: 23 signal pads, 20 core supply pads, 8 pad-ring supply pads and 8
pads for the ADC, with supplies on every edge. Every signal pad is a 3.3 V pad cell of the
kit. The nine outputs (gsm_strobe, umts_strobe, irq, ho_clk, ho_frame and ho_data[3:0]) use
sg13g2_IOPadOut30mA, the 30 mA output pad, and their timing is specified at a board load of
10 pF.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 40

   * - Net
     - Pads
     - Voltage
     - Use
   * - VDD, VSS
     - 10 each, at least 2 on every edge
     - 1.2 V
     - Core logic, SRAMs and the core side of the pad cells
   * - IOVDD, IOVSS
     - 4 each, one on every edge
     - 3.3 V
     - Pad-ring drivers and receivers
   * - AVDD, AVSS
     - 2 each, adc_avdd_0 and adc_avss_0 on the west edge, adc_avdd_1 and adc_avss_1 on
       the south edge
     - 1.2 V
     - The ADC alone (see `ADC supply and pads`_)

The core grid is sized for 150 mA on VDD, about three times the estimate from the cell
count. On pictor's route-18 the project's own check measures 41.5 mW at the slow corner
from the workload's activity (36.7 mW on the core grid, about 34 mA) and a worst static
drop of 0.47% on VDD and 0.44% on VSS, fed at the supply pads (Specification, section
Static drop). On pictor8's route8-9 the same check measures 44.5 mW and a worst static drop
of 0.48% on VDD and 0.40% on VSS, and the ADC supplies drop 0.66% (AVDD) and 0.85% (AVSS)
at 9 mA (0.63% and 0.80% at pictor). Every core supply pad reaches its own core ring through
a stub over the pad or a cell beside it, on every edge (Floorplan and power, section Power
grid). Sign-off's
own power and drop items are open (see `Open items`_).

Power-up and reset
------------------

rst_n is the only chip reset. It is active low and asserted asynchronously, so every
flip-flop with a reset is cleared as soon as it falls, without a clock edge. Its release is
taken through a two-flop synchronizer in each clock domain: ``u_reset_main`` on clk_main,
which also serves the divided clocks, and ``u_reset_hi`` on hi_clk. Each domain leaves
reset on the second rising edge of its own clock after rst_n rises.

To start the chip:

1. Hold rst_n low for at least 100 ns while clk_main and hi_clk both run. That length
   covers two periods of hi_clk and the clearing of the host FIFO from both sides.
2. Release rst_n. Start the first host packet so that its first nibble is sampled after
   rst_n has been high for two hi_clk periods. A packet that is already under way at the
   release, with hi_frame high, is ignored up to the next rising hi_frame.
3. Read ID (0x00, reads 0x504E) and CAPABILITY (0x10) to check the link.

While rst_n is low, the chip holds this state:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin or unit
     - State
   * - ho_clk, and the ADC's conv_clk
     - Stopped low, because the dividers are held in reset
   * - ho_frame, gsm_strobe, umts_strobe, irq
     - 0 from the assertion of rst_n
   * - hi_frame, hi_data
     - Ignored. No packet is taken while the host side is in reset.
   * - Registers
     - Reset values of Interface, section Registers. CONTROL is 0, so the ADC is not
       powered down.
   * - Host FIFO, report queue, searches
     - Empty and idle. Both sides of the FIFO are cleared, so whichever domain leaves
       reset first sees an empty FIFO.

If hi_clk is stopped, the host side stays in reset until two of its edges have passed
after rst_n rises. No pin resets one clock domain alone. The host can also send
SOFT_RESET, which resets the search engine for 16 clk_main cycles and discards the queued
reports, while the host link, the registers and the frame timer keep their state
(Interface, section Resets).

Clocks
------

clk_main drives the whole chip except the capture side of the host input. The chip divides
it for the host output and the ADC, so those clocks are locked to it. hi_clk comes from the
host and is asynchronous to clk_main, and the only crossings between the two are the host
FIFO and the reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Pad
     - Frequency
     - Source and use
   * - clk_main
     - clk_main, middle of the north edge
     - 115.2 MHz
     - From the board. Clocks all signal processing, the SRAMs and the dividers. In scan
       shift it is the shift clock, at up to 25 MHz.
   * - hi_clk
     - hi_clk, east edge
     - 50 MHz
     - Forwarded by the host with hi_frame and hi_data. The chip samples them on its
       falling edge.
   * - ho_clk
     - ho_clk, east edge
     - 38.4 MHz (clk_main / 3)
     - Forwarded by the chip with ho_frame and ho_data, high for one clk_main period in
       three. The host samples on its falling edge. gsm_strobe, umts_strobe and irq are
       also timed to it.
   * - conv_clk
     - none, on the chip
     - 7.68 MHz (clk_main / 15)
     - Conversion clock of the ADC, one complex sample per 15 clk_main cycles. The chip
       captures the ADC outputs on the third clk_main edge after its rising edge.

The windows at the pads (hi_frame and hi_data within 2.0 ns of hi_clk, ho_frame and ho_data
within 2.5 ns of ho_clk, the north outputs 0 to 12 ns after ho_clk) are given in Interface,
section Pin timing, and for each pad in the Pad list. The windows are at the pads, so any
skew between the board traces of a link and its forwarded clock adds to them.

Host link
---------

Configuration and search commands arrive as packets on hi_frame and hi_data, one nibble per
hi_clk period, and every answer leaves as a report packet on ho_frame and ho_data. Both
directions use the same framing and the same CRC-8, and packets can follow each other with
one idle hi_clk period between them. The packets, the registers and the outcome of requests
that meet are specified in Interface, sections Host input packets, Report packets, Registers
and Requests that meet.

pictor is built with 4 CPICH correlators (NUM_CORRELATORS), so a full UMTS search takes up
to 4 frames (40 ms), and CAPABILITY (0x10) reads 0x0824: 4 correlators, 2 CPICH rounds per
code group and 8 exclusion list entries. pictor8 has 8 correlators, searches in up to 3
frames and reads 0x0818 (1 round). REVISION reads 0x0001 in both. A host driver tells the
parts apart by CAPABILITY bits 3 to 0, and SOFT_RESET clears IRQ_STATUS bit 0 in both
(Interface, section Parts).

irq is the OR of the enabled IRQ_STATUS bits. After reset only the search-done bit is
enabled. gsm_strobe and umts_strobe mark the frame starts of the cell found last, each one
ho_clk period high, so the baseband can follow the cell without reading the link.

ADC supply and pads
-------------------

The ADC (``u_adc``, a black box of the analog team's ``adc_dual10``) has its own 1.2 V
supply, AVDD and AVSS. It draws 9 mA (10.8 mW). The supply is never tied to the core grid.
On the chip each net joins its two pads and the ADC pin and touches no core supply, and the
board must provide it as a supply of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 48

   * - Pad
     - Edge
     - Net or pin
     - Use
   * - adc_ip, adc_in
     - west
     - adc_ip, adc_in
     - Differential I input
   * - adc_avdd_0, adc_avss_0
     - west
     - AVDD, AVSS
     - ADC supply and ground
   * - adc_qp, adc_qn
     - south
     - adc_qp, adc_qn
     - Differential Q input
   * - adc_avdd_1, adc_avss_1
     - south
     - AVDD, AVSS
     - ADC supply and ground

All eight are sg13g2_IOPadAnalog cells in the ring segments that adjoin the south-west
corner, next to the ADC. The inputs reach the ADC pins through these pad cells, and the
supply pads through two straps under the core ring, so the ring's abutted supplies never
touch AVDD or AVSS. Bond both pads of each net, because the static drop of the feed from
the pads to the ADC, at most 2% of the supply, is computed with both straps carrying the
current in parallel. Like VDD and VSS, AVDD and AVSS are pins of the layout and its
abstract on the bond pads, and the netlists have no port for them.

The board supplies no ADC clock and no ADC control. conv_clk is divided from clk_main, and
the ADC's power-down input is driven by CONTROL bit 0. On the chip, no standard cell lies
within 40 um of the ADC and no other wiring within 20 um, except the ADC's own nets.

Test mode and scan
------------------

In functional operation test_mode and scan_en must be held at 0. With test_mode at 1,
clk_main clocks every register, including those on hi_clk and the divided clocks, and
rst_n bypasses both reset synchronizers, so shifting through their flops never resets a
domain. With scan_en also at 1, the four chains shift on the rising edge of clk_main at up to
25 MHz, with rst_n held high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Use in scan
   * - test_mode
     - 1 selects the scan configuration. Static in each mode.
   * - scan_en
     - 1 shifts, and holds the clock gates open. 0 loads the functional inputs (capture).
   * - clk_main
     - Shift clock, up to 25 MHz
   * - scan_in[3:0]
     - Input of chain k on scan_in[k]
   * - ho_data[3:0]
     - Output of chain k on ho_data[k], through the scan output muxes
   * - rst_n
     - Held high through a shift

Each chain holds about a quarter of the flip-flops. The lengths of the present placement
are given in Specification, section Scan, and the chain list of each build gives the
current ones. A chain that ends on falling-edge flops is one cycle shorter than its flop
count. The tester timing at the pins is given in Interface, section Pin timing.

Hand-off views
--------------

``make handoff`` writes the hand-off set of one part from its closing layout into
build/handoff/<level>: build/handoff/pictor by default, or build/handoff/pictor8 with
BLOCK=pictor8. Each set holds the GDS with seal ring and fill, the final netlist, the SDC of
each mode (the same files for both parts), the SPEF of each corner, the ADC views that the
chip is built with (abstract, Liberty at three corners and the behavioral model), the
part's pad list, the scan test note, the spare list and a manifest with each file's size
and SHA-256. The chip's own
abstract and timing models are described below, and the spare list under Metal-only
changes. ``make pad-list`` writes the part's pad list again from its final layout
(doc/pad_list.rst, or doc/pad_list_pictor8.rst with BLOCK=pictor8).

Each part's GDS carries the part's name on every cell that the flow draws itself: the top
cell (pictor or pictor8), the seal ring (pictor_sealring or pictor8_sealring) and the vias
written from the DEF (pictor8_VIA_via1_2_10000_440_1_24_410_410, for example). The kit's
standard cells, pads and SRAMs and the ADC's adc_dual10 keep their names and are the same
in both parts, so you can load both parts into one library. After writing the set,
``make handoff`` loads both parts' final layouts into one library
(scripts/library_check.py) and fails on a cell name that both hold with different
contents, or on a part whose layout does not exist yet. ``make handoff-merge`` runs that
check alone, and ``make check-library`` runs it on small layouts that must fail, among
them two parts that keep the kit's seal-ring name. Until pictor8's final layout exists,
``make handoff`` therefore fails for either part after writing its set.

Chip abstract and timing models
-------------------------------

For a package or system flow that places the whole die as one block, ``make handoff`` also
writes an abstract and a timing model of the part from the final layout database and puts
them in the hand-off set as pictor/pictor.lef and pictor/pictor_<corner>.lib, or for pictor8,
whose macro and Liberty cell are named pictor8, as pictor8/pictor8.lef and
pictor8/pictor8_<corner>.lib. Before the manifest is written, a check reads them back
against the Pad list of the same layout: every bond pad must be a pin at its centre with the
right use and direction, the size must be the die, and every digital port must have an arc
to or from its clock or a listed reason for having none.
``make check-chip-views`` runs the same check on small faulty views and expects each to fail.

The abstract holds the die and its bond pads only.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Content
   * - Macro
     - pictor or pictor8, CLASS BLOCK, with the size of the die outline (2,487 um or
       2,540 um square) and its origin at the die's south-west corner
   * - Pins
     - One pin per port on the 59 bond pads. VDD and VSS have one pin with 10 ports each,
       IOVDD and IOVSS one pin with 4 ports. adc_avdd[0], adc_avdd[1], adc_avss[0] and
       adc_avss[1] are pins of their own, one per pad, although the nets AVDD and AVSS join
       each pair on the chip.
   * - Use
     - SIGNAL for the 23 digital pads, ANALOG for adc_ip, adc_in, adc_qp and adc_qn, POWER
       and GROUND for the supply pads. The direction is that of the port.
   * - Pin shapes
     - TopMetal2, over the passivation opening of bondpad_70x70 (65.725 um square, read from
       the bond pad's layout), not over its whole 70 um of metal. The kit's technology LEF has
       no layer for the opening, so the pins are drawn on the top metal.
   * - Obstructions
     - Metal1 to TopMetal1 over the whole die, and TopMetal2 over the die except the pins

It leaves out every internal pin and shape, so nothing can be routed into the die, and it
has no antenna figures.

The timing models are written by OpenROAD's ``write_timing_model`` from the final database,
with sign-off's extracted parasitics of the corner and the functional constraints, clocks
propagated. Each corner is modelled in a session of its own with only that corner's views
loaded (standard cells, pad cells, SRAMs and the ADC), because with several corners loaded
the fast model takes the slow delays. The arcs are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Arcs
   * - clk_main, hi_clk
     - Clock pins, with the minimum and maximum insertion delay of their trees
   * - hi_frame, hi_data[3:0]
     - Setup and hold to the falling edge of hi_clk
   * - scan_in[3:0]
     - Setup and hold to the rising edge of clk_main. The pins are idle in this mode.
   * - rst_n
     - Setup to clk_main and hi_clk for the release. There is no hold arc, because the
       constraints give the pin no hold relation.
   * - test_mode, scan_en
     - None, since both are held at 0 in this mode
   * - ho_clk, ho_frame, ho_data[3:0], gsm_strobe, umts_strobe, irq
     - A rising_edge arc from clk_main (see below)
   * - adc_ip, adc_in, adc_qp, adc_qn and the supply pads
     - None. They carry a capacitance only.

Every output leaves on clk_ho, which the chip divides from clk_main (one launch every third
clk_main cycle, Interface, section Pin timing), and ``write_timing_model`` relates an arc only to
a clock that is defined on a port. The model session therefore times each output itself, from
the rising edge of clk_main that launches it to the pad, with the 10 pF board load of the
constraints, and adds the arc to the written model: the latest arrival and the transition at the
pad, as scalar values. ho_clk gets the same kind of arc from the arrival of clk_ho at its pad. The
forwarded clock on ho_clk is left out of the modelling session, because the model would
otherwise time ho_clk against itself. The arcs give neither the earliest arrival nor the
relation of the data to ho_clk, so use the windows of Interface, section Pin timing, and of the
Pad list for the board.

Input pins carry the capacitance of their pad cells (about 0.24 pF). Output pins show 0 pF,
and their arcs hold at the 10 pF board load only. Each analog pad shows 1.0 pF, and each ADC supply port shows the 2.0 pF
of both pads of its net. The supply ports are plain pins without power and ground data.

The models cover the functional mode only. The scan shift is given by the Scan test note.
The figures are a model of the final layout at each corner and are not signed off by
themselves, so sign-off's timing of the layout remains the reference.

Metal-only changes
------------------

Each part's base layers take a later fix in the metal layers only. Each layout holds clusters of spare cells on a grid of
its own (222 um in pictor, 203 um in pictor8, Specification, section Spare cells), and
``make handoff`` lists every spare cell in the part's hand-off set as spares.csv, with its
cell, cluster, lower-left corner in um and whether a patch uses it (column ``used``). Every
placed register must lie within 160 um of a cluster.

Release 1.3 was such a change, made on pictor alone: SOFT_RESET clears IRQ_STATUS bit 0
(Interface, section Resets), and REVISION reads 0x0001. It was made on route-12, the layout
of release 1.2, by the targets of flow/revision1.mk, which ran at commit ee2c4d3 and which
make signoff no longer uses, as follows.

1. The RTL takes the fix, with the clear written last so that it wins, and is synthesized
   as usual. That netlist is the reference of sign-off's equivalence check.
2. The base is rebuilt from release 1.2's commit on 8 threads, and the stage stops unless
   its final DEF, netlist and database equal route-12's checksums
   (``flow/revision1/base.sha256``), because the new masks must fit the base layers that
   were already made.
3. The patch list ``flow/revision1/changes.txt`` names each change by instance, pin and
   net. The spare mux2 of the cluster nearest irq_status bit 0 (spare_x6_y3_mux2) takes the
   register's old D net on A0, a tie-low on A1 and a tap of search_reset's buffer tree
   (net19619, whose seven loads leave room under the fanout limit of 8) on S, and drives
   the register's D. Revision bit 0 moves from its tie-low to the tie-high beside it. One
   neighbour (_00568_), whose Metal2 wire crosses the mux's output pin, is freed for
   rerouting.
4. ``flow/revision1/patch.py`` applies the list to the base database. A touched net that
   loses a pin and is wired on Metal1 to Metal3 only is rerouted whole. A net that only
   gains a pin keeps its wiring, and a net wired higher keeps all of it but the via on the
   removed pin, so that no mask above Metal3 changes.
5. In a scratch session from the DEF, every other net is turned into special wiring, which
   the router cannot move, and each kept wire stands in as a pin of its net. The touched
   nets are routed on Metal1 to Metal3, the antenna check runs there, and the new wiring is
   spliced into the patched database. The stage is run twice and must write the same DEF.
6. The final stage writes the DEF, netlist and GDS again. The GDS fill is drawn on a fixed
   grid, so it changes only beside new or removed wires.
7. Sign-off judges the patched layout as a whole. Its frozen check compares it with the
   base database and passes only if no cell is moved, resized, added or removed in
   placement, the base layers and the clock tree are unchanged, and every layer from Via3
   up is unchanged. ``make mask-list`` lists the GDS layers whose shapes differ from the
   base, with their counts, and fails on any layer outside Metal1 to Metal3, Via1, Via2 and
   their fill.

The next change to either part is made the same way on that part's released layout. Write
its lines into a new
patch list in a flow variant of its own, point the base stage at the release's commit and
checksums, and pick spares that ``spares.csv`` does not mark as used. The spare check
reads the patch list, checks that each listed pin is on its listed net and fails on a spare
that is changed but not listed. Pick a tap or driver whose net keeps at most 7 loads, and
note that a net already wired above Metal3 must keep its wiring. If the router cannot
reach a pin past held wiring, free the blocking neighbour with a ``reroute`` line, which
works only for a net wired on Metal1 to Metal3.

A spare flop is held in reset, with its clock and scan pins tied low. Used as a register, it
needs its clock from a nearby leaf of the tree, its reset from the reset net, and its scan
input tied low, since it is in no scan chain. The change in clock load on that leaf is small
but must be timed, and the frozen check counts a flop added to the tree.

Metal revision
--------------

Read REVISION (0x11) together with CAPABILITY to tell one metal revision of a part from
another. Each of its four bits is wired from the output of one cell of a tie pair, a
tie-low and a tie-high on the same row. The instances are
``u_core.u_config_regs.u_metal_revision.u_bit<n>_low`` and ``..._high`` for bit n, in both
parts.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Part
     - Release
     - REVISION
     - Bits on their high tie
   * - pictor
     - 1.2
     - 0x0000
     - none
   * - pictor
     - 1.3
     - 0x0001
     - bit 0, moved by the metal patch
   * - pictor, pictor8
     - 2.0
     - 0x0001
     - bit 0, from the RTL

To set a bit in a metal revision, move the bit's net from the tie-low cell's L_LO to the
tie-high cell's L_HI. This changes Metal1 to Metal3 and their vias near the two cells only,
and the wiring to the read multiplexer stays. The RTL of the new revision changes the
bit's tie the same way, so that equivalence holds. ``scripts/revision_read.py`` reads
REVISION over the host link in a four-state simulation of the final netlist and expects
the reference model's metal revision. With ``--flip n`` it moves bit n to the other tie of
its pair in a copy of the netlist, and the sign-off scripts use it to show that bit 0 moved
back to its low tie fails.

Open items
----------

Neither part is signed off. The items below come from the final layouts route-18 (pictor)
and route8-9 (pictor8), the layouts to be handed off, and stand in the sign-off pending list
under their keys.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item (key)
     - Figure and stand-in
   * - Gate simulation of the final netlist (pictor:gatesim:final/build)
     - Not run, a fault of sign-off: its flattening writes a circular wire for each analog
       supply pad, whose pad pin is on the supply net AVDD or AVSS, and Verilator refuses
       it. The pads as ports were tried and fail other checks (Runs, section ADC supply pads
       as ports). Equivalence stands in: the final netlist is proved equal to the synthesized
       one, which passes every gate-simulation run, and the reset X check, the revision read,
       the SOFT_RESET simulation and the scan shift simulation run on the final netlist.
   * - Power (pictor:power)
     - Not measured by sign-off, for the same reason. The own check gives 41.5 mW (pictor)
       and 44.5 mW (pictor8) at the slow corner from the RTL workload's activity mapped onto
       the final flops.
   * - Static drop (pictor:ir)
     - Not measured by sign-off. The own check, with OpenROAD's grid analysis fed at the
       supply pads: VDD 0.47% and VSS 0.44% (pictor), 0.48% and 0.40% (pictor8) against 3%,
       AVDD 0.63% and AVSS 0.80% (pictor), 0.66% and 0.85% (pictor8) at 9 mA against 2%.

pictor's utilization is 53.44% of its free core area, 0.06 points inside the window of
53.0% within 0.5. The outline is frozen, so a change that adds cells must recover their
area first. The bench's runs take 234 s (pictor) and 279 s (pictor8) in the sign-off runs
against the 40 s aim, and hold is met with 51 ps (pictor) and 84 ps (pictor8) of slack above
the 50 ps uncertainty at the fast corner.
Sign-off also notes that its equivalence rests, for a few compare points in the FCCH detector
and the DC removal, on random cycles rather than a proof.
