# Timing repair against the built tree
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $threads

# Load a single corner and mode, because with several corners the divided and forwarded clocks
# mix their latencies, and repair then chases paths that no single corner has
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $build_dir/$::env(INPUT).odb
foreach lib $libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# Keep every scan flop at sg13g2_sdfrbpq_1, the only scan flop that the shift simulation models
set_dont_use sg13g2_sdfrbpq_2
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
puts [format "%s %s %s before: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $::env(REPAIR) $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

switch $::env(REPAIR) {
  setup {
    # Size the test-mode nets with a margin, because the estimate reads their long wires low;
    # case analysis hides them from repair, so it is lifted while the nets are sized
    set test_inputs [get_ports {test_mode scan_en}]
    unset_case_analysis $test_inputs
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis [expr {$mode eq "scan"}] $test_inputs
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
  }
  hold {
    if {$mode eq "scan"} {
      # Leave rst_n out of scan hold repair: it is static while the chains shift, and delaying the
      # reset tree for its removal check would break the release bound of the functional mode
      set_false_path -hold -from [get_ports rst_n]
    } else {
      # Keep 0.3 ns of removal slack on the reset pins, because the routed clock of the host output
      # registers came 0.13 ns later against the reset than the estimate showed (route-4)
      source $::env(FLOW_DIR)/lib/reset_removal.tcl
      delay_reset_branches sg13g2_dlygate4sd3_1 0.2 0.3
    }
    repair_timing -hold -hold_margin $tree_hold_margin -repair_tns 100

    # Take the margin's delay cells off D paths between the gated branches and the ungated
    # registers, then repair only what misses hold
    source $::env(FLOW_DIR)/lib/clock_balance.tcl
    release_gate_path_delays clk_main sg13g2_slgcp_1 $gate_path_hold_guard
    repair_timing -hold -hold_margin 0.0 -repair_tns 100
  }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "%s %s %s after: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $::env(REPAIR) $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_floorplan_area $report_dir/$::env(OUTPUT)_area.txt $halo u_adc $adc_cell_keepout
write_stage $::env(OUTPUT)

# Draw the last database of the stage
if {$::env(OUTPUT) eq "5_cts"} {
  write_def $build_dir/5_cts.def
  exec klayout -zz -r $::env(FLOW_DIR)/lib/layout_image.py -rd source=$build_dir/5_cts.def \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd image=$report_dir/5_cts.png -rd width=1600
}
