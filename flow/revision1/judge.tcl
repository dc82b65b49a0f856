# Patched layout timing
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count [expr {min($threads, 8)}]
set ::clock_tree_built 1

# Extract the patched database with the kit's rules, in a session of its own
if {![info exists ::env(PATCH_CORNER)]} {
  read_db $build_dir/6_patch.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_patch.spef
  puts "6_patch: wrote $build_dir/6_patch.spef"
  exit
}

# Load one corner and one mode, because with several the forwarded clocks mix their latencies
set corner $::env(PATCH_CORNER)
set mode $::env(PATCH_MODE)
read_db $build_dir/6_patch.odb
foreach lib $libs($corner) {
  read_liberty $lib
}
read_sdc [expr {$mode eq "scan" ? $::env(SCAN_SDC) : $::env(SDC_FILE)}]
source $platform_dir/setRC.tcl
read_spef $build_dir/6_patch.spef

# Report the worst slack and the paths through the patch
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set file $report_dir/6_patch_${mode}_$corner.txt
set handle [open $file w]
puts $handle [format "%-16s %8.3f" "setup WNS (ns)" $setup_slack]
puts $handle [format "%-16s %8.3f" "hold WNS (ns)" $hold_slack]
close $handle
report_checks -path_delay max -format end -group_path_count 3 >> $file
report_checks -path_delay min -format end -group_path_count 3 >> $file
foreach pin {spare_x6_y3_mux2/A0 spare_x6_y3_mux2/S} {
  report_checks -path_delay min_max -through [get_pins $pin] -fields {slew cap} >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts [format "6_patch %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup_slack $hold_slack]
