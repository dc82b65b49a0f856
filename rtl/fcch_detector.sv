// FCCH detector
module fcch_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               search_reset,
  input  logic               gsm_valid,
  input  logic signed [11:0] gsm_i,
  input  logic signed [11:0] gsm_q,
  input  logic [11:0]        gsm_index,
  input  logic               fcch_start,
  input  logic [7:0]         fcch_threshold,
  input  logic [15:0]        fcch_run,
  input  logic [7:0]         gsm_timeout,
  output logic               fcch_done,
  output logic               fcch_found,
  output logic [15:0]        frequency_error,
  output logic               detect,
  output logic [15:0]        measured_angle,
  output logic [11:0]        last_index,
  output logic               cordic_start,
  output logic signed [17:0] cordic_x,
  output logic signed [17:0] cordic_y,
  input  logic               cordic_done,
  input  logic signed [17:0] cordic_x_out,
  input  logic signed [15:0] cordic_z_out,
  output logic               memory_write,
  output logic               memory_read,
  output logic [8:0]         memory_address,
  output logic [31:0]        memory_data,
  input  logic [31:0]        memory_read_data
);

  localparam int LEAK_SHIFT = 5;
  localparam int WARM_UP = 128;
  // Samples summed at most, 12 blocks: the tone's lag products span 288 samples and the summed samples
  // end up to 77 samples before the last of them, so a longer sum can begin before the burst
  localparam int SUM_LIMIT = 192;
  // Blocks at the end of a run left out of the frequency sum, because the run outlasts the tone
  localparam int BLOCK_SKIP = 4;
  localparam int FREQUENCY_LAG = 8;
  localparam int FRAME_SAMPLES = 2500;

  typedef enum logic [3:0] {
    IDLE,
    MULTIPLY,
    UPDATE,
    VECTOR,
    DECIDE,
    SUM_IMAG,
    STORE,
    READ,
    ANGLE_SHIFT,
    ANGLE_LOAD,
    ANGLE_WAIT
  } state_t;

  state_t             state;
  logic               searching;
  logic [3:0]         step;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [11:0]        sample_index;
  logic [FREQUENCY_LAG - 1:0][11:0] history_i;
  logic [FREQUENCY_LAG - 1:0][11:0] history_q;
  logic signed [24:0] lag_real;
  logic signed [24:0] lag_imag;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [23:0] product;
  logic signed [23:0] multiply_term;
  logic [3:0]         product_index;
  logic [3:0]         multiply_bit;
  logic               product_ready;
  logic [2:0]         operand_select;
  logic               sum_update;
  logic signed [33:0] operand_next_a;
  logic signed [33:0] operand_next_b;
  logic signed [33:0] operand_next_c;
  logic               accumulate_carry;
  logic signed [33:0] accumulate_a;
  logic signed [33:0] accumulate_b;
  logic signed [33:0] accumulate_c;
  logic signed [33:0] accumulate_sum;
  logic               angle_phase;
  logic signed [33:0] normalize_real;
  logic signed [33:0] normalize_imag;
  logic [4:0]         normalize_shift;
  logic signed [33:0] shifted_real;
  logic signed [33:0] shifted_imag;
  logic signed [24:0] pair;
  logic signed [24:0] difference_real;
  logic signed [24:0] difference_imag;
  logic signed [24:0] power;
  logic signed [29:0] product_real;
  logic signed [29:0] product_imag;
  logic signed [29:0] energy;
  logic [3:0]         energy_shift;
  logic [14:0]        energy_norm;
  logic [16:0]        power_scaled;
  logic [24:0]        threshold_product;
  logic               passed;
  logic [15:0]        run;
  logic [16:0]        run_next;
  logic [5:0]         window_blocks;
  logic [11:0]        last_block;
  logic [5:0]         read_block;
  logic [5:0]         read_count;
  logic               read_word;
  logic [3:0]         read_valid;
  logic signed [33:0] sum_real;
  logic signed [33:0] sum_imag;
  logic [33:0]        sum_magnitude;
  logic [4:0]         sum_shift;
  logic [7:0]         warm;
  logic [7:0]         frames;
  logic [11:0]        frame_sample;
  logic [4:0]         energy_length;
  logic [5:0]         sum_bits;
  logic               found_now;
  logic [2:0]         threshold_bit;
  logic               threshold_busy;

  // Select the multiplier operands of the ten products
  always_comb begin
    case (product_index)
      4'd0: begin
        operand_a = sample_i;
        operand_b = history_i[FREQUENCY_LAG - 1];
      end
      4'd1: begin
        operand_a = sample_q;
        operand_b = history_q[FREQUENCY_LAG - 1];
      end
      4'd2: begin
        operand_a = sample_q;
        operand_b = history_i[FREQUENCY_LAG - 1];
      end
      4'd3: begin
        operand_a = sample_i;
        operand_b = history_q[FREQUENCY_LAG - 1];
      end
      4'd4: begin
        operand_a = sample_i;
        operand_b = history_i[1];
      end
      4'd5: begin
        operand_a = sample_q;
        operand_b = history_q[1];
      end
      4'd6: begin
        operand_a = sample_q;
        operand_b = history_i[1];
      end
      4'd7: begin
        operand_a = sample_i;
        operand_b = history_q[1];
      end
      4'd8: begin
        operand_a = sample_i;
        operand_b = sample_i;
      end
      default: begin
        operand_a = sample_q;
        operand_b = sample_q;
      end
    endcase
  end

  // Multiply by shift and add, most significant bit of the second operand first
  assign multiply_term = operand_b[multiply_bit] ? ((multiply_bit == 4'd11) ? -24'(operand_a) : 24'(operand_a)) : 24'sd0;

  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      product <= ((multiply_bit == 4'd11) ? 24'sd0 : (product <<< 1)) + multiply_term;
    end
  end

  // Share one adder between the leaky sums and the frequency sums, its operands
  // registered a cycle ahead because the 34-bit sum fills the cycle
  always_comb begin
    operand_next_a = 34'(product_real);
    operand_next_b = ~(34'(product_real) >>> LEAK_SHIFT);
    operand_next_c = 34'(difference_real);
    case (operand_select)
      3'd1: begin
        operand_next_a = 34'(product_imag);
        operand_next_b = ~(34'(product_imag) >>> LEAK_SHIFT);
        operand_next_c = 34'(difference_imag);
      end
      3'd2: begin
        operand_next_a = 34'(energy);
        operand_next_b = ~(34'(energy) >>> LEAK_SHIFT);
        operand_next_c = 34'(power);
      end
      3'd3: begin
        operand_next_a = sum_real;
        operand_next_b = 34'sd0;
        operand_next_c = 34'(lag_real);
      end
      3'd4: begin
        operand_next_a = sum_imag;
        operand_next_b = 34'sd0;
        operand_next_c = 34'(lag_imag);
      end
      3'd5: begin
        operand_next_a = sum_real;
        operand_next_b = 34'sd0;
        operand_next_c = 34'($signed(memory_read_data));
      end
      3'd6: begin
        operand_next_a = sum_imag;
        operand_next_b = 34'sd0;
        operand_next_c = 34'($signed(memory_read_data));
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    accumulate_a <= operand_next_a;
    accumulate_b <= operand_next_b;
    accumulate_c <= operand_next_c;
    accumulate_carry <= (operand_select <= 3'd2);
  end

  assign accumulate_sum = accumulate_a + accumulate_b + accumulate_c + 34'(accumulate_carry);

  // Share one shifter between the two normalisations
  assign normalize_real = angle_phase ? sum_real : 34'(product_real);
  assign normalize_imag = angle_phase ? sum_imag : 34'(product_imag);
  assign normalize_shift = angle_phase ? sum_shift : 5'(energy_shift);
  assign shifted_real = normalize_real >>> normalize_shift;
  assign shifted_imag = normalize_imag >>> normalize_shift;
  assign angle_phase = (state == ANGLE_LOAD);

  // Find the bit lengths used to normalise the CORDIC inputs
  always_comb begin
    energy_length = '0;
    for (int b = 0; b < 30; b++) begin
      if (energy[b]) begin
        energy_length = 5'(b + 1);
      end
    end
    sum_magnitude = (sum_real ^ {34{sum_real[33]}}) | (sum_imag ^ {34{sum_imag[33]}});
    sum_bits = '0;
    for (int b = 0; b < 34; b++) begin
      if (sum_magnitude[b]) begin
        sum_bits = 6'(b + 1);
      end
    end
  end

  // Place the summed blocks from the end of the run
  assign window_blocks = (fcch_run >= 16'(SUM_LIMIT)) ? 6'(SUM_LIMIT / 16)
                         : (fcch_run[7:4] == 4'd0) ? 6'd1 : {2'b00, fcch_run[7:4]};
  assign last_block = (run[15:4] > 12'(BLOCK_SKIP)) ? run[15:4] - 12'(BLOCK_SKIP) : 12'd1;
  assign memory_data = memory_address[0] ? sum_imag[31:0] : sum_real[31:0];
  assign run_next = {1'b0, run} + 17'd1;
  assign found_now = ~passed & (run != 16'd0) & (run >= fcch_run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      product_index <= '0;
      multiply_bit <= '0;
      product_ready <= 1'b0;
      operand_select <= '0;
      sum_update <= 1'b0;
      difference_real <= '0;
      difference_imag <= '0;
      lag_real <= '0;
      lag_imag <= '0;
      power <= '0;
      energy_shift <= '0;
      energy_norm <= '0;
      power_scaled <= '0;
      threshold_product <= '0;
      threshold_bit <= '0;
      passed <= 1'b0;
      sum_shift <= '0;
      cordic_x <= '0;
      cordic_y <= '0;
      state <= IDLE;
      searching <= 1'b0;
      step <= '0;
      fcch_done <= 1'b0;
      fcch_found <= 1'b0;
      frequency_error <= '0;
      detect <= 1'b0;
      measured_angle <= '0;
      last_index <= '0;
      cordic_start <= 1'b0;
      threshold_busy <= 1'b0;
      run <= '0;
      warm <= '0;
      frames <= '0;
      frame_sample <= '0;
      product_real <= '0;
      product_imag <= '0;
      energy <= '0;
      sum_real <= '0;
      sum_imag <= '0;
      history_i <= '0;
      history_q <= '0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      memory_address <= '0;
      read_block <= '0;
      read_count <= '0;
      read_word <= 1'b0;
      read_valid <= '0;
    end else if (search_reset) begin
      state <= IDLE;
      searching <= 1'b0;
      step <= '0;
      fcch_done <= 1'b0;
      fcch_found <= 1'b0;
      frequency_error <= '0;
      detect <= 1'b0;
      measured_angle <= '0;
      last_index <= '0;
      cordic_start <= 1'b0;
      threshold_busy <= 1'b0;
      run <= '0;
      warm <= '0;
      frames <= '0;
      frame_sample <= '0;
      product_real <= '0;
      product_imag <= '0;
      energy <= '0;
      sum_real <= '0;
      sum_imag <= '0;
      history_i <= '0;
      history_q <= '0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      read_valid <= '0;
    end else begin
      fcch_done <= 1'b0;
      detect <= 1'b0;
      cordic_start <= 1'b0;
      if (fcch_start) begin
        state <= IDLE;
        searching <= 1'b1;
        fcch_found <= 1'b0;
        run <= '0;
        warm <= '0;
        frames <= '0;
        frame_sample <= '0;
        product_real <= '0;
        product_imag <= '0;
        energy <= '0;
        sum_real <= '0;
        sum_imag <= '0;
        history_i <= '0;
        history_q <= '0;
        memory_write <= 1'b0;
        memory_read <= 1'b0;
        read_valid <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (searching && gsm_valid) begin
              state <= MULTIPLY;
              product_index <= '0;
              multiply_bit <= 4'd11;
              product_ready <= 1'b0;
            end
          end

          // Ten products, one bit a cycle
          MULTIPLY: begin
            multiply_bit <= multiply_bit - 4'd1;
            product_ready <= (multiply_bit == 4'd0);
            if (multiply_bit == 4'd0) begin
              multiply_bit <= 4'd11;
              if (product_index == 4'd9) begin
                state <= UPDATE;
                step <= '0;
              end else begin
                product_index <= product_index + 4'd1;
              end
            end
            if (product_ready) begin
              case (product_index)
                4'd2: lag_real <= pair + 25'(product);
                4'd4: lag_imag <= pair - 25'(product);
                4'd6: difference_real <= pair + 25'(product);
                4'd8: difference_imag <= pair - 25'(product);
                default: pair <= 25'(product);
              endcase
            end
          end

          // Leaky sums and normalisation
          UPDATE: begin
            step <= step + 4'd1;
            product_ready <= 1'b0;
            operand_select <= operand_select + 3'd1;
            case (step)
              4'd0: begin
                power <= pair + 25'(product);
                operand_select <= 3'd0;
              end
              4'd2: product_real <= 30'(accumulate_sum);
              4'd3: product_imag <= 30'(accumulate_sum);
              4'd4: energy <= 30'(accumulate_sum);
              4'd5: energy_shift <= (energy_length > 5'd15) ? 4'(energy_length - 5'd15) : 4'd0;
              4'd6: begin
                cordic_x <= 18'(shifted_real);
                cordic_y <= 18'(shifted_imag);
                energy_norm <= 15'(energy >> energy_shift);
              end
              4'd7: begin
                cordic_start <= 1'b1;
                operand_select <= 3'd3;
                power_scaled <= 17'(energy_norm) + 17'(energy_norm >> 1) + 17'(energy_norm >> 3)
                                + 17'(energy_norm >> 6) + 17'(energy_norm >> 8) + 17'(energy_norm >> 9);
                threshold_product <= '0;
                threshold_bit <= 3'd7;
                threshold_busy <= 1'b1;
                state <= VECTOR;
              end
              default: ;
            endcase
          end

          // Threshold product by shift and add while the CORDIC runs
          VECTOR: begin
            if (threshold_busy) begin
              threshold_product <= (threshold_product << 1) + (fcch_threshold[threshold_bit] ? 25'(power_scaled) : 25'd0);
              threshold_bit <= threshold_bit - 3'd1;
              threshold_busy <= (threshold_bit != 3'd0);
            end
            if (cordic_done) begin
              operand_select <= 3'd4;
              passed <= (warm == 8'(WARM_UP)) && (energy_norm != 15'd0)
                        && (26'({cordic_x_out, 4'd0}) >= 26'(threshold_product));
              state <= DECIDE;
            end
          end

          // Run length, frequency sum and timeout
          DECIDE: begin
            state <= SUM_IMAG;
            sum_update <= 1'b0;
            history_i <= {history_i[FREQUENCY_LAG - 2:0], sample_i};
            history_q <= {history_q[FREQUENCY_LAG - 2:0], sample_q};
            if (warm != 8'(WARM_UP)) begin
              warm <= warm + 8'd1;
            end
            if (passed) begin
              run <= run_next[16] ? 16'hFFFF : run_next[15:0];
              last_index <= sample_index;
              sum_real <= accumulate_sum;
              sum_update <= 1'b1;
            end else if (!found_now) begin
              run <= '0;
              sum_real <= '0;
              sum_imag <= '0;
            end
            if (found_now) begin
              searching <= 1'b0;
              state <= ANGLE_SHIFT;
              // Read back the stored blocks, or keep the partial block of a run with none complete
              if (run[15:4] != 12'd0) begin
                state <= READ;
                sum_real <= '0;
                sum_imag <= '0;
                read_block <= last_block[5:0];
                read_count <= (last_block < 12'(window_blocks)) ? last_block[5:0] : window_blocks;
                read_word <= 1'b0;
              end
            end else if (frame_sample == 12'(FRAME_SAMPLES - 1)) begin
              frame_sample <= '0;
              frames <= frames + 8'd1;
              if (frames + 8'd1 >= gsm_timeout) begin
                searching <= 1'b0;
                fcch_done <= 1'b1;
                fcch_found <= 1'b0;
              end
            end else begin
              frame_sample <= frame_sample + 12'd1;
            end
          end

          // Store each block of 16 run samples in the ring, at slot run / 16 modulo 64
          SUM_IMAG: begin
            state <= IDLE;
            if (sum_update) begin
              sum_imag <= accumulate_sum;
              if (run[3:0] == 4'd0) begin
                memory_write <= 1'b1;
                memory_address <= {2'b00, run[9:4], 1'b0};
                state <= STORE;
              end
            end
          end

          STORE: begin
            memory_address[0] <= 1'b1;
            if (memory_address[0]) begin
              memory_write <= 1'b0;
              sum_real <= '0;
              sum_imag <= '0;
              state <= IDLE;
            end
          end

          // Read the window back from its last block, real and imaginary words in turn. Read
          // data comes three cycles after the request, and each word is summed two cycles later.
          READ: begin
            read_word <= ~read_word;
            memory_read <= (read_count != 6'd0);
            memory_address <= {2'b00, read_block, read_word};
            if (read_word && (read_count != 6'd0)) begin
              read_block <= read_block - 6'd1;
              read_count <= read_count - 6'd1;
            end
            read_valid <= {read_valid[2:0], memory_read};
            operand_select <= read_word ? 3'd5 : 3'd6;
            if (read_valid[3]) begin
              if (read_word) begin
                sum_real <= accumulate_sum;
              end else begin
                sum_imag <= accumulate_sum;
              end
            end
            if ((read_count == 6'd0) && !memory_read && (read_valid == 4'd0)) begin
              state <= ANGLE_SHIFT;
            end
          end

          // Angle of the frequency sum, which turns by four symbol steps (2 pi plus
          // four times the error), so its angle over 4 is the error itself
          ANGLE_SHIFT: begin
            sum_shift <= (sum_bits > 6'd15) ? 5'(sum_bits - 6'd15) : 5'd0;
            state <= ANGLE_LOAD;
          end

          ANGLE_LOAD: begin
            cordic_x <= 18'(shifted_real);
            cordic_y <= 18'(shifted_imag);
            cordic_start <= 1'b1;
            state <= ANGLE_WAIT;
          end

          ANGLE_WAIT: begin
            if (cordic_done) begin
              fcch_done <= 1'b1;
              fcch_found <= 1'b1;
              detect <= 1'b1;
              measured_angle <= 16'd16384 + 16'(cordic_z_out >>> 2);
              frequency_error <= 16'(cordic_z_out >>> 2);
              state <= IDLE;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // Check that no sample comes while the last one is processed
  always_ff @(posedge clk) begin
    if (rst_n && searching && gsm_valid) begin
      assert (state == IDLE);
    end
  end

  // Check that the detector reads and writes the burst memory only one at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(memory_write && memory_read));
    end
  end

  // Latch the sample
  always_ff @(posedge clk) begin
    if (state == IDLE && gsm_valid) begin
      sample_i <= gsm_i;
      sample_q <= gsm_q;
      sample_index <= gsm_index;
    end
  end

endmodule
