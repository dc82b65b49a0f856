// Metal revision
module metal_revision (
  output logic [3:0] revision
);

  // Each bit sits on one cell of its own tie pair, so that a metal-only change can move it to the
  // other one; the unused cell stays in the layout for that change
  (* keep *) sg13g2_tielo u_bit0_low (.L_LO());
  (* keep *) sg13g2_tiehi u_bit0_high (.L_HI(revision[0]));
  (* keep *) sg13g2_tielo u_bit1_low (.L_LO(revision[1]));
  (* keep *) sg13g2_tiehi u_bit1_high (.L_HI());
  (* keep *) sg13g2_tielo u_bit2_low (.L_LO(revision[2]));
  (* keep *) sg13g2_tiehi u_bit2_high (.L_HI());
  (* keep *) sg13g2_tielo u_bit3_low (.L_LO(revision[3]));
  (* keep *) sg13g2_tiehi u_bit3_high (.L_HI());

endmodule
