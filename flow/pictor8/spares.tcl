# Pictor8 spare cells

set spare_prefix spare_

# Grid over the core, in um from the core's lower-left corner; a cluster box may not touch a macro
# halo, the ADC keep-out, a hard placement blockage or a region. Nine columns and rows of a ninth
# of the core each, so that the host-link registers at the east edge stay in reach.
set spare_pitch 203.0
set spare_offset 101.5
set spare_box {30.0 12.0}

# Legalization moved cluster cells up to 8 um off their box (route-11 trial), so the box is kept
# this far from the core's edge and every keep-out
set spare_margin 8.0

# A blocked grid point's cluster moves up to half a pitch, in these steps, where it reaches
# registers that are farther than spare_reach from every other cluster's centre. The reach is the
# farthest that a point of an open grid square lies from its corners (pitch / sqrt 2).
set spare_slide_step 6.0
set spare_reach 143.5

# One cluster: name, cell and the tie on each input. Each tie drives eight inputs at most, the
# fanout limit of the kit's Liberty. The flop is held in reset with its clock low.
set spare_ties {
  low_a sg13g2_tielo L_LO
  low_b sg13g2_tielo L_LO
  high sg13g2_tiehi L_HI
}
set spare_cells {
  nand2 sg13g2_nand2_1 {A low_a B low_a}
  nor2 sg13g2_nor2_1 {A low_a B low_a}
  xnor2 sg13g2_xnor2_1 {A low_a B low_a}
  a21oi sg13g2_a21oi_1 {A1 high A2 high B1 high}
  mux2 sg13g2_mux2_1 {A0 high A1 high S low_b}
  inv sg13g2_inv_2 {A low_b}
  buf sg13g2_buf_2 {A low_b}
  flop sg13g2_sdfrbpq_1 {D low_b SCD low_b SCE low_b CLK low_b RESET_B low_b}
}

# Tie pairs of the metal revision register
set revision_pairs {
  u_core.u_config_regs.u_metal_revision.u_bit0_low u_core.u_config_regs.u_metal_revision.u_bit0_high
  u_core.u_config_regs.u_metal_revision.u_bit1_low u_core.u_config_regs.u_metal_revision.u_bit1_high
  u_core.u_config_regs.u_metal_revision.u_bit2_low u_core.u_config_regs.u_metal_revision.u_bit2_high
  u_core.u_config_regs.u_metal_revision.u_bit3_low u_core.u_config_regs.u_metal_revision.u_bit3_high
}
