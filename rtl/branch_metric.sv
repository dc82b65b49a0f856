// Equalizer branch metrics
module branch_metric (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              search_reset,
  input  logic              start,
  input  logic              tap_valid,
  input  logic [2:0]        tap_index,
  input  logic signed [7:0] tap_i,
  input  logic signed [7:0] tap_q,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic [8:0]        burst_offset,
  output logic              read_request,
  output logic [8:0]        read_address,
  output logic              tap_write,
  output logic              tap_read,
  output logic [7:0]        tap_address,
  output logic [15:0]       tap_data,
  input  logic [15:0]       tap_word,
  output logic              metric_clear,
  output logic              metric_write,
  output logic [3:0]        metric_index,
  output logic [5:0]        metric_plus,
  output logic [5:0]        metric_minus,
  output logic              acs_step,
  output logic              done
);

  localparam logic [5:0] LAST_SETUP = 6'd37;
  localparam logic [4:0] TAP_BASE = 5'b11111;
  localparam logic [7:0] LAST_READ_WINDOW = 8'd147;
  localparam logic [7:0] LAST_PATTERN_WINDOW = 8'd149;
  localparam logic [7:0] LAST_STEP_WINDOW = 8'd150;
  localparam logic [3:0] READ_PHASE = 4'd12;
  localparam logic [3:0] STEP_PHASE = 4'd2;
  localparam logic [3:0] DONE_PHASE = 4'd3;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_type;

  state_type          state;
  logic [5:0]         setup_cycle;
  logic [7:0]         window;
  logic [3:0]         phase;

  logic [2:0]         tap_select;
  logic signed [7:0]  held_q;
  logic signed [10:0] sum_i;
  logic signed [10:0] sum_q;
  logic signed [10:0] expected_i;
  logic signed [10:0] expected_q;
  logic [319:0]       energies;  // ring of 16 entries, entry k at bits 20*k upward
  logic [23:0]        energy_total;
  logic [3:0]         metric_shift;

  logic signed [10:0] multiplicand;
  logic signed [10:0] multiplier;
  logic signed [21:0] product;
  logic signed [16:0] product_term;

  logic [5:0]         walk_cycle;
  logic [3:0]         walk_pattern;
  logic [3:0]         walk_next;
  logic [1:0]         walk_flip;
  logic [1:0]         read_flip;
  logic signed [10:0] setup_step_i;
  logic signed [10:0] setup_step_q;
  logic [19:0]        ring_input;
  logic               first_pass;
  logic               second_pass;

  logic               pattern_window;
  logic signed [16:0] tap_products [4];
  logic signed [16:0] partial_product;
  logic signed [18:0] correlation_next;
  logic [15:0]        power_next;
  logic [15:0]        power_current;

  logic [3:0]         pattern;
  logic [1:0]         pattern_flip;
  logic signed [18:0] pattern_step;
  logic signed [18:0] correlation;
  logic [19:0]        base;
  logic [3:0]         pattern_first;
  logic               valid_first;
  logic signed [21:0] full_plus;
  logic signed [21:0] full_minus;
  logic [20:0]        shifted_plus;
  logic [20:0]        shifted_minus;

  // Sequence setup and the trellis windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      setup_cycle <= '0;
      window <= '0;
      phase <= '0;
      metric_clear <= 1'b0;
      done <= 1'b0;
    end else if (search_reset) begin
      state <= IDLE;
      setup_cycle <= '0;
      window <= '0;
      phase <= '0;
      metric_clear <= 1'b0;
      done <= 1'b0;
    end else begin
      metric_clear <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            setup_cycle <= '0;
          end
        end
        SETUP: begin
          setup_cycle <= setup_cycle + 6'd1;
          if (setup_cycle == LAST_SETUP) begin
            state <= RUN;
            window <= '0;
            phase <= '0;
            metric_clear <= 1'b1;
          end
        end
        RUN: begin
          phase <= phase + 4'd1;
          if (phase == 4'd15) begin
            window <= window + 8'd1;
          end
          if (window == LAST_STEP_WINDOW && phase == DONE_PHASE) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_request = (state == RUN) && (phase == READ_PHASE) && (window <= LAST_READ_WINDOW);
  assign read_address = burst_offset + {window, 1'b0};
  assign pattern_window = (state == RUN) && (window >= 8'd2) && (window <= LAST_PATTERN_WINDOW);
  assign acs_step = (state == RUN) && (phase == STEP_PHASE) && (window >= 8'd3);

  // Bit that changes between Gray codes index - 1 and index
  function automatic logic [1:0] gray_flip(input logic [3:0] index);
    gray_flip = 2'd3;
    if (index[0]) begin
      gray_flip = 2'd0;
    end else if (index[1]) begin
      gray_flip = 2'd1;
    end else if (index[2]) begin
      gray_flip = 2'd2;
    end
  endfunction

  // Store the channel taps in free survivor memory words
  assign tap_write = tap_valid;
  assign tap_data = {tap_i, tap_q};

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      if (tap_index == 3'd0) begin
        sum_i <= 11'(tap_i);
        sum_q <= 11'(tap_q);
      end else begin
        sum_i <= sum_i + 11'(tap_i);
        sum_q <= sum_q + 11'(tap_q);
      end
    end
  end

  // Read every tap 3 cycles ahead of its use
  assign read_flip = gray_flip(setup_cycle[3:0] + 4'd1);

  always_comb begin
    tap_read = 1'b0;
    tap_select = 3'd4 - 3'(read_flip);
    if (state == SETUP) begin
      tap_read = setup_cycle <= 6'd31;
    end else if (state == RUN) begin
      tap_read = (phase == 4'd13) || (phase == 4'd2) || (phase == 4'd4) || (phase == 4'd6) || (phase == 4'd9);
      case (phase)
        4'd2: tap_select = 3'd1;
        4'd4: tap_select = 3'd3;
        4'd6: tap_select = 3'd2;
        4'd9: tap_select = 3'd4;
        default: tap_select = 3'd0;
      endcase
    end
  end

  assign tap_address = tap_valid ? {TAP_BASE, tap_index} : {TAP_BASE, tap_select};

  // Walk the expected values in Gray order
  assign walk_cycle = setup_cycle - 6'd3;
  assign walk_pattern = walk_cycle[3:0] ^ {1'b0, walk_cycle[3:1]};
  assign walk_flip = gray_flip(walk_cycle[3:0] + 4'd1);
  assign walk_next = walk_pattern ^ (4'd1 << walk_flip);

  assign setup_step_i = 11'(signed'(tap_word[15:8])) <<< 1;
  assign setup_step_q = 11'(signed'(tap_word[7:0])) <<< 1;

  always_ff @(posedge clk) begin
    if (start) begin
      expected_i <= sum_i;
    end else if (state == SETUP && walk_cycle[5:4] == 2'd0) begin
      expected_i <= walk_next[walk_flip] ? expected_i - setup_step_i : expected_i + setup_step_i;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      expected_q <= sum_q;
    end else if (state == SETUP && walk_cycle[5:4] == 2'd1) begin
      expected_q <= walk_next[walk_flip] ? expected_q - setup_step_q : expected_q + setup_step_q;
    end
  end

  // Select the multiplier operands
  always_ff @(posedge clk) begin
    if (phase == 4'd7) begin
      held_q <= tap_word[7:0];
    end
  end

  // The products of a symbol are issued in the order in which the pattern
  // walk of the symbol before releases its tap products, so that every tap
  // product is formed in place and only one partial product is held.
  always_comb begin
    multiplicand = 11'(sample_i);
    multiplier = 11'(sample_i);
    if (state == SETUP) begin
      multiplicand = walk_cycle[4] ? expected_q : expected_i;
      multiplier = walk_cycle[4] ? expected_q : expected_i;
    end else begin
      case (phase)
        4'd0, 4'd5, 4'd7, 4'd9, 4'd12: begin
          multiplier = 11'(signed'(tap_word[15:8]));
        end
        4'd1, 4'd6, 4'd10, 4'd13: begin
          multiplicand = 11'(sample_q);
          multiplier = 11'(signed'(tap_word[7:0]));
        end
        4'd11: begin
          multiplicand = 11'(sample_q);
          multiplier = 11'(held_q);
        end
        4'd3: begin
          multiplicand = 11'(sample_q);
          multiplier = 11'(sample_q);
        end
        default: begin
          multiplicand = 11'(sample_i);
          multiplier = 11'(sample_i);
        end
      endcase
    end
  end

  gsm_decoder_multiplier #(
    .WIDTH(11)
  ) u_multiplier (
    .clk(clk),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .product(product)
  );

  // Store the expected energies
  assign first_pass = (state == SETUP) && (setup_cycle >= 6'd6) && (setup_cycle <= 6'd21);
  assign second_pass = (state == SETUP) && (setup_cycle >= 6'd22);

  always_ff @(posedge clk) begin
    if (start) begin
      energy_total <= '0;
    end else if (first_pass || second_pass) begin
      energy_total <= energy_total + 24'(product[19:0]);
    end
  end

  // The ring shifts in every cycle, so it needs no enable. The first pass
  // loads the squares of the in-phase parts in Gray order, the second adds
  // the quadrature squares as each entry comes round, and from then on the
  // ring turns once a window in the order in which the metrics use it.
  always_comb begin
    ring_input = energies[19:0];
    if (first_pass) begin
      ring_input = product[19:0];
    end else if (second_pass) begin
      ring_input = energies[19:0] + product[19:0];
    end
  end

  always_ff @(posedge clk) begin
    energies <= {ring_input, energies[319:20]};
  end

  always_ff @(posedge clk) begin
    if (metric_clear) begin
      metric_shift <= '0;
      for (int bit_index = 9; bit_index < 24; bit_index++) begin
        if (energy_total[bit_index]) begin
          metric_shift <= 4'(bit_index - 8);
        end
      end
    end
  end

  // Accumulate the products of the next symbol
  assign product_term = product[16:0];

  always_ff @(posedge clk) begin
    case (phase)
      4'd3: correlation_next <= 19'(product_term);
      4'd4, 4'd8, 4'd9, 4'd10, 4'd12, 4'd13, 4'd14, 4'd15: correlation_next <= correlation_next + 19'(product_term);
      default: correlation_next <= correlation_next;
    endcase
  end

  always_ff @(posedge clk) begin
    case (phase)
      4'd5: power_next <= product[15:0];
      4'd6: power_next <= power_next + product[15:0];
      default: power_next <= power_next;
    endcase
  end

  always_ff @(posedge clk) begin
    case (phase)
      4'd0: tap_products[3] <= tap_products[3] + product_term;
      4'd8: tap_products[0] <= product_term;
      4'd9: tap_products[0] <= tap_products[0] + product_term;
      4'd10: partial_product <= product_term;
      4'd12: tap_products[1] <= product_term;
      4'd13: tap_products[1] <= tap_products[1] + product_term;
      4'd14: tap_products[2] <= partial_product + product_term;
      4'd15: tap_products[3] <= product_term;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd15) begin
      power_current <= power_next;
    end
  end

  // Update the pattern correlation in Gray order
  assign pattern = phase ^ (phase >> 1);

  assign pattern_flip = gray_flip(phase);

  assign pattern_step = {tap_products[2'd3 - pattern_flip][16], tap_products[2'd3 - pattern_flip], 1'b0};

  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      correlation <= correlation_next + 19'(product_term);
    end else if (pattern[pattern_flip]) begin
      correlation <= correlation - pattern_step;
    end else begin
      correlation <= correlation + pattern_step;
    end
    base <= 20'(power_current) + energies[19:0];
    pattern_first <= pattern;
  end

  // Form, scale and saturate both metrics of the pattern pair
  assign full_plus = 22'(base) - (22'(correlation) <<< 1);
  assign full_minus = 22'(base) + (22'(correlation) <<< 1);
  assign shifted_plus = full_plus[20:0] >> metric_shift;
  assign shifted_minus = full_minus[20:0] >> metric_shift;

  always_ff @(posedge clk) begin
    metric_plus <= (|shifted_plus[20:6]) ? 6'd63 : shifted_plus[5:0];
    metric_minus <= (|shifted_minus[20:6]) ? 6'd63 : shifted_minus[5:0];
    metric_index <= pattern_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_first <= 1'b0;
      metric_write <= 1'b0;
    end else if (search_reset) begin
      valid_first <= 1'b0;
      metric_write <= 1'b0;
    end else begin
      valid_first <= pattern_window;
      metric_write <= valid_first;
    end
  end

endmodule
