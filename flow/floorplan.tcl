# Floorplan stage
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $threads

# Read the netlist and the functional constraints
read_views
read_verilog $build_dir/1_synth.v
link_design $design_name

# Replace flops by scan flops first: the replacement crashes once pads and ties are placed
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

source $::env(FLOW_DIR)/$::env(BLOCK)/floorplan.tcl

# Remove the buffers that mapping left, keeping the cells that the RTL instantiates
set mapped_buffers {}
foreach inst [get_cells *] {
  set leaf [lindex [split [get_full_name $inst] .] end]
  if {[string match sg13g2_buf_* [get_property $inst ref_name]] && ![string match u_* $leaf]} {
    lappend mapped_buffers $inst
  }
}
puts "Removing [llength $mapped_buffers] mapped buffers"
if {[llength $mapped_buffers]} {
  remove_buffers {*}$mapped_buffers
}

# Keep the revision ties and their bits whole, since a metal-only change rewires them
source $::env(FLOW_DIR)/$::env(BLOCK)/spares.tcl
foreach name $revision_pairs {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Split the tie cells so that each drives a few loads nearby
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Report the area against the free core
report_floorplan_area $report_dir/floorplan_area.txt $halo u_adc $adc_cell_keepout
write_stage 2_floorplan
