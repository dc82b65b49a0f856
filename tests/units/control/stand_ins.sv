// Stand-in processing groups for the control testbench
package stand_in_pkg;
  int fcch_cycles = 3000;
  bit fcch_found_value = 1;
  int capture_cycles = 2000;
  int decode_cycles = 2500;
  bit decode_ok_value = 1;
  logic [15:0] frequency_error_value = 16'hFF38;
  logic [11:0] window_start_value = 12'd2300;
  logic [8:0] burst_offset_value = 9'd300;
  logic [5:0] bsic_value = 6'd45;
  logic [18:0] rfn_value = 19'h5A5A5;
  int psch_cycles = 4000;
  int peak_cycles = 500;
  bit peak_found_value = 1;
  int ssch_cycles = 3000;
  bit ssch_found_value = 1;
  logic [5:0] code_group_value = 6'd37;
  logic [16:0] frame_position_value = 17'd70001;
  int cpich_cycles = 3000;
  bit cpich_found_value = 1;
  logic [2:0] code_index_value = 3'd5;
  logic [15:0] cpich_energy_value = 16'h1234;
  logic [15:0] frequency_real_value = 16'h7F01;
  logic [15:0] frequency_imag_value = 16'h8002;
  int gated_edges_in_reset [4];
endpackage

module front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_load,
  input  logic        scan_en,
  input  logic [9:0]  adc_data_i,
  input  logic [9:0]  adc_data_q,
  input  logic        gsm_mode,
  input  logic [3:0]  dc_shift,
  output logic        sample_valid,
  output logic [7:0]  sample_i,
  output logic [7:0]  sample_q,
  output logic        gsm_valid,
  output logic [11:0] gsm_i,
  output logic [11:0] gsm_q
);
  logic [31:0] phase;
  assign sample_i = 8'd0;
  assign sample_q = 8'd0;
  assign gsm_i = 12'd0;
  assign gsm_q = 12'd0;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      gsm_valid <= 1'b0;
      phase <= 32'd0;
    end else begin
      sample_valid <= adc_load;
      gsm_valid <= 1'b0;
      if (adc_load) begin
        // 7.68 MS/s to 541.67 kS/s
        {gsm_valid, phase} <= {1'b0, phase} + 33'd302933046;
      end
    end
  end
endmodule

module gsm_acquisition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_reset,
  input  logic        gsm_valid,
  input  logic [11:0] gsm_i,
  input  logic [11:0] gsm_q,
  input  logic [11:0] gsm_index,
  input  logic        fcch_start,
  input  logic [7:0]  fcch_threshold,
  input  logic [15:0] fcch_run,
  input  logic [7:0]  gsm_timeout,
  output logic        fcch_done,
  output logic        fcch_found,
  output logic [15:0] frequency_error,
  output logic        capture_write,
  output logic [8:0]  capture_address,
  output logic [31:0] capture_data,
  output logic        capture_read,
  input  logic [31:0] burst_word,
  output logic        capture_done,
  output logic [11:0] window_start
);
  assign capture_read = 1'b0;
  int count;
  logic [1:0] phase;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 0; count <= 0; fcch_done <= 0; fcch_found <= 0; capture_done <= 0;
      capture_write <= 0; capture_address <= 0; capture_data <= 0;
      frequency_error <= 0; window_start <= 0;
    end else if (search_reset) begin
      phase <= 0; count <= 0; fcch_done <= 0; capture_done <= 0; capture_write <= 0;
      stand_in_pkg::gated_edges_in_reset[0]++;
    end else begin
      fcch_done <= 0; capture_done <= 0; capture_write <= 0;
      if (fcch_start) begin
        phase <= 1; count <= stand_in_pkg::fcch_cycles;
      end else if (phase == 1) begin
        if (count == 0) begin
          fcch_done <= 1; fcch_found <= stand_in_pkg::fcch_found_value;
          frequency_error <= stand_in_pkg::frequency_error_value;
          phase <= stand_in_pkg::fcch_found_value ? 2 : 0;
          count <= stand_in_pkg::capture_cycles;
        end else count <= count - 1;
      end else if (phase == 2) begin
        capture_write <= (count < 4); capture_address <= 9'(count); capture_data <= 32'(count);
        if (count == 0) begin
          capture_done <= 1; window_start <= stand_in_pkg::window_start_value; phase <= 0;
        end else count <= count - 1;
      end
    end
  end
endmodule

