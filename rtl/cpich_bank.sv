// CPICH scrambling code bank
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

  localparam int N = NUM_CORRELATORS;
  localparam int ROUNDS = (8 + N - 1) / N;
  localparam logic [6:0] TAIL_LAST = 7'(16 * (N - 1) - 1);
  localparam logic [12:0] ROUND_BASE_STEP = 13'(16 * N);
  localparam logic [17:0] Y_Q_MASK = 18'h0FF60;
  localparam logic [17:0] Y_INITIAL = 18'h3FFFF;
  localparam logic [17:0] SAMPLES_PER_FRAME = 18'd76800;
  localparam logic [15:0] LAST_FRAME_CHIP = 16'd38399;
  localparam logic [11:0] LAST_SLOT_CHIP = 12'd2559;
  localparam logic [17:0] CATCHUP_MARGIN = 18'd4;

  typedef enum logic [3:0] {
    IDLE,
    ROUND_INIT,
    ADVANCE_BASE,
    ADVANCE_TAIL,
    LOCATE,
    CATCHUP,
    ALIGN,
    DWELL,
    DRAIN,
    SCAN,
    SCAN_SETTLE,
    READ_REAL,
    READ_IMAG,
    SCAN_END,
    TEST,
    FINISH
  } state_t;

  state_t      state;
  logic        round;
  logic [5:0]  group;
  logic [16:0] frame_start;
  logic [12:0] base_count;
  logic [6:0]  tail_count;
  logic [2:0]  scan_index;
  logic [2:0]  test_count;

  // Track the frame position of the latest sample
  logic signed [17:0] position_offset;
  logic [16:0]        position;
  logic               position_fresh;
  logic signed [8:0]  received_sum;
  logic signed [8:0]  received_difference;

  assign position_offset = 18'(sample_index) - 18'(frame_start);

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      position <= position_offset[17] ? 17'(position_offset + SAMPLES_PER_FRAME) : position_offset[16:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_fresh <= 1'b0;
    end else begin
      position_fresh <= sample_valid;
    end
  end

  // The front end holds each sample until the next one, so the despread terms need no register
  assign received_sum = 9'(signed'(sample_i)) + 9'(signed'(sample_q));
  assign received_difference = 9'(signed'(sample_q)) - 9'(signed'(sample_i));

  // Count the chip phase of the LFSRs
  logic [15:0] chip_count;
  logic [11:0] slot_chip;
  logic [2:0]  dwell_slot;
  logic [2:0]  chip_stage;
  logic        chip_in_dwell;
  logic        chip_match;
  logic        behind;
  logic        frame_end;
  logic        catchup_move;
  logic        lfsr_move;
  logic        lfsr_step;
  logic        lfsr_reload;
  logic        dwell_chip;
  logic        symbol_end;
  logic        dwell_end;

  assign behind = {1'b0, chip_count, 1'b0} <= 18'(position) + CATCHUP_MARGIN;
  assign frame_end = chip_count == LAST_FRAME_CHIP;
  assign chip_match = position_fresh && (state == ALIGN || state == DWELL) && position == {chip_count, 1'b0};
  assign catchup_move = state == CATCHUP && behind;
  assign lfsr_move = catchup_move || chip_stage[2];
  assign lfsr_step = lfsr_move && !frame_end;
  assign lfsr_reload = lfsr_move && frame_end;
  assign dwell_chip = chip_stage[2] && chip_in_dwell;
  assign symbol_end = dwell_chip && slot_chip[7:0] == 8'hFF;
  assign dwell_end = dwell_chip && slot_chip == LAST_SLOT_CHIP && dwell_slot == 3'd7;

  always_ff @(posedge clk) begin
    if (state == LOCATE) begin
      chip_count <= '0;
      slot_chip <= '0;
    end else if (lfsr_move) begin
      chip_count <= frame_end ? 16'd0 : chip_count + 16'd1;
      slot_chip <= (slot_chip == LAST_SLOT_CHIP) ? 12'd0 : slot_chip + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ALIGN) begin
      dwell_slot <= '0;
    end else if (dwell_chip && slot_chip == LAST_SLOT_CHIP) begin
      dwell_slot <= dwell_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_match) begin
      chip_in_dwell <= state == DWELL || slot_chip == 12'd0;
    end
  end

  // Pipeline each chip through code bits, two despread terms and the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_stage <= '0;
    end else if (search_reset || cpich_start) begin
      chip_stage <= '0;
    end else begin
      chip_stage <= {chip_stage[1:0], chip_match};
    end
  end

  // Service engine state
  logic       service_active;
  logic [2:0] service_correlator;
  logic [2:0] service_operation;
  logic [1:0] service_busy;
  logic       previous_valid;
  logic       phase_valid;

  // Sequence the rounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      round <= 1'b0;
      group <= '0;
      frame_start <= '0;
      base_count <= '0;
      tail_count <= '0;
      scan_index <= '0;
      test_count <= '0;
    end else if (search_reset) begin
      state <= IDLE;
      round <= 1'b0;
      group <= '0;
    end else if (cpich_start) begin
      state <= ROUND_INIT;
      round <= 1'b0;
      group <= code_group;
      frame_start <= frame_position;
    end else begin
      case (state)
        ROUND_INIT: begin
          base_count <= {group, 7'd0} + (round ? ROUND_BASE_STEP : 13'd0);
          tail_count <= '0;
          state <= ADVANCE_BASE;
        end
        ADVANCE_BASE: begin
          if (base_count == 13'd0) begin
            state <= ADVANCE_TAIL;
          end else begin
            base_count <= base_count - 13'd1;
          end
        end
        ADVANCE_TAIL: begin
          tail_count <= tail_count + 7'd1;
          if (tail_count == TAIL_LAST) begin
            state <= LOCATE;
          end
        end
        LOCATE: begin
          if (position_fresh) begin
            state <= CATCHUP;
          end
        end
        CATCHUP: begin
          if (!behind || frame_end) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          if (chip_match && slot_chip == 12'd0) begin
            state <= DWELL;
          end
        end
        DWELL: begin
          if (dwell_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!service_active && service_busy == 2'b00) begin
            state <= SCAN;
            scan_index <= '0;
          end
        end
        SCAN: begin
          scan_index <= scan_index + 3'd1;
          if (scan_index == 3'(N - 1)) begin
            state <= SCAN_SETTLE;
          end
        end
        SCAN_SETTLE: begin
          state <= READ_REAL;
        end
        READ_REAL: begin
          state <= READ_IMAG;
        end
        READ_IMAG: begin
          state <= SCAN_END;
        end
        SCAN_END: begin
          if (!round && ROUNDS > 1) begin
            round <= 1'b1;
            state <= ROUND_INIT;
          end else begin
            state <= TEST;
            test_count <= '0;
          end
        end
        TEST: begin
          test_count <= test_count + 3'd1;
          if (test_count == 3'd7) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step the shared y sequence
  logic [17:0] y_state;
  logic        y_code_i;
  logic        y_code_q;

  always_ff @(posedge clk) begin
    if (state == LOCATE || lfsr_reload) begin
      y_state <= Y_INITIAL;
    end else if (lfsr_step) begin
      y_state <= {y_state[0] ^ y_state[5] ^ y_state[7] ^ y_state[10], y_state[17:1]};
    end
  end

  assign y_code_i = y_state[0];
  assign y_code_q = ^(y_state & Y_Q_MASK);

  // Serve each symbol with six products per correlator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_active <= 1'b0;
      service_correlator <= '0;
      service_operation <= '0;
      previous_valid <= 1'b0;
      phase_valid <= 1'b0;
      service_busy <= '0;
    end else if (search_reset || cpich_start) begin
      service_active <= 1'b0;
      previous_valid <= 1'b0;
      phase_valid <= 1'b0;
      service_busy <= '0;
    end else begin
      service_busy <= {service_busy[0], service_active};
      if (state == ROUND_INIT) begin
        previous_valid <= 1'b0;
        phase_valid <= 1'b0;
      end
      if (symbol_end) begin
        service_active <= 1'b1;
        service_correlator <= '0;
        service_operation <= '0;
      end else if (service_active) begin
        if (service_operation == 3'd5) begin
          service_operation <= '0;
          service_correlator <= service_correlator + 3'd1;
          if (service_correlator == 3'(N - 1)) begin
            service_active <= 1'b0;
            previous_valid <= 1'b1;
            phase_valid <= previous_valid;
          end
        end else begin
          service_operation <= service_operation + 3'd1;
        end
      end
    end
  end

  // Operations on symbol a+jb and previous c+jd: a*a, a*c, b*c, b*b, b*d, -a*d.
  // Equal targets are three operations apart, so that a read never misses the write before it.
  logic       operand_a_select;
  logic [1:0] operand_b_select;
  logic [1:0] service_target;
  logic       service_negate;

  always_comb begin
    service_negate = 1'b0;
    case (service_operation)
      3'd0: begin
        operand_a_select = 1'b0;
        operand_b_select = 2'd0;
        service_target = 2'd0;
      end
      3'd1: begin
        operand_a_select = 1'b0;
        operand_b_select = 2'd2;
        service_target = 2'd1;
      end
      3'd2: begin
        operand_a_select = 1'b1;
        operand_b_select = 2'd2;
        service_target = 2'd2;
      end
      3'd3: begin
        operand_a_select = 1'b1;
        operand_b_select = 2'd1;
        service_target = 2'd0;
      end
      3'd4: begin
        operand_a_select = 1'b1;
        operand_b_select = 2'd3;
        service_target = 2'd1;
      end
      default: begin
        operand_a_select = 1'b0;
        operand_b_select = 2'd3;
        service_target = 2'd2;
        service_negate = 1'b1;
      end
    endcase
  end

  // Correlator array
  logic signed [7:0]  operand_a [N];
  logic signed [7:0]  operand_b [N];
  logic [21:0]        energy_sum [N];
  logic signed [22:0] phase_real [N];
  logic signed [22:0] phase_imag [N];
  logic signed [8:0]  despread_direct;
  logic signed [8:0]  despread_swapped;
  logic signed [22:0] sum_data;
  logic [2:0]         product_correlator;
  logic [1:0]         product_target;
  logic               product_valid;

  assign despread_direct = chip_stage[1] ? received_difference : received_sum;
  assign despread_swapped = chip_stage[1] ? received_sum : received_difference;

  for (genvar k = 0; k < N; k++) begin : g_correlator
    logic advance;
    logic [2:0] sum_write;

    assign advance = (state == ADVANCE_BASE && base_count != 13'd0)
                  || (state == ADVANCE_TAIL && {29'd0, tail_count[6:4]} < k);
    assign sum_write[0] = product_valid && product_correlator == 3'(k) && product_target == 2'd0;
    assign sum_write[1] = product_valid && product_correlator == 3'(k) && product_target == 2'd1;
    assign sum_write[2] = product_valid && product_correlator == 3'(k) && product_target == 2'd2;

    cpich_correlator u_correlator (
      .clk(clk),
      .lfsr_init(state == ROUND_INIT),
      .lfsr_step(advance || lfsr_step),
      .lfsr_reload(lfsr_reload),
      .frame_start_save(state == LOCATE),
      .y_code_i(y_code_i),
      .y_code_q(y_code_q),
      .code_capture(chip_match),
      .despread_enable(chip_in_dwell && (chip_stage[0] || chip_stage[1])),
      .despread_second(chip_stage[1]),
      .symbol_first(slot_chip[7:0] == 8'd0),
      .despread_direct(despread_direct),
      .despread_swapped(despread_swapped),
      .symbol_end(symbol_end),
      .operand_a_select(operand_a_select),
      .operand_b_select(operand_b_select),
      .previous_load(service_active && service_correlator == 3'(k) && service_operation == 3'd5),
      .sum_write(sum_write),
      .sum_data(sum_data),
      .operand_a(operand_a[k]),
      .operand_b(operand_b[k]),
      .energy_sum(energy_sum[k]),
      .phase_real(phase_real[k]),
      .phase_imag(phase_imag[k])
    );
  end

  // Multiply and read the target sum
  logic signed [7:0]  multiplier_a;
  logic signed [7:0]  multiplier_b;
  logic [2:0]         multiplier_correlator;
  logic [1:0]         multiplier_target;
  logic               multiplier_negate;
  logic               multiplier_valid;
  logic               multiplier_first;
  logic signed [15:0] product;
  logic               product_negate;
  logic [2:0]         read_correlator;
  logic [1:0]         read_target;
  logic signed [22:0] read_sum;
  logic signed [22:0] read_value;

  always_ff @(posedge clk) begin
    multiplier_a <= operand_a[service_correlator];
    multiplier_b <= operand_b[service_correlator];
    multiplier_correlator <= service_correlator;
    multiplier_target <= service_target;
    multiplier_negate <= service_negate;
    multiplier_first <= (service_operation == 3'd0 && !previous_valid)
                     || ((service_operation == 3'd1 || service_operation == 3'd2) && !phase_valid);
    product <= multiplier_a * multiplier_b;
    product_correlator <= multiplier_correlator;
    product_target <= multiplier_target;
    product_negate <= multiplier_negate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (search_reset || cpich_start) begin
      multiplier_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      multiplier_valid <= service_active && (service_operation == 3'd0 || service_operation == 3'd3 || previous_valid);
      product_valid <= multiplier_valid;
    end
  end

  // Select the sum to read
  logic [2:0] best_correlator;

  always_comb begin
    case (state)
      SCAN: begin
        read_correlator = scan_index;
        read_target = 2'd0;
      end
      READ_REAL: begin
        read_correlator = best_correlator;
        read_target = 2'd1;
      end
      READ_IMAG: begin
        read_correlator = best_correlator;
        read_target = 2'd2;
      end
      default: begin
        read_correlator = multiplier_correlator;
        read_target = multiplier_target;
      end
    endcase
    case (read_target)
      2'd0: read_sum = {1'b0, energy_sum[read_correlator]};
      2'd1: read_sum = phase_real[read_correlator];
      default: read_sum = phase_imag[read_correlator];
    endcase
  end

  // Add the first product of each sum in a round to zero, so that the sums need no clear
  always_ff @(posedge clk) begin
    read_value <= (multiplier_valid && multiplier_first) ? 23'sd0 : read_sum;
  end

  assign sum_data = read_value + (product_negate ? -23'(product) : 23'(product));

  // Scale and saturate the sums
  logic [15:0] read_energy;
  logic [15:0] read_phase;

  assign read_energy = (read_value[21:20] != 2'd0) ? 16'hFFFF : read_value[19:4];
  assign read_phase = (read_value[22:20] == 3'b000 || read_value[22:20] == 3'b111) ? read_value[20:5]
                    : (read_value[22] ? 16'h8000 : 16'h7FFF);

  // Keep the best code and the sum of all codes tried. The result ports show these registers.
  logic        scan_valid;
  logic [2:0]  scan_correlator;
  logic [3:0]  scan_code;
  logic        best_valid;
  logic        best_in_round;
  logic [15:0] best_energy;
  logic [2:0]  best_index;
  logic [18:0] energy_total;
  logic        best_take;

  assign scan_code = {1'b0, scan_correlator} + (round ? 4'(N) : 4'd0);
  assign best_take = scan_valid && scan_code < 4'd8 && (!best_valid || read_energy > best_energy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_correlator <= '0;
      best_valid <= 1'b0;
      best_in_round <= 1'b0;
      energy_total <= '0;
    end else if (search_reset || cpich_start) begin
      scan_valid <= 1'b0;
      best_valid <= 1'b0;
      best_in_round <= 1'b0;
      energy_total <= '0;
    end else begin
      scan_valid <= state == SCAN;
      scan_correlator <= scan_index;
      if (state == ROUND_INIT) begin
        best_in_round <= 1'b0;
      end else if (best_take) begin
        best_in_round <= 1'b1;
      end
      if (best_take) begin
        best_valid <= 1'b1;
      end
      if (scan_valid && scan_code < 4'd8) begin
        energy_total <= energy_total + 19'(read_energy);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_energy <= '0;
      best_index <= '0;
      best_correlator <= '0;
      frequency_real <= '0;
      frequency_imag <= '0;
    end else if (search_reset) begin
      best_energy <= '0;
      best_index <= '0;
      best_correlator <= '0;
      frequency_real <= '0;
      frequency_imag <= '0;
    end else begin
      if (best_take) begin
        best_energy <= read_energy;
        best_index <= scan_code[2:0];
        best_correlator <= scan_correlator;
      end
      if (state == READ_IMAG && best_in_round) begin
        frequency_real <= read_phase;
      end
      if (state == SCAN_END && best_in_round) begin
        frequency_imag <= read_phase;
      end
    end
  end

  assign cpich_energy = best_energy;
  assign scrambling_code = {group, best_index};

  // Test best x 128 > total x threshold, one threshold bit per cycle; energies of 0 fail
  logic [7:0]  threshold;
  logic [26:0] test_product;
  logic        test_pass;

  always_ff @(posedge clk) begin
    if (state == SCAN_END) begin
      threshold <= cpich_threshold;
      test_product <= '0;
    end else if (state == TEST) begin
      threshold <= {threshold[6:0], 1'b0};
      test_product <= {test_product[25:0], 1'b0} + (threshold[7] ? 27'(energy_total) : 27'd0);
    end
  end

  assign test_pass = {4'd0, best_energy, 7'd0} > test_product;

  // Report the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpich_done <= 1'b0;
      cpich_found <= 1'b0;
    end else if (search_reset) begin
      cpich_done <= 1'b0;
      cpich_found <= 1'b0;
    end else begin
      cpich_done <= state == FINISH;
      if (state == FINISH) begin
        cpich_found <= test_pass;
      end
    end
  end

endmodule
