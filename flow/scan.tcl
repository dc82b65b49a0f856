# Scan stage
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $threads

load_stage 4_place.odb
set_dont_use $dont_use_cells
# Keep every scan flop at sg13g2_sdfrbpq_1, the only scan flop that the shift simulation models
set_dont_use sg13g2_sdfrbpq_2
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Start every chain on the ungated main clock. Registers behind a clock gate came up to 0.52 ns
# after the mean arrival of clk_main at slow (route-4, limit 0.5 for port registers), and the clock
# touch-ups after the tree can delay an early chain head but never advance a late one.
set head_branch clk_main_core/rise

# Leave the spare flops out of every chain
source $::env(FLOW_DIR)/$::env(BLOCK)/spares.tcl
source $::env(FLOW_DIR)/lib/scan_stitch.tcl

# Legalize the lockup latches and their ties beside their flops
detailed_placement
check_placement -verbose

# Buffer the shift enable and the long chain nets
# Case analysis hides the scan_en net from repair, so it is lifted while the nets are sized
estimate_parasitics -placement
set test_inputs [get_ports {test_mode scan_en}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs

# Repair setup on the stitched chains, whose shift paths are timed in the functional mode too
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_scan
report_floorplan_area $report_dir/4_scan_area.txt $halo u_adc $adc_cell_keepout
write_stage 4_scan
write_verilog $build_dir/4_scan.v
