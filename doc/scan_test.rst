Scan test
=========

Every flip-flop of Pictor-NLM is a scan flop, and the flops are stitched into four chains
that shift on the rising edge of clk_main. Each chain has a scan input pad of its own on
the north edge, and its output shares a host output data pad on the east edge: with
test_mode at 1, the multiplexer ``u_core.u_scan_out_mux_<k>`` puts the end of chain k on
ho_data[k] in place of the functional bit. This note gives what a tester needs to load and
unload the chains. How the chains are ordered and where the lockup latches sit is described
in the specification (Scan).

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Lockup latches
     - Shift length (cycles)
   * - 0
     - scan_in[0]
     - ho_data[0]
     - 2,230
     - 4
     - 2,229
   * - 1
     - scan_in[1]
     - ho_data[1]
     - 2,238
     - 5
     - 2,237
   * - 2
     - scan_in[2]
     - ho_data[2]
     - 2,233
     - 3
     - 2,233
   * - 3
     - scan_in[3]
     - ho_data[3]
     - 2,234
     - 4
     - 2,234

The shift length is the number of rising clk_main edges from a bit at scan_in[k] to the
same bit at ho_data[k]. Chains 0 and 1 end on falling-edge flops, which hold the same bit
as the flop in front of them, so their length is one cycle less than their flop count.
When you load a capture pattern, such a flop must get the same value as the flop in front
of it.

The figures come from the chain list of the run route-12, which the scan stage writes
(``reports/scan_chains.txt``, one line a flop or latch in shift order). The lengths change
whenever the design is placed again, so the chain list in the hand-off set, not this
table, is the reference for a given layout. The shift simulation of that run's final
netlist (``scripts/scan_shift_sim.py``) measured the same four lengths, with rst_n held
high and after an rst_n pulse. The spare flops (``spare_*_flop``) lie on no chain: their
scan enable and scan input are tied low with their clock and reset.

Pins in each mode
-----------------

test_mode and scan_en are static in each mode. The constraints hold them by case analysis,
so a tester must never change them during a shift.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
   * - test_mode
     - 0
     - 1
   * - scan_en
     - 0
     - 1
   * - rst_n
     - Chip reset
     - 1 for the whole shift
   * - clk_main
     - 115.2 MHz main clock
     - Shift clock, at most 25 MHz
   * - scan_in[3:0]
     - Not used, since scan_en holds every scan data pin off
     - Chain inputs
   * - ho_data[3:0]
     - Host output data
     - Chain outputs

With test_mode at 1, clk_main replaces hi_clk and the divided clocks, and the reset
synchronizers are bypassed by rst_n, so a pattern shifted through a synchronizer never
resets a domain. Every clock gate is open while scan_en is 1.

Tester timing
-------------

The scan constraints (constraints/scan.sdc) time the shift with a 40 ns clock (25 MHz) on
the clk_main pad and 10 pF on every output. The tester inputs are scan_in[3:0], hi_clk,
hi_frame and hi_data[3:0], and the outputs are every output pad.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Shift clock
     - clk_main, 40 ns period (25 MHz), bits taken on the rising edge
   * - Inputs
     - Change between 0 and 10 ns after the clk_main rising edge at the pads
   * - Outputs
     - Valid from 30 ns after the rising edge, so strobe them in the last 10 ns before the
       next rising edge
   * - Output load
     - 10 pF

Note that the constraints assume the inputs change within 10 ns after the edge. A tester
that applies them later, up to 10 ns before the next edge, is outside what sign-off has
timed.

Only the shift is constrained. No mode of the constraints holds test_mode at 1 with
scan_en at 0, so sign-off does not time a capture cycle, at the shift rate or at speed.
