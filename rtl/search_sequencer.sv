// Search sequencer
module search_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_reset,

  // Commands and settings
  input  logic        gsm_search,
  input  logic        umts_search,
  input  logic        umts_followup,
  input  logic        frame_tick,
  input  logic [7:0]  followup_age,
  output logic [15:0] status,
  output logic        gsm_mode,

  // GSM acquisition
  output logic        fcch_start,
  input  logic        fcch_done,
  input  logic        fcch_found,
  input  logic [15:0] frequency_error,
  input  logic        capture_done,
  input  logic [11:0] window_start,

  // GSM decoder
  output logic        decode_start,
  input  logic        decode_done,
  input  logic        decode_ok,
  input  logic [5:0]  bsic,
  input  logic [18:0] reduced_frame_number,
  input  logic [8:0]  burst_offset,

  // UMTS searcher
  output logic        psch_start,
  output logic        peak_start,
  output logic        exclusion_clear,
  output logic        ssch_start,
  input  logic        peak_done,
  input  logic        peak_found,
  input  logic [3:0]  exclusion_count,
  input  logic        exclusion_full,
  input  logic        ssch_done,
  input  logic        ssch_found,
  input  logic [16:0] frame_position,

  // CPICH bank
  output logic        cpich_start,
  input  logic        cpich_done,
  input  logic        cpich_found,
  input  logic [8:0]  scrambling_code,
  input  logic [15:0] cpich_energy,
  input  logic [15:0] frequency_real,
  input  logic [15:0] frequency_imag,

  // Clock gates
  output logic        gsm_clock_enable,
  output logic        equalizer_clock_enable,
  output logic        umts_clock_enable,
  output logic        cpich_clock_enable,

  // Result report
  output logic        report_request,
  output logic [3:0]  report_length,
  input  logic [3:0]  report_index,
  output logic [7:0]  report_byte,
  input  logic        report_taken,

  // Frame timer
  output logic        gsm_cell_found,
  output logic [11:0] gsm_cell_position,
  output logic        umts_cell_found,
  output logic [16:0] umts_cell_position
);

  typedef enum logic [3:0] {
    IDLE,
    GSM_FCCH,
    GSM_CAPTURE,
    GSM_DECODE,
    GSM_WRAP,
    GSM_FOUND,
    UMTS_CLEAR,
    UMTS_PSCH,
    UMTS_PEAK,
    UMTS_SSCH,
    UMTS_CPICH,
    REPORT
  } state_t;

  typedef enum logic [1:0] {
    KIND_NO_CELL,
    KIND_GSM_CELL,
    KIND_UMTS_CELL
  } report_kind_t;

  localparam logic [7:0] SYSTEM_GSM = 8'h10;
  localparam logic [7:0] SYSTEM_UMTS = 8'h20;

  state_t       state;
  report_kind_t report_kind;
  logic         system_gsm;
  logic [2:0]   reason;
  logic [12:0]  gsm_position_sum;
  logic [11:0]  gsm_position;
  logic         energies_stored;
  logic [7:0]   energy_age;
  logic         energies_valid;
  logic         busy;

  assign busy = (state != IDLE);
  assign energies_valid = energies_stored && (energy_age < followup_age);
  assign status = {4'd0, exclusion_count, 4'd0, energies_valid, busy && !system_gsm,
                   busy && system_gsm, busy};

  // Search order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      report_kind <= KIND_NO_CELL;
      system_gsm <= 1'b0;
      reason <= 3'd0;
      gsm_mode <= 1'b0;
      gsm_position_sum <= 13'd0;
      gsm_position <= 12'd0;
      fcch_start <= 1'b0;
      decode_start <= 1'b0;
      psch_start <= 1'b0;
      peak_start <= 1'b0;
      exclusion_clear <= 1'b0;
      ssch_start <= 1'b0;
      cpich_start <= 1'b0;
      gsm_cell_found <= 1'b0;
      umts_cell_found <= 1'b0;
    end else if (search_reset) begin
      state <= IDLE;
      system_gsm <= 1'b0;
      gsm_mode <= 1'b0;
      fcch_start <= 1'b0;
      decode_start <= 1'b0;
      psch_start <= 1'b0;
      peak_start <= 1'b0;
      exclusion_clear <= 1'b0;
      ssch_start <= 1'b0;
      cpich_start <= 1'b0;
      gsm_cell_found <= 1'b0;
      umts_cell_found <= 1'b0;
    end else begin
      fcch_start <= 1'b0;
      decode_start <= 1'b0;
      psch_start <= 1'b0;
      peak_start <= 1'b0;
      exclusion_clear <= 1'b0;
      ssch_start <= 1'b0;
      cpich_start <= 1'b0;
      gsm_cell_found <= 1'b0;
      umts_cell_found <= 1'b0;
      unique case (state)
        IDLE: begin
          if (gsm_search) begin
            system_gsm <= 1'b1;
            gsm_mode <= 1'b1;
            fcch_start <= 1'b1;
            state <= GSM_FCCH;
          end else if (umts_search || (umts_followup && !energies_valid)) begin
            system_gsm <= 1'b0;
            gsm_mode <= 1'b0;
            exclusion_clear <= 1'b1;
            state <= UMTS_CLEAR;
          end else if (umts_followup && exclusion_full) begin
            system_gsm <= 1'b0;
            gsm_mode <= 1'b0;
            report_kind <= KIND_NO_CELL;
            reason <= 3'd6;
            state <= REPORT;
          end else if (umts_followup) begin
            system_gsm <= 1'b0;
            gsm_mode <= 1'b0;
            peak_start <= 1'b1;
            state <= UMTS_PEAK;
          end
        end
        GSM_FCCH: begin
          if (fcch_done && fcch_found) begin
            state <= GSM_CAPTURE;
          end else if (fcch_done) begin
            report_kind <= KIND_NO_CELL;
            reason <= 3'd4;
            state <= REPORT;
          end
        end
        GSM_CAPTURE: begin
          if (capture_done) begin
            decode_start <= 1'b1;
            state <= GSM_DECODE;
          end
        end
        GSM_DECODE: begin
          if (decode_done && decode_ok) begin
            gsm_position_sum <= {1'b0, window_start} + {4'd0, burst_offset};
            state <= GSM_WRAP;
          end else if (decode_done) begin
            report_kind <= KIND_NO_CELL;
            reason <= 3'd5;
            state <= REPORT;
          end
        end
        GSM_WRAP: begin
          if (gsm_position_sum >= 13'd2500) begin
            gsm_position <= 12'(gsm_position_sum - 13'd2500);
          end else begin
            gsm_position <= gsm_position_sum[11:0];
          end
          state <= GSM_FOUND;
        end
        GSM_FOUND: begin
          report_kind <= KIND_GSM_CELL;
          gsm_cell_found <= 1'b1;
          state <= REPORT;
        end
        UMTS_CLEAR: begin
          psch_start <= 1'b1;
          state <= UMTS_PSCH;
        end
        UMTS_PSCH, UMTS_PEAK: begin
          if (peak_done && peak_found) begin
            ssch_start <= 1'b1;
            state <= UMTS_SSCH;
          end else if (peak_done) begin
            report_kind <= KIND_NO_CELL;
            reason <= 3'd1;
            state <= REPORT;
          end
        end
        UMTS_SSCH: begin
          if (ssch_done && ssch_found) begin
            cpich_start <= 1'b1;
            state <= UMTS_CPICH;
          end else if (ssch_done) begin
            report_kind <= KIND_NO_CELL;
            reason <= 3'd2;
            state <= REPORT;
          end
        end
        UMTS_CPICH: begin
          if (cpich_done && cpich_found) begin
            report_kind <= KIND_UMTS_CELL;
            umts_cell_found <= 1'b1;
            state <= REPORT;
          end else if (cpich_done) begin
            report_kind <= KIND_NO_CELL;
            reason <= 3'd3;
            state <= REPORT;
          end
        end
        REPORT: begin
          if (report_taken) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign gsm_cell_position = gsm_position;
  assign umts_cell_position = frame_position;

  // Age of the stored slot energies in frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energies_stored <= 1'b0;
      energy_age <= 8'd0;
    end else if (search_reset || psch_start) begin
      energies_stored <= 1'b0;
      energy_age <= 8'd0;
    end else if ((state == UMTS_PSCH) && peak_done) begin
      energies_stored <= 1'b1;
      energy_age <= 8'd0;
    end else if (frame_tick && (energy_age != 8'hFF)) begin
      energy_age <= energy_age + 8'd1;
    end
  end

  // Clock gates open from the start pulse to the done pulse of each group. The equalizer group runs
  // through the FCCH search too, because the FCCH detector keeps its block sums in the burst memory.
  assign gsm_clock_enable = search_reset || (state == GSM_FCCH) || (state == GSM_CAPTURE);
  assign equalizer_clock_enable = search_reset || (state == GSM_FCCH) || (state == GSM_CAPTURE) ||
                                  (state == GSM_DECODE);
  assign umts_clock_enable = search_reset || (state == UMTS_CLEAR) || (state == UMTS_PSCH) ||
                             (state == UMTS_PEAK) || (state == UMTS_SSCH);
  assign cpich_clock_enable = search_reset || (state == UMTS_CPICH);

  // Result report, read from the held group outputs
  assign report_request = (state == REPORT);

  always_comb begin
    unique case (report_kind)
      KIND_GSM_CELL: report_length = 4'd9;
      KIND_UMTS_CELL: report_length = 4'd12;
      default: report_length = 4'd3;
    endcase
  end

  always_comb begin
    report_byte = 8'd0;
    unique case (report_kind)
      KIND_GSM_CELL: begin
        unique case (report_index)
          4'd0: report_byte = 8'h90;
          4'd1: report_byte = {2'd0, bsic};
          4'd2: report_byte = {5'd0, reduced_frame_number[18:16]};
          4'd3: report_byte = reduced_frame_number[15:8];
          4'd4: report_byte = reduced_frame_number[7:0];
          4'd5: report_byte = frequency_error[15:8];
          4'd6: report_byte = frequency_error[7:0];
          4'd7: report_byte = {4'd0, gsm_position[11:8]};
          4'd8: report_byte = gsm_position[7:0];
          default: report_byte = 8'd0;
        endcase
      end
      KIND_UMTS_CELL: begin
        unique case (report_index)
          4'd0: report_byte = 8'hA0;
          4'd1: report_byte = {7'd0, scrambling_code[8]};
          4'd2: report_byte = scrambling_code[7:0];
          4'd3: report_byte = {7'd0, frame_position[16]};
          4'd4: report_byte = frame_position[15:8];
          4'd5: report_byte = frame_position[7:0];
          4'd6: report_byte = cpich_energy[15:8];
          4'd7: report_byte = cpich_energy[7:0];
          4'd8: report_byte = frequency_real[15:8];
          4'd9: report_byte = frequency_real[7:0];
          4'd10: report_byte = frequency_imag[15:8];
          4'd11: report_byte = frequency_imag[7:0];
          default: report_byte = 8'd0;
        endcase
      end
      default: begin
        unique case (report_index)
          4'd0: report_byte = 8'hB0;
          4'd1: report_byte = system_gsm ? SYSTEM_GSM : SYSTEM_UMTS;
          4'd2: report_byte = {5'd0, reason};
          default: report_byte = 8'd0;
        endcase
      end
    endcase
  end

endmodule
