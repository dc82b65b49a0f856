# Pictor8 block settings: those of pictor, with the eight-correlator top

set design_name pictor8

# Kit and platform views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]

set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# Corners: slow for setup, fast for hold; the SRAMs are characterized at -55 C
# The kit's pad Liberty is taken because the platform's lacks sg13g2_IOPadAnalog
set libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set macro_lefs {}
foreach master $sram_masters {
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  lappend libs(slow) $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend libs(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# ADC black box views
set adc_dir $::env(ADC_VIEWS)
lappend macro_lefs [lindex [glob $adc_dir/adc_dual10*.lef] 0]
lappend libs(slow) [lindex [glob $adc_dir/adc_dual10*slow*.lib] 0]
lappend libs(fast) [lindex [glob $adc_dir/adc_dual10*fast*.lib] 0]

# Cells kept out of mapping and repair
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_IOPad*
}

# Rows, layers and wires
set site CoreSite
set signal_layers {Metal2 Metal5}
set clock_layers {Metal3 Metal5}
set io_offset 140.0

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

# Macro keep-outs: a placement halo around each SRAM, and around the ADC a placement band and a
# narrower band free of other wiring
set halo 20.0
set adc_cell_keepout 40.0
set adc_wire_keepout 20.0

# Placement
set place_density 0.65
set hold_margin 0.05

# Leave hold to the clock tree stage, as pictor does: against ideal clocks placement repair puts
# delay cells ahead of SRAM inputs that the built tree does not need
set place_hold_repair 0

# Clock tree; hold is repaired with a wider margin there, because the routed wires differ from the estimate
set tree_hold_margin 0.1
# Hold that a D path between a gated branch and the ungated registers keeps without a delay cell
set gate_path_hold_guard 0.03
