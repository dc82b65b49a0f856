// Control and host link unit testbench
`timescale 1ps / 1ps

module control_tb;

  localparam int MAIN_HALF = 4340;
  localparam int HI_HALF = 10000;
  localparam int MAX_BYTES = 16;

  typedef struct {
    int length;
    logic [7:0] data [MAX_BYTES];
  } packet_t;

  logic       clk_main = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic       hi_clk = 1'b0;
  logic       hi_frame = 1'b0;
  logic [3:0] hi_data = 4'd0;
  wire        gsm_strobe;
  wire        umts_strobe;
  wire        irq;
  wire        ho_clk;
  wire        ho_frame;
  wire [3:0]  ho_data;
  wire        adc_ip;
  wire        adc_in;
  wire        adc_qp;
  wire        adc_qn;

  int errors = 0;
  int checks = 0;
  packet_t received [$];
  packet_t current;
  int nibble_count = 0;
  logic [3:0] high_nibble;
  int idle_periods = 100;
  int strobe_high_start;
  time umts_rise;
  time gsm_rise;
  int umts_strobes = 0;
  int gsm_strobes = 0;
  bit nibble_covered [32];

  pictor u_dut (
    .clk_main(clk_main),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .gsm_strobe(gsm_strobe),
    .umts_strobe(umts_strobe),
    .irq(irq),
    .hi_clk(hi_clk),
    .hi_frame(hi_frame),
    .hi_data(hi_data),
    .ho_clk(ho_clk),
    .ho_frame(ho_frame),
    .ho_data(ho_data),
    .adc_ip(adc_ip),
    .adc_in(adc_in),
    .adc_qp(adc_qp),
    .adc_qn(adc_qn)
  );

  // Clocks, asynchronous to each other
  always #(MAIN_HALF) clk_main = ~clk_main;

  initial begin
    #3300;
    forever #(HI_HALF) hi_clk = ~hi_clk;
  end


  // Check helpers
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ns: %s", $time / 1000, what);
    end
  endtask

  function automatic logic [7:0] crc8(input packet_t packet, input int count);
    logic [7:0] crc = 8'd0;
    for (int index = 0; index < count; index++) begin
      crc ^= packet.data[index];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic int report_bytes(input logic [7:0] code);
    case (code)
      8'h81: return 5;
      8'h82, 8'h83: return 3;
      8'h90: return 10;
      8'hA0: return 13;
      8'hB0: return 4;
      8'hC0: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic packet_t make_packet(input logic [7:0] b0, input int count,
                                          input logic [7:0] b1 = 0, input logic [7:0] b2 = 0,
                                          input logic [7:0] b3 = 0);
    packet_t packet;
    packet.data[0] = b0;
    packet.data[1] = b1;
    packet.data[2] = b2;
    packet.data[3] = b3;
    packet.length = count + 1;
    packet.data[count] = crc8(packet, count);
    return packet;
  endfunction

  function automatic packet_t packet_of(input logic [7:0] bytes [$]);
    packet_t packet;
    foreach (bytes[index]) begin
      packet.data[index] = bytes[index];
    end
    packet.length = bytes.size() + 1;
    packet.data[bytes.size()] = crc8(packet, bytes.size());
    return packet;
  endfunction

  function automatic string packet_text(input packet_t packet);
    string text = "";
    for (int index = 0; index < packet.length; index++) begin
      text = {text, $sformatf("%02x", packet.data[index])};
    end
    return text;
  endfunction

  // Host output monitor, sampling on the falling edge of ho_clk
  always @(negedge ho_clk or negedge rst_n) begin
    if (!rst_n || $time < 2000) begin
      nibble_count = 0;
      idle_periods = 100;
    end else if (ho_frame) begin
      check(nibble_count > 0 || idle_periods >= 2, "two idle periods between reports");
      idle_periods = 0;
      if (nibble_count % 2 == 0) begin
        high_nibble = ho_data;
      end else if (nibble_count / 2 < MAX_BYTES) begin
        current.data[nibble_count / 2] = {high_nibble, ho_data};
      end
      nibble_count++;
    end else begin
      if (nibble_count > 0) begin
        current.length = nibble_count / 2;
        check(nibble_count % 2 == 0, "even nibble count in a report");
        check(current.length == report_bytes(current.data[0]),
              $sformatf("length of report %s", packet_text(current)));
        check(crc8(current, current.length) == 8'd0,
              $sformatf("CRC of report %s", packet_text(current)));
        $display("REPORT %s", packet_text(current));
        received.push_back(current);
      end
      nibble_count = 0;
      idle_periods++;
    end
  end

  // North outputs and their widths
  always @(posedge umts_strobe) umts_rise = $time;
  always @(negedge umts_strobe) begin
    if (rst_n && umts_rise != 0) begin
      umts_strobes++;
      check($time - umts_rise > 25000 && $time - umts_rise < 27000, "umts_strobe one ho_clk period");
    end
    umts_rise = 0;
  end
  always @(posedge gsm_strobe) gsm_rise = $time;
  always @(negedge gsm_strobe) begin
    if (rst_n && gsm_rise != 0) begin
      gsm_strobes++;
      check($time - gsm_rise > 25000 && $time - gsm_rise < 27000, "gsm_strobe one ho_clk period");
    end
    gsm_rise = 0;
  end

  always @(negedge clk_main) begin
    if (!rst_n) begin
      if (ho_frame !== 1'b0 || gsm_strobe !== 1'b0 || umts_strobe !== 1'b0 || irq !== 1'b0) begin
        check(0, $sformatf("north and host outputs at 0 in reset (%b%b%b%b)", ho_frame, gsm_strobe, umts_strobe, irq));
      end
    end
  end

  // Control latencies of a search, in clk_main cycles
  int command_cycle = 0;
  int done_cycle = 0;
  int crc_cycle = 0;
  int latency_checks = 0;

  always @(posedge clk_main) begin
    if (!rst_n || $time < 2000) begin
      command_cycle = 0;
      done_cycle = 0;
    end else begin
      if (command_cycle > 0) command_cycle++;
      if (done_cycle > 0) done_cycle++;
      if (u_dut.u_core.umts_search || u_dut.u_core.gsm_search) command_cycle = 1;
      if (u_dut.u_core.psch_start && command_cycle > 0) begin
        check(command_cycle == 3, $sformatf("psch_start in cycle 3, seen %0d", command_cycle));
        command_cycle = 0;
        latency_checks++;
      end
      if (u_dut.u_core.fcch_start && command_cycle > 0) begin
        check(command_cycle == 2, $sformatf("fcch_start in cycle 2, seen %0d", command_cycle));
        command_cycle = 0;
        latency_checks++;
      end
      if (u_dut.u_core.cpich_done && u_dut.u_core.cpich_found) begin
        done_cycle = 1;
        crc_cycle = 14;
      end
      if (u_dut.u_core.decode_done && u_dut.u_core.decode_ok) begin
        done_cycle = 1;
        crc_cycle = 13;
      end

      // Take the CRC write cycle from the queue's report-queued pulse, one cycle later
      if (u_dut.u_core.u_report_queue.sequencer_queued && done_cycle > 0) begin
        check(done_cycle - 2 == crc_cycle,
              $sformatf("result CRC written in cycle %0d after the done pulse", done_cycle - 2));
        done_cycle = 0;
        latency_checks++;
      end
    end
  end

  // Host input driver, changing the pins 1 ns after the hi_clk rising edge
  task automatic send_nibbles(input logic [3:0] nibbles [$]);
    foreach (nibbles[index]) begin
      @(posedge hi_clk);
      #1000;
      hi_frame = 1'b1;
      hi_data = nibbles[index];
    end
    @(posedge hi_clk);
    #1000;
    hi_frame = 1'b0;
    hi_data = 4'd0;
  endtask

  task automatic send(input packet_t packet);
    logic [3:0] nibbles [$];
    for (int index = 0; index < packet.length; index++) begin
      nibbles.push_back(packet.data[index][7:4]);
      nibbles.push_back(packet.data[index][3:0]);
    end
    send_nibbles(nibbles);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    send(make_packet(8'h01, 4, address, data[15:8], data[7:0]));
  endtask

  task automatic read_register(input logic [7:0] address);
    send(make_packet(8'h02, 2, address));
  endtask

  task automatic command(input logic [7:0] code);
    send(make_packet(code, 1));
  endtask

  task automatic wait_reports(input int count, input int timeout_us);
    int waited = 0;
    while (received.size() < count && waited < timeout_us * 10) begin
      #100000;
      waited++;
    end
    check(received.size() >= count, $sformatf("%0d reports expected, %0d seen", count, received.size()));
  endtask

  task automatic quiet(input int microseconds);
    repeat (microseconds) #1000000;
  endtask

  task automatic expect_report(input packet_t expected, input string what);
    packet_t seen;
    if (received.size() == 0) begin
      check(0, {what, ": no report"});
      return;
    end
    seen = received.pop_front();
    check(packet_text(seen) == packet_text(expected),
          $sformatf("%s: %s expected, %s seen", what, packet_text(expected), packet_text(seen)));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] data);
    expect_report(make_packet(8'h81, 4, address, data[15:8], data[7:0]),
                  $sformatf("register 0x%02x", address));
  endtask

  task automatic read_check(input logic [7:0] address, input logic [15:0] data);
    read_register(address);
    wait_reports(1, 20);
    expect_register(address, data);
  endtask

  task automatic expect_nothing(input string what);
    check(received.size() == 0, $sformatf("%s: %0d unexpected reports", what, received.size()));
    received.delete();
  endtask

  task automatic pulse_reset(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  // Metal revision, from the reference model
  logic [15:0] metal_revision = 16'h0000;

  // Register reset values, writes and reserved bits
  task automatic test_registers();
    logic [15:0] reset_values [16] = '{16'h504E, 16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h000A,
                                       16'h0008, 16'h002E, 16'h0018, 16'h0018, 16'h000B, 16'h008C,
                                       16'h000C, 16'h0008, 16'h0000, 16'h0000};
    logic [15:0] masks [16] = '{16'h0000, 16'h0000, 16'h0000, 16'h0007, 16'h0003, 16'h000F,
                                16'h000F, 16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF, 16'hFFFF,
                                16'h00FF, 16'h00FF, 16'h0000, 16'h0000};
    $display("TEST registers");
    for (int address = 0; address < 16; address++) begin
      read_check(8'(address), reset_values[address]);
    end
    read_check(8'h10, 16'h0824);
    write_register(8'h10, 16'hFFFF);
    read_check(8'h10, 16'h0824);
    read_check(8'h11, metal_revision);
    read_check(8'hFF, 16'h0000);
    for (int address = 3; address < 14; address++) begin
      write_register(8'(address), 16'hFFFF);
      read_check(8'(address), masks[address]);
      write_register(8'(address), 16'h5A5A);
      read_check(8'(address), 16'h5A5A & masks[address]);
      write_register(8'(address), reset_values[address]);
    end
    write_register(8'h00, 16'h1234);
    read_check(8'h00, 16'h504E);
    expect_nothing("registers");
  endtask

  // Dropped input packets
  task automatic test_packet_errors();
    packet_t packet;
    $display("TEST packet errors");
    write_register(8'h03, 16'h0002);
    packet = make_packet(8'h02, 2, 8'h00);
    packet.data[2] ^= 8'h10;
    send(packet);
    wait_reports(1, 20);
    expect_report(make_packet(8'h83, 2, 8'd1), "bad CRC");
    send(make_packet(8'h55, 1));
    wait_reports(1, 20);
    expect_report(make_packet(8'h83, 2, 8'd3), "unknown command");
    send(make_packet(8'h02, 3, 8'h00, 8'h00));
    wait_reports(1, 20);
    expect_report(make_packet(8'h83, 2, 8'd2), "wrong length");
    send_nibbles('{4'h0, 4'h2, 4'h0});
    wait_reports(1, 20);
    expect_report(make_packet(8'h83, 2, 8'd2), "odd nibble count");
    quiet(1);
    check(irq === 1'b1, "irq on packet error");
    read_check(8'h02, 16'h0002);
    read_check(8'h0E, 16'd4);
    read_check(8'h0E, 16'd0);
    write_register(8'h02, 16'h0002);
    quiet(1);
    check(irq === 1'b0, "irq cleared by W1C");
    read_check(8'h02, 16'h0000);
    write_register(8'h03, 16'h0001);
  endtask

  // Back-to-back packets and a full report queue
  task automatic test_back_to_back();
    int seen;
    $display("TEST back to back");
    write_register(8'h07, 16'h0011);
    write_register(8'h08, 16'h0022);
    read_register(8'h07);
    read_register(8'h08);
    command(8'h99);
    read_register(8'h00);
    wait_reports(4, 20);
    expect_register(8'h07, 16'h0011);
    expect_register(8'h08, 16'h0022);
    expect_report(make_packet(8'h83, 2, 8'd3), "unknown command in a burst");
    expect_register(8'h00, 16'h504E);
    write_register(8'h07, 16'h002E);
    write_register(8'h08, 16'h0018);
    read_check(8'h02, 16'h0002);
    for (int index = 0; index < 16; index++) begin
      read_register(8'h0B);
    end
    quiet(10);
    seen = received.size();
    check(seen < 16 && seen >= 8, $sformatf("queue full gives drops (%0d of 16 sent)", seen));
    received.delete();
    read_check(8'h0F, 16'(16 - seen));
    read_check(8'h02, 16'h0006);
    write_register(8'h02, 16'h0007);
  endtask

  // Searches, BUSY and results
  task automatic test_searches();
    logic [8:0] code;
    $display("TEST searches");
    stand_in_pkg::psch_cycles = 20000;
    command(8'h20);
    quiet(2);
    read_check(8'h01, 16'h0005);
    command(8'h10);
    wait_reports(1, 20);
    expect_report(make_packet(8'h82, 2, 8'h10), "BUSY on GSM_SEARCH");
    command(8'h21);
    wait_reports(1, 20);
    expect_report(make_packet(8'h82, 2, 8'h21), "BUSY on UMTS_FOLLOWUP");
    command(8'h20);
    wait_reports(1, 20);
    expect_report(make_packet(8'h82, 2, 8'h20), "BUSY on UMTS_SEARCH");
    wait_reports(1, 400);
    code = {stand_in_pkg::code_group_value, stand_in_pkg::code_index_value};
    expect_report(packet_of('{8'hA0, 8'(code >> 8), code[7:0], 8'h01, 8'h11, 8'h71, 8'h12, 8'h34,
                              8'h7F, 8'h01, 8'h80, 8'h02}), "UMTS_CELL");
    check(irq === 1'b1, "irq on search done");
    read_check(8'h01, 16'h0108);
    write_register(8'h02, 16'h0001);

    // Follow the cell's frame on umts_strobe
    umts_strobes = 0;
    quiet(10500);
    check(umts_strobes == 1, $sformatf("one umts_strobe per frame, %0d seen", umts_strobes));
    check(u_dut.u_core.u_frame_timer.sample_index - 17'd70001 < 17'd1000 ||
          u_dut.u_core.u_frame_timer.sample_index < 17'd70001, "umts_strobe phase");

    // Follow-ups on stored energies until the exclusion list is full
    for (int round = 2; round <= 8; round++) begin
      command(8'h21);
      wait_reports(1, 400);
      received.delete();
      read_check(8'h01, 16'h0008 | 16'(round << 8));
    end
    command(8'h21);
    wait_reports(1, 20);
    expect_report(make_packet(8'hB0, 3, 8'h20, 8'd6), "NO_CELL reason 6");

    // Failed stages
    stand_in_pkg::ssch_found_value = 0;
    command(8'h20);
    wait_reports(1, 400);
    expect_report(make_packet(8'hB0, 3, 8'h20, 8'd2), "NO_CELL reason 2");
    read_check(8'h01, 16'h0108);
    stand_in_pkg::ssch_found_value = 1;
    stand_in_pkg::cpich_found_value = 0;
    command(8'h21);
    wait_reports(1, 400);
    expect_report(make_packet(8'hB0, 3, 8'h20, 8'd3), "NO_CELL reason 3");
    stand_in_pkg::cpich_found_value = 1;
    stand_in_pkg::peak_found_value = 0;
    command(8'h21);
    wait_reports(1, 400);
    expect_report(make_packet(8'hB0, 3, 8'h20, 8'd1), "NO_CELL reason 1");
    stand_in_pkg::peak_found_value = 1;

    // Energies too old: a follow-up starts a new accumulation
    write_register(8'h0D, 16'h0001);
    quiet(10100);
    read_check(8'h01, 16'h0300);
    command(8'h21);
    quiet(5);
    read_check(8'h01, 16'h0005);
    wait_reports(1, 400);
    received.delete();
    read_check(8'h01, 16'h0108);
    write_register(8'h0D, 16'h0008);

    // GSM
    command(8'h10);
    quiet(2);
    read_check(8'h01, 16'h010B);
    wait_reports(1, 400);
    expect_report(packet_of('{8'h90, 8'd45, 8'h05, 8'hA5, 8'hA5, 8'hFF, 8'h38, 8'h00, 8'd100}),
                  "GSM_CELL");
    gsm_strobes = 0;
    quiet(4700);
    check(gsm_strobes == 1, $sformatf("one gsm_strobe per TDMA frame, %0d seen", gsm_strobes));
    write_register(8'h04, 16'h0002);
    gsm_strobes = 0;
    umts_strobes = 0;
    quiet(10100);
    check(gsm_strobes == 0 && umts_strobes == 0, "strobes off");
    write_register(8'h04, 16'h0000);
    stand_in_pkg::fcch_found_value = 0;
    command(8'h10);
    wait_reports(1, 400);
    expect_report(make_packet(8'hB0, 3, 8'h10, 8'd4), "NO_CELL reason 4");
    stand_in_pkg::fcch_found_value = 1;
    stand_in_pkg::decode_ok_value = 0;
    command(8'h10);
    wait_reports(1, 400);
    expect_report(make_packet(8'hB0, 3, 8'h10, 8'd5), "NO_CELL reason 5");
    stand_in_pkg::decode_ok_value = 1;
    write_register(8'h02, 16'h0007);
    expect_nothing("searches");
  endtask

  // Soft reset during a search clears every gated group
  task automatic test_soft_reset_search();
    int edges [4];
    $display("TEST soft reset during a search");
    command(8'h10);
    quiet(5);
    edges = stand_in_pkg::gated_edges_in_reset;
    command(8'h30);
    wait_reports(1, 20);
    expect_report(make_packet(8'hC0, 1), "SOFT_RESET_DONE");
    for (int group = 0; group < 4; group++) begin
      check(stand_in_pkg::gated_edges_in_reset[group] - edges[group] == 16,
            $sformatf("group %0d clocked through the soft reset", group));
    end
    read_check(8'h01, 16'h0000);
    quiet(40);
    expect_nothing("search stopped by SOFT_RESET");
    command(8'h20);
    wait_reports(1, 400);
    received.delete();
  endtask

  // Cycles of the result's CRC write, the GSM_SEARCH and the parser's SOFT_RESET execute
  longint main_cycle = 0;
  longint result_queued_cycle = -1;
  longint search_cycle = -1;
  longint soft_reset_cycle = -1;
  bit popped_next = 1'b0;
  bit irq_rose = 1'b0;

  always @(posedge clk_main) begin
    main_cycle++;
    if (u_dut.u_core.u_report_queue.sequencer_queued) begin
      result_queued_cycle = main_cycle - 1;
    end
    if (u_dut.u_core.gsm_search) search_cycle = main_cycle;
    if (soft_reset_cycle == main_cycle - 1) popped_next = u_dut.u_core.u_report_queue.queue_pop;
    if (u_dut.u_core.u_packet_parser.soft_reset_execute) soft_reset_cycle = main_cycle;
  end

  always @(posedge irq) irq_rose = 1'b1;

  // Soft reset in the cycle of a result's CRC write, with and without host_tx popping the result
  // in the next cycle. Each attempt moves the result by the cycles that it missed by, and a READ
  // ahead of every other attempt varies the host output.
  task automatic test_soft_reset_result();
    int saved = stand_in_pkg::fcch_cycles;
    int result_cycles;
    int hits [2] = '{0, 0};
    int attempts = 0;
    int fcch [2];
    bit busy;
    longint missed;
    bit result_seen;
    $display("TEST soft reset in the cycle of a result's CRC write");
    write_register(8'h02, 16'h0007);
    read_check(8'h03, 16'h0001);

    // Time the result of a whole search
    search_cycle = -1;
    result_queued_cycle = -1;
    command(8'h10);
    wait_reports(1, 400);
    received.delete();
    result_cycles = int'(result_queued_cycle - search_cycle);
    $display("soft reset result: GSM result queued %0d cycles after the search started", result_cycles);
    write_register(8'h02, 16'h0001);
    fcch = '{saved, saved};

    begin
      while ((hits[0] == 0 || hits[1] == 0) && attempts < 40) begin
        attempts++;
        busy = attempts % 2;
        stand_in_pkg::fcch_cycles = fcch[busy];
        search_cycle = -1;
        result_queued_cycle = -1;
        soft_reset_cycle = -1;
        irq_rose = 1'b0;
        command(8'h10);
        #((result_cycles - 40) * 2 * MAIN_HALF);
        if (busy) read_register(8'h05);
        command(8'h30);
        wait_reports(1, 20);
        quiet(3);
        missed = soft_reset_cycle - (search_cycle + result_cycles + stand_in_pkg::fcch_cycles - saved);
        if (result_queued_cycle >= 0) missed = soft_reset_cycle - result_queued_cycle;
        result_seen = 1'b0;
        while (received.size() > 0 && received[0].data[0] != 8'hC0) begin
          result_seen |= received[0].data[0] == 8'h90;
          void'(received.pop_front());
        end
        expect_report(make_packet(8'hC0, 1), "SOFT_RESET_DONE after a result");
        expect_nothing("after SOFT_RESET_DONE");
        check(irq === 1'b0, "irq low after SOFT_RESET");
        read_check(8'h02, 16'h0000);

        // Check the same-cycle case against the stated outcome
        if (result_queued_cycle >= 0 && result_queued_cycle == soft_reset_cycle) begin
          hits[popped_next]++;
          $display("soft reset result: SOFT_RESET and CRC write in cycle %0d, %s, %s, result %s, irq %s", soft_reset_cycle,
                   busy ? "READ ahead" : "no READ", popped_next ? "popped in the next cycle" : "not popped",
                   result_seen ? "sent" : "discarded", irq_rose ? "rose" : "low");
          check(!irq_rose, "irq stays low when SOFT_RESET meets search done");
          check(result_seen == popped_next, "result sent exactly when popped in the next cycle");
        end

        // Move the result onto the SOFT_RESET cycle, and step through the phases of hi_clk
        fcch[busy] += int'(missed) + (missed == 0 ? 1 : 0);
      end
      check(hits[0] > 0 && hits[1] > 0, $sformatf("SOFT_RESET in the CRC write cycle: %0d hits popped next, %0d not, in %0d attempts",
                                                 hits[1], hits[0], attempts));
    end
    stand_in_pkg::fcch_cycles = saved;
  endtask

  // SOFT_RESET packets back to back at the highest rate
  task automatic test_soft_reset_storm();
    $display("TEST soft reset storm");
    read_check(8'h0F, 16'h0000);
    for (int index = 0; index < 10; index++) begin
      command(8'h30);
    end
    read_register(8'h0F);
    wait_reports(8, 40);
    for (int index = 0; index < 7; index++) begin
      expect_report(make_packet(8'hC0, 1), $sformatf("SOFT_RESET_DONE %0d of a storm", index));
    end
    expect_register(8'h0F, 16'd3);
    quiet(2);
    expect_nothing("soft reset storm");
  endtask

  // Soft reset landing on every nibble of a report
  task automatic test_soft_reset_sweep();
    packet_t first;
    packet_t second;
    packet_t last;
    packet_t done;
    int covered;
    int outcomes [3] = '{0, 0, 0};
    int kept;
    $display("TEST soft reset on every nibble");
    first = make_packet(8'h81, 4, 8'h0B, 8'h00, 8'h8C);
    second = make_packet(8'h81, 4, 8'h0C, 8'h00, 8'h0C);
    last = make_packet(8'h81, 4, 8'h05, 8'h00, 8'h0A);
    done = make_packet(8'hC0, 1);
    foreach (nibble_covered[index]) nibble_covered[index] = 0;
    for (int delay = 0; delay < 160; delay++) begin
      fork
        begin
          read_register(8'h0B);
          read_register(8'h0C);
          #(delay * 5000);
          command(8'h30);
          read_register(8'h05);
        end
        begin
          @(posedge u_dut.u_core.search_reset);
          if (ho_frame) nibble_covered[nibble_count] = 1;
        end
      join
      wait_reports(1, 20);
      quiet(3);

      // Whole reports, a prefix of the two, then SOFT_RESET_DONE and the last READ
      kept = 0;
      if (received.size() >= 2 && packet_text(received[0]) == packet_text(first)) begin
        void'(received.pop_front());
        kept = 1;
        if (received.size() >= 2 && packet_text(received[0]) == packet_text(second)) begin
          void'(received.pop_front());
          kept = 2;
        end
      end
      outcomes[kept]++;
      expect_report(done, $sformatf("SOFT_RESET_DONE at delay %0d", delay));
      expect_report(last, $sformatf("READ after SOFT_RESET at delay %0d", delay));
      expect_nothing($sformatf("soft reset sweep delay %0d", delay));
    end
    covered = 0;
    for (int index = 0; index < 10; index++) covered += nibble_covered[index];
    check(covered == 10, $sformatf("soft reset on every nibble of a report, %0d of 10", covered));
    check(outcomes[1] > 0 && outcomes[2] > 0, "queued report discarded and kept");
    $display("soft reset sweep: %0d nibbles covered, reports kept 0/1/2: %0d/%0d/%0d",
             covered, outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // Chip reset of 100 ns in mid-traffic, then a command at the earliest edge
  task automatic test_chip_reset();
    time release_time;
    int earliest_starts = 0;
    $display("TEST chip reset");
    for (int phase = 0; phase < 60; phase++) begin
      write_register(8'h07, 16'h0077);

      // Assert rst_n at a step of 7 ns through a READ, from its first nibble to its report
      fork
        read_register(8'h0B);
        begin
          #(phase * 7000);
          pulse_reset(100000);
        end
      join
      quiet(2);
      received.delete();

      // A packet whose frame is already 1 at release is ignored
      fork
        write_register(8'h07, 16'h0099);
        begin
          #((phase % 12) * 1700);
          pulse_reset(100000);
        end
      join
      quiet(2);
      expect_nothing($sformatf("packet across the release, phase %0d", phase));

      // The first command whose first nibble is sampled 2 hi_clk periods after release
      rst_n = 1'b0;
      #(100000 + (phase % 12) * 1700);
      rst_n = 1'b1;
      release_time = $time;
      @(posedge hi_clk);
      if ($time - release_time < 11000) begin
        @(posedge hi_clk);
      end else begin
        earliest_starts++;
      end
      read_register(8'h07);
      wait_reports(1, 20);
      expect_register(8'h07, 16'h002E);
      expect_nothing($sformatf("chip reset phase %0d", phase));
    end
    $display("chip reset: 60 phases, %0d with the first nibble driven on the second edge", earliest_starts);
    check(earliest_starts > 0, "a first command driven on the second hi_clk edge after release");
  endtask

  // Scan configuration on the host output pins
  task automatic test_scan_mode();
    $display("TEST scan mode");
    test_mode = 1'b1;
    scan_en = 1'b1;
    #100000;
    check(ho_data === 4'd0, "chain ends on ho_data in test mode");
    @(posedge clk_main);
    #1000;
    check(ho_clk === 1'b1, "ho_clk follows clk_main in test mode");
    test_mode = 1'b0;
    scan_en = 1'b0;
    pulse_reset(100000);
    quiet(1);
    received.delete();
  endtask

  initial begin
    // Assert rst_n just after power-up, so that the random start state is cleared by an edge
    if (!$value$plusargs("revision=%d", metal_revision)) begin
      $display("FAIL no +revision given");
      errors++;
    end
    $display("control_tb: reset, metal revision %0d expected", metal_revision);
    #1000;
    rst_n = 1'b0;
    #100000;
    rst_n = 1'b1;
    quiet(1);
    test_registers();
    test_packet_errors();
    test_back_to_back();
    if (!$test$plusargs("host_only")) begin
      test_searches();
      test_soft_reset_search();
      test_soft_reset_result();
    end
    test_soft_reset_storm();
    test_soft_reset_sweep();
    test_chip_reset();
    test_scan_mode();
    read_check(8'h00, 16'h504E);
    if (!$test$plusargs("host_only")) begin
      check(latency_checks > 10, $sformatf("search latencies measured %0d times", latency_checks));
    end
    $display("control_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
