# Placement stage
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $threads

load_stage 3_pdn.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place for timing and wire length at the density of the floorplan
global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/$::env(BLOCK)/region.tcl

# Add the spare clusters on their grid, and set each revision tie pair side by side
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/spares.tcl
insert_spares
place_revision_pairs
estimate_parasitics -placement
report_stage 4_global_place

# Repair slew, load and fanout, then setup and hold over both corners; the test
# inputs are constant under case analysis, which hides their nets from repair, so the
# case analysis is lifted while the nets are sized
set test_inputs [get_ports {test_mode scan_en}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 0.0 -repair_tns 100
if {$place_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
optimize_mirroring

# Report timing, area and routing congestion
estimate_parasitics -placement
report_stage 4_place
report_floorplan_area $report_dir/4_place_area.txt $halo u_adc $adc_cell_keepout

# Check that every supply reaches its pins
set handle [open $report_dir/4_place_grid.txt w]
foreach net {VDD VSS AVDD AVSS} {
  set failed [catch {check_power_grid -net $net} result]
  puts $handle [format "%-6s %s" $net [expr {$failed ? "FAIL $result" : "pass"}]]
}
close $handle
tee -file $report_dir/4_place_congestion.txt -quiet {
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/4_place_overflow.rpt
}
write_stage 4_place
write_def $build_dir/4_place.def

# Draw the placed layout
exec klayout -zz -r $::env(FLOW_DIR)/lib/layout_image.py -rd source=$build_dir/4_place.def \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd image=$report_dir/4_place.png -rd width=1600
