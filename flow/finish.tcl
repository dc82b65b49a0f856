# Final stage
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count [expr {min($threads, 8)}]

set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_eco"}].odb

# Join the supply pins of every cell added since the grid
global_connect

write_stage 6_final
write_def $build_dir/6_final.def
write_sdc $build_dir/6_final.sdc

# Leave out of the netlist the cells that have no signal pin (row and ring fill, pad corners)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
puts "Wrote $build_dir/6_final.v without [llength $physical_only] physical-only masters"

# Stream the layout with the kit's cell, pad and SRAM layouts and the ADC's pins-only layout,
# then add the seal ring and fill
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cell_gds [concat \
  [glob $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds $platform_dir/gds/bondpad_70x70.gds] \
  [glob -nocomplain $kit_dir/sg13g2_sram/gds/*.gds] \
  [glob $::env(ADC_GDS)]]
exec $python $::env(FLOW_DIR)/lib/gds.py --def $build_dir/6_final.def \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds \
  --lyt $platform_dir/sg13g2.lyt --map $platform_dir/sg13g2.map --top $design_name \
  --out $build_dir/6_final.gds --report $report_dir/6_final_density.txt >@ stdout 2>@ stderr

# Draw the final layout
exec klayout -zz -r $::env(FLOW_DIR)/lib/layout_image.py -rd source=$build_dir/6_final.def \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd image=$report_dir/layout.png -rd width=800
