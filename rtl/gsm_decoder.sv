// GSM SCH decoder group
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

  logic              correlator_read;
  logic [8:0]        correlator_address;
  logic              metric_read;
  logic [8:0]        metric_address;
  logic              burst_request;
  logic [8:0]        burst_address;

  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic              tap_valid;
  logic [2:0]        tap_index;
  logic signed [7:0] tap_i;
  logic signed [7:0] tap_q;
  logic              correlator_done;
  logic              tap_write;
  logic              tap_read;
  logic [7:0]        tap_address;
  logic [15:0]       tap_data;
  logic [15:0]       tap_word;

  logic              equalizer_clear;
  logic              equalizer_write;
  logic [3:0]        equalizer_index;
  logic [5:0]        equalizer_plus;
  logic [5:0]        equalizer_minus;
  logic              equalizer_step;
  logic              equalizer_done;

  logic              decoding;
  logic              code_clear;
  logic              code_write;
  logic [3:0]        code_index;
  logic [5:0]        code_plus;
  logic [5:0]        code_minus;
  logic              code_step;
  logic              code_traceback;

  logic              acs_clear;
  logic              acs_write;
  logic [3:0]        acs_index;
  logic [5:0]        acs_plus;
  logic [5:0]        acs_minus;
  logic              acs_step;
  logic [15:0]       decisions;
  logic              decisions_valid;
  logic [3:0]        metric_select;
  logic [9:0]        selected_metric;

  logic              traceback_start;
  logic              symbol_valid;
  logic              symbol;
  logic [7:0]        symbol_step;
  logic              traceback_done;

  // Share the burst memory between the capture port and the readers
  assign burst_request = capture_write || capture_read || correlator_read || metric_read;
  assign burst_address = (capture_write || capture_read) ? capture_address
                         : (correlator_read ? correlator_address : metric_address);

  // Check that the capture port never meets a decoder read
  always_ff @(posedge clk) begin
    if (capture_write || capture_read) begin
      assert (!(capture_write && capture_read) && !correlator_read && !metric_read);
    end
  end

  sram_512x32 u_burst_mem (
    .clk(clk),
    .rst_n(rst_n),
    .request(burst_request),
    .write(capture_write),
    .address(burst_address),
    .write_data(capture_data),
    .write_mask(32'hFFFFFFFF),
    .read_data(burst_word)
  );

  sch_correlator u_sch_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset),
    .start(decode_start),
    .read_request(correlator_read),
    .read_address(correlator_address),
    .read_data(burst_word),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .burst_offset(burst_offset),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .done(correlator_done)
  );

  branch_metric u_branch_metric (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset),
    .start(correlator_done),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .burst_offset(burst_offset),
    .read_request(metric_read),
    .read_address(metric_address),
    .tap_write(tap_write),
    .tap_read(tap_read),
    .tap_address(tap_address),
    .tap_data(tap_data),
    .tap_word(tap_word),
    .metric_clear(equalizer_clear),
    .metric_write(equalizer_write),
    .metric_index(equalizer_index),
    .metric_plus(equalizer_plus),
    .metric_minus(equalizer_minus),
    .acs_step(equalizer_step),
    .done(equalizer_done)
  );

  // Hand the trellis to the channel decoder after equalization
  assign acs_clear = decoding ? code_clear : equalizer_clear;
  assign acs_write = decoding ? code_write : equalizer_write;
  assign acs_index = decoding ? code_index : equalizer_index;
  assign acs_plus = decoding ? code_plus : equalizer_plus;
  assign acs_minus = decoding ? code_minus : equalizer_minus;
  assign acs_step = decoding ? code_step : equalizer_step;

  acs_array u_acs_array (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset),
    .clear(acs_clear),
    .known_start(decoding),
    .metric_write(acs_write),
    .metric_index(acs_index),
    .metric_plus(acs_plus),
    .metric_minus(acs_minus),
    .step(acs_step),
    .decisions(decisions),
    .decisions_valid(decisions_valid),
    .metric_select(metric_select),
    .selected_metric(selected_metric)
  );

  assign traceback_start = decoding ? code_traceback : equalizer_done;

  traceback u_traceback (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset),
    .clear(acs_clear),
    .decisions_valid(decisions_valid),
    .decisions(decisions),
    .tap_write(tap_write),
    .tap_read(tap_read),
    .tap_address(tap_address),
    .tap_data(tap_data),
    .tap_word(tap_word),
    .start(traceback_start),
    .find_best(~decoding),
    .metric_select(metric_select),
    .selected_metric(selected_metric),
    .symbol_valid(symbol_valid),
    .symbol(symbol),
    .symbol_step(symbol_step),
    .done(traceback_done)
  );

  sch_decoder u_sch_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset),
    .symbol_valid(symbol_valid),
    .symbol(symbol),
    .symbol_step(symbol_step),
    .traceback_done(traceback_done),
    .decoding(decoding),
    .metric_clear(code_clear),
    .metric_write(code_write),
    .metric_index(code_index),
    .metric_plus(code_plus),
    .metric_minus(code_minus),
    .acs_step(code_step),
    .traceback_start(code_traceback),
    .decode_done(decode_done),
    .decode_ok(decode_ok),
    .bsic(bsic),
    .reduced_frame_number(reduced_frame_number)
  );

endmodule
