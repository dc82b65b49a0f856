// GSM acquisition unit testbench
module gsm_acquisition_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               search_reset = 1'b0;
  logic               gsm_valid = 1'b0;
  logic signed [11:0] gsm_i = '0;
  logic signed [11:0] gsm_q = '0;
  logic [11:0]        gsm_index = '0;
  logic               fcch_start = 1'b0;
  logic [7:0]         fcch_threshold = 8'd12;
  logic [15:0]        fcch_run = 16'd200;
  logic [7:0]         gsm_timeout = 8'd12;
  logic               fcch_done;
  logic               fcch_found;
  logic [15:0]        frequency_error;
  logic               capture_write;
  logic [8:0]         capture_address;
  logic [31:0]        capture_data;
  logic               capture_read;
  logic [31:0]        burst_word;
  logic               capture_done;
  logic [11:0]        window_start;

  longint cycle;
  longint valid_cycle;
  longint done_cycle;
  int write_latency = 0;
  bit found = 1'b0;
  int reset_at;
  int input_file;
  int output_file;
  int value_i;
  int value_q;
  int value;
  int count;
  int spacing;
  int first_index;
  string input_name;
  string output_name;

  gsm_acquisition dut (.*);

  // Burst memory behind the capture port, as in the decoder group
  sram_512x32 u_burst_mem (
    .clk(clk),
    .rst_n(rst_n),
    .request(capture_write | capture_read),
    .write(capture_write),
    .address(capture_address),
    .write_data(capture_data),
    .write_mask(32'hFFFFFFFF),
    .read_data(burst_word)
  );

  always #5 clk = ~clk;

  // Record the results, the block sums and reads of the search, and every window write
  always @(posedge clk) begin
    cycle++;
    if (gsm_valid) begin
      valid_cycle = cycle;
    end
    if (fcch_start || search_reset) begin
      found = 1'b0;
    end
    if (capture_write && !found) begin
      $fdisplay(output_file, "store %0d %0d", capture_address, capture_data);
    end
    if (capture_read) begin
      $fdisplay(output_file, "read %0d", capture_address);
    end
    if (fcch_done) begin
      found = fcch_found;
      done_cycle = cycle;
      $fdisplay(output_file, "done %0d %0d %0d", fcch_found, $signed(frequency_error), count);
      $display("gsm_acquisition_tb: fcch_done after %0d samples, %0d cycles after the last sample, found %0d, frequency_error %0d",
               count, cycle - valid_cycle, fcch_found, $signed(frequency_error));
    end
    if (capture_write && found) begin
      write_latency = int'(cycle - valid_cycle);
      $fdisplay(output_file, "write %0d %0d", capture_address, capture_data);
    end
    if (capture_done) begin
      $fdisplay(output_file, "capture %0d %0d", window_start, count);
      $display("gsm_acquisition_tb: capture_done after %0d samples, window_start %0d, write %0d cycles after its sample",
               count, window_start, write_latency);
    end
  end

  // Check the capture port against the contract
  always @(posedge clk) begin
    if (capture_write && (capture_address > 9'd511)) begin
      $fatal(1, "capture address out of range");
    end
  end

  initial begin
    if (!$value$plusargs("input=%s", input_name) || !$value$plusargs("output=%s", output_name)) begin
      $fatal(1, "gsm_acquisition_tb needs +input= and +output=");
    end
    if ($value$plusargs("threshold=%d", value)) begin
      fcch_threshold = 8'(value);
    end
    if ($value$plusargs("run=%d", value)) begin
      fcch_run = 16'(value);
    end
    if ($value$plusargs("timeout=%d", value)) begin
      gsm_timeout = 8'(value);
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("first_index=%d", first_index)) begin
      first_index = 0;
    end
    input_file = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");
    if (input_file == 0 || output_file == 0) begin
      $fatal(1, "cannot open the test files");
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    fcch_start = 1'b1;
    @(negedge clk);
    fcch_start = 1'b0;
    repeat (20) @(negedge clk);

    // Present GSM samples at the resampler spacing of 12 or 16 ADC samples
    count = 0;
    gsm_index = 12'(first_index);
    while ($fscanf(input_file, "%d %d", value_i, value_q) == 2) begin
      gsm_i = 12'(value_i);
      gsm_q = 12'(value_q);
      gsm_valid = 1'b1;
      @(negedge clk);
      gsm_valid = 1'b0;
      count++;
      spacing = (count % 9 == 1 || count % 9 == 2 || count % 9 == 5 || count % 9 == 7) ? 180 : 240;
      if (count == reset_at) begin
        // Soft reset of 16 cycles between two samples, then a new search at once
        repeat (5) @(negedge clk);
        search_reset = 1'b1;
        repeat (16) @(negedge clk);
        search_reset = 1'b0;
        fcch_start = 1'b1;
        @(negedge clk);
        fcch_start = 1'b0;
        $fdisplay(output_file, "reset %0d", count);
        $display("gsm_acquisition_tb: search_reset after %0d samples, then fcch_start", count);
        spacing -= 22;
      end
      repeat (spacing - 1) @(negedge clk);
      gsm_index = (gsm_index == 12'd2499) ? 12'd0 : gsm_index + 12'd1;
      if (count % 1000 == 0) begin
        $display("gsm_acquisition_tb: %0d GSM samples in", count);
      end
    end
    repeat (100) @(negedge clk);
    $display("gsm_acquisition_tb: done, %0d GSM samples", count);
    $fclose(output_file);
    $finish;
  end

endmodule
