// Pictor-NLM chip top
module pictor8 (
  input  wire       clk_main,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire       gsm_strobe,
  output wire       umts_strobe,
  output wire       irq,
  input  wire       hi_clk,
  input  wire       hi_frame,
  input  wire [3:0] hi_data,
  output wire       ho_clk,
  output wire       ho_frame,
  output wire [3:0] ho_data,
  inout  wire       adc_ip,
  inout  wire       adc_in,
  inout  wire       adc_qp,
  inout  wire       adc_qn
);

  wire       clk_main_core;
  wire       rst_n_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [3:0] scan_in_core;
  wire       gsm_strobe_core;
  wire       umts_strobe_core;
  wire       irq_core;
  wire       hi_clk_core;
  wire       hi_frame_core;
  wire [3:0] hi_data_core;
  wire       ho_clk_core;
  wire       ho_frame_core;
  wire [3:0] ho_data_core;
  wire       adc_ip_core;
  wire       adc_in_core;
  wire       adc_qp_core;
  wire       adc_qn_core;
  wire       conv_clk;
  wire       adc_pd;
  wire [9:0] adc_data_i;
  wire [9:0] adc_data_q;

  // North edge, west to east
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(scan_in_core[3])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_clk_main (
    .pad(clk_main),
    .p2c(clk_main_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_gsm_strobe (
    .pad(gsm_strobe),
    .c2p(gsm_strobe_core)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_umts_strobe (
    .pad(umts_strobe),
    .c2p(umts_strobe_core)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();

  // East edge, north to south
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_hi_clk (
    .pad(hi_clk),
    .p2c(hi_clk_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_hi_frame (
    .pad(hi_frame),
    .p2c(hi_frame_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_hi_data_0 (
    .pad(hi_data[0]),
    .p2c(hi_data_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_hi_data_1 (
    .pad(hi_data[1]),
    .p2c(hi_data_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_hi_data_2 (
    .pad(hi_data[2]),
    .p2c(hi_data_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_hi_data_3 (
    .pad(hi_data[3]),
    .p2c(hi_data_core[3])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e1 ();

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_ho_clk (
    .pad(ho_clk),
    .c2p(ho_clk_core)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_ho_frame (
    .pad(ho_frame),
    .c2p(ho_frame_core)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_ho_data_0 (
    .pad(ho_data[0]),
    .c2p(ho_data_core[0])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_ho_data_1 (
    .pad(ho_data[1]),
    .c2p(ho_data_core[1])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_ho_data_2 (
    .pad(ho_data[2]),
    .c2p(ho_data_core[2])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_ho_data_3 (
    .pad(ho_data[3]),
    .c2p(ho_data_core[3])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e ();

  // South edge, west to east
  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_qp (
    .pad(adc_qp),
    .padres(adc_qp_core)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_qn (
    .pad(adc_qn),
    .padres(adc_qn_core)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_avdd_1 (
    .pad(),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_avss_1 (
    .pad(),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s2 ();

  // West edge, south to north
  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_ip (
    .pad(adc_ip),
    .padres(adc_ip_core)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_in (
    .pad(adc_in),
    .padres(adc_in_core)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_avdd_0 (
    .pad(),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_avss_0 (
    .pad(),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w2 ();

  // Receive ADC in the south-west corner
  adc_dual10 u_adc (
    .conv_clk(conv_clk),
    .pd(adc_pd),
    .data_i(adc_data_i),
    .data_q(adc_data_q),
    .analog_ip(adc_ip_core),
    .analog_in(adc_in_core),
    .analog_qp(adc_qp_core),
    .analog_qn(adc_qn_core)
  );

  pictor_core #(.NUM_CORRELATORS(8)) u_core (
    .clk_main(clk_main_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .hi_clk(hi_clk_core),
    .hi_frame(hi_frame_core),
    .hi_data(hi_data_core),
    .ho_clk(ho_clk_core),
    .ho_frame(ho_frame_core),
    .scan_out_data(ho_data_core),
    .gsm_strobe(gsm_strobe_core),
    .umts_strobe(umts_strobe_core),
    .irq(irq_core),
    .conv_clk(conv_clk),
    .adc_pd(adc_pd),
    .adc_data_i(adc_data_i),
    .adc_data_q(adc_data_q)
  );

endmodule
