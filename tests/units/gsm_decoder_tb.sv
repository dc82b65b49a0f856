// GSM decoder unit testbench
`timescale 1ns / 1ps

module gsm_decoder_tb;

  localparam int TIMEOUT_CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        search_reset = 1'b0;
  logic        capture_write = 1'b0;
  logic [8:0]  capture_address = '0;
  logic [31:0] capture_data = '0;
  logic        capture_read = 1'b0;
  logic [31:0] burst_word;
  logic        decode_start = 1'b0;
  logic        decode_done;
  logic        decode_ok;
  logic [5:0]  bsic;
  logic [18:0] reduced_frame_number;
  logic [8:0]  burst_offset;

  logic [31:0] window [512];
  string       window_file;
  string       log_file;
  integer      log;
  integer      cycle = 0;
  integer      wait_count;
  integer      abort_cycle;
  integer      read_errors = 0;

  always #4.34 clk = ~clk;

  // Count cycles from the start pulse as the decoder sees it
  always @(posedge clk) begin
    cycle <= decode_start ? 0 : cycle + 1;
  end

  gsm_decoder u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset),
    .capture_write(capture_write),
    .capture_address(capture_address),
    .capture_data(capture_data),
    .capture_read(capture_read),
    .burst_word(burst_word),
    .decode_start(decode_start),
    .decode_done(decode_done),
    .decode_ok(decode_ok),
    .bsic(bsic),
    .reduced_frame_number(reduced_frame_number),
    .burst_offset(burst_offset)
  );

  // Record the intermediate results
  always @(posedge clk) begin
    if (u_dut.tap_valid) begin
      $fdisplay(log, "tap %0d %0d %0d", u_dut.tap_index, u_dut.tap_i, u_dut.tap_q);
    end
    if (u_dut.u_sch_correlator.energy_ready && u_dut.u_sch_correlator.candidate_valid) begin
      $fdisplay(log, "energy %0d", u_dut.u_sch_correlator.energy);
    end
    if (u_dut.acs_write) begin
      $fdisplay(log, "metric %0d %0d %0d %0d", u_dut.decoding, u_dut.acs_index, u_dut.acs_plus, u_dut.acs_minus);
    end
    if (u_dut.acs_step) begin
      $fdisplay(log, "step %0d %0d", u_dut.decoding, cycle);
    end
    if (u_dut.decisions_valid) begin
      $fdisplay(log, "decisions %0d %0d", u_dut.decoding, u_dut.decisions);
    end
    if (decode_done) begin
      $fdisplay(log, "done_pulse");
    end
    if (u_dut.symbol_valid) begin
      $fdisplay(log, "symbol %0d %0d %0d", u_dut.decoding, u_dut.symbol_step, u_dut.symbol);
    end
  end

  initial begin
    if (!$value$plusargs("window=%s", window_file)) begin
      $fatal(1, "no +window file");
    end
    if (!$value$plusargs("log=%s", log_file)) begin
      $fatal(1, "no +log file");
    end
    $readmemh(window_file, window);
    log = $fopen(log_file, "w");

    // Leave reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Write the window through the capture port
    for (int index = 0; index < 512; index++) begin
      capture_write <= 1'b1;
      capture_address <= 9'(index);
      capture_data <= window[index];
      @(posedge clk);
    end
    capture_write <= 1'b0;
    repeat (4) @(posedge clk);

    // Read every word back through the capture port, one a cycle, driven 1 ns after the clock
    // edge; each word is held in the third cycle after its request
    #1;
    for (int index = 0; index < 514; index++) begin
      capture_read = (index < 512);
      capture_address = 9'(index);
      @(posedge clk);
      #1;
      if (index >= 2 && burst_word !== window[index - 2]) begin
        read_errors++;
        $display("gsm_decoder_tb: read-back of word %0d gave %h, written %h", index - 2, burst_word, window[index - 2]);
      end
    end
    capture_read = 1'b0;
    $fdisplay(log, "read_errors %0d", read_errors);
    repeat (4) @(posedge clk);

    // Abort a first decode with the soft reset
    if ($value$plusargs("abort=%d", abort_cycle)) begin
      decode_start <= 1'b1;
      @(posedge clk);
      decode_start <= 1'b0;
      repeat (abort_cycle) @(posedge clk);
      search_reset <= 1'b1;
      repeat (16) @(posedge clk);
      search_reset <= 1'b0;
      $fdisplay(log, "restart");
    end

    // Decode, starting in the first cycle after any soft reset
    decode_start <= 1'b1;
    @(posedge clk);
    decode_start <= 1'b0;
    wait_count = 0;
    do begin
      @(negedge clk);
      wait_count++;
    end while (!decode_done && wait_count < TIMEOUT_CYCLES);
    if (decode_done) begin
      $fdisplay(log, "cycles %0d", cycle);
      $fdisplay(log, "shift %0d", u_dut.u_sch_correlator.sample_shift);
      $fdisplay(log, "metric_shift %0d", u_dut.u_branch_metric.metric_shift);
      $fdisplay(log, "done %0d %0d %0d %0d", decode_ok, bsic, reduced_frame_number, burst_offset);
    end else begin
      $fdisplay(log, "timeout");
    end

    // Watch for a second done pulse
    repeat (40) @(posedge clk);
    $fclose(log);
    $finish;
  end

endmodule
