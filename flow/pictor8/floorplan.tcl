# Pictor8 floorplan: the first part's arrangement, scaled to the derivative's outline

# Outline: 53% of the area that macros, halos and the ADC band leave free, in whole rows and sites;
# the core origin sits on the site and row grid, so that the tracks below also match the rows
set core_x0 355.20
set core_y0 355.32
set core_sites 3812
set core_rows 484
set die_side 2540.0
set core_x1 [expr {$core_x0 + $core_sites * 0.48}]
set core_y1 [expr {$core_y0 + $core_rows * 3.78}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make the tracks of Metal1 to Metal5 from the die origin at the cells' pitches, 0.48 um across
# the rows and 0.42 um along them, because the platform's tracks miss the pins of the cells
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Pad ring, in the order of the pad list
set north {iovdd_n vss_n0 scan_in_0 scan_in_1 scan_in_2 scan_in_3 vdd_n0 test_mode clk_main scan_en rst_n
  vss_n1 gsm_strobe umts_strobe irq vdd_n1 iovss_n}
set east {iovss_e vdd_e0 hi_clk hi_frame hi_data_0 hi_data_1 hi_data_2 hi_data_3 vss_e0 vdd_e1 ho_clk ho_frame
  ho_data_0 ho_data_1 ho_data_2 ho_data_3 vss_e1 iovdd_e}
set south {adc_qp adc_qn adc_avdd_1 adc_avss_1 vdd_s0 vss_s0 iovdd_s vdd_s1 vss_s1 iovss_s vdd_s2 vss_s2}
set west {adc_ip adc_in adc_avdd_0 adc_avss_0 vdd_w0 vss_w0 iovdd_w vdd_w1 vss_w1 iovss_w vdd_w2 vss_w2}

# Join the ring's supply pins to the supply nets before the pads abut
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Rows run west to east and south to north, so the east list is reversed
place_pads -row IO_NORTH [lmap name $north {string cat u_pad_ $name}]
place_pads -row IO_EAST [lmap name [lreverse $east] {string cat u_pad_ $name}]
place_pads -row IO_SOUTH [lmap name $south {string cat u_pad_ $name}]
place_pads -row IO_WEST [lmap name $west {string cat u_pad_ $name}]
place_corners sg13g2_Corner

# Fill the gaps, which also keeps abutting supply pads apart
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows

# Macro spacing; macros flush with the east edge keep two sites clear of it, because placement snaps them outward
set flush [expr {2 * 0.48}]
set channel 60.0
set gap 40.0

# West column, R0 with the pins facing south over a channel each
set column {u_energy_bank2 u_energy_bank1 u_energy_bank0 u_golay_delay}
set top $core_height
foreach name $column {
  set inst [find_macro $name.u_macro]
  set top [expr {$top - [macro_height $inst]}]
  place_in_core $inst 0.0 $top R0
  set top [expr {$top - $channel}]
}

# North row; the clock pad sits over the gap between survivor and burst memories
set center [expr {$core_width / 2.0}]
set survivor [find_macro u_survivor_mem.u_macro]
place_in_core $survivor [expr {$center - $gap / 2.0 - [macro_width $survivor]}] \
  [expr {$core_height - [macro_height $survivor]}] R0
set burst [find_macro u_burst_mem.u_macro]
place_in_core $burst [expr {$center + $gap / 2.0}] [expr {$core_height - [macro_height $burst]}] R0

# S-SCH accumulator on the east edge, below the north row
set ssch [find_macro u_ssch_acc.u_macro]
place_in_core $ssch [expr {$core_width - $flush - [macro_width $ssch]}] \
  [expr {$core_height - [macro_height $burst] - $channel - [macro_height $ssch]}] R0

# South row, mirrored so that the pins face north; bank 4 is flush with the east edge
set bank4 [find_macro u_energy_bank4.u_macro]
set bank4_x [expr {$core_width - $flush - [macro_width $bank4]}]
place_in_core $bank4 $bank4_x 0.0 MX
set bank3 [find_macro u_energy_bank3.u_macro]
place_in_core $bank3 [expr {$bank4_x - $channel - [macro_width $bank3]}] 0.0 MX

# ADC in the south-west corner, clear of the core ring, with its origin on the next track
# crossing so that its pins lie on the tracks
set adc_inset 25.0
set adc [find_macro u_adc]
place_on_tracks $adc $adc_inset $adc_inset R0 0.48 0.42

# Halos on the sides away from the pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ne [$adc getName]} {
    macro_halo $inst $halo
  }
}

# Soft blockage in each west channel below a band for the wrapper registers
set register_band 15.0
foreach name $column {
  lassign [grown_box [find_macro $name.u_macro] 0] x0 y0 x1 y1
  placement_blockage [list $x0 [expr {$y0 - $channel}] [expr {$x1 + $halo}] [expr {$y0 - $register_band}]] 1
}

# ADC keep-out: no cells within 40 um, and no other wiring within 20 um except at its pins;
# the obstructions cover the signal layers, since the power grid stage cuts the top metals back itself
placement_blockage [grown_box $adc $adc_cell_keepout]
cut_rows_in [grown_box $adc $adc_cell_keepout]
keepout_band $adc $adc_wire_keepout 10.0 {Metal1 Metal2 Metal3 Metal4 Metal5}

# Rows end at the macros
cut_rows
