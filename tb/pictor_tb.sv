// Pictor-NLM top-level testbench
`timescale 1ns/1ps
module pictor_tb;

  import adc_source_pkg::*;

  // Command codes
  localparam byte unsigned COMMAND_WRITE = 8'h01;
  localparam byte unsigned COMMAND_READ = 8'h02;
  localparam byte unsigned COMMAND_GSM_SEARCH = 8'h10;
  localparam byte unsigned COMMAND_UMTS_SEARCH = 8'h20;
  localparam byte unsigned COMMAND_UMTS_FOLLOWUP = 8'h21;
  localparam byte unsigned COMMAND_SOFT_RESET = 8'h30;

  // Report codes
  localparam byte unsigned REPORT_REGISTER = 8'h81;
  localparam byte unsigned REPORT_BUSY = 8'h82;
  localparam byte unsigned REPORT_PACKET_ERROR = 8'h83;
  localparam byte unsigned REPORT_GSM_CELL = 8'h90;
  localparam byte unsigned REPORT_UMTS_CELL = 8'hA0;
  localparam byte unsigned REPORT_NO_CELL = 8'hB0;
  localparam byte unsigned REPORT_SOFT_RESET_DONE = 8'hC0;

  // Register addresses
  localparam int REGISTER_ID = 8'h00;
  localparam int REGISTER_STATUS = 8'h01;
  localparam int REGISTER_IRQ_STATUS = 8'h02;
  localparam int REGISTER_IRQ_ENABLE = 8'h03;
  localparam int REGISTER_CONTROL = 8'h04;
  localparam int REGISTER_DC_SHIFT = 8'h05;
  localparam int REGISTER_PSCH_SHIFT = 8'h06;
  localparam int REGISTER_PSCH_THRESHOLD = 8'h07;
  localparam int REGISTER_SSCH_THRESHOLD = 8'h08;
  localparam int REGISTER_CPICH_THRESHOLD = 8'h09;
  localparam int REGISTER_FCCH_THRESHOLD = 8'h0A;
  localparam int REGISTER_FCCH_RUN = 8'h0B;
  localparam int REGISTER_GSM_TIMEOUT = 8'h0C;
  localparam int REGISTER_FOLLOWUP_AGE = 8'h0D;
  localparam int REGISTER_PACKET_ERRORS = 8'h0E;
  localparam int REGISTER_REPORT_DROPS = 8'h0F;
  localparam int REGISTER_CAPABILITY = 8'h10;
  localparam int REGISTER_REVISION = 8'h11;
  localparam int REGISTERS = 18;

  // Metal revision of this release, as in the reference model
  localparam int METAL_REVISION = 1;

  // Correlator count of the part, from the bench defines of its design file
  // A bench built without the define fails every run at its start rather than assume a part.
`ifdef NUM_CORRELATORS
  localparam int PART_CORRELATORS = `NUM_CORRELATORS;
`else
  localparam int PART_CORRELATORS = 0;