module gsm_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_reset,
  input  logic        capture_write,
  input  logic [8:0]  capture_address,
  input  logic [31:0] capture_data,
  input  logic        capture_read,
  output logic [31:0] burst_word,
  input  logic        decode_start,
  output logic        decode_done,
  output logic        decode_ok,
  output logic [5:0]  bsic,
  output logic [18:0] reduced_frame_number,
  output logic [8:0]  burst_offset
);
  int count;
  logic running;
  int writes;
  assign burst_word = '0;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 0; count <= 0; decode_done <= 0; decode_ok <= 0; bsic <= 0;
      reduced_frame_number <= 0; burst_offset <= 0; writes <= 0;
    end else if (search_reset) begin
      running <= 0; decode_done <= 0; writes <= 0;
      stand_in_pkg::gated_edges_in_reset[1]++;
    end else begin
      decode_done <= 0;
      if (capture_write) writes <= writes + 1;
      if (decode_start) begin
        running <= 1; count <= stand_in_pkg::decode_cycles;
      end else if (running) begin
        if (count == 0) begin
          running <= 0; decode_done <= 1;
          // The capture writes must have reached this gated clock
          decode_ok <= stand_in_pkg::decode_ok_value && (writes == 4);
          bsic <= stand_in_pkg::bsic_value; reduced_frame_number <= stand_in_pkg::rfn_value;
          burst_offset <= stand_in_pkg::burst_offset_value; writes <= 0;
        end else count <= count - 1;
      end
    end
  end
endmodule

module umts_searcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_reset,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [12:0] slot_position,
  input  logic [3:0]  slot_number,
  input  logic        psch_start,
  input  logic        peak_start,
  input  logic        exclusion_clear,
  input  logic [3:0]  psch_shift,
  input  logic [7:0]  psch_threshold,
  input  logic [7:0]  ssch_threshold,
  output logic        peak_done,
  output logic        peak_found,
  output logic [12:0] peak_position,
  output logic [15:0] peak_energy,
  output logic [15:0] mean_energy,
  output logic [3:0]  exclusion_count,
  output logic        exclusion_full,
  input  logic        ssch_start,
  output logic        ssch_done,
  output logic        ssch_found,
  output logic [5:0]  code_group,
  output logic [16:0] frame_position
);
  int count;
  logic [1:0] phase;
  assign exclusion_full = (exclusion_count == 4'd8);
  assign peak_energy = 16'd100;
  assign mean_energy = 16'd10;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 0; count <= 0; peak_done <= 0; peak_found <= 0; peak_position <= 0;
      exclusion_count <= 0; ssch_done <= 0; ssch_found <= 0; code_group <= 0; frame_position <= 0;
    end else if (search_reset) begin
      phase <= 0; peak_done <= 0; ssch_done <= 0; exclusion_count <= 0;
      stand_in_pkg::gated_edges_in_reset[2]++;
    end else begin
      peak_done <= 0; ssch_done <= 0;
      if (exclusion_clear) exclusion_count <= 0;
      if (psch_start) begin
        phase <= 1; count <= stand_in_pkg::psch_cycles;
      end else if (peak_start) begin
        phase <= 1; count <= stand_in_pkg::peak_cycles;
      end else if (ssch_start) begin
        phase <= 2; count <= stand_in_pkg::ssch_cycles;
      end else if (phase == 1) begin
        if (count == 0) begin
          peak_done <= 1; peak_found <= stand_in_pkg::peak_found_value; phase <= 0;
          peak_position <= 13'(exclusion_count * 100);
          if (!exclusion_full) exclusion_count <= exclusion_count + 1;
        end else count <= count - 1;
      end else if (phase == 2) begin
        if (count == 0) begin
          ssch_done <= 1; ssch_found <= stand_in_pkg::ssch_found_value; phase <= 0;
          code_group <= stand_in_pkg::code_group_value; frame_position <= stand_in_pkg::frame_position_value;
        end else count <= count - 1;
      end
    end
  end
endmodule

module cpich_bank #(
  parameter int NUM_CORRELATORS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_reset,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [16:0] sample_index,
  input  logic        cpich_start,
  input  logic [5:0]  code_group,
  input  logic [16:0] frame_position,
  input  logic [7:0]  cpich_threshold,
  output logic        cpich_done,
  output logic        cpich_found,
  output logic [8:0]  scrambling_code,
  output logic [15:0] cpich_energy,
  output logic [15:0] frequency_real,
  output logic [15:0] frequency_imag
);
  int count;
  logic running;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 0; count <= 0; cpich_done <= 0; cpich_found <= 0; scrambling_code <= 0;
      cpich_energy <= 0; frequency_real <= 0; frequency_imag <= 0;
    end else if (search_reset) begin
      running <= 0; cpich_done <= 0;
      stand_in_pkg::gated_edges_in_reset[3]++;
    end else begin
      cpich_done <= 0;
      if (cpich_start) begin
        running <= 1; count <= stand_in_pkg::cpich_cycles;
      end else if (running) begin
        if (count == 0) begin
          running <= 0; cpich_done <= 1; cpich_found <= stand_in_pkg::cpich_found_value;
          scrambling_code <= {code_group, stand_in_pkg::code_index_value};
          cpich_energy <= stand_in_pkg::cpich_energy_value;
          frequency_real <= stand_in_pkg::frequency_real_value;
          frequency_imag <= stand_in_pkg::frequency_imag_value;
        end else count <= count - 1;
      end
    end
  end
endmodule
