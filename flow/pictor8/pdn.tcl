# Pictor power grid

# Supply connections of cells, pads and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground

global_connect

# ADC supply: both pads of each net on one special net, never joined to the core grid
set avdd [join_supply AVDD POWER {adc_avdd[0] u_pad_adc_avdd_0 adc_avdd[1] u_pad_adc_avdd_1} u_adc avdd]
set avss [join_supply AVSS GROUND {adc_avss[0] u_pad_adc_avss_0 adc_avss[1] u_pad_adc_avss_1} u_adc avss]

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on the top metals, joined to the core supply pads. The two 10 um rings are 5 um
# apart, since TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a parallel run of
# more than 50 um, and the ring's north and south sides are such lines on TopMetal2
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads

# Rails, then vertical TopMetal1 and horizontal TopMetal2 straps. The first part's 13.6 um offset
# put this core's last TopMetal2 strap 4.5 um under the north ring along its whole length, where
# TM2.bR asks 5 um beside wide lines, so the TopMetal2 straps start 26.5 um up and end as far from
# the top. The TopMetal1 straps keep 13.6 um, which leaves one in the clock entry between the north
# SRAMs: at 26.5 um none fell there, and the rails of that gap lost their VSS.
set strap_width 3.0
set strap_pitch 75.6
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 26.5 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 stripes across the SRAMs' Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Keep the grid 20 um from the ADC: the top metals carry no signal, so an obstruction there
# stops the straps, and the rows under its 40 um band are already gone, so no rails remain
set adc [find_macro u_adc]
routing_obstruction {TopMetal1 TopMetal2} [grown_box $adc $adc_wire_keepout]

pdngen

# Carry the pad stubs that stop short of their own ring into it (Floorplan and power, section
# Power grid)
join_pad_stubs

# Straps under the core ring, west ones on Metal5 and south ones on Metal4 as the pins are;
# the two nets take separate corridors because their pads and pins overlap in reach
supply_strap $avdd u_pad_adc_avdd_0 u_adc avdd Metal5 {12.0 26.0}
supply_strap $avdd u_pad_adc_avdd_1 u_adc avdd Metal4 {12.0 26.0}
supply_strap $avss u_pad_adc_avss_0 u_adc avss Metal5 {28.0 40.0}
supply_strap $avss u_pad_adc_avss_1 u_adc avss Metal4 {28.0 40.0}
