// Pictor-NLM core
module pictor_core #(
  parameter int NUM_CORRELATORS = 4
) (
  input  logic       clk_main,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,

  // Host link
  input  logic       hi_clk,
  input  logic       hi_frame,
  input  logic [3:0] hi_data,
  output logic       ho_clk,
  output logic       ho_frame,
  output logic [3:0] scan_out_data,

  // North outputs
  output logic       gsm_strobe,
  output logic       umts_strobe,
  output logic       irq,

  // ADC
  output logic       conv_clk,
  output logic       adc_pd,
  input  logic [9:0] adc_data_i,
  input  logic [9:0] adc_data_q
);

  // Clocks and resets
  logic        clk_hi;
  logic        clk_ho;
  logic        rst_main_n;
  logic        rst_hi_n;
  logic        ho_step;
  logic        adc_load;
  logic        clk_gsm;
  logic        clk_equalizer;
  logic        clk_umts;
  logic        clk_cpich;

  // Host link
  logic        fifo_empty;
  logic [8:0]  fifo_data;
  logic        fifo_read;
  logic        register_write;
  logic        register_read;
  logic [7:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;
  logic        packet_error;
  logic        done_overflow;
  logic        soft_reset_execute;
  logic        search_reset;
  logic        gsm_search;
  logic        umts_search;
  logic        umts_followup;
  logic        parser_report_request;
  logic [3:0]  parser_report_length;
  logic [15:0] parser_report_value;
  logic        queue_discard;
  logic        read_hold;
  logic        counter_sent;
  logic        counter_sent_drops;
  logic [15:0] counter_sent_value;
  logic [7:0]  parser_report_byte;
  logic        parser_report_taken;
  logic        sequencer_report_request;
  logic [3:0]  sequencer_report_length;
  logic [7:0]  sequencer_report_byte;
  logic        sequencer_report_taken;
  logic        sequencer_report_queued;
  logic [3:0]  report_index;
  logic        report_drop;
  logic        queue_empty;
  logic [7:0]  queue_data;
  logic        queue_pop;
  logic [3:0]  packet_bytes_left;
  logic [3:0]  ho_data_functional;

  // Settings and status
  logic [15:0] status;
  logic        strobes_off;
  logic [3:0]  dc_shift;
  logic [3:0]  psch_shift;
  logic [7:0]  psch_threshold;
  logic [7:0]  ssch_threshold;
  logic [7:0]  cpich_threshold;
  logic [7:0]  fcch_threshold;
  logic [15:0] fcch_run;
  logic [7:0]  gsm_timeout;
  logic [7:0]  followup_age;

  // Sample counters and strobes
  logic [16:0] sample_index;
  logic [12:0] slot_position;
  logic [3:0]  slot_number;
  logic [11:0] gsm_index;
  logic        frame_tick;
  logic        gsm_cell_found;
  logic [11:0] gsm_cell_position;
  logic        umts_cell_found;
  logic [16:0] umts_cell_position;

  // Front end
  logic        gsm_mode;
  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic        gsm_valid;
  logic [11:0] gsm_i;
  logic [11:0] gsm_q;

  // GSM
  logic        gsm_clock_enable;
  logic        equalizer_clock_enable;
  logic        fcch_start;
  logic        fcch_done;
  logic        fcch_found;
  logic [15:0] frequency_error;
  logic        capture_write;
  logic [8:0]  capture_address;
  logic [31:0] capture_data;
  logic        capture_read;
  logic [31:0] burst_word;
  logic        capture_done;
  logic [11:0] window_start;
  logic        decode_start;
  logic        decode_done;
  logic        decode_ok;
  logic [5:0]  bsic;
  logic [18:0] reduced_frame_number;
  logic [8:0]  burst_offset;

  // UMTS
  logic        umts_clock_enable;
  logic        cpich_clock_enable;
  logic        psch_start;
  logic        peak_start;
  logic        exclusion_clear;
  logic        peak_done;
  logic        peak_found;
  logic [12:0] peak_position;
  logic [15:0] peak_energy;
  logic [15:0] mean_energy;
  logic [3:0]  exclusion_count;
  logic        exclusion_full;
  logic        ssch_start;
  logic        ssch_done;
  logic        ssch_found;
  logic [5:0]  code_group;
  logic [16:0] frame_position;
  logic        cpich_start;
  logic        cpich_done;
  logic        cpich_found;
  logic [8:0]  scrambling_code;
  logic [15:0] cpich_energy;
  logic [15:0] frequency_real;
  logic [15:0] frequency_imag;

  clock_reset u_clock_reset (
    .clk_main(clk_main),
    .hi_clk(hi_clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .clk_hi(clk_hi),
    .clk_ho(clk_ho),
    .ho_clk_out(ho_clk),
    .conv_clk(conv_clk),
    .rst_main_n(rst_main_n),
    .rst_hi_n(rst_hi_n),
    .ho_step(ho_step),
    .adc_load(adc_load)
  );

  // Host link
  host_rx u_host_rx (
    .clk_hi(clk_hi),
    .rst_hi_n(rst_hi_n),
    .hi_frame(hi_frame),
    .hi_data(hi_data),
    .clk_main(clk_main),
    .rst_main_n(rst_main_n),
    .fifo_read(fifo_read),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_data)
  );

  packet_parser u_packet_parser (
    .clk(clk_main),
    .rst_n(rst_main_n),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_data),
    .fifo_read(fifo_read),
    .register_write(register_write),
    .register_read(register_read),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .packet_error(packet_error),
    .soft_reset_execute(soft_reset_execute),
    .search_busy(status[0]),
    .gsm_search(gsm_search),
    .umts_search(umts_search),
    .umts_followup(umts_followup),
    .search_reset(search_reset),
    .report_request(parser_report_request),
    .report_length(parser_report_length),
    .report_index(report_index),
    .report_byte(parser_report_byte),
    .report_value(parser_report_value),
    .report_taken(parser_report_taken),
    .read_hold(read_hold)
  );

  config_regs #(
    .NUM_CORRELATORS(NUM_CORRELATORS)
  ) u_config_regs (
    .clk(clk_main),
    .rst_n(rst_main_n),
    .clk_ho(clk_ho),
    .ho_step(ho_step),
    .register_write(register_write),
    .register_read(register_read),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .packet_error(packet_error),
    .report_drops_new({1'b0, report_drop} + {1'b0, done_overflow}),
    .report_taken(parser_report_taken),
    .report_dropped(report_drop),
    .report_value(parser_report_value),
    .soft_reset_execute(soft_reset_execute),
    .queue_discard(queue_discard),
    .counter_sent(counter_sent),
    .counter_sent_drops(counter_sent_drops),
    .counter_sent_value(counter_sent_value),
    .search_done(sequencer_report_queued),
    .search_reset(search_reset),
    .status(status),
    .adc_power_down(adc_pd),
    .strobes_off(strobes_off),
    .dc_shift(dc_shift),
    .psch_shift(psch_shift),
    .psch_threshold(psch_threshold),
    .ssch_threshold(ssch_threshold),
    .cpich_threshold(cpich_threshold),
    .fcch_threshold(fcch_threshold),
    .fcch_run(fcch_run),
    .gsm_timeout(gsm_timeout),
    .followup_age(followup_age),
    .irq_out(irq)
  );

  report_queue u_report_queue (
    .clk(clk_main),
    .rst_n(rst_main_n),
    .search_reset(search_reset),
    .soft_reset_execute(soft_reset_execute),
    .done_overflow(done_overflow),
    .parser_request(parser_report_request),
    .parser_length(parser_report_length),
    .parser_byte(parser_report_byte),
    .parser_taken(parser_report_taken),
    .sequencer_request(sequencer_report_request),
    .sequencer_length(sequencer_report_length),
    .sequencer_byte(sequencer_report_byte),
    .sequencer_taken(sequencer_report_taken),
    .sequencer_queued(sequencer_report_queued),
    .report_index(report_index),
    .report_drop(report_drop),
    .queue_discard(queue_discard),
    .read_hold(read_hold),
    .counter_sent(counter_sent),
    .counter_sent_drops(counter_sent_drops),
    .counter_sent_value(counter_sent_value),
    .queue_empty(queue_empty),
    .queue_data(queue_data),
    .queue_pop(queue_pop),
    .packet_bytes_left(packet_bytes_left)
  );

  host_tx u_host_tx (
    .clk(clk_main),
    .rst_n(rst_main_n),
    .clk_ho(clk_ho),
    .ho_step(ho_step),
    .queue_empty(queue_empty),
    .queue_data(queue_data),
    .queue_pop(queue_pop),
    .packet_bytes_left(packet_bytes_left),
    .ho_frame_out(ho_frame),
    .ho_data_out(ho_data_functional)
  );

  // Search control
  search_sequencer u_search_sequencer (
    .clk(clk_main),
    .rst_n(rst_main_n),
    .search_reset(search_reset),
    .gsm_search(gsm_search),
    .umts_search(umts_search),
    .umts_followup(umts_followup),
    .frame_tick(frame_tick),
    .followup_age(followup_age),
    .status(status),
    .gsm_mode(gsm_mode),
    .fcch_start(fcch_start),
    .fcch_done(fcch_done),
    .fcch_found(fcch_found),
    .frequency_error(frequency_error),
    .capture_done(capture_done),
    .window_start(window_start),
    .decode_start(decode_start),
    .decode_done(decode_done),
    .decode_ok(decode_ok),
    .bsic(bsic),
    .reduced_frame_number(reduced_frame_number),
    .burst_offset(burst_offset),
    .psch_start(psch_start),
    .peak_start(peak_start),
    .exclusion_clear(exclusion_clear),
    .ssch_start(ssch_start),
    .peak_done(peak_done),
    .peak_found(peak_found),
    .exclusion_count(exclusion_count),
    .exclusion_full(exclusion_full),
    .ssch_done(ssch_done),
    .ssch_found(ssch_found),
    .frame_position(frame_position),
    .cpich_start(cpich_start),
    .cpich_done(cpich_done),
    .cpich_found(cpich_found),
    .scrambling_code(scrambling_code),
    .cpich_energy(cpich_energy),
    .frequency_real(frequency_real),
    .frequency_imag(frequency_imag),
    .gsm_clock_enable(gsm_clock_enable),
    .equalizer_clock_enable(equalizer_clock_enable),
    .umts_clock_enable(umts_clock_enable),
    .cpich_clock_enable(cpich_clock_enable),
    .report_request(sequencer_report_request),
    .report_length(sequencer_report_length),
    .report_index(report_index),
    .report_byte(sequencer_report_byte),
    .report_taken(sequencer_report_taken),
    .gsm_cell_found(gsm_cell_found),
    .gsm_cell_position(gsm_cell_position),
    .umts_cell_found(umts_cell_found),
    .umts_cell_position(umts_cell_position)
  );

  frame_timer u_frame_timer (
    .clk(clk_main),
    .rst_n(rst_main_n),
    .clk_ho(clk_ho),
    .ho_step(ho_step),
    .sample_valid(sample_valid),
    .gsm_valid(gsm_valid),
    .strobes_off(strobes_off),
    .gsm_cell_found(gsm_cell_found),
    .gsm_cell_position(gsm_cell_position),
    .umts_cell_found(umts_cell_found),
    .umts_cell_position(umts_cell_position),
    .sample_index(sample_index),
    .slot_position(slot_position),
    .slot_number(slot_number),
    .gsm_index(gsm_index),
    .frame_tick(frame_tick),
    .gsm_strobe_out(gsm_strobe),
    .umts_strobe_out(umts_strobe)
  );

  // Clock gates of the processing groups
  clock_gate u_gsm_clock_gate (
    .clk(clk_main),
    .enable(gsm_clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk_gsm)
  );

  clock_gate u_equalizer_clock_gate (
    .clk(clk_main),
    .enable(equalizer_clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk_equalizer)
  );

  clock_gate u_umts_clock_gate (
    .clk(clk_main),
    .enable(umts_clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk_umts)
  );

  clock_gate u_cpich_clock_gate (
    .clk(clk_main),
    .enable(cpich_clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk_cpich)
  );

  // Processing groups
  front_end u_front_end (
    .clk(clk_main),
    .rst_n(rst_main_n),
    .adc_load(adc_load),
    .scan_en(scan_en),
    .adc_data_i(adc_data_i),
    .adc_data_q(adc_data_q),
    .gsm_mode(gsm_mode),
    .dc_shift(dc_shift),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .gsm_valid(gsm_valid),
    .gsm_i(gsm_i),
    .gsm_q(gsm_q)
  );

  gsm_acquisition u_gsm_acquisition (
    .clk(clk_gsm),
    .rst_n(rst_main_n),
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
    .capture_write(capture_write),
    .capture_address(capture_address),
    .capture_data(capture_data),
    .capture_read(capture_read),
    .burst_word(burst_word),
    .capture_done(capture_done),
    .window_start(window_start)
  );

  gsm_decoder u_gsm_decoder (
    .clk(clk_equalizer),
    .rst_n(rst_main_n),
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

  umts_searcher u_umts_searcher (
    .clk(clk_umts),
    .rst_n(rst_main_n),
    .search_reset(search_reset),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .slot_position(slot_position),
    .slot_number(slot_number),
    .psch_start(psch_start),
    .peak_start(peak_start),
    .exclusion_clear(exclusion_clear),
    .psch_shift(psch_shift),
    .psch_threshold(psch_threshold),
    .ssch_threshold(ssch_threshold),
    .peak_done(peak_done),
    .peak_found(peak_found),
    .peak_position(peak_position),
    .peak_energy(peak_energy),
    .mean_energy(mean_energy),
    .exclusion_count(exclusion_count),
    .exclusion_full(exclusion_full),
    .ssch_start(ssch_start),
    .ssch_done(ssch_done),
    .ssch_found(ssch_found),
    .code_group(code_group),
    .frame_position(frame_position)
  );

  cpich_bank #(
    .NUM_CORRELATORS(NUM_CORRELATORS)
  ) u_cpich_bank (
    .clk(clk_cpich),
    .rst_n(rst_main_n),
    .search_reset(search_reset),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_index(sample_index),
    .cpich_start(cpich_start),
    .code_group(code_group),
    .frame_position(frame_position),
    .cpich_threshold(cpich_threshold),
    .cpich_done(cpich_done),
    .cpich_found(cpich_found),
    .scrambling_code(scrambling_code),
    .cpich_energy(cpich_energy),
    .frequency_real(frequency_real),
    .frequency_imag(frequency_imag)
  );

  // Scan chain outputs share the host output data pins
  scan_mux u_scan_out_mux_0 (
    .functional_in(ho_data_functional[0]),
    .scan_in(1'b0),
    .select_scan(test_mode),
    .data_out(scan_out_data[0])
  );

  scan_mux u_scan_out_mux_1 (
    .functional_in(ho_data_functional[1]),
    .scan_in(1'b0),
    .select_scan(test_mode),
    .data_out(scan_out_data[1])
  );

  scan_mux u_scan_out_mux_2 (
    .functional_in(ho_data_functional[2]),
    .scan_in(1'b0),
    .select_scan(test_mode),
    .data_out(scan_out_data[2])
  );

  scan_mux u_scan_out_mux_3 (
    .functional_in(ho_data_functional[3]),
    .scan_in(1'b0),
    .select_scan(test_mode),
    .data_out(scan_out_data[3])
  );

endmodule
