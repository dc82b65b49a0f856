// GSM acquisition
module gsm_acquisition (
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
  output logic               capture_write,
  output logic [8:0]         capture_address,
  output logic [31:0]        capture_data,
  output logic               capture_read,
  input  logic [31:0]        burst_word,
  output logic               capture_done,
  output logic [11:0]        window_start
);

  logic               detect;
  logic [15:0]        measured_angle;
  logic [11:0]        last_index;
  logic               capture_active;
  logic               detector_start;
  logic signed [17:0] detector_x;
  logic signed [17:0] detector_y;
  logic               capture_start;
  logic signed [17:0] capture_x;
  logic signed [17:0] capture_y;
  logic signed [15:0] capture_z;
  logic               cordic_done;
  logic signed [17:0] cordic_x_out;
  logic signed [17:0] cordic_y_out;
  logic signed [15:0] cordic_z_out;
  logic               detector_write;
  logic [8:0]         detector_address;
  logic [31:0]        detector_data;
  logic               window_write;
  logic [8:0]         window_address;
  logic [31:0]        window_data;

  fcch_detector u_fcch_detector (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset),
    .gsm_valid(gsm_valid),
    .gsm_i(gsm_i),
    .gsm_q(gsm_q),
    .gsm_index(gsm_index),
    .fcch_start(fcch_start),
    .fcch_threshold(fcch_threshold),
    .fcch_run(fcch_run),
    .gsm_timeout(gsm_timeout),
    .fcch_done(fcch_done),
    .fcch_found(fcch_found),
    .frequency_error(frequency_error),
    .detect(detect),
    .measured_angle(measured_angle),
    .last_index(last_index),
    .cordic_start(detector_start),
    .cordic_x(detector_x),
    .cordic_y(detector_y),
    .cordic_done(cordic_done & ~capture_active),
    .cordic_x_out(cordic_x_out),
    .cordic_z_out(cordic_z_out),
    .memory_write(detector_write),
    .memory_read(capture_read),
    .memory_address(detector_address),
    .memory_data(detector_data),
    .memory_read_data(burst_word)
  );

  burst_capture u_burst_capture (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset),
    .fcch_start(fcch_start),
    .detect(detect),
    .measured_angle(measured_angle),
    .last_index(last_index),
    .gsm_valid(gsm_valid),
    .gsm_i(gsm_i),
    .gsm_q(gsm_q),
    .gsm_index(gsm_index),
    .capture_active(capture_active),
    .cordic_start(capture_start),
    .cordic_x(capture_x),
    .cordic_y(capture_y),
    .cordic_z(capture_z),
    .cordic_done(cordic_done & capture_active),
    .cordic_x_out(cordic_x_out),
    .cordic_y_out(cordic_y_out),
    .capture_write(window_write),
    .capture_address(window_address),
    .capture_data(window_data),
    .capture_done(capture_done),
    .window_start(window_start)
  );

  // Share the CORDIC, the detector before the FCCH is found and the capture after
  cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .search_reset(search_reset | fcch_start),
    .start(capture_active ? capture_start : detector_start),
    .rotate(capture_active),
    .x_in(capture_active ? capture_x : detector_x),
    .y_in(capture_active ? capture_y : detector_y),
    .z_in(capture_z),
    .done(cordic_done),
    .x_out(cordic_x_out),
    .y_out(cordic_y_out),
    .z_out(cordic_z_out)
  );

  // Share the capture port, the detector's block sums during the search and the window after it
  assign capture_write = window_write | detector_write;
  assign capture_address = window_write ? window_address : detector_address;
  assign capture_data = window_write ? window_data : detector_data;

  // Check that the detector never meets a window write on the port
  always_ff @(posedge clk) begin
    if (window_write) begin
      assert (!detector_write && !capture_read);
    end
  end

endmodule