`endif

  // CAPABILITY of the part: exclusion entries, CPICH rounds and correlators
  localparam int EXCLUSION_ENTRIES = 8;
  localparam int PART_ROUNDS = PART_CORRELATORS > 0 ? (8 + PART_CORRELATORS - 1) / PART_CORRELATORS : 0;
  localparam int PART_CAPABILITY = (EXCLUSION_ENTRIES << 8) | (PART_ROUNDS << 4) | PART_CORRELATORS;

  // Reset values and implemented bits of the register file
  localparam int RESET_VALUE [REGISTERS] = '{16'h504E, 16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h000A,
                                             16'h0008, 16'h002E, 16'h0018, 16'h0018, 16'h000B, 16'h008C,
                                             16'h000C, 16'h0008, 16'h0000, 16'h0000, PART_CAPABILITY,
                                             METAL_REVISION};
  localparam int WRITABLE [REGISTERS] = '{16'h0000, 16'h0000, 16'h0000, 16'h0007, 16'h0003, 16'h000F,
                                          16'h000F, 16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF, 16'hFFFF,
                                          16'h00FF, 16'h00FF, 16'h0000, 16'h0000, 16'h0000, 16'h0000};

  localparam real FRAME_NS = 10.0e6;
  localparam real GSM_FRAME_NS = 1250.0 * SYMBOL_NS;
  localparam real HOST_PERIOD_NS = 20.0;
  localparam real RESET_MINIMUM_NS = 100.0;

  typedef struct {
    int code;
    int length;
    byte unsigned data [16];
    real start_ns;
    real end_ns;
  } report_t;

  // Pins
  logic clk_main = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic hi_clk = 1'b0;
  logic hi_frame = 1'b0;
  logic [3:0] hi_data = 4'h0;
  wire gsm_strobe;
  wire umts_strobe;
  wire irq;
  wire ho_clk;
  wire ho_frame;
  wire [3:0] ho_data;
  wire adc_ip;
  wire adc_in;
  wire adc_qp;
  wire adc_qn;

  // The part's top module, named by the CHIP define of its design file
  `CHIP dut (
    .clk_main(clk_main),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'h0),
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

  // Run settings
  string test_name = "workload";
  real period_ns = MAIN_NOMINAL_NS;
  int unsigned seed = 1;
  int unsigned bench_state = 0;
  int errors = 0;
  real watchdog_ns = 50.0e6;

  // End the run at the first error, which keeps runs on a faulty design short. The caller runs
  // on to the end of the time step, so later errors are not printed.
  function automatic void fail(string message);
    if (errors != 0) return;
    errors++;
    $display("%0.1f ns: ERROR %s", $realtime, message);
    $display("BENCH FAIL: first error in test %s", test_name);
    $finish;
  endfunction

  function automatic int unsigned random_word();
    bench_state ^= bench_state << 13;
    bench_state ^= bench_state >> 17;
    bench_state ^= bench_state << 5;
    return bench_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Main clock with an exact mean period
  initial begin : main_clock
    real edge_ns = 0.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edge_ns += period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_main = ~clk_main;
    end
  end

  // Host clock, asynchronous to the main clock
  // The host stops hi_clk a while after its last packet and restarts it for the next one,
  // which keeps long searches from simulating an idle host link.
  bit host_clock_run = 1'b1;
  bit host_clock_enable = 1'b1;
  real host_clock_until_ns = 1.0e18;

  initial begin : host_clock
    #3.3;
    forever begin
      if (!host_clock_run || $realtime > host_clock_until_ns) begin
        hi_clk = 1'b0;
        host_clock_enable = 1'b0;
        wait (host_clock_enable && host_clock_run);
        #(HOST_PERIOD_NS / 2.0 + 1.7);
      end
      #(HOST_PERIOD_NS / 2.0);
      hi_clk = ~hi_clk;
    end
  end

  task automatic host_clock_on(real until_ns);
    host_clock_until_ns = until_ns;
    host_clock_enable = 1'b1;
  endtask

  // Watchdog
  initial begin : watchdog
    while ($realtime < watchdog_ns) #(1.0e6);
    $display("%0.1f ns: ERROR watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Host input driver

  bit host_busy = 1'b0;
  real command_end_ns = 0.0;

  function automatic byte unsigned crc8(byte unsigned bytes [$]);
    byte unsigned crc = 8'h00;
    foreach (bytes[k]) begin
      crc ^= bytes[k];
      for (int b = 0; b < 8; b++) crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic real host_skew();
    return 0.1 + real'(random_word() % 1800) / 1000.0;
  endfunction

  // Send nibbles as one packet, data changing within 2 ns of the rising edge
  task automatic send_nibbles(logic [3:0] nibbles [$]);
    wait (!host_busy);
    host_busy = 1'b1;
    host_clock_on(1.0e18);
    foreach (nibbles[k]) begin
      @(posedge hi_clk);
      #(host_skew());
      hi_frame = 1'b1;
      hi_data = nibbles[k];
    end
    @(posedge hi_clk);
    #(host_skew());
    hi_frame = 1'b0;
    hi_data = random_word() % 16;
    command_end_ns = $realtime;
    host_clock_until_ns = $realtime + 1000.0;
    host_busy = 1'b0;
  endtask

  task automatic send_bytes(byte unsigned bytes [$], input bit add_crc = 1'b1, input bit extra_nibble = 1'b0);
    logic [3:0] nibbles [$];
    if (add_crc) bytes.push_back(crc8(bytes));
    foreach (bytes[k]) begin
      nibbles.push_back(bytes[k][7:4]);
      nibbles.push_back(bytes[k][3:0]);
    end
    if (extra_nibble) nibbles.push_back(4'h5);
    send_nibbles(nibbles);
  endtask

  task automatic send_command(byte unsigned code);
    byte unsigned bytes [$];
    bytes.push_back(code);
    send_bytes(bytes);
  endtask

  task automatic write_register(int address, int value);
    byte unsigned bytes [$];
    bytes.push_back(COMMAND_WRITE);
    bytes.push_back(address[7:0]);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
    send_bytes(bytes);
  endtask

  task automatic send_read(int address);
    byte unsigned bytes [$];
    bytes.push_back(COMMAND_READ);
    bytes.push_back(address[7:0]);
    send_bytes(bytes);
  endtask

  // Host output monitor

  report_t reports [$];
  logic [3:0] ho_nibbles [64];
  int ho_count = 0;
  bit ho_in_packet = 1'b0;
  int ho_idle = 100;
  real ho_packet_start_ns = 0.0;
  int reports_cut = 0;
  real checks_from_ns = 1.0e18;
  bit powered = 1'b0;
  int gsm_cell_reports = 0;
  int umts_cell_reports = 0;
  bit gsm_cell_armed = 1'b0;
  bit umts_cell_armed = 1'b0;
  real ho_rise_ns = -1.0e9;
  bit quiet = 1'b0;

  function automatic int report_length(int code);
    case (code)
      REPORT_REGISTER: return 5;
      REPORT_BUSY: return 3;
      REPORT_PACKET_ERROR: return 3;
      REPORT_GSM_CELL: return 10;
      REPORT_UMTS_CELL: return 13;
      REPORT_NO_CELL: return 4;
      REPORT_SOFT_RESET_DONE: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic string report_text(report_t r);
    string text;
    case (r.code)
      REPORT_REGISTER: text = $sformatf("REGISTER 0x%02h = 0x%04h", r.data[1], {r.data[2], r.data[3]});
      REPORT_BUSY: text = $sformatf("BUSY 0x%02h", r.data[1]);
      REPORT_PACKET_ERROR: text = $sformatf("PACKET_ERROR reason %0d", r.data[1]);
      REPORT_GSM_CELL: text = $sformatf("GSM_CELL bsic %0d rfn 0x%05h frequency %0d position %0d", r.data[1],
                                        {r.data[2], r.data[3], r.data[4]}, $signed({r.data[5], r.data[6]}),
                                        {r.data[7], r.data[8]});
      REPORT_UMTS_CELL: text = $sformatf("UMTS_CELL code %0d position %0d energy %0d frequency (%0d, %0d)",
                                         {r.data[1], r.data[2]}, {r.data[3], r.data[4], r.data[5]},
                                         {r.data[6], r.data[7]}, $signed({r.data[8], r.data[9]}),
                                         $signed({r.data[10], r.data[11]}));
      REPORT_NO_CELL: text = $sformatf("NO_CELL system 0x%02h reason %0d", r.data[1], r.data[2]);
      REPORT_SOFT_RESET_DONE: text = "SOFT_RESET_DONE";
      default: text = $sformatf("unknown code 0x%02h", r.code);
    endcase
    return text;
  endfunction

  // Close a packet and check its framing, length and CRC
  function automatic void finish_report();
    report_t r;
    byte unsigned bytes [$];
    r.start_ns = ho_packet_start_ns;
    r.end_ns = $realtime;
    r.length = ho_count / 2;
    if (ho_count % 2 != 0 || ho_count < 4 || ho_count > 32) begin
      fail($sformatf("report of %0d nibbles", ho_count));
      return;
    end
    for (int k = 0; k < r.length; k++) begin
      r.data[k] = {ho_nibbles[2 * k], ho_nibbles[2 * k + 1]};
      if (k < r.length - 1) bytes.push_back(r.data[k]);
    end
    r.code = r.data[0];
    if (crc8(bytes) != r.data[r.length - 1]) fail($sformatf("report 0x%02h with a bad CRC", r.code));
    if (report_length(r.code) != r.length) fail($sformatf("report 0x%02h of %0d bytes", r.code, r.length));
    if (!quiet) $display("%0.1f ns: report %s", $realtime, report_text(r));
    if (r.code == REPORT_GSM_CELL) begin
      gsm_cell_reports++;
      gsm_cell_armed = 1'b1;
    end
    if (r.code == REPORT_UMTS_CELL) begin
      umts_cell_reports++;
      umts_cell_armed = 1'b1;
    end
    reports.push_back(r);
  endfunction

  always @(negedge ho_clk or negedge rst_n) begin
    if (!rst_n) begin
      if (ho_in_packet) reports_cut++;
      ho_in_packet = 1'b0;
      ho_idle = 100;
    end else if (ho_frame === 1'b1) begin
      if (!ho_in_packet) begin
        if (ho_idle < 2) fail($sformatf("ho_frame low for %0d periods between packets", ho_idle));
        ho_in_packet = 1'b1;
        ho_count = 0;
        ho_packet_start_ns = $realtime;
      end
      if (ho_count < 64) ho_nibbles[ho_count] = ho_data;
      ho_count++;
    end else begin
      if (ho_in_packet) finish_report();
      ho_in_packet = 1'b0;
      ho_idle++;
    end
    if ($realtime > checks_from_ns && $isunknown({ho_frame, ho_data, gsm_strobe, umts_strobe, irq})) begin
      fail("control output unknown after reset");
    end
  end

  // Pin timing checks

  function automatic real since_ho_rise();
    real phase = $realtime - ho_rise_ns;
    if (phase > 3.0 * period_ns - 0.01) phase = 0.0;
    return phase;
  endfunction

  function automatic bit checking();
    return rst_n === 1'b1 && $realtime > checks_from_ns;
  endfunction

  // Divided host output clock
  always @(posedge ho_clk) begin
    if (powered && rst_n === 1'b0 && !test_mode) fail("ho_clk rising during reset");
    if (checking() && ho_rise_ns > checks_from_ns) begin
      if ($realtime - ho_rise_ns < 3.0 * period_ns - 0.02 || $realtime - ho_rise_ns > 3.0 * period_ns + 0.02) begin
        fail($sformatf("ho_clk period %0.3f ns", $realtime - ho_rise_ns));
      end
    end
    ho_rise_ns = $realtime;
  end

  always @(negedge ho_clk) begin
    if (checking() && ho_rise_ns > checks_from_ns) begin
      if ($realtime - ho_rise_ns < period_ns - 0.02 || $realtime - ho_rise_ns > period_ns + 0.02) begin
        fail($sformatf("ho_clk high for %0.3f ns", $realtime - ho_rise_ns));
      end
    end
  end

  // Host output data within 2.5 ns of the ho_clk rising edge
  always @(ho_frame or ho_data) begin
    if (checking() && since_ho_rise() > 2.5) fail($sformatf("ho_frame or ho_data changed %0.2f ns after ho_clk", since_ho_rise()));
  end

  // North outputs: clock to out and strobe width
  real gsm_strobes [$];
  real umts_strobes [$];
  real gsm_strobe_rise_ns = 0.0;
  real umts_strobe_rise_ns = 0.0;

  // A strobe may come before the report of its cell, which is sent after the frame timer is loaded,
  // so allow the report 3 us to follow.
  task automatic expect_cell_report(bit umts);
    int count = umts ? umts_cell_reports : gsm_cell_reports;
    #3000.0;
    if ((umts ? umts_cell_reports : gsm_cell_reports) == count) begin
      fail(umts ? "umts_strobe without a UMTS cell found since rst_n" : "gsm_strobe without a GSM cell found since rst_n");
    end
  endtask

  always @(negedge rst_n) begin
    gsm_cell_armed = 1'b0;
    umts_cell_armed = 1'b0;
  end

  always @(posedge gsm_strobe) begin
    if (powered && rst_n === 1'b1 && !gsm_cell_armed) fork expect_cell_report(1'b0); join_none
  end

  always @(posedge umts_strobe) begin
    if (powered && rst_n === 1'b1 && !umts_cell_armed) fork expect_cell_report(1'b1); join_none
  end

  always @(gsm_strobe) begin
    if (checking()) begin
      if (since_ho_rise() > 12.0) fail($sformatf("gsm_strobe changed %0.2f ns after ho_clk", since_ho_rise()));
      if (gsm_strobe === 1'b1) begin
        gsm_strobe_rise_ns = $realtime;
        gsm_strobes.push_back($realtime);
        if (!quiet) $display("%0.1f ns: gsm_strobe", $realtime);
      end else if ($realtime - gsm_strobe_rise_ns > 3.0 * period_ns + 0.02 || $realtime - gsm_strobe_rise_ns < 3.0 * period_ns - 0.02) begin
        fail($sformatf("gsm_strobe high for %0.2f ns", $realtime - gsm_strobe_rise_ns));
      end
    end
  end

  always @(umts_strobe) begin
    if (checking()) begin
      if (since_ho_rise() > 12.0) fail($sformatf("umts_strobe changed %0.2f ns after ho_clk", since_ho_rise()));
      if (umts_strobe === 1'b1) begin
        umts_strobe_rise_ns = $realtime;
        umts_strobes.push_back($realtime);
        if (!quiet) $display("%0.1f ns: umts_strobe", $realtime);
      end else if ($realtime - umts_strobe_rise_ns > 3.0 * period_ns + 0.02 || $realtime - umts_strobe_rise_ns < 3.0 * period_ns - 0.02) begin
        fail($sformatf("umts_strobe high for %0.2f ns", $realtime - umts_strobe_rise_ns));
      end
    end
  end

  always @(irq) begin
    if (checking()) begin
      if (since_ho_rise() > 12.0) fail($sformatf("irq changed %0.2f ns after ho_clk", since_ho_rise()));
    end
  end

  // Outputs held at 0 from reset onwards
  always @(negedge rst_n) begin
    #0.1;
    if (powered && (ho_frame !== 1'b0 || gsm_strobe !== 1'b0 || umts_strobe !== 1'b0 || irq !== 1'b0)) begin
      fail("ho_frame, strobes or irq not 0 at reset");
    end
  end

  always @(ho_frame or gsm_strobe or umts_strobe or irq) begin
    if (powered && rst_n === 1'b0 && $realtime > reset_fall_ns + 0.05 && {ho_frame, gsm_strobe, umts_strobe, irq, ho_clk & !test_mode} !== 5'b0) begin
      fail("ho_frame, ho_clk, strobes or irq not 0 during reset");
    end
  end

  // Resets

  real reset_fall_ns = 0.0;

  task automatic assert_reset();
    host_clock_on(1.0e18);
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    checks_from_ns = 1.0e18;
    adc_source_pkg::clock_check_from_ns = 1.0e18;
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    checks_from_ns = $realtime + 20.0 * period_ns;
    adc_source_pkg::clock_check_from_ns = $realtime + 20.0 * period_ns;
  endtask

  task automatic pulse_reset(real low_ns);
    assert_reset();
    #(low_ns);
    release_reset();
  endtask

  // Wait until a command is accepted: from the third rising hi_clk edge after release
  task automatic wait_host_ready();
    host_clock_on(1.0e18);
    repeat (2) @(posedge hi_clk);
  endtask

  // Report helpers

  function automatic int field16(report_t r, int first);
    return {r.data[first], r.data[first + 1]};
  endfunction

  function automatic int signed16(report_t r, int first);
    return int'($signed({r.data[first], r.data[first + 1]}));
  endfunction

  function automatic int field24(report_t r, int first);
    return {r.data[first], r.data[first + 1], r.data[first + 2]};
  endfunction

  // Take the first queued report with one of the codes (0 takes any)
  task automatic take_report(output report_t r, output bit found, input int code_a, input int code_b,
                             input int code_c, input real timeout_ns);
    real deadline_ns = $realtime + timeout_ns;
    found = 1'b0;
    while (!found) begin
      for (int k = 0; k < reports.size() && !found; k++) begin
        if (code_a == 0 || reports[k].code == code_a || reports[k].code == code_b || reports[k].code == code_c) begin
          r = reports[k];
          reports.delete(k);
          found = 1'b1;
        end
      end
      if (found || $realtime > deadline_ns) break;
      if (timeout_ns > 1.0e5) #1000.0;
      else #(5.0 * period_ns);
    end
  endtask

  task automatic expect_report(output report_t r, input int code, input real timeout_ns, input string what);
    bit found;
    take_report(r, found, code, code, code, timeout_ns);
    if (!found) begin
      fail($sformatf("%s: no report 0x%02h within %0.0f ns", what, code, timeout_ns));
      r.code = 0;
      r.length = 0;
    end
  endtask

  task automatic read_register(int address, output int value);
    report_t r;
    bit found;
    send_read(address);
    while (1) begin
      take_report(r, found, REPORT_REGISTER, REPORT_REGISTER, REPORT_REGISTER, 20000.0);
      if (!found) begin
        fail($sformatf("no REGISTER report for 0x%02h", address));
        value = -1;
        return;
      end
      if (r.data[1] == address) break;
      fail($sformatf("REGISTER report for 0x%02h while reading 0x%02h", r.data[1], address));
    end
    value = field16(r, 2);
  endtask

  task automatic check_register(int address, int expected, string what);
    int value;
    read_register(address, value);
    if (value != expected) fail($sformatf("%s: register 0x%02h = 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  // Wait a while, then require that nothing more was reported
  task automatic expect_quiet(real wait_ns, string what);
    #(wait_ns);
    while (reports.size() > 0) begin
      fail($sformatf("%s: unexpected report %s", what, report_text(reports[0])));
      void'(reports.pop_front());
    end
  endtask

  task automatic wait_irq(bit level, string what);
    real deadline_ns = $realtime + 2000.0;
    while (irq !== level && $realtime < deadline_ns) #(period_ns);
    if (irq !== level) fail($sformatf("%s: irq not %0d", what, level));
  endtask

  // Signal scenarios

  // Clear the carrier and set its noise
  function automatic void umts_carrier(real noise);
    clear_signals();
    noise_rms = noise;
  endfunction

  // Start of frame 0 of a cell, placed on the half-chip grid with a small fraction
  function automatic real cell_timing(int half_chips);
    return real'(half_chips) * SAMPLE_NS + 0.3 * SAMPLE_NS;
  endfunction

  // Expected frequency error of a UMTS report in Hz
  function automatic real umts_frequency(report_t r);
    real re = real'(signed16(r, 8));
    real im = real'(signed16(r, 10));
    return $atan2(im, re) / (2.0 * PI * CPICH_SYMBOL_NS * 1.0e-9);
  endfunction

  // Check a UMTS_CELL report against cell c of the source
  // The CPICH energy of a cell of r LSB rms per rail is 80 symbols of |S|^2 = r^2 / 4, divided by 16
  task automatic check_umts_cell(report_t r, int c, string what);
    real frequency;
    real energy;
    if (r.code != REPORT_UMTS_CELL) begin
      fail($sformatf("%s: expected UMTS_CELL, got %s", what, report_text(r)));
      return;
    end
    if (field16(r, 1) != cell_code[c]) fail($sformatf("%s: code %0d, expected %0d", what, field16(r, 1), cell_code[c]));
    if (field24(r, 3) > 76799) fail($sformatf("%s: frame position %0d out of range", what, field24(r, 3)));
    energy = 1.25 * cell_cpich[c] * cell_cpich[c];
    if (real'(field16(r, 6)) < 0.5 * energy || real'(field16(r, 6)) > 1.1 * energy + 40.0) begin
      fail($sformatf("%s: CPICH energy %0d, expected about %0.0f", what, field16(r, 6), energy));
    end
    frequency = umts_frequency(r);
    if (frequency < cell_frequency_hz[c] - 150.0 || frequency > cell_frequency_hz[c] + 150.0) begin
      fail($sformatf("%s: frequency %0.0f Hz, expected %0.0f Hz", what, frequency, cell_frequency_hz[c]));
    end
    $display("%0.1f ns: %s: code %0d, energy %0d of %0.0f, frequency %0.0f Hz (source %0.0f Hz)", $realtime, what,
             field16(r, 1), field16(r, 6), energy, frequency, cell_frequency_hz[c]);
  endtask

  // Tests

  // Check the code generators against known chips of the standard sequences
  task automatic check_source();
    if (sync_bits(-1) !== 256'h035603560356FCA9FCA90356FCA9FCA9035603560356FCA90356FCA903560356) fail("P-SCH generator");
    if (sync_bits(0) !== 256'h03A903A903A9FC5603A903A9FC56FC5603A9FC5603A9FC56FC56FC56FC56FC56) fail("S-SCH generator, code 1");
    if (sync_bits(15) !== 256'h03A9FC56FC56FC56FC5603A9FC5603A9FC56FC5603A903A9FC5603A903A9FC56) fail("S-SCH generator, code 16");
    if (scramble_head(0, 0) !== 32'h7FFFE03D || scramble_head(0, 1) !== 32'h05575E1F) fail("scrambling code 0");
    if (scramble_head(1, 0) !== 32'hDFFBC8B9 || scramble_head(1, 1) !== 32'h105DFA09) fail("scrambling code 1");
    if (scramble_head(511, 0) !== 32'hC7689CF7 || scramble_head(511, 1) !== 32'h179A8317) fail("scrambling code 511");
  endtask

  // Host link

  task automatic test_registers();
    int value;
    $display("%0.1f ns: register reset values", $realtime);
    for (int a = 0; a < REGISTERS; a++) check_register(a, RESET_VALUE[a], "reset value");
    check_register(8'h12, 0, "unused address");
    check_register(8'h7F, 0, "unused address");
    check_register(8'hFF, 0, "unused address");
    if (irq !== 1'b0) fail("irq set after reset");

    $display("%0.1f ns: register write and read back", $realtime);
    for (int a = 0; a < 14; a++) begin
      if (a == REGISTER_IRQ_STATUS || a == REGISTER_CONTROL) continue;
      write_register(a, 16'hFFFF);
      check_register(a, a < 3 ? RESET_VALUE[a] : WRITABLE[a], "write all ones");
      write_register(a, 16'h5A3C);
      check_register(a, a < 3 ? RESET_VALUE[a] : (16'h5A3C & WRITABLE[a]), "write pattern");
      write_register(a, 16'h0000);
      check_register(a, a < 3 ? RESET_VALUE[a] : 0, "write zero");
      write_register(a, RESET_VALUE[a]);
    end
    for (int a = 0; a < 14; a++) check_register(a, RESET_VALUE[a], "restored value");

    $display("%0.1f ns: ADC power down", $realtime);
    write_register(REGISTER_CONTROL, 16'hFFFF);
    check_register(REGISTER_CONTROL, 16'h0003, "control");
    value = adc_source_pkg::conversions;
    #(4.0 * 15.0 * period_ns);
    if (!adc_source_pkg::power_down_seen) fail("CONTROL bit 0 does not power down the ADC");
    if (adc_source_pkg::conversions != value) fail("ADC converts in power down");
    write_register(REGISTER_CONTROL, 16'h0000);
    check_register(REGISTER_CONTROL, 16'h0000, "control");
    #(4.0 * 15.0 * period_ns);
    if (adc_source_pkg::power_down_seen) fail("ADC stays in power down");
    if (adc_source_pkg::conversions == value) fail("ADC does not convert");
  endtask

  task automatic test_back_to_back();
    report_t r;
    int expected [$];
    $display("%0.1f ns: back-to-back packets", $realtime);
    write_register(REGISTER_DC_SHIFT, 3);
    send_read(REGISTER_DC_SHIFT);
    write_register(REGISTER_PSCH_SHIFT, 5);
    send_read(REGISTER_PSCH_SHIFT);
    send_read(REGISTER_ID);
    write_register(REGISTER_DC_SHIFT, RESET_VALUE[REGISTER_DC_SHIFT]);
    send_read(REGISTER_DC_SHIFT);
    write_register(REGISTER_PSCH_SHIFT, RESET_VALUE[REGISTER_PSCH_SHIFT]);
    expected = '{REGISTER_DC_SHIFT, 3, REGISTER_PSCH_SHIFT, 5, REGISTER_ID, 16'h504E, REGISTER_DC_SHIFT, 16'h000A};
    for (int k = 0; k < 4; k++) begin
      expect_report(r, REPORT_REGISTER, 20000.0, "back-to-back");
      if (r.data[1] != expected[2 * k] || field16(r, 2) != expected[2 * k + 1]) begin
        fail($sformatf("back-to-back: report %0d is %s", k, report_text(r)));
      end
    end
    expect_quiet(2000.0, "back-to-back");
  endtask

  task automatic expect_packet_error(int reason, string what);
    report_t r;
    expect_report(r, REPORT_PACKET_ERROR, 20000.0, what);
    if (r.code == REPORT_PACKET_ERROR && r.data[1] != reason) fail($sformatf("%s: reason %0d, expected %0d", what, r.data[1], reason));
  endtask

  task automatic test_packet_errors();
    byte unsigned bytes [$];
    $display("%0.1f ns: packet errors", $realtime);
    bytes = '{COMMAND_READ, REGISTER_ID};
    bytes.push_back(crc8(bytes) ^ 8'h01);
    send_bytes(bytes, 1'b0);
    expect_packet_error(1, "bad CRC");
    bytes = '{COMMAND_WRITE, REGISTER_DC_SHIFT, 8'h00};
    send_bytes(bytes);
    expect_packet_error(2, "short WRITE");
    bytes = '{8'h55};
    send_bytes(bytes);
    expect_packet_error(3, "unknown command");
    bytes = '{COMMAND_READ, REGISTER_ID};
    send_bytes(bytes, 1'b1, 1'b1);
    expect_packet_error(2, "odd nibble count");
    bytes = '{COMMAND_READ, REGISTER_ID, 8'h00, 8'h17};
    send_bytes(bytes, 1'b0);
    expect_packet_error(2, "long READ with a bad CRC");
    bytes = '{8'h00, 8'h00};
    send_bytes(bytes, 1'b0, 1'b1);
    expect_packet_error(3, "command 0 with an odd count");
    check_register(REGISTER_DC_SHIFT, RESET_VALUE[REGISTER_DC_SHIFT], "after a short WRITE");
    check_register(REGISTER_PACKET_ERRORS, 6, "packet error count");
    check_register(REGISTER_PACKET_ERRORS, 0, "packet error count after a read");
    check_register(REGISTER_IRQ_STATUS, 16'h0002, "packet error status");
    if (irq !== 1'b0) fail("irq set by a disabled packet error");
    write_register(REGISTER_IRQ_ENABLE, 16'h0002);
    wait_irq(1'b1, "enabled packet error");
    write_register(REGISTER_IRQ_STATUS, 16'h0002);
    wait_irq(1'b0, "packet error cleared");
    check_register(REGISTER_IRQ_STATUS, 16'h0000, "packet error cleared");
    write_register(REGISTER_IRQ_ENABLE, 16'h0001);
    expect_quiet(1000.0, "packet errors");
  endtask

  task automatic test_queue_overflow();
    localparam int READS = 24;
    int addresses [$];
    int received = 0;
    int next = 0;
    int drops;
    report_t r;
    bit found;
    $display("%0.1f ns: report queue overflow", $realtime);
    for (int k = 0; k < READS; k++) begin
      int address = 3 + k % 11;
      addresses.push_back(address);
      send_read(address);
    end
    #20000.0;
    while (reports.size() > 0) begin
      r = reports.pop_front();
      while (next < READS && addresses[next] != r.data[1]) next++;
      if (r.code != REPORT_REGISTER || next >= READS || field16(r, 2) != RESET_VALUE[r.data[1]]) begin
        fail($sformatf("overflow: report out of order or wrong: %s", report_text(r)));
      end
      next++;
      received++;
    end
    read_register(REGISTER_REPORT_DROPS, drops);
    $display("%0.1f ns: %0d reports sent, %0d dropped", $realtime, received, drops);
    if (drops == 0 || received + drops != READS) fail($sformatf("overflow: %0d sent and %0d dropped of %0d", received, drops, READS));
    check_register(REGISTER_REPORT_DROPS, 0, "drop count after a read");
    check_register(REGISTER_IRQ_STATUS, 16'h0004, "report drop status");
    write_register(REGISTER_IRQ_STATUS, 16'h0007);
    check_register(REGISTER_IRQ_STATUS, 16'h0000, "report drop cleared");
  endtask

  task automatic test_busy();
    report_t r;
    int value;
    $display("%0.1f ns: search commands while a search runs", $realtime);
    umts_carrier(100.0);
    send_command(COMMAND_UMTS_SEARCH);
    #2000.0;
    send_command(COMMAND_GSM_SEARCH);
    send_command(COMMAND_UMTS_SEARCH);
    send_command(COMMAND_UMTS_FOLLOWUP);
    for (int k = 0; k < 3; k++) begin
      expect_report(r, REPORT_BUSY, 20000.0, "busy");
      if (r.data[1] != (k == 0 ? COMMAND_GSM_SEARCH : k == 1 ? COMMAND_UMTS_SEARCH : COMMAND_UMTS_FOLLOWUP)) begin
        fail($sformatf("busy: %s", report_text(r)));
      end
    end
    read_register(REGISTER_STATUS, value);
    if ((value & 16'h0007) != 16'h0005) fail($sformatf("busy: STATUS 0x%04h during a UMTS search", value));
    send_command(COMMAND_SOFT_RESET);
    expect_report(r, REPORT_SOFT_RESET_DONE, 20000.0, "soft reset of a search");
    read_register(REGISTER_STATUS, value);
    if ((value & 16'h000F) != 0) fail($sformatf("STATUS 0x%04h after a soft reset", value));
    expect_quiet(20000.0, "search stopped by a soft reset");
  endtask

  // Land a soft reset on every nibble of an outgoing report
  task automatic test_soft_reset_reports();
    int first_nibble_hit [10];
    int outcomes [4];
    int cut = reports_cut;
    report_t got [$];
    report_t r;
    int expected [3] = '{REGISTER_ID, REGISTER_IRQ_ENABLE, REGISTER_DC_SHIFT};
    $display("%0.1f ns: soft reset against outgoing reports", $realtime);
    quiet = 1'b1;
    for (int variant = 1; variant <= 3; variant += 2) begin
      for (int delay = 0; delay < 36; delay++) begin
        real reset_ns;
        int prefix = 0;
        for (int k = 0; k < variant; k++) send_read(expected[k]);
        repeat (delay) @(posedge hi_clk);
        send_command(COMMAND_SOFT_RESET);
        reset_ns = command_end_ns;
        send_read(REGISTER_PSCH_SHIFT);
        #6000.0;
        got = reports;
        reports.delete();
        foreach (got[k]) begin
          if (got[k].start_ns < reset_ns && got[k].end_ns > reset_ns) begin
            int nibble = int'($floor((reset_ns - got[k].start_ns) / (3.0 * period_ns)));
            if (nibble >= 0 && nibble < 10) first_nibble_hit[nibble]++;
          end
        end
        while (prefix < got.size() && prefix < variant && got[prefix].code == REPORT_REGISTER &&
               got[prefix].data[1] == expected[prefix] && field16(got[prefix], 2) == RESET_VALUE[expected[prefix]]) begin
          prefix++;
        end
        if (got.size() != prefix + 2 || got[prefix].code != REPORT_SOFT_RESET_DONE ||
            got[prefix + 1].code != REPORT_REGISTER || got[prefix + 1].data[1] != REGISTER_PSCH_SHIFT ||
            field16(got[prefix + 1], 2) != RESET_VALUE[REGISTER_PSCH_SHIFT]) begin
          fail($sformatf("soft reset %0d periods after %0d reads: %0d reports, not whole reports then SOFT_RESET_DONE then REGISTER",
                         delay, variant, got.size()));
          foreach (got[k]) $display("    %s", report_text(got[k]));
        end
        outcomes[prefix]++;
      end
    end
    quiet = 1'b0;
    if (reports_cut != cut) fail("a report was cut by a soft reset");
    $display("%0.1f ns: reports kept before SOFT_RESET_DONE: none %0d, one %0d, two %0d, three %0d", $realtime,
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    for (int k = 0; k < 10; k++) begin
      if (first_nibble_hit[k] == 0) fail($sformatf("no soft reset landed on nibble %0d of a report", k));
    end
  endtask

  task automatic test_host_link();
    watchdog_ns = 3.0e6;
    test_registers();
    test_back_to_back();
    test_packet_errors();
    test_queue_overflow();
    test_soft_reset_reports();
    test_busy();
  endtask

  // Resets

  // Access right after a reset: the first command that may be taken
  task automatic first_access(string what);
    report_t r;
    wait_host_ready();
    send_read(REGISTER_DC_SHIFT);
    expect_report(r, REPORT_REGISTER, 20000.0, what);
    if (r.code == REPORT_REGISTER && (r.data[1] != REGISTER_DC_SHIFT || field16(r, 2) != RESET_VALUE[REGISTER_DC_SHIFT])) begin
      fail($sformatf("%s: first access gave %s", what, report_text(r)));
    end
    expect_quiet(1500.0, what);
  endtask

  // Drop reports that ended before the reset
  function automatic void forget_reports_before_reset();
    while (reports.size() > 0 && reports[0].end_ns < reset_fall_ns) void'(reports.pop_front());
  endfunction

  task automatic test_resets();
    int value;
    byte unsigned bad_packet [$];
    int capability_writes [3] = '{16'hFFFF, 16'h0000, ~PART_CAPABILITY & 16'hFFFF};
    int revision_writes [3] = '{16'hFFFF, 16'h000F, 16'h0000};
    watchdog_ns = 3.0e6;

    // Write CAPABILITY with ones, zeros and its complement, then check every register
    $display("%0.1f ns: CAPABILITY after reset and after writes", $realtime);
    check_register(REGISTER_CAPABILITY, RESET_VALUE[REGISTER_CAPABILITY], "CAPABILITY after reset");
    foreach (capability_writes[k]) begin
      write_register(REGISTER_CAPABILITY, capability_writes[k]);
      check_register(REGISTER_CAPABILITY, RESET_VALUE[REGISTER_CAPABILITY],
                     $sformatf("CAPABILITY after a WRITE of 0x%04h", capability_writes[k]));
    end
    for (int a = 0; a < REGISTERS; a++) check_register(a, RESET_VALUE[a], "after WRITEs to CAPABILITY");

    // Write REVISION with ones, its field and zeros
    $display("%0.1f ns: REVISION after reset and after writes", $realtime);
    check_register(REGISTER_REVISION, RESET_VALUE[REGISTER_REVISION], "REVISION after reset");
    foreach (revision_writes[k]) begin
      write_register(REGISTER_REVISION, revision_writes[k]);
      check_register(REGISTER_REVISION, RESET_VALUE[REGISTER_REVISION],
                     $sformatf("REVISION after a WRITE of 0x%04h", revision_writes[k]));
    end
    for (int a = 0; a < REGISTERS; a++) check_register(a, RESET_VALUE[a], "after WRITEs to REVISION");

    $display("%0.1f ns: reset of minimum length alone", $realtime);
    write_register(REGISTER_DC_SHIFT, 3);
    write_register(REGISTER_IRQ_ENABLE, 7);
    write_register(REGISTER_GSM_TIMEOUT, 2);
    write_register(REGISTER_CAPABILITY, 16'h0000);
    write_register(REGISTER_REVISION, 16'h000F);
    check_register(REGISTER_DC_SHIFT, 3, "before reset");
    pulse_reset(RESET_MINIMUM_NS);
    first_access("reset alone");
    check_register(REGISTER_CAPABILITY, RESET_VALUE[REGISTER_CAPABILITY], "CAPABILITY after a second reset");
    check_register(REGISTER_REVISION, RESET_VALUE[REGISTER_REVISION], "REVISION after a second reset");
    check_register(REGISTER_IRQ_ENABLE, RESET_VALUE[REGISTER_IRQ_ENABLE], "reset alone");
    check_register(REGISTER_GSM_TIMEOUT, RESET_VALUE[REGISTER_GSM_TIMEOUT], "reset alone");

    $display("%0.1f ns: reset at phases of a host FIFO transfer", $realtime);
    quiet = 1'b1;
    for (int step = 0; step < 40; step++) begin
      real offset = 130.0 + 3.7 * real'(step);
      fork
        send_read(REGISTER_ID);
        begin
          #(offset);
          assert_reset();
          #(RESET_MINIMUM_NS);
          release_reset();
        end
      join
      wait (!host_busy);
      forget_reports_before_reset();
      first_access($sformatf("reset %0.1f ns into a READ", offset));
    end

    $display("%0.1f ns: reset in an input packet", $realtime);
    for (int step = 0; step < 12; step++) begin
      real offset = 5.0 + 17.0 * real'(step);
      fork
        write_register(REGISTER_DC_SHIFT, 5);
        begin
          #(offset);
          assert_reset();
          #(RESET_MINIMUM_NS);
          release_reset();
        end
      join
      wait (!host_busy);
      forget_reports_before_reset();
      first_access($sformatf("reset %0.1f ns into a WRITE", offset));
    end

    $display("%0.1f ns: reset in an outgoing report", $realtime);
    value = reports_cut;
    for (int step = 0; step < 14; step++) begin
      send_read(REGISTER_ID);
      #(100.0 + 26.0 * real'(step));
      pulse_reset(RESET_MINIMUM_NS);
      forget_reports_before_reset();
      first_access($sformatf("reset %0d periods after a READ", step));
    end
    quiet = 1'b0;
    $display("%0.1f ns: %0d reports cut by rst_n", $realtime, reports_cut - value);
    if (reports_cut - value < 5) fail("too few resets landed in an outgoing report");

    $display("%0.1f ns: reset together with a soft reset", $realtime);
    for (int step = 0; step < 10; step++) begin
      send_command(COMMAND_SOFT_RESET);
      #(20.0 + 40.0 * real'(step));
      pulse_reset(RESET_MINIMUM_NS);
      forget_reports_before_reset();
      first_access($sformatf("reset %0d ns after a soft reset", 20 + 40 * step));
    end
    pulse_reset(RESET_MINIMUM_NS);
    wait_host_ready();
    send_command(COMMAND_SOFT_RESET);
    send_read(REGISTER_ID);
    begin
      report_t r;
      expect_report(r, 0, 20000.0, "soft reset first after reset");
      if (r.code != REPORT_SOFT_RESET_DONE) fail($sformatf("soft reset first after reset: %s", report_text(r)));
      expect_report(r, REPORT_REGISTER, 20000.0, "read after soft reset");
    end

    $display("%0.1f ns: reset during a search", $realtime);
    umts_carrier(100.0);
    send_command(COMMAND_UMTS_SEARCH);
    #50000.0;
    pulse_reset(RESET_MINIMUM_NS);
    first_access("reset during a search");
    read_register(REGISTER_STATUS, value);
    if (value != 0) fail($sformatf("STATUS 0x%04h after a reset during a search", value));
    expect_quiet(100000.0, "reset during a search");

    $display("%0.1f ns: reset with hi_clk stopped", $realtime);
    host_clock_run = 1'b0;
    pulse_reset(RESET_MINIMUM_NS);
    #300.0;
    host_clock_run = 1'b1;
    host_clock_on(1.0e18);
    first_access("reset with hi_clk stopped");

    // In test mode rst_n bypasses both synchronizers, so it must clear irq at once
    $display("%0.1f ns: reset in test mode with irq set", $realtime);
    write_register(REGISTER_IRQ_ENABLE, 16'h0002);
    bad_packet = '{COMMAND_READ, REGISTER_ID};
    bad_packet.push_back(crc8(bad_packet) ^ 8'h01);
    send_bytes(bad_packet, 1'b0);
    expect_packet_error(1, "bad CRC before a test-mode reset");
    wait_irq(1'b1, "packet error before a test-mode reset");

    // Stop the pin checks first, because clk_main drives ho_clk and conv_clk in test mode
    checks_from_ns = 1.0e18;
    adc_source_pkg::clock_check_from_ns = 1.0e18;
    test_mode = 1'b1;
    #(10.0 * period_ns);
    host_clock_on(1.0e18);
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    #(2.0);
    if (irq !== 1'b0) fail("irq not cleared by rst_n in test mode");
    #(RESET_MINIMUM_NS);
    test_mode = 1'b0;
    #(RESET_MINIMUM_NS);
    release_reset();
    first_access("reset in test mode");
    check_register(REGISTER_IRQ_STATUS, RESET_VALUE[REGISTER_IRQ_STATUS], "reset in test mode");
    check_register(REGISTER_IRQ_ENABLE, RESET_VALUE[REGISTER_IRQ_ENABLE], "reset in test mode");
  endtask

  // Searches

  function automatic real nominal(real sim_ns);
    return sim_ns * MAIN_NOMINAL_NS / period_ns;
  endfunction

  function automatic real simulation(real nominal_ns);
    return nominal_ns * period_ns / MAIN_NOMINAL_NS;
  endfunction

  // Delay of a strobe after the last frame start of a source, frames of frame_ns from reference_ns (nominal)
  function automatic real strobe_delay(real strobe_ns, real reference_ns, real frame_ns);
    real t = nominal(strobe_ns) - reference_ns;
    return simulation(t - $floor(t / frame_ns) * frame_ns);
  endfunction

  // Every strobe in a window must follow a frame start of the source by the pipeline delay
  task automatic check_strobes(bit umts, real reference_ns, real from_ns, real to_ns, int minimum, real late_ns, string what);
    int count = 0;
    real frame_ns = umts ? FRAME_NS : GSM_FRAME_NS;
    real strobes [$];
    strobes = umts ? umts_strobes : gsm_strobes;
    foreach (strobes[k]) begin
      if (strobes[k] > from_ns && strobes[k] < to_ns) begin
        real delay = strobe_delay(strobes[k], reference_ns, frame_ns);
        if (delay > simulation(frame_ns) - 5000.0) delay = delay - simulation(frame_ns);
        count++;
        if (delay < 0.0 || delay > late_ns) fail($sformatf("%s: strobe %0.1f ns after the frame start", what, delay));
        else $display("%0.1f ns: %s: strobe %0.1f ns after the frame start", strobes[k], what, delay);
      end
    end
    if (count < minimum) fail($sformatf("%s: %0d strobes, expected at least %0d", what, count, minimum));
  endtask

  // Wait for strobes of one system
  task automatic wait_strobes(bit umts, int count, real timeout_ns);
    int target = (umts ? umts_strobes.size() : gsm_strobes.size()) + count;
    real deadline_ns = $realtime + timeout_ns;
    while ((umts ? umts_strobes.size() : gsm_strobes.size()) < target && $realtime < deadline_ns) #1000.0;
  endtask

  // Start a search and wait for its result
  task automatic run_search(byte unsigned command, real timeout_ns, output report_t r, output real start_ns);
    bit found;
    send_command(command);
    start_ns = command_end_ns;
    take_report(r, found, REPORT_UMTS_CELL, REPORT_GSM_CELL, REPORT_NO_CELL, timeout_ns);
    if (!found) begin
      fail($sformatf("no result within %0.1f ms of search command 0x%02h", timeout_ns / 1.0e6, command));
      r.code = 0;
      r.length = 0;
      r.end_ns = $realtime;
    end else begin
      $display("%0.1f ns: search 0x%02h took %0.3f frames of 10 ms", $realtime, command, (r.end_ns - start_ns) / simulation(FRAME_NS));
    end
  endtask

  // Read STATUS in a running search; it must be served at once
  task automatic check_status_running(int expected, string what);
    int value;
    real sent_ns = $realtime;
    read_register(REGISTER_STATUS, value);
    if ((value & 16'h0007) != expected) fail($sformatf("%s: STATUS 0x%04h in a search", what, value));
    if ($realtime - sent_ns > 3000.0) fail($sformatf("%s: READ took %0.0f ns in a search", what, $realtime - sent_ns));
  endtask

  task automatic check_search_interrupt(string what);
    wait_irq(1'b1, what);
    check_register(REGISTER_IRQ_STATUS, 16'h0001, what);
    write_register(REGISTER_IRQ_STATUS, 16'h0001);
    wait_irq(1'b0, what);
  endtask

  task automatic expect_no_cell(report_t r, int system, int reason_low, int reason_high, string what);
    if (r.code != REPORT_NO_CELL || r.data[1] != system || r.data[2] < reason_low || r.data[2] > reason_high) begin
      fail($sformatf("%s: expected NO_CELL 0x%02h reason %0d to %0d, got %s", what, system, reason_low, reason_high, report_text(r)));
    end
  endtask

  // Latest strobe after the frame start at the ADC input: the front-end delay and 2 ho_clk periods,
  // plus up to 5 symbols of channel delay for GSM
  localparam real UMTS_STROBE_LATE_NS = 3500.0;
  localparam real GSM_STROBE_LATE_NS = 20000.0;

  // UMTS level plan, LSB rms per rail: noise and other channels 90, CPICH 30, each SCH 28 while on
  localparam real UMTS_NOISE = 90.0;
  localparam real STRONG_CPICH = 30.0;
  localparam real STRONG_SYNC = 28.0;

  // Noise of the search of two codes on one timing
  localparam real TWIN_NOISE = 20.0;

  // Carrier phases of a cell at 0 Hz that put its (1 + j) channels on one ADC rail alone
  localparam real IN_PHASE_ONLY = -PI / 4.0;
  localparam real QUADRATURE_ONLY = PI / 4.0;

  // Offset of chip 0 after the search command, in half chips, that starts the CPICH dwell in slot 14
  // The P-SCH stage ends about 10.11 ms after the command. Chip 0 of slot 14 then follows 0.3 ms
  // later, so the S-SCH capture, and the dwell one frame after it, start in slot 14.
  int boundary_half_chips = 8284;

  function automatic int random_code(int avoid_group);
    int group;
    do group = random_range(0, 63); while (group == avoid_group);
    return 8 * group + random_range(0, 7);
  endfunction

  // GSM carrier: two paths, a frequency offset and noise, the next FCCH at fcch_ns (simulation time)
  function automatic void gsm_carrier(real fcch_ns, int bsic, int fcch_frame, real frequency_hz, real noise);
    clear_signals();
    gsm_on = 1'b1;
    gsm_amplitude = 83.0;
    gsm_bsic = bsic;
    gsm_frame_number = fcch_frame;
    gsm_frame_ns = nominal(fcch_ns);
    gsm_frequency_hz = frequency_hz;
    gsm_phase = 0.4;
    gsm_path_gain = '{1.0, 0.5};
    gsm_path_delay = '{0.0, 1.25};
    gsm_path_phase = '{0.0, 2.2};
    sch_cached_frame = -1;
    noise_rms = noise;
  endfunction

  localparam real GSM_NOISE = 60.0;
  localparam real GSM_SAMPLE_NS = SYMBOL_NS / 2.0;
  localparam int GSM_WRAP_POSITION = 40;

  // Every frame position lies 2 samples before to 4 samples after the burst start, so two
  // reports on one channel can differ from the source timing by 6 samples
  localparam int GSM_POSITION_TOLERANCE = 6;

  task automatic check_gsm_cell(report_t r, int fcch_frame, string what, input real tolerance = 40.0);
    int rfn = field24(r, 2);
    real expected_error = gsm_frequency_hz * 65536.0 / (1.0e9 / SYMBOL_NS);
    int error = signed16(r, 5);
    if (r.code != REPORT_GSM_CELL) begin
      fail($sformatf("%s: expected GSM_CELL, got %s", what, report_text(r)));
      return;
    end
    if (r.data[1] != gsm_bsic) fail($sformatf("%s: BSIC %0d, expected %0d", what, r.data[1], gsm_bsic));
    if (rfn == reduced_frame_number(fcch_frame + 11)) $display("%0.1f ns: %s: first FCCH missed", $realtime, what);
    else if (rfn != reduced_frame_number(fcch_frame + 1)) begin
      fail($sformatf("%s: reduced frame number 0x%05h, expected 0x%05h", what, rfn, reduced_frame_number(fcch_frame + 1)));
    end
    if (real'(error) < expected_error - tolerance || real'(error) > expected_error + tolerance) begin
      fail($sformatf("%s: frequency error %0d, expected %0.0f (4.13 Hz units)", what, error, expected_error));
    end
    if (field16(r, 7) > 2499) fail($sformatf("%s: frame position %0d out of range", what, field16(r, 7)));
    $display("%0.1f ns: %s: BSIC %0d, frequency error %0d (source %0.1f)", $realtime, what, r.data[1], error, expected_error);
  endtask

  // Stage lengths of the sequencer timeline: priming, 15 slots and the peak search, or the peak search alone
  localparam int PEAK_SEARCH_CYCLES = 5152;
  localparam int PSCH_STAGE_CYCLES = 7680 + 1152000 + PEAK_SEARCH_CYCLES;

  // The first nibble of a NO_CELL report follows the stage by the parser, the sequencer, the
  // queue and host_tx, well within 3 us
  task automatic check_search_time(report_t r, real start_ns, int cycles, string what);
    real delay_ns = r.start_ns - start_ns - real'(cycles) * period_ns;
    $display("%0.1f ns: %s: report %0.1f ns after the stage", $realtime, what, delay_ns);
    if (delay_ns < 0.0 || delay_ns > 3000.0) fail($sformatf("%s: report %0.1f ns after %0d cycles", what, delay_ns, cycles));
  endtask

  // Position of a GSM cell against the one expected from an earlier cell on the same channel
  task automatic check_gsm_position(report_t r, int expected, string what);
    int error = modulo(field16(r, 7) - expected + 1250, 2500) - 1250;
    if (r.code != REPORT_GSM_CELL) return;
    $display("%0.1f ns: %s: frame position %0d, expected %0d", $realtime, what, field16(r, 7), expected);
    if (error < -GSM_POSITION_TOLERANCE || error > GSM_POSITION_TOLERANCE) begin
      fail($sformatf("%s: frame position %0d, expected %0d", what, field16(r, 7), expected));
    end
  endtask

  // Frame positions of two reports against the timing of their cells, within 2 samples
  task automatic check_umts_offset(report_t earlier, report_t later, real offset_ns, string what);
    int expected_offset = modulo(longint'($floor(offset_ns / SAMPLE_NS + 0.5)), 76800);
    int offset = modulo(field24(later, 3) - field24(earlier, 3), 76800);
    if (earlier.code != REPORT_UMTS_CELL || later.code != REPORT_UMTS_CELL) return;
    $display("%0.1f ns: %s: frame positions %0d apart, expected %0d", $realtime, what, offset, expected_offset);
    if (offset > expected_offset + 2 || offset < expected_offset - 2) begin
      fail($sformatf("%s: frame positions %0d apart, expected %0d", what, offset, expected_offset));
    end
  endtask

  // Build figures from CAPABILITY
  int num_correlators = 8;
  int cpich_rounds = 1;

  task automatic read_capability();
    int value;
    read_register(REGISTER_CAPABILITY, value);
    num_correlators = value & 16'h000F;
    cpich_rounds = (value >> 4) & 16'h000F;
    $display("%0.1f ns: CAPABILITY 0x%04h, %0d correlators, %0d CPICH rounds", $realtime, value, num_correlators, cpich_rounds);
    if (value != PART_CAPABILITY) begin
      fail($sformatf("CAPABILITY 0x%04h, expected 0x%04h for NUM_CORRELATORS %0d", value, PART_CAPABILITY, PART_CORRELATORS));
    end
    if (num_correlators < 4 || num_correlators > 8 || cpich_rounds != (8 + num_correlators - 1) / num_correlators ||
        (value >> 8) != 8) begin
      fail($sformatf("CAPABILITY 0x%04h does not describe 4 to 8 correlators, their rounds and 8 exclusion entries", value));
      cpich_rounds = 1;
    end
  endtask

  // Frames that a follow-up may take: 2.2 at one CPICH round, and 9 slots more for each further round
  function automatic real followup_frames();
    return 2.2 + 0.6 * real'(cpich_rounds - 1);
  endfunction

  // Slot of the cell in which the first CPICH dwell of a report started, from the report time.
  // Each round dwells 8 slots, and every round after the first starts on the slot after the
  // previous dwell.
  function automatic int dwell_start_slot(report_t r, real reference_ns);
    real slots = (nominal(r.start_ns) - reference_ns) / (FRAME_NS / 15.0) - real'(9 * cpich_rounds - 1);
    return modulo(longint'($floor(slots)), 15);
  endfunction

  // Full search of two cells 4 dB apart, follow-up, then a weak cell at another timing
  task automatic test_workload();
    report_t first;
    report_t second;
    report_t third;
    real start_ns;
    real frames;
    real reference [3];
    real ratio;
    int value;
    int count;
    int codes [3];
    watchdog_ns = 110.0e6;
    $display("%0.1f ns: REVISION after reset", $realtime);
    check_register(REGISTER_REVISION, RESET_VALUE[REGISTER_REVISION], "REVISION after reset");
    read_capability();
    $display("FIGURE num_correlators %0d", num_correlators);
    codes[0] = random_code(-1);
    codes[1] = 8 * (random_code(codes[0] / 8) / 8) + 1;
    codes[2] = 8 * (random_code(codes[1] / 8) / 8) + 1;

    $display("%0.1f ns: UMTS search of two cells 4 dB apart, codes %0d and %0d", $realtime, codes[0], codes[1]);
    #2000.0;
    reference[0] = nominal($realtime) + cell_timing(boundary_half_chips);
    reference[1] = reference[0] + cell_timing(random_range(400, 76000)) - 0.3 * SAMPLE_NS;
    umts_carrier(UMTS_NOISE);
    add_umts_cell(codes[0], reference[0], STRONG_CPICH, STRONG_SYNC, 1500.0, 0.2);
    add_umts_cell(codes[1], reference[1], STRONG_CPICH * 0.631, STRONG_SYNC * 0.631, -600.0, 1.9);
    send_command(COMMAND_UMTS_SEARCH);
    start_ns = command_end_ns;
    $display("FIGURE power_from_ns %0.0f", start_ns);
    #1.0e6;
    check_status_running(16'h0005, "UMTS search");
    check_register(REGISTER_REVISION, RESET_VALUE[REGISTER_REVISION], "REVISION in a UMTS search");
    begin
      bit found;
      take_report(first, found, REPORT_UMTS_CELL, REPORT_GSM_CELL, REPORT_NO_CELL, 6.0 * FRAME_NS);
      if (!found) begin
        fail("no UMTS result within 6 frames");
        first.end_ns = $realtime;
      end
    end
    frames = (first.end_ns - start_ns) / simulation(FRAME_NS);
    $display("FIGURE umts_search_frames %0.3f", frames);
    $display("FIGURE power_to_ns %0.0f", first.end_ns);
    check_umts_cell(first, 0, "stronger cell");
    value = dwell_start_slot(first, reference[0]);
    $display("%0.1f ns: CPICH dwell started in slot %0d", $realtime, value);
    if (value != 14) fail($sformatf("CPICH dwell started in slot %0d, expected 14 to cross the frame boundary", value));
    check_search_interrupt("UMTS search done");
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0108) fail($sformatf("STATUS 0x%04h after a UMTS search, expected stored energies and one exclusion", value));

    $display("%0.1f ns: follow-up for the weaker cell, strobes off for a frame", $realtime);
    write_register(REGISTER_CONTROL, 16'h0002);
    count = umts_strobes.size();
    fork
      run_search(COMMAND_UMTS_FOLLOWUP, 4.0 * FRAME_NS, second, start_ns);
      begin
        #(1.02 * FRAME_NS);
        if (umts_strobes.size() != count) fail("umts_strobe with strobes off");
        write_register(REGISTER_CONTROL, 16'h0000);
      end
    join
    check_umts_cell(second, 1, "weaker cell by follow-up");
    if ((second.end_ns - start_ns) / simulation(FRAME_NS) > followup_frames()) begin
      fail($sformatf("follow-up took more than %0.1f frames", followup_frames()));
    end
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0208) fail($sformatf("STATUS 0x%04h after the follow-up", value));
    check_umts_offset(first, second, reference[1] - reference[0], "weaker cell by follow-up");
    ratio = real'(field16(first, 6)) / real'(field16(second, 6) > 0 ? field16(second, 6) : 1);
    $display("%0.1f ns: CPICH energy ratio %0.2f for 4 dB, the first dwell across the frame boundary", $realtime, ratio);
    if (ratio < 1.6 || ratio > 4.0) fail($sformatf("CPICH energy ratio %0.2f, expected about 2.5", ratio));
    check_strobes(1'b1, reference[0], first.end_ns, second.start_ns - 1000.0, 0, UMTS_STROBE_LATE_NS, "stronger cell strobe");
    check_search_interrupt("follow-up done");

    $display("%0.1f ns: soft reset with every chain idle", $realtime);
    send_command(COMMAND_SOFT_RESET);
    expect_report(third, REPORT_SOFT_RESET_DONE, 20000.0, "soft reset idle");
    read_register(REGISTER_STATUS, value);
    if (value != 0) fail($sformatf("STATUS 0x%04h after a soft reset", value));

    // Run the back-to-back search as a follow-up, which must accumulate a new frame after the soft reset.
    // Codes 1 and 6 of one group share one timing at 0 Hz, code 6 without SCH and 0.2 dB lower.
    // Their CPICH energies differ by about 3%, so a correlator 1 that drops part of each
    // symbol reports code 6.
    $display("%0.1f ns: back-to-back search of codes %0d and %0d on one timing, 0.2 dB apart", $realtime,
             codes[2], codes[2] + 5);
    reference[2] = nominal($realtime) + cell_timing(random_range(3000, 70000));
    umts_carrier(TWIN_NOISE);
    add_umts_cell(codes[2], reference[2], STRONG_CPICH, STRONG_SYNC, 0.0, QUADRATURE_ONLY);
    add_umts_cell(codes[2] + 5, reference[2], STRONG_CPICH * 0.977, 0.0, 0.0, 1.0);
    run_search(COMMAND_UMTS_FOLLOWUP, 6.0 * FRAME_NS, third, start_ns);
    check_umts_cell(third, 0, "stronger of two codes on one timing");
    check_umts_offset(first, third, reference[2] - reference[0], "stronger of two codes on one timing");
    if ((third.end_ns - start_ns) / simulation(FRAME_NS) < 2.0) fail("follow-up after a soft reset did not accumulate a new frame");
    check_strobes(1'b1, reference[1], second.end_ns, third.start_ns - 1000.0, 2, UMTS_STROBE_LATE_NS, "weaker cell strobe across a soft reset");
    check_search_interrupt("weak search done");
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0108) fail($sformatf("STATUS 0x%04h after a new search, expected one exclusion", value));

    $display("%0.1f ns: REVISION after the searches and after a WRITE", $realtime);
    check_register(REGISTER_REVISION, RESET_VALUE[REGISTER_REVISION], "REVISION after UMTS searches");
    write_register(REGISTER_REVISION, 16'hFFFF);
    check_register(REGISTER_REVISION, RESET_VALUE[REGISTER_REVISION], "REVISION after a WRITE of 0xFFFF");
  endtask

  // Code whose correlator has the longest LFSR advance, the last of group 63
  localparam int BOUNDARY_CODE = 511;

  // CPICH energy of BOUNDARY_CODE over a dwell from slot 14 at CPICH 30, SCH 28 and noise 20 LSB
  // rms per rail, +900 Hz, over every timing fraction, from python3 model/chain.py --frame-boundary.
  // A code that runs on past the frame end instead of restarting gives 104 to 112.
  localparam int BOUNDARY_ENERGY_LOW = 788;
  localparam int BOUNDARY_ENERGY_HIGH = 809;

  // Full search with the first CPICH dwell from slot 14, across the frame boundary
  task automatic test_umts_frame_boundary();
    report_t r;
    real start_ns;
    real frames;
    real reference;
    real limit;
    int energy;
    int value;
    watchdog_ns = 50.0e6;
    read_capability();

    // Place the cell so that the dwell starts in slot 14
    $display("%0.1f ns: UMTS search of code %0d with its CPICH dwell from slot 14", $realtime, BOUNDARY_CODE);
    #2000.0;
    reference = nominal($realtime) + cell_timing(boundary_half_chips);
    umts_carrier(TWIN_NOISE);
    add_umts_cell(BOUNDARY_CODE, reference, STRONG_CPICH, STRONG_SYNC, 900.0, 0.7);
    run_search(COMMAND_UMTS_SEARCH, 6.0 * FRAME_NS, r, start_ns);
    if (r.code != REPORT_UMTS_CELL || field16(r, 1) != BOUNDARY_CODE) begin
      fail($sformatf("frame boundary search: expected UMTS_CELL code %0d, got %s", BOUNDARY_CODE, report_text(r)));
    end

    // Check the dwell's slot, the energy against the model, the report and the search time
    value = dwell_start_slot(r, reference);
    $display("%0.1f ns: CPICH dwell started in slot %0d", $realtime, value);
    if (value != 14) fail($sformatf("CPICH dwell started in slot %0d, expected 14", value));
    energy = field16(r, 6);
    $display("%0.1f ns: CPICH energy %0d, model %0d to %0d", $realtime, energy, BOUNDARY_ENERGY_LOW, BOUNDARY_ENERGY_HIGH);
    if (real'(energy) < 0.9 * BOUNDARY_ENERGY_LOW || real'(energy) > 1.1 * BOUNDARY_ENERGY_HIGH) begin
      fail($sformatf("CPICH energy %0d across the frame boundary, model %0d to %0d", energy, BOUNDARY_ENERGY_LOW,
                     BOUNDARY_ENERGY_HIGH));
    end
    check_umts_cell(r, 0, "code across the frame boundary");
    frames = (r.end_ns - start_ns) / simulation(FRAME_NS);
    limit = 5.0 - real'(num_correlators) / 4.0;
    $display("%0.1f ns: search took %0.3f frames, limit %0.1f", $realtime, frames, limit);
    if (frames > limit) fail($sformatf("search took %0.3f frames, more than %0.1f", frames, limit));
    check_search_interrupt("frame boundary search done");
  endtask

  // GSM searches, soft resets in running searches and with every chain idle, noise-only searches
  task automatic test_gsm_soft_reset();
    report_t r;
    real start_ns;
    real fcch_ns;
    real frames;
    real reference;
    real reset_ns;
    int value;
    int position;
    int shift;
    int fcch_frame = 51 * random_range(0, 53000) + 10 * random_range(0, 4);
    int bsic = random_range(0, 63);
    watchdog_ns = 55.0e6;

    $display("%0.1f ns: soft reset in the SCH capture of a GSM search", $realtime);
    fcch_ns = $realtime + 0.5e6;
    gsm_carrier(fcch_ns, bsic, fcch_frame, 900.0, GSM_NOISE);
    send_command(COMMAND_GSM_SEARCH);
    #(fcch_ns + simulation(GSM_FRAME_NS + 120.0 * SYMBOL_NS) - $realtime);
    check_status_running(16'h0003, "GSM search");
    send_command(COMMAND_SOFT_RESET);
    expect_report(r, REPORT_SOFT_RESET_DONE, 20000.0, "soft reset in a GSM search");
    read_register(REGISTER_STATUS, value);
    if (value != 0) fail($sformatf("STATUS 0x%04h after a soft reset in a GSM search", value));

    $display("%0.1f ns: soft reset with every chain idle", $realtime);
    send_command(COMMAND_SOFT_RESET);
    expect_report(r, REPORT_SOFT_RESET_DONE, 20000.0, "soft reset idle");
    expect_quiet(20000.0, "after soft resets");

    $display("%0.1f ns: GSM search, BSIC %0d, two paths, -1800 Hz", $realtime, (bsic + 21) % 64);
    fcch_frame = 51 * random_range(0, 53000) + 10 * random_range(0, 4);
    fcch_ns = $realtime + 0.6e6 + real'(random_range(0, 1000)) * 100.0;
    gsm_carrier(fcch_ns, (bsic + 21) % 64, fcch_frame, -1800.0, GSM_NOISE);
    run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
    check_gsm_cell(r, fcch_frame, "GSM cell");
    check_search_interrupt("GSM search done");
    reference = gsm_frame_ns;
    position = field16(r, 7);

    // Place the next cell so that its SCH starts just after gsm_index wraps, which puts the window
    // start near the end of the counter and makes window_start + burst_offset pass 2,500
    shift = modulo(GSM_WRAP_POSITION - position, 2500);
    $display("%0.1f ns: GSM search of a cell %0d samples later on the GSM sample counter, position %0d expected",
             $realtime, shift, GSM_WRAP_POSITION);
    fcch_frame = 51 * random_range(0, 53000) + 10 * random_range(0, 3);
    fcch_ns = simulation(reference + real'(shift) * GSM_SAMPLE_NS);
    while (fcch_ns < $realtime + 0.3e6) fcch_ns += simulation(GSM_FRAME_NS);
    gsm_carrier(fcch_ns, (bsic + 42) % 64, fcch_frame, 1300.0, GSM_NOISE);
    gsm_phase = 1.7;
    run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
    check_gsm_cell(r, fcch_frame, "GSM cell across the counter wrap");
    check_gsm_position(r, GSM_WRAP_POSITION, "GSM cell across the counter wrap");
    check_search_interrupt("GSM search across the counter wrap done");
    check_strobes(1'b0, reference, start_ns - 1000.0, r.end_ns - 1000.0, 1, GSM_STROBE_LATE_NS, "first GSM cell strobe");
    reference = gsm_frame_ns;

    $display("%0.1f ns: GSM search of a cell with a bad SCH parity, gsm_strobe of the cell found last", $realtime);
    fcch_ns = $realtime + 0.6e6;
    gsm_carrier(fcch_ns, bsic, fcch_frame + 102, 400.0, GSM_NOISE);
    gsm_parity_error = 1'b1;
    run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
    expect_no_cell(r, 16'h10, 5, 5, "SCH CRC failure");
    check_search_interrupt("GSM search with a CRC failure done");
    check_strobes(1'b0, reference, start_ns, $realtime + 1.0, 1, GSM_STROBE_LATE_NS, "GSM cell strobe");
    gsm_parity_error = 1'b0;

    // The timeout ends on the GSM sample that completes GSM_TIMEOUT frames, which arrives up to one
    // sample period before that time, and its test and the 4-byte report add less than 4 us
    $display("%0.1f ns: GSM search on noise, GSM_TIMEOUT 2", $realtime);
    umts_carrier(100.0);
    write_register(REGISTER_GSM_TIMEOUT, 2);
    run_search(COMMAND_GSM_SEARCH, 4.0 * GSM_FRAME_NS, r, start_ns);
    expect_no_cell(r, 16'h10, 4, 4, "GSM noise");
    frames = (r.start_ns - start_ns) / simulation(GSM_FRAME_NS);
    $display("%0.1f ns: GSM timeout after %0.5f TDMA frames", $realtime, frames);
    if (r.start_ns - start_ns < simulation(2.0 * GSM_FRAME_NS - 2000.0) || r.start_ns - start_ns > simulation(2.0 * GSM_FRAME_NS + 6000.0)) begin
      fail($sformatf("GSM timeout after %0.5f TDMA frames, expected 2", frames));
    end
    check_search_interrupt("GSM noise search done");

    $display("%0.1f ns: soft reset, then a UMTS search on noise, gsm_strobe of the cell found last", $realtime);
    send_command(COMMAND_SOFT_RESET);
    reset_ns = command_end_ns;
    expect_report(r, REPORT_SOFT_RESET_DONE, 20000.0, "soft reset after GSM searches");
    run_search(COMMAND_UMTS_SEARCH, 5.0 * FRAME_NS, r, start_ns);
    expect_no_cell(r, 16'h20, 1, 3, "UMTS noise");
    if (r.code == REPORT_NO_CELL && r.data[2] == 1) check_search_time(r, start_ns, PSCH_STAGE_CYCLES, "UMTS noise");
    check_search_interrupt("UMTS noise search done");
    if (umts_strobes.size() != 0) fail("umts_strobe without a UMTS cell");
    frames = (r.end_ns - reset_ns) / simulation(GSM_FRAME_NS);
    check_strobes(1'b0, reference, reset_ns, r.end_ns, int'($floor(frames)), GSM_STROBE_LATE_NS,
                  "GSM cell strobe across a soft reset and a UMTS search");

    $display("%0.1f ns: follow-ups on the stored noise energies until the exclusion list is full", $realtime);
    for (int k = 2; k <= 9; k++) begin
      run_search(COMMAND_UMTS_FOLLOWUP, 0.2 * FRAME_NS, r, start_ns);
      expect_no_cell(r, 16'h20, k < 9 ? 1 : 6, k < 9 ? 1 : 6, $sformatf("follow-up %0d on noise", k));
      check_search_time(r, start_ns, k < 9 ? PEAK_SEARCH_CYCLES : 0, $sformatf("follow-up %0d on noise", k));
      read_register(REGISTER_STATUS, value);
      if (value != (16'h0008 | ((k < 8 ? k : 8) << 8))) fail($sformatf("STATUS 0x%04h after follow-up %0d", value, k));
    end
    write_register(REGISTER_IRQ_STATUS, 16'h0001);
  endtask

  // Pair of SCH on one slot timing, for the S-SCH test
  localparam real PAIR_NOISE = 10.0;
  localparam real PAIR_SYNC = 34.0;
  localparam int PAIR_SSCH_THRESHOLD = 8'h13;

  // Clean carrier of the aged follow-up, a cell on the Q rail and a P-SCH alone on the I rail
  localparam real RAILS_NOISE = 3.0;
  localparam real RAILS_CPICH = 8.0;
  localparam real RAILS_PSCH = 8.0;
  localparam real RAILS_SSCH = 6.0;

  // Strong peak of two cells that fails the S-SCH test, a weaker cell by follow-up, then aged energies

  task automatic test_umts_exclusion();
    report_t first;
    report_t second;
    report_t third;
    real start_ns;
    real prompt_frames;
    real frames;
    real reference [3];
    int value;
    int codes [3];
    watchdog_ns = 110.0e6;
    codes[0] = 8 * random_range(0, 5) + random_range(0, 7);
    codes[1] = 8 * random_range(22, 63) + random_range(0, 7);
    do codes[2] = random_code(codes[1] / 8); while (codes[2] / 8 == codes[0] / 8);

    // Two cells of SCH alone on one slot timing within a fraction of a sample, 0.09 dB apart, on
    // orthogonal rails at 0 Hz, so that neither adds to the other. The first one's group sends
    // SSC 1 in two slots, the second one's never. The S-SCH test runs at 1.1875, which the
    // close scores fail, while a Q block sum of that cell 16 low (its level puts the Q blocks
    // near 20) makes the second cell pass it.
    $display("%0.1f ns: UMTS search, codes %0d and %0d on one slot timing, code %0d 3 dB lower", $realtime,
             codes[0], codes[1], codes[2]);
    #2000.0;
    reference[0] = nominal($realtime) + cell_timing(boundary_half_chips);
    reference[1] = reference[0] + 3.0 * FRAME_NS / 15.0 + 0.15 * SAMPLE_NS;
    reference[2] = reference[0] + cell_timing(5120 * random_range(0, 14) + random_range(600, 4500)) - 0.3 * SAMPLE_NS;
    umts_carrier(PAIR_NOISE);
    add_umts_cell(codes[0], reference[0], 0.0, PAIR_SYNC, 0.0, QUADRATURE_ONLY);
    add_umts_cell(codes[1], reference[1], 0.0, PAIR_SYNC * 0.99, 0.0, IN_PHASE_ONLY);
    add_umts_cell(codes[2], reference[2], STRONG_CPICH * 0.708, STRONG_SYNC * 0.708, 0.0, IN_PHASE_ONLY);
    write_register(REGISTER_SSCH_THRESHOLD, PAIR_SSCH_THRESHOLD);
    run_search(COMMAND_UMTS_SEARCH, 4.0 * FRAME_NS, first, start_ns);
    expect_no_cell(first, 16'h20, 2, 2, "two cells on one slot timing");
    write_register(REGISTER_SSCH_THRESHOLD, RESET_VALUE[REGISTER_SSCH_THRESHOLD]);
    check_search_interrupt("S-SCH failure done");
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0108) fail($sformatf("STATUS 0x%04h after an S-SCH failure, expected stored energies and one exclusion", value));

    $display("%0.1f ns: follow-up past the rejected peak", $realtime);
    run_search(COMMAND_UMTS_FOLLOWUP, 3.0 * FRAME_NS, second, start_ns);
    check_umts_cell(second, 2, "weaker cell behind the rejected peak");
    prompt_frames = (second.end_ns - start_ns) / simulation(FRAME_NS);
    if (prompt_frames > followup_frames()) fail($sformatf("follow-up took %0.2f frames, more than %0.1f", prompt_frames, followup_frames()));
    check_search_interrupt("follow-up done");
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0208) fail($sformatf("STATUS 0x%04h after the follow-up, expected stored energies and two exclusions", value));

    // Energies are older than one frame now, so the follow-up must start over. The carrier holds
    // a cell on the Q rail and, at another timing, a P-SCH alone on the I rail, 0.35 dB weaker.
    // The cell's P-SCH peak lies near 75, where a Q square of the slot energy that drops a
    // partial-sum bit loses up to 20%, and the P-SCH alone then wins and fails the S-SCH test.
    // The cell's CPICH passes the default test, so only the raised threshold gives reason 3.
    $display("%0.1f ns: FOLLOWUP_AGE 1, follow-up on aged energies with CPICH_THRESHOLD raised in the S-SCH stage", $realtime);
    write_register(REGISTER_FOLLOWUP_AGE, 1);
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0200) fail($sformatf("STATUS 0x%04h with aged energies, expected two exclusions only", value));
    umts_carrier(RAILS_NOISE);
    add_umts_cell(codes[2], reference[2], RAILS_CPICH, RAILS_PSCH, 0.0, QUADRATURE_ONLY);
    cell_ssch[0] = RAILS_SSCH;
    add_umts_cell(codes[0], reference[2] + cell_timing(5120 * random_range(0, 14) + random_range(600, 4500)),
                  0.0, RAILS_PSCH * 0.96, 0.0, IN_PHASE_ONLY);
    cell_ssch[1] = 0.0;
    send_command(COMMAND_UMTS_FOLLOWUP);
    start_ns = command_end_ns;
    #(simulation(0.4 * FRAME_NS));
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0005) fail($sformatf("STATUS 0x%04h in the P-SCH stage of an aged follow-up, expected an empty exclusion list", value));
    #(start_ns + simulation(1.3 * FRAME_NS) - $realtime);
    read_register(REGISTER_STATUS, value);
    if ((value & 16'h0F07) != 16'h0105) fail($sformatf("STATUS 0x%04h in the S-SCH stage, expected one exclusion", value));
    write_register(REGISTER_CPICH_THRESHOLD, 16'h00FF);
    begin
      bit found;
      take_report(third, found, REPORT_UMTS_CELL, REPORT_GSM_CELL, REPORT_NO_CELL, 3.0 * FRAME_NS);
      if (!found) begin
        fail("no result of the aged follow-up within 4.3 frames");
        third.end_ns = $realtime;
      end
    end
    frames = (third.end_ns - start_ns) / simulation(FRAME_NS);
    $display("%0.1f ns: aged follow-up took %0.3f frames, the prompt one %0.3f", $realtime, frames, prompt_frames);
    expect_no_cell(third, 16'h20, 3, 3, "aged follow-up with CPICH_THRESHOLD 0xFF");
    if (frames < prompt_frames + 0.95) fail("aged follow-up did not accumulate a new frame");
    check_search_interrupt("aged follow-up done");
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0100) fail($sformatf("STATUS 0x%04h after the aged follow-up, expected one exclusion", value));
    check_strobes(1'b1, reference[2], second.end_ns, third.end_ns, 2, UMTS_STROBE_LATE_NS, "weaker cell strobe");
    write_register(REGISTER_CPICH_THRESHOLD, RESET_VALUE[REGISTER_CPICH_THRESHOLD]);
    write_register(REGISTER_FOLLOWUP_AGE, RESET_VALUE[REGISTER_FOLLOWUP_AGE]);
  endtask

  // GSM level plan at the specified lowest level, Es/N0 9 dB in 270.833 kHz on one path.
  // One path of amplitude A is 0.75 A rms per rail, and white noise of n rms per rail puts
  // 270.833 / 7680 of its power into the GSM band: 0.75 A = 46.8, n = 88.4, 100 LSB rms in total.
  localparam real GSM_LOWEST_AMPLITUDE = 62.4;
  localparam real GSM_LOWEST_NOISE = 88.4;

  // A clean GSM cell of one path is 62 LSB rms per rail over noise of 10, about 30 dB in the GSM channel
  localparam real GSM_CLEAN_NOISE = 10.0;

  task automatic test_gsm_lowest_level();
    report_t r;
    real start_ns;
    real fcch_ns;
    real frequency_hz = real'(random_range(-2000, 2000));
    int fcch_frame = 51 * random_range(0, 53000) + 10 * random_range(0, 3);
    int bsic = random_range(0, 63);
    int rfn;
    int error;
    int position;
    real reference;
    real expected_error;
    watchdog_ns = 70.0e6;

    $display("%0.1f ns: GSM search at Es/N0 9 dB, one path, BSIC %0d, %0.0f Hz", $realtime, bsic, frequency_hz);
    fcch_ns = $realtime + 0.5e6;
    gsm_carrier(fcch_ns, bsic, fcch_frame, frequency_hz, GSM_LOWEST_NOISE);
    gsm_amplitude = GSM_LOWEST_AMPLITUDE;
    gsm_path_gain = '{1.0, 0.0};
    run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
    if (r.code == REPORT_NO_CELL && r.data[2] == 5) begin
      $display("%0.1f ns: FCCH found, SCH CRC failed at the lowest level", $realtime);
    end else if (r.code != REPORT_GSM_CELL) begin
      fail($sformatf("FCCH at the lowest level: expected GSM_CELL or NO_CELL reason 5, got %s", report_text(r)));
    end else begin
      rfn = field24(r, 2);
      error = signed16(r, 5);
      expected_error = frequency_hz * 65536.0 / (1.0e9 / SYMBOL_NS);
      if (r.data[1] != bsic) fail($sformatf("lowest level: BSIC %0d, expected %0d", r.data[1], bsic));
      if (rfn == reduced_frame_number(fcch_frame + 11)) $display("%0.1f ns: first FCCH missed, the next one found", $realtime);
      else if (rfn != reduced_frame_number(fcch_frame + 1)) begin
        fail($sformatf("lowest level: reduced frame number 0x%05h, expected 0x%05h", rfn, reduced_frame_number(fcch_frame + 1)));
      end
      // Es/N0 9 dB is 6 dB in the 541.67 kHz band of the front end's FCCH table, below its 7 dB row
      // (119 Hz rms), so allow 4 times that figure, 115 units
      if (real'(error) < expected_error - 115.0 || real'(error) > expected_error + 115.0) begin
        fail($sformatf("lowest level: frequency error %0d, expected %0.0f (4.13 Hz units)", error, expected_error));
      end
      if (field16(r, 7) > 2499) fail($sformatf("lowest level: frame position %0d out of range", field16(r, 7)));
      $display("%0.1f ns: lowest level: BSIC %0d, frequency error %0d (source %0.1f)", $realtime, r.data[1], error, expected_error);
    end
    check_search_interrupt("GSM search at the lowest level done");

    // Search a clean cell, then the same cell on the same counter position with its carrier
    // turned by a quarter turn. The taps move from one rail to the other, and the frame
    // position must not move.
    $display("%0.1f ns: GSM search of a clean cell, one path, 0 Hz", $realtime);
    fcch_ns = $realtime + 0.5e6;
    gsm_carrier(fcch_ns, bsic, fcch_frame, 0.0, GSM_CLEAN_NOISE);
    gsm_path_gain = '{1.0, 0.0};
    gsm_phase = 0.0;
    run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
    check_gsm_cell(r, fcch_frame, "clean cell");
    check_search_interrupt("GSM search of a clean cell done");
    position = field16(r, 7);
    reference = gsm_frame_ns;

    $display("%0.1f ns: GSM search of the clean cell a quarter turn later, position %0d expected", $realtime, position);
    fcch_ns = simulation(reference);
    while (fcch_ns < $realtime + 0.3e6) fcch_ns += simulation(GSM_FRAME_NS);
    gsm_carrier(fcch_ns, (bsic + 1) % 64, fcch_frame, 0.0, GSM_CLEAN_NOISE);
    gsm_path_gain = '{1.0, 0.0};
    gsm_phase = PI / 2.0;
    run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
    check_gsm_cell(r, fcch_frame, "clean cell a quarter turn later");
    if (r.code == REPORT_GSM_CELL) begin
      $display("%0.1f ns: clean cell a quarter turn later: frame position %0d, expected %0d", $realtime, field16(r, 7), position);
      if (field16(r, 7) != position) fail($sformatf("clean cell a quarter turn later: frame position %0d, expected %0d", field16(r, 7), position));
    end
    check_search_interrupt("GSM search of the clean cell a quarter turn later done");

    $display("%0.1f ns: REVISION after GSM searches", $realtime);
    check_register(REGISTER_REVISION, RESET_VALUE[REGISTER_REVISION], "REVISION after GSM searches");
  endtask

  // Soft reset against a search result

  typedef struct {
    bit result_first;
    int registers_first;
    bit irq_rose;
    real result_ns;
    real command_end_ns;
    real irq_fall_ns;
    real irq_high_ns;
    int irq_status;
  } replay_t;

  localparam int SEARCH_DONE = 16'h0001;
  localparam int KEPT_BITS = 16'h0006;

  // The result of the replayed search is queued between the release and this time
  localparam real REPLAY_RESULT_BEFORE_NS = 5.5e6;

  real irq_rise_ns = -1.0;
  real irq_fall_ns = -1.0;

  always @(posedge irq) irq_rise_ns = $realtime;
  always @(negedge irq) irq_fall_ns = $realtime;

  // Start from rst_n on a fixed clk_main phase with hi_clk stopped, so that every replay puts the
  // search result in the same clk_main cycle after the release. The SOFT_RESET restarts hi_clk at
  // reset_at_ns after the release, after `reads` READs sent back to back. A negative reset_at_ns
  // lets the search end. With clear_by_write, a W1C write of search done ends on the same hi_clk
  // edge as the SOFT_RESET would, so the parser takes both in the same cycle.
  task automatic replay_search(input real reset_at_ns, input int reads, input bit set_kept_bits, output replay_t outcome,
                               input bit clear_by_write = 1'b0);
    real release_ns;
    real restart_ns;
    real done_ns;
    report_t got [$];
    report_t r;
    int value;
    outcome.result_first = 1'b0;
    outcome.registers_first = 0;
    outcome.irq_rose = 1'b0;
    outcome.result_ns = -1.0;
    outcome.command_end_ns = -1.0;
    outcome.irq_fall_ns = -1.0;
    outcome.irq_high_ns = -1.0;

    // Reset on a fixed phase of both clocks
    wait (!host_busy);
    wait (!host_clock_enable);
    @(posedge clk_main);
    #1.0;
    assert_reset();
    #(RESET_MINIMUM_NS);
    release_reset();
    release_ns = $realtime;
    adc_source_pkg::noise_state = 32'h2545_f491 ^ seed;
    forget_reports_before_reset();
    reports.delete();
    wait_host_ready();
    write_register(REGISTER_GSM_TIMEOUT, 1);
    send_command(COMMAND_GSM_SEARCH);

    // Set packet error and report drop while the search runs
    if (set_kept_bits) begin
      byte unsigned bad_packet [$];
      bad_packet = '{COMMAND_READ, REGISTER_ID};
      bad_packet.push_back(crc8(bad_packet) ^ 8'h01);
      send_bytes(bad_packet, 1'b0);
      for (int k = 0; k < 16; k++) send_read(REGISTER_ID);
      #20000.0;
      reports.delete();
      read_register(REGISTER_REPORT_DROPS, value);
      check_register(REGISTER_IRQ_STATUS, KEPT_BITS, "packet error and report drop in a search");
    end

    if (reset_at_ns < 0.0) begin
      expect_report(r, REPORT_NO_CELL, REPLAY_RESULT_BEFORE_NS, "replayed search");
      outcome.result_ns = r.start_ns - release_ns;
      outcome.result_first = 1'b1;
      return;
    end

    // SOFT_RESET, with hi_clk stopped until then
    restart_ns = release_ns + reset_at_ns - real'(reads) * 7.0 * HOST_PERIOD_NS - (clear_by_write ? 6.0 * HOST_PERIOD_NS : 0.0);
    if (restart_ns < $realtime + 10.0) begin
      fail($sformatf("replay: SOFT_RESET at %0.1f ns comes before the search has started", reset_at_ns));
      return;
    end
    #(restart_ns - $realtime);
    if (host_clock_enable || host_busy) fail("replay: hi_clk still running before the SOFT_RESET");
    irq_rise_ns = -1.0;
    irq_fall_ns = -1.0;
    for (int k = 0; k < reads; k++) send_read(REGISTER_DC_SHIFT);
    if (clear_by_write) begin
      write_register(REGISTER_IRQ_STATUS, SEARCH_DONE);
      outcome.command_end_ns = command_end_ns;
      #2000.0;
      outcome.irq_rose = irq_rise_ns >= 0.0;
      outcome.irq_fall_ns = irq_fall_ns >= 0.0 ? irq_fall_ns - outcome.command_end_ns : -1.0;
      expect_report(r, REPORT_NO_CELL, 20000.0, "replayed search with a W1C write");
      reports.delete();
      read_register(REGISTER_IRQ_STATUS, value);
      outcome.irq_status = value;
      return;
    end
    send_command(COMMAND_SOFT_RESET);
    outcome.command_end_ns = command_end_ns;
    expect_report(r, REPORT_SOFT_RESET_DONE, 20000.0, "replayed SOFT_RESET");
    done_ns = r.start_ns;
    outcome.irq_rose = irq_rise_ns >= 0.0;
    outcome.irq_fall_ns = irq_fall_ns >= 0.0 ? irq_fall_ns - outcome.command_end_ns : -1.0;
    outcome.irq_high_ns = (irq_rise_ns >= 0.0 && irq_fall_ns > irq_rise_ns) ? irq_fall_ns - irq_rise_ns : -1.0;
    if (irq !== 1'b0) fail($sformatf("replay: irq %b at SOFT_RESET_DONE with only search done enabled", irq));

    // Result and register reports ahead of SOFT_RESET_DONE
    got = reports;
    reports.delete();
    foreach (got[k]) begin
      if (got[k].start_ns > done_ns) fail($sformatf("replay: %s after SOFT_RESET_DONE", report_text(got[k])));
      else if (got[k].code == REPORT_NO_CELL && got[k].data[1] == 8'h10 && got[k].data[2] == 4) outcome.result_first = 1'b1;
      else if (got[k].code == REPORT_REGISTER && got[k].data[1] == REGISTER_DC_SHIFT) outcome.registers_first++;
      else fail($sformatf("replay: unexpected %s before SOFT_RESET_DONE", report_text(got[k])));
    end

    // Search done must read 0 after SOFT_RESET_DONE, whatever the search did
    read_register(REGISTER_IRQ_STATUS, value);
    outcome.irq_status = value;
    if (value != (set_kept_bits ? KEPT_BITS : 0)) begin
      fail($sformatf("replay: IRQ_STATUS 0x%04h after SOFT_RESET_DONE, expected 0x%04h", value, set_kept_bits ? KEPT_BITS : 0));
    end
    check_register(REGISTER_IRQ_ENABLE, RESET_VALUE[REGISTER_IRQ_ENABLE], "IRQ_ENABLE after a replayed SOFT_RESET");
    expect_quiet(real'(reads + 1) * 2000.0, "after a replayed SOFT_RESET");
  endtask

  function automatic string replay_text(replay_t outcome);
    string result = "none";
    string interrupt = "stayed low";
    if (outcome.result_first) result = "before SOFT_RESET_DONE";
    if (outcome.irq_rose) interrupt = "rose";
    return $sformatf("result %s, %0d REGISTER reports, irq %s, IRQ_STATUS 0x%04h", result, outcome.registers_first, interrupt,
                     outcome.irq_status);
  endfunction

  task automatic test_soft_reset_irq();
    replay_t calibration;
    replay_t outcome;
    replay_t boundary;
    replay_t written;
    report_t done;
    real early_ns;
    real late_ns;
    real middle_ns;
    int value;
    int replays = 0;
    watchdog_ns = 200.0e6;

    $display("%0.1f ns: REVISION after reset", $realtime);
    check_register(REGISTER_REVISION, METAL_REVISION, "REVISION after reset");
    umts_carrier(100.0);

    // Replay the search to its end to find the time of its result
    $display("%0.1f ns: GSM search on noise with GSM_TIMEOUT 1, replayed from rst_n, to its NO_CELL", $realtime);
    replay_search(-1.0, 0, 1'b0, calibration);
    $display("%0.1f ns: result report starts %0.1f ns after the release", $realtime, calibration.result_ns);
    check_register(REGISTER_REVISION, METAL_REVISION, "REVISION after a GSM search");
    check_search_interrupt("replayed search done");

    // Bisect the SOFT_RESET time down to a third of a clk_main period. The execute cycle moves
    // by at most one cycle per step, so the earliest time that still gives the result is the
    // first cycle whose result survives: the CRC write cycle when host_tx pops at once, else
    // the next. The control unit bench probes which one it is.
    $display("%0.1f ns: SOFT_RESET times around the result, bisected to a third of a clk_main period", $realtime);
    early_ns = calibration.result_ns - 3000.0;
    late_ns = calibration.result_ns;
    replay_search(early_ns, 0, 1'b0, outcome);
    replays++;
    $display("%0.1f ns: SOFT_RESET at %0.2f ns: %s", $realtime, early_ns, replay_text(outcome));
    if (outcome.result_first) fail("SOFT_RESET 3 us before the result did not stop the search");
    replay_search(late_ns, 0, 1'b0, boundary);
    replays++;
    $display("%0.1f ns: SOFT_RESET at %0.2f ns: %s", $realtime, late_ns, replay_text(boundary));
    if (!boundary.result_first) fail("SOFT_RESET during the result report lost the report in flight");
    while (late_ns - early_ns > period_ns / 3.0) begin
      middle_ns = (early_ns + late_ns) / 2.0;
      replay_search(middle_ns, 0, 1'b0, outcome);
      replays++;
      $display("%0.1f ns: SOFT_RESET at %0.2f ns: %s", $realtime, middle_ns, replay_text(outcome));
      if (outcome.result_first) begin
        late_ns = middle_ns;
        boundary = outcome;
      end else begin
        early_ns = middle_ns;
      end
    end

    $display("%0.1f ns: earliest SOFT_RESET that the result survives, host output idle: restart at %0.2f ns, %0.2f ns earlier gives none",
             $realtime, late_ns, late_ns - early_ns);
    if (!boundary.result_first) fail("earliest SOFT_RESET with a result: the result did not arrive ahead of SOFT_RESET_DONE");
    $display("%0.1f ns: earliest SOFT_RESET with a result: irq %s", $realtime,
             boundary.irq_rose ? $sformatf("high for %0.1f ns", boundary.irq_high_ns) : "stayed low");
    if (boundary.irq_rose && (boundary.irq_high_ns < 0.0 || boundary.irq_high_ns > 3.0 * period_ns + 0.1)) begin
      fail($sformatf("earliest SOFT_RESET with a result: irq high for %0.1f ns, more than one ho_clk period", boundary.irq_high_ns));
    end

    $display("%0.1f ns: the same SOFT_RESET behind a READ report", $realtime);
    replay_search(late_ns, 1, 1'b0, outcome);
    replays++;
    $display("%0.1f ns: %s, irq high for %0.1f ns", $realtime, replay_text(outcome), outcome.irq_high_ns);
    if (outcome.registers_first != 1) fail("SOFT_RESET behind a READ: the REGISTER report did not arrive");
    if (outcome.result_first) fail("SOFT_RESET behind a READ: the result arrived ahead of SOFT_RESET_DONE");
    if (outcome.irq_rose && (outcome.irq_high_ns < 0.0 || outcome.irq_high_ns > 3.0 * period_ns + 0.1)) begin
      fail($sformatf("SOFT_RESET behind a READ: irq high for %0.1f ns, more than one ho_clk period", outcome.irq_high_ns));
    end

    // Shift by whole ho_clk periods, which keeps the phase of hi_clk to clk_main
    $display("%0.1f ns: SOFT_RESET on each nibble of the result report", $realtime);
    for (int nibble = 1; nibble <= 9; nibble++) begin
      replay_search(late_ns + real'(3 * nibble) * period_ns, 0, 1'b0, outcome);
      replays++;
      $display("%0.1f ns: SOFT_RESET %0d cycles after the result was queued: %s", $realtime, 3 * nibble, replay_text(outcome));
      if (!outcome.result_first) fail($sformatf("SOFT_RESET on nibble %0d of the result: the report in flight was lost", nibble));
    end

    // Three READ reports ahead of the result keep it queued until the SOFT_RESET. A W1C write of
    // search done, taken in the same cycle as that SOFT_RESET, times irq against a clear one cycle
    // earlier: SOFT_RESET clears from the cycle after it, so irq may fall one ho_clk period later.
    $display("%0.1f ns: SOFT_RESET with the result queued behind READ reports, packet error and report drop set", $realtime);
    replay_search(late_ns + 20.0 * period_ns, 3, 1'b1, outcome);
    replays++;
    $display("%0.1f ns: %s, irq fell %0.1f ns after the packet", $realtime, replay_text(outcome), outcome.irq_fall_ns);
    if (!outcome.irq_rose) fail("queued result: irq did not rise, so the result was not queued before the SOFT_RESET");
    if (outcome.result_first) fail("queued result: the result report arrived ahead of SOFT_RESET_DONE");
    $display("%0.1f ns: the same with a W1C write of search done in place of the SOFT_RESET", $realtime);
    replay_search(late_ns + 20.0 * period_ns, 3, 1'b1, written, 1'b1);
    replays++;
    $display("%0.1f ns: irq fell %0.1f ns after the W1C write, %0.1f ns after the SOFT_RESET", $realtime,
             written.irq_fall_ns, outcome.irq_fall_ns);
    if (!written.irq_rose || written.irq_fall_ns < 0.0 || written.irq_status != KEPT_BITS) begin
      fail($sformatf("queued result: the W1C write of search done left IRQ_STATUS 0x%04h", written.irq_status));
    end
    if (outcome.irq_fall_ns < written.irq_fall_ns || outcome.irq_fall_ns > written.irq_fall_ns + 3.0 * period_ns + 0.1) begin
      fail($sformatf("queued result: irq fell %0.1f ns after the SOFT_RESET packet, more than one ho_clk period after a W1C write (%0.1f ns)",
                     outcome.irq_fall_ns, written.irq_fall_ns));
    end
    $display("%0.1f ns: %0d replays", $realtime, replays);

    // Bits 1 and 2 and their enables stay through SOFT_RESET
    $display("%0.1f ns: packet error and report drop kept through SOFT_RESET, every bit enabled", $realtime);
    write_register(REGISTER_IRQ_ENABLE, 16'h0007);
    check_register(REGISTER_IRQ_STATUS, KEPT_BITS, "before SOFT_RESET");
    wait_irq(1'b1, "packet error and report drop enabled");
    irq_fall_ns = -1.0;
    send_command(COMMAND_SOFT_RESET);
    expect_report(done, REPORT_SOFT_RESET_DONE, 20000.0, "SOFT_RESET with bits 1 and 2 set");
    if (irq_fall_ns >= 0.0 || irq !== 1'b1) fail("irq fell in a SOFT_RESET with packet error and report drop set");
    check_register(REGISTER_IRQ_STATUS, KEPT_BITS, "after SOFT_RESET");
    check_register(REGISTER_IRQ_ENABLE, 16'h0007, "IRQ_ENABLE after SOFT_RESET");
    check_register(REGISTER_GSM_TIMEOUT, 1, "GSM_TIMEOUT after SOFT_RESET");
    write_register(REGISTER_IRQ_STATUS, KEPT_BITS);
    wait_irq(1'b0, "packet error and report drop cleared");
    check_register(REGISTER_IRQ_STATUS, 0, "after a W1C write");

    // Clear search done by SOFT_RESET with every bit enabled
    $display("%0.1f ns: search done through SOFT_RESET with every bit enabled, REVISION during a search", $realtime);
    send_command(COMMAND_GSM_SEARCH);
    #20000.0;
    check_register(REGISTER_REVISION, METAL_REVISION, "REVISION during a GSM search");
    check_status_running(16'h0003, "GSM search");
    begin
      report_t r;
      expect_report(r, REPORT_NO_CELL, 6.0e6, "GSM search after SOFT_RESET");
    end
    wait_irq(1'b1, "search done");
    check_register(REGISTER_IRQ_STATUS, SEARCH_DONE, "search done");
    send_command(COMMAND_SOFT_RESET);
    expect_report(done, REPORT_SOFT_RESET_DONE, 20000.0, "SOFT_RESET after search done");
    if (irq !== 1'b0) fail("irq still set after SOFT_RESET cleared search done");
    check_register(REGISTER_IRQ_STATUS, 0, "search done after SOFT_RESET");
    check_register(REGISTER_IRQ_ENABLE, 16'h0007, "IRQ_ENABLE after the second SOFT_RESET");
    check_register(REGISTER_REVISION, METAL_REVISION, "REVISION after SOFT_RESET");
    write_register(REGISTER_IRQ_ENABLE, RESET_VALUE[REGISTER_IRQ_ENABLE]);
    write_register(REGISTER_GSM_TIMEOUT, RESET_VALUE[REGISTER_GSM_TIMEOUT]);
  endtask

  // Host link under load

  // Two SOFT_RESET packets whose last nibbles lie 160, 180 or 200 ns apart. Each pair starts on
  // another phase of hi_clk against clk_main, and each SOFT_RESET must get its SOFT_RESET_DONE.
  task automatic test_soft_reset_pairs();
    int trials [3] = '{12, 24, 12};
    report_t got [$];
    real first_ns;
    real gap_ns;
    int done_count;
    $display("%0.1f ns: SOFT_RESET pairs with their last nibbles 160, 180 and 200 ns apart", $realtime);
    for (int spacing = 0; spacing < 3; spacing++) begin
      int idle = 4 + spacing;
      int pairs = 0;
      quiet = 1'b1;
      for (int trial = 0; trial < trials[spacing]; trial++) begin
        #(real'(random_range(0, 867)) / 100.0);
        send_command(COMMAND_SOFT_RESET);
        first_ns = command_end_ns;
        repeat (idle - 1) @(posedge hi_clk);
        send_command(COMMAND_SOFT_RESET);
        gap_ns = command_end_ns - first_ns;
        #3000.0;
        got = reports;
        reports.delete();
        done_count = 0;
        foreach (got[k]) if (got[k].code == REPORT_SOFT_RESET_DONE) done_count++;
        if (gap_ns < real'(20 * idle + 80) - 2.0 || gap_ns > real'(20 * idle + 80) + 2.0) begin
          fail($sformatf("SOFT_RESET pair: last nibbles %0.1f ns apart, expected %0d ns", gap_ns, 20 * idle + 80));
        end
        if (done_count != 2 || got.size() != 2) begin
          quiet = 1'b0;
          foreach (got[k]) $display("    %s", report_text(got[k]));
          fail($sformatf("SOFT_RESET pair %0.1f ns apart, trial %0d: %0d SOFT_RESET_DONE in %0d reports, expected 2",
                         gap_ns, trial, done_count, got.size()));
        end
        pairs++;
      end
      quiet = 1'b0;
      $display("%0.1f ns: %0d SOFT_RESET pairs %0d ns apart, two SOFT_RESET_DONE each", $realtime, pairs, 20 * idle + 80);
    end
  endtask

  // A READ of PACKET_ERRORS or REPORT_DROPS among 30 READs one idle hi_clk period apart, behind a
  // one-nibble packet. The queue fills after about ten READs, so a READ from there on may lose its
  // report. A lost report must leave the count, and the next READ must report every error since
  // the last reported READ, or every drop, its own included.
  task automatic test_read_clear_full_queue(int counter);
    localparam int READS = 30;
    string name = counter == REGISTER_PACKET_ERRORS ? "PACKET_ERRORS" : "REPORT_DROPS";
    report_t got [$];
    int value;
    int dropped_cases = 0;
    $display("%0.1f ns: READ of %s among %0d READs with the report queue full", $realtime, name, READS);

    // Clear the count by a READ that is reported
    read_register(counter, value);
    for (int place = 8; place < 24 && dropped_cases < 3; place++) begin
      int reported = -1;
      int lost;
      int expected;

      // Send a one-nibble packet and the READs, then let the queue drain
      quiet = 1'b1;
      send_nibbles('{4'h5});
      for (int k = 0; k < READS; k++) send_read(k == place ? counter : 3 + k % 11);
      #8000.0;
      got = reports;
      reports.delete();
      quiet = 1'b0;
      foreach (got[k]) begin
        if (got[k].code == REPORT_REGISTER && got[k].data[1] == counter) reported = field16(got[k], 2);
        else if (got[k].code != REPORT_REGISTER && got[k].code != REPORT_PACKET_ERROR) begin
          fail($sformatf("READs with the queue full: unexpected %s", report_text(got[k])));
        end
      end
      lost = READS + 1 - got.size();

      // Expected count of the next READ
      if (counter == REGISTER_PACKET_ERRORS) begin
        if (reported >= 0 && reported != 1) fail($sformatf("READ %0d of PACKET_ERRORS reported %0d, expected 1", place, reported));
        expected = reported < 0 ? 1 : 0;
      end else begin
        expected = reported < 0 ? lost : lost - reported;
      end
      read_register(counter, value);
      $display("%0.1f ns: READ %0d of %s %s, %0d of %0d reports lost, next READ %0d, expected %0d", $realtime, place,
               name, reported < 0 ? "dropped" : $sformatf("reported %0d", reported), lost, READS + 1, value, expected);
      if (value != expected) begin
        fail($sformatf("%s read %0d after a READ whose report was %s, expected %0d", name, value,
                       reported < 0 ? "dropped" : "sent", expected));
      end
      if (reported < 0) dropped_cases++;
    end
    if (dropped_cases == 0) fail($sformatf("no READ of %s lost its report in the full queue", name));
  endtask

  // Five SOFT_RESET packets, then 44 one-nibble packets, all one idle hi_clk period apart.
  // Every packet must be taken: PACKET_ERRORS counts 44, each SOFT_RESET gets its
  // SOFT_RESET_DONE ahead of the PACKET_ERROR reports, and each PACKET_ERROR report is either
  // sent or counted as a drop.
  task automatic test_host_fifo_flood();
    localparam int RESETS = 5;
    localparam int FLOOD = 44;
    report_t got [$];
    int done_count = 0;
    int error_reports = 0;
    int value;
    int drops;
    $display("%0.1f ns: %0d SOFT_RESET and %0d one-nibble packets one idle period apart", $realtime, RESETS, FLOOD);
    read_register(REGISTER_PACKET_ERRORS, value);
    read_register(REGISTER_REPORT_DROPS, value);
    #2000.0;
    quiet = 1'b1;
    for (int k = 0; k < RESETS; k++) send_command(COMMAND_SOFT_RESET);
    for (int k = 0; k < FLOOD; k++) send_nibbles('{4'(random_word())});
    #10000.0;
    quiet = 1'b0;
    got = reports;
    reports.delete();
    foreach (got[k]) begin
      if (got[k].code == REPORT_SOFT_RESET_DONE) begin
        done_count++;
        if (error_reports != 0) fail("packet flood: SOFT_RESET_DONE after a PACKET_ERROR report of a later packet");
      end else if (got[k].code == REPORT_PACKET_ERROR && got[k].data[1] == 2) begin
        error_reports++;
      end else begin
        fail($sformatf("packet flood: unexpected %s", report_text(got[k])));
      end
    end
    read_register(REGISTER_PACKET_ERRORS, value);
    read_register(REGISTER_REPORT_DROPS, drops);
    $display("%0.1f ns: %0d SOFT_RESET_DONE, %0d PACKET_ERROR reports, PACKET_ERRORS %0d, REPORT_DROPS %0d", $realtime,
             done_count, error_reports, value, drops);
    if (value != FLOOD) fail($sformatf("packet flood: PACKET_ERRORS 0x%04h, expected 0x%04h", value, FLOOD));
    if (done_count != RESETS) fail($sformatf("packet flood: %0d SOFT_RESET_DONE for %0d SOFT_RESET", done_count, RESETS));
    if (error_reports + drops != FLOOD) begin
      fail($sformatf("packet flood: %0d PACKET_ERROR reports and %0d drops for %0d packets", error_reports, drops, FLOOD));
    end
  endtask

  // READ 0x40, 0x41 and 0x42, a READ of a counter and a SOFT_RESET, one idle hi_clk period apart
  // plus the extra idle periods given. The reports that reach the pins must be the first of the
  // four REGISTER reports in order, then SOFT_RESET_DONE. Returns the counter's reported value,
  // or -1 when the SOFT_RESET discarded its report.
  task automatic read_before_soft_reset(int counter, int extra_idle [4], string what, output int reported);
    report_t got [$];
    int addresses [4] = '{8'h40, 8'h41, 8'h42, counter};
    int sent = 0;
    string text = "";
    reported = -1;
    quiet = 1'b1;
    send_read(addresses[0]);
    for (int k = 1; k < 4; k++) begin
      repeat (extra_idle[k - 1]) @(posedge hi_clk);
      send_read(addresses[k]);
    end
    repeat (extra_idle[3]) @(posedge hi_clk);
    send_command(COMMAND_SOFT_RESET);

    // Take the reports once the link is quiet
    #6000.0;
    quiet = 1'b0;
    got = reports;
    reports.delete();
    foreach (got[k]) text = k == 0 ? report_text(got[k]) : $sformatf("%s, %s", text, report_text(got[k]));
    $display("%0.1f ns: %s: %s", $realtime, what, text);
    while (sent < got.size() && sent < 4 && got[sent].code == REPORT_REGISTER && got[sent].data[1] == addresses[sent]) begin
      if (sent < 3 && field16(got[sent], 2) != 0) fail($sformatf("%s: %s, expected 0", what, report_text(got[sent])));
      if (sent == 3) reported = field16(got[sent], 2);
      sent++;
    end
    if (got.size() != sent + 1 || got[sent].code != REPORT_SOFT_RESET_DONE) begin
      fail($sformatf("%s: %0d reports, not REGISTER reports in order then SOFT_RESET_DONE", what, got.size()));
    end
  endtask

  // Extra idle hi_clk periods of a case: none in the first, then one or two at random places
  function automatic void case_spacing(int index, output int extra_idle [4]);
    extra_idle = '{0, 0, 0, 0};
    for (int k = 0; k < index && k < 2; k++) extra_idle[random_range(0, 3)]++;
  endfunction

  // A counter is reduced by the value that a READ reported only when the REGISTER report reaches
  // the pins. A report that a SOFT_RESET discards leaves the count.
  task automatic test_counter_clear();
    localparam int CASES = 4;
    localparam int FLOOD = 16;
    int value;
    int errors_made;
    int discarded_cases = 0;
    watchdog_ns = $realtime + 1.0e6;

    // Read a count whose report is sent, then read it again
    errors_made = random_range(1, 3);
    $display("%0.1f ns: PACKET_ERRORS read twice after %0d one-nibble packets", $realtime, errors_made);
    check_register(REGISTER_PACKET_ERRORS, 0, "PACKET_ERRORS after reset");
    for (int k = 0; k < errors_made; k++) begin
      send_nibbles('{4'(random_word())});
      expect_packet_error(2, "one-nibble packet");
    end
    check_register(REGISTER_PACKET_ERRORS, errors_made, "PACKET_ERRORS after one-nibble packets");
    check_register(REGISTER_PACKET_ERRORS, 0, "PACKET_ERRORS after a reported READ");

    // READ of PACKET_ERRORS whose report a SOFT_RESET discards
    for (int c = 0; c < CASES; c++) begin
      int extra_idle [4];
      int reported;
      string what = $sformatf("PACKET_ERRORS case %0d", c + 1);
      case_spacing(c, extra_idle);
      read_register(REGISTER_PACKET_ERRORS, value);
      read_register(REGISTER_REPORT_DROPS, value);
      send_nibbles('{4'(random_word())});
      expect_packet_error(2, what);
      #(real'(random_range(0, 867)) / 100.0);
      read_before_soft_reset(REGISTER_PACKET_ERRORS, extra_idle, what, reported);
      if (reported > 1) fail($sformatf("%s: READ of PACKET_ERRORS reported %0d, expected 1", what, reported));
      if (reported < 0) discarded_cases++;
      read_register(REGISTER_PACKET_ERRORS, value);
      $display("%0.1f ns: %s: extra idle periods %0d %0d %0d %0d, READ %s, next READ %0d, expected %0d", $realtime, what,
               extra_idle[0], extra_idle[1], extra_idle[2], extra_idle[3],
               reported < 0 ? "discarded" : $sformatf("reported %0d", reported), value, reported < 0 ? 1 : 1 - reported);
      if (value != (reported < 0 ? 1 : 1 - reported)) begin
        fail($sformatf("%s: PACKET_ERRORS 0x%04h after a READ whose report was %s, expected 0x%04h", what, value,
                       reported < 0 ? "discarded" : "sent", reported < 0 ? 1 : 1 - reported));
      end
    end

    // READ of REPORT_DROPS whose report a SOFT_RESET discards, after a flood of READs
    for (int c = 0; c < CASES; c++) begin
      report_t got [$];
      int extra_idle [4];
      int addresses [$];
      int next = 0;
      int drops;
      int reported;
      int expected;
      string what = $sformatf("REPORT_DROPS case %0d", c + 1);
      case_spacing(c, extra_idle);
      read_register(REGISTER_PACKET_ERRORS, value);
      read_register(REGISTER_REPORT_DROPS, value);

      // Flood READs back to back and count the reports that arrive
      quiet = 1'b1;
      for (int k = 0; k < FLOOD; k++) begin
        addresses.push_back(3 + random_range(0, 10));
        send_read(addresses[k]);
      end
      #8000.0;
      quiet = 1'b0;
      got = reports;
      reports.delete();
      foreach (got[k]) begin
        while (next < FLOOD && addresses[next] != got[k].data[1]) next++;
        if (got[k].code != REPORT_REGISTER || next >= FLOOD || field16(got[k], 2) != RESET_VALUE[got[k].data[1]]) begin
          fail($sformatf("%s: flood report out of order or wrong: %s", what, report_text(got[k])));
        end
        next++;
      end
      drops = FLOOD - got.size();
      $display("%0.1f ns: %s: %0d READs, %0d reports, %0d dropped", $realtime, what, FLOOD, got.size(), drops);
      if (drops == 0) fail($sformatf("%s: no report dropped by %0d READs back to back", what, FLOOD));

      #(real'(random_range(0, 867)) / 100.0);
      read_before_soft_reset(REGISTER_REPORT_DROPS, extra_idle, what, reported);
      if (reported >= 0 && reported != drops) fail($sformatf("%s: READ of REPORT_DROPS reported %0d, expected %0d", what, reported, drops));
      if (reported < 0) discarded_cases++;
      expected = reported < 0 ? drops : drops - reported;
      read_register(REGISTER_REPORT_DROPS, value);
      $display("%0.1f ns: %s: extra idle periods %0d %0d %0d %0d, READ %s, next READ %0d, expected %0d", $realtime, what,
               extra_idle[0], extra_idle[1], extra_idle[2], extra_idle[3],
               reported < 0 ? "discarded" : $sformatf("reported %0d", reported), value, expected);
      if (value != expected) begin
        fail($sformatf("%s: REPORT_DROPS 0x%04h after a READ whose report was %s, expected 0x%04h", what, value,
                       reported < 0 ? "discarded" : "sent", expected));
      end
      check_register(REGISTER_REPORT_DROPS, 0, $sformatf("%s: REPORT_DROPS after a reported READ", what));
    end
    if (discarded_cases == 0) fail("no SOFT_RESET discarded the REGISTER report of a counter");
    write_register(REGISTER_IRQ_STATUS, 16'h0007);
  endtask

  task automatic test_host_pressure();
    watchdog_ns = 3.0e6;
    test_soft_reset_pairs();
    test_read_clear_full_queue(REGISTER_PACKET_ERRORS);
    test_read_clear_full_queue(REGISTER_REPORT_DROPS);
    test_host_fifo_flood();
    test_counter_clear();
  endtask

  // Searches on extreme inputs

  // UMTS search with the ADC powered down, so that every sample is 0
  task automatic test_umts_silent();
    report_t r;
    real start_ns;
    int value;
    watchdog_ns = 50.0e6;
    $display("%0.1f ns: UMTS search with the ADC powered down", $realtime);
    umts_carrier(UMTS_NOISE);
    write_register(REGISTER_CONTROL, 16'h0001);

    // Start after the channel filter has filled from reset (28 samples), so that the search
    // keeps the sequencer timeline
    #5000.0;
    run_search(COMMAND_UMTS_SEARCH, 5.0 * FRAME_NS, r, start_ns);
    expect_no_cell(r, 16'h20, 1, 1, "UMTS search on a silent input");
    check_search_time(r, start_ns, PSCH_STAGE_CYCLES, "UMTS search on a silent input");
    check_search_interrupt("UMTS search on a silent input done");
    if (umts_strobes.size() != 0) fail("umts_strobe after a search on a silent input");
    read_register(REGISTER_STATUS, value);
    if (value != 16'h0108) fail($sformatf("STATUS 0x%04h after a search on a silent input, expected one exclusion", value));
    write_register(REGISTER_CONTROL, 16'h0000);
  endtask

  // Clean GSM carrier of one path, 2,424 Hz below the channel, with random data in every burst but
  // the FCCH and SCH. The last 64 symbols before each FCCH turn the phase by +pi/2 in 7 of 8
  // symbols, as legal data can, so the FCCH test may pass a run of samples before the tone comes.
  // The error must be the tone's within 12 units, four times the front end's 12 Hz rms at 20 dB.
  localparam int GSM_TONE_LEAD = 64;
  localparam real GSM_CLEAN_TOLERANCE = 12.0;

  task automatic test_gsm_data_before_fcch();
    report_t r;
    real start_ns;
    real fcch_ns;
    int fcch_frame = 1001211;
    watchdog_ns = 50.0e6;
    $display("%0.1f ns: GSM search of a clean cell, BSIC 31, -2424 Hz, tone-like data for %0d symbols before the FCCH",
             $realtime, GSM_TONE_LEAD);
    fcch_ns = $realtime + 2.0e6;
    gsm_carrier(fcch_ns, 31, fcch_frame, -2424.0, GSM_CLEAN_NOISE);
    gsm_path_gain = '{1.0, 0.0};
    gsm_tone_lead = GSM_TONE_LEAD;
    run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
    check_gsm_cell(r, fcch_frame, "clean cell with data before the FCCH", GSM_CLEAN_TOLERANCE);
    if (r.code == REPORT_GSM_CELL && field24(r, 2) != reduced_frame_number(fcch_frame + 1)) begin
      fail("clean cell with data before the FCCH: the first FCCH was missed");
    end
    check_search_interrupt("GSM search with data before the FCCH done");
  endtask

  task automatic test_search_inputs();
    test_umts_silent();
    test_gsm_data_before_fcch();
    test_fcch_lead();
    test_fcch_long_run();
  endtask

  // Clean GSM carriers of one path whose last 64 symbols before each FCCH burst turn the phase by
  // +pi/2 on seven symbols of eight. d'(n) is 1 on every 8th symbol of that lead, the last symbol
  // before the burst included. The FCCH test can pass on the lead, and the frequency error must
  // still be the tone's within the clean-carrier tolerance. The noise puts the
  // carrier about 37 dB above the noise in the 541.67 kHz band: 0.75 x 83 = 62.3 LSB rms per
  // rail against 3.3 LSB rms, of which 541.67 / 7680 of the power falls in the band.
  localparam int FCCH_LEAD_CARRIERS = 8;
  localparam real GSM_QUIET_NOISE = 3.3;

  task automatic test_fcch_lead();
    report_t r;
    real start_ns;
    real fcch_ns;
    watchdog_ns = $realtime + 100.0e6;
    $display("%0.1f ns: %0d clean GSM carriers with tone-like data for %0d symbols before each FCCH", $realtime,
             FCCH_LEAD_CARRIERS, GSM_TONE_LEAD);
    for (int c = 0; c < FCCH_LEAD_CARRIERS; c++) begin
      int bsic = random_range(0, 63);
      int fcch_frame = 51 * random_range(0, 53000) + 10 * random_range(0, 4);
      real frequency_hz = real'(random_range(-3000, 3000));
      real lead_frames = real'(random_range(300, 800)) / 1000.0;
      string what = $sformatf("carrier %0d of %0d", c + 1, FCCH_LEAD_CARRIERS);

      // Place the FCCH 0.3 to 0.8 TDMA frames after the search command
      fcch_ns = $realtime + simulation(lead_frames * GSM_FRAME_NS);
      gsm_carrier(fcch_ns, bsic, fcch_frame, frequency_hz, GSM_QUIET_NOISE);
      gsm_path_gain = '{1.0, 0.0};
      gsm_phase = real'(random_range(0, 628)) / 100.0;

      // Set d(n) one symbol further back, so that d'(n) is 0 on the first of the 64 symbols too
      gsm_tone_lead = GSM_TONE_LEAD + 1;
      gsm_lead_flip = 1;
      $display("%0.1f ns: %s: BSIC %0d, FCCH in frame %0d, %0.0f Hz, search %0.3f TDMA frames before the FCCH",
               $realtime, what, bsic, fcch_frame, frequency_hz, lead_frames);
      run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
      check_gsm_cell(r, fcch_frame, what, GSM_CLEAN_TOLERANCE);
      if (r.code == REPORT_GSM_CELL && field24(r, 2) != reduced_frame_number(fcch_frame + 1)) begin
        fail($sformatf("%s: the first FCCH was missed", what));
      end
      check_search_interrupt($sformatf("%s: search done", what));
    end
  endtask

  // Lead carriers at FCCH_RUN values of 240 to 320 samples. A run that begins on the lead is then
  // longer than the tone alone, and the frequency sum must still lie inside the burst.
  localparam int FCCH_LONG_RUNS [4] = '{16'h00F0, 16'h0100, 16'h0120, 16'h0140};
  localparam real FCCH_LONG_RUN_HZ [4] = '{-1988.0, 1430.0, -2617.0, 2206.0};

  task automatic test_fcch_long_run();
    report_t r;
    real start_ns;
    real fcch_ns;
    watchdog_ns = $realtime + 60.0e6;
    $display("%0.1f ns: clean GSM carriers with tone-like data before each FCCH at long FCCH_RUN values", $realtime);
    foreach (FCCH_LONG_RUNS[k]) begin
      int bsic = random_range(0, 63);
      int fcch_frame = 51 * random_range(0, 53000) + 10 * random_range(0, 4);
      real lead_frames = real'(random_range(300, 800)) / 1000.0;
      string what = $sformatf("FCCH_RUN 0x%04h", FCCH_LONG_RUNS[k]);

      // Set the run length before the carrier, so that the FCCH keeps its place after the command
      write_register(REGISTER_FCCH_RUN, FCCH_LONG_RUNS[k]);
      fcch_ns = $realtime + simulation(lead_frames * GSM_FRAME_NS);
      gsm_carrier(fcch_ns, bsic, fcch_frame, FCCH_LONG_RUN_HZ[k], GSM_QUIET_NOISE);
      gsm_path_gain = '{1.0, 0.0};
      gsm_phase = real'(random_range(0, 628)) / 100.0;
      gsm_tone_lead = GSM_TONE_LEAD + 1;
      gsm_lead_flip = 1;
      $display("%0.1f ns: %s: BSIC %0d, FCCH in frame %0d, %0.0f Hz, search %0.3f TDMA frames before the FCCH",
               $realtime, what, bsic, fcch_frame, FCCH_LONG_RUN_HZ[k], lead_frames);
      run_search(COMMAND_GSM_SEARCH, 14.0 * GSM_FRAME_NS, r, start_ns);
      check_gsm_cell(r, fcch_frame, what, GSM_CLEAN_TOLERANCE);
      if (r.code == REPORT_GSM_CELL && field24(r, 2) != reduced_frame_number(fcch_frame + 1)) begin
        fail($sformatf("%s: the first FCCH was missed", what));
      end
      check_search_interrupt($sformatf("%s: search done", what));
    end

    // Restore the default run
    write_register(REGISTER_FCCH_RUN, RESET_VALUE[REGISTER_FCCH_RUN]);
    check_register(REGISTER_FCCH_RUN, RESET_VALUE[REGISTER_FCCH_RUN], "FCCH_RUN after the long runs");
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_state = 32'h1357_9bdf ^ (seed * 32'h9e37_79b9);
    if (bench_state == 0) bench_state = 1;
    adc_source_pkg::main_period_ns = period_ns;
    adc_source_pkg::noise_state = 32'h2545_f491 ^ seed;
    build_tables();
    $display("test %s, seed %0d, clk_main period %0.4f ns", test_name, seed, period_ns);
    if (PART_CORRELATORS < 4 || PART_CORRELATORS > 8) begin
      fail("NUM_CORRELATORS is not defined 4 to 8: set it in the bench defines of the design file");
    end
    $display("part of %0d correlators, CAPABILITY 0x%04h expected", PART_CORRELATORS, PART_CAPABILITY);
    check_source();

    // Power up with two pulses: the first sets the reset synchronizers, so that the second
    // gives every asynchronous reset an edge, whatever the start state of a simulation.
    #1.0;
    rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    rst_n = 1'b1;
    #(2.0 * HOST_PERIOD_NS);
    powered = 1'b1;
    assert_reset();
    #(RESET_MINIMUM_NS + 37.0);
    release_reset();
    wait_host_ready();
    case (test_name)
      "workload": test_workload();
      "gsm_soft_reset": test_gsm_soft_reset();
      "host_link": test_host_link();
      "resets": test_resets();
      "umts_exclusion": test_umts_exclusion();
      "gsm_lowest_level": test_gsm_lowest_level();
      "soft_reset_irq": test_soft_reset_irq();
      "umts_frame_boundary": test_umts_frame_boundary();
      "host_pressure": test_host_pressure();
      "soft_reset_pairs": test_soft_reset_pairs();
      "read_clear_packet_errors": test_read_clear_full_queue(REGISTER_PACKET_ERRORS);
      "read_clear_report_drops": test_read_clear_full_queue(REGISTER_REPORT_DROPS);
      "host_fifo_flood": test_host_fifo_flood();
      "search_inputs": test_search_inputs();
      "umts_silent": test_umts_silent();
      "gsm_data_before_fcch": test_gsm_data_before_fcch();
      "fcch_lead": test_fcch_lead();
      "fcch_long_run": test_fcch_long_run();
      "counter_clear": test_counter_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    #1000.0;
    while (reports.size() > 0) begin
      fail($sformatf("report left over at the end: %s", report_text(reports[0])));
      void'(reports.pop_front());
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
