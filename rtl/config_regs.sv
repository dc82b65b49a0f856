// Register file
module config_regs #(
  parameter int NUM_CORRELATORS = 4,
  parameter int EXCLUSION_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_ho,
  input  logic        ho_step,

  // Parser access
  input  logic        register_write,
  input  logic        register_read,
  input  logic [7:0]  register_address,
  input  logic [15:0] register_write_data,
  output logic [15:0] register_read_data,

  // Events and status
  input  logic        packet_error,
  input  logic [1:0]  report_drops_new,
  input  logic        report_taken,
  input  logic        report_dropped,
  input  logic [15:0] report_value,
  input  logic        soft_reset_execute,
  input  logic        queue_discard,
  input  logic        counter_sent,
  input  logic        counter_sent_drops,
  input  logic [15:0] counter_sent_value,
  input  logic        search_done,
  input  logic        search_reset,
  input  logic [15:0] status,

  // Settings
  output logic        adc_power_down,
  output logic        strobes_off,
  output logic [3:0]  dc_shift,
  output logic [3:0]  psch_shift,
  output logic [7:0]  psch_threshold,
  output logic [7:0]  ssch_threshold,
  output logic [7:0]  cpich_threshold,
  output logic [7:0]  fcch_threshold,
  output logic [15:0] fcch_run,
  output logic [7:0]  gsm_timeout,
  output logic [7:0]  followup_age,

  output logic        irq_out
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_DC_SHIFT = 8'h05;
  localparam logic [7:0] ADDRESS_PSCH_SHIFT = 8'h06;
  localparam logic [7:0] ADDRESS_PSCH_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDRESS_SSCH_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_CPICH_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDRESS_FCCH_THRESHOLD = 8'h0A;
  localparam logic [7:0] ADDRESS_FCCH_RUN = 8'h0B;
  localparam logic [7:0] ADDRESS_GSM_TIMEOUT = 8'h0C;
  localparam logic [7:0] ADDRESS_FOLLOWUP_AGE = 8'h0D;
  localparam logic [7:0] ADDRESS_PACKET_ERRORS = 8'h0E;
  localparam logic [7:0] ADDRESS_REPORT_DROPS = 8'h0F;
  localparam logic [7:0] ADDRESS_CAPABILITY = 8'h10;
  localparam logic [7:0] ADDRESS_REVISION = 8'h11;
  localparam logic [15:0] CHIP_ID = 16'h504E;
  // Build figures: correlators, CPICH rounds per code group, exclusion list entries
  localparam int CPICH_ROUNDS = (8 + NUM_CORRELATORS - 1) / NUM_CORRELATORS;
  localparam logic [15:0] CAPABILITY = {4'd0, 4'(EXCLUSION_ENTRIES), 4'(CPICH_ROUNDS), 4'(NUM_CORRELATORS)};

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] packet_errors;
  logic [15:0] report_drops;
  logic [15:0] errors_in_flight;
  logic [15:0] drops_in_flight;
  logic        errors_read_waiting;
  logic        drops_read_waiting;
  logic        read_errors;
  logic        read_drops;
  logic        written_errors;
  logic        written_drops;
  logic        flight_write;
  logic [15:0] flight_select;
  logic [16:0] flight_operand;
  logic [16:0] flight_sum;
  logic [15:0] flight_next;
  logic [15:0] counter_reported;
  logic [15:0] sent_count;
  logic [15:0] sent_kept;
  logic [15:0] errors_kept;
  logic [16:0] drops_kept;
  logic [2:0]  irq_events;
  logic        irq_level;
  logic [3:0]  metal_revision;

  // Read the metal revision from its tie cells
  metal_revision u_metal_revision (
    .revision(metal_revision)
  );

  function automatic logic written(input logic [7:0] address);
    return register_write && (register_address == address);
  endfunction

  // Read-write settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 3'b001;
      adc_power_down <= 1'b0;
      strobes_off <= 1'b0;
      dc_shift <= 4'hA;
      psch_shift <= 4'h8;
      psch_threshold <= 8'h2E;
      ssch_threshold <= 8'h18;
      cpich_threshold <= 8'h18;
      fcch_threshold <= 8'h0B;
      fcch_run <= 16'h008C;
      gsm_timeout <= 8'h0C;
      followup_age <= 8'h08;
    end else begin
      if (written(ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= register_write_data[2:0];
      end
      if (written(ADDRESS_CONTROL)) begin
        adc_power_down <= register_write_data[0];
        strobes_off <= register_write_data[1];
      end
      if (written(ADDRESS_DC_SHIFT)) begin
        dc_shift <= register_write_data[3:0];
      end
      if (written(ADDRESS_PSCH_SHIFT)) begin
        psch_shift <= register_write_data[3:0];
      end
      if (written(ADDRESS_PSCH_THRESHOLD)) begin
        psch_threshold <= register_write_data[7:0];
      end
      if (written(ADDRESS_SSCH_THRESHOLD)) begin
        ssch_threshold <= register_write_data[7:0];
      end
      if (written(ADDRESS_CPICH_THRESHOLD)) begin
        cpich_threshold <= register_write_data[7:0];
      end
      if (written(ADDRESS_FCCH_THRESHOLD)) begin
        fcch_threshold <= register_write_data[7:0];
      end
      if (written(ADDRESS_FCCH_RUN)) begin
        fcch_run <= register_write_data;
      end
      if (written(ADDRESS_GSM_TIMEOUT)) begin
        gsm_timeout <= register_write_data[7:0];
      end
      if (written(ADDRESS_FOLLOWUP_AGE)) begin
        followup_age <= register_write_data[7:0];
      end
    end
  end

  // Interrupt status, an event wins over a clear in the same cycle
  assign irq_events = {report_drops_new != 2'd0, packet_error, search_done};

  // SOFT_RESET clears search done in every cycle of search_reset and wins over a same-cycle event,
  // because the report of that event is discarded with the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
    end else begin
      if (written(ADDRESS_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~register_write_data[2:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (search_reset) begin
        irq_status[0] <= 1'b0;
      end
    end
  end

  // Saturating counters. Beside each, the part that REGISTER reports in the report queue carry
  // and that has not yet been sent. A READ reports the count less that part, and its
  // report joins the part once the queue has written it, so a dropped report leaves its count. The
  // count and the part fall by a report's value when the report is sent, and a SOFT_RESET's flush
  // empties the part, because it discards those reports.
  assign read_errors = register_read && (register_address == ADDRESS_PACKET_ERRORS);
  assign read_drops = register_read && (register_address == ADDRESS_REPORT_DROPS);
  assign counter_reported = register_address[0] ? report_drops - drops_in_flight
                                                : packet_errors - errors_in_flight;

  // Take a sent report off its count
  assign sent_count = counter_sent_drops ? report_drops : packet_errors;
  assign sent_kept = sent_count - counter_sent_value;
  assign errors_kept = (counter_sent && !counter_sent_drops) ? sent_kept : packet_errors;
  assign drops_kept = {1'b0, (counter_sent && counter_sent_drops) ? sent_kept : report_drops}
                      + {15'd0, report_drops_new};

  // Add a written report to the part in flight, or take a sent one off it. The report queue holds
  // a sent report back in a cycle that writes a parser report. A report on the pins when a flush
  // empties the part leaves it at 0.
  assign written_errors = report_taken && !report_dropped && errors_read_waiting;
  assign written_drops = report_taken && !report_dropped && drops_read_waiting;
  assign flight_write = written_errors || written_drops;
  assign flight_select = (written_drops || (!flight_write && counter_sent_drops)) ? drops_in_flight : errors_in_flight;
  assign flight_operand = flight_write ? {1'b0, report_value} : ~{1'b0, counter_sent_value};
  assign flight_sum = {1'b0, flight_select} + flight_operand + {16'd0, !flight_write};
  assign flight_next = (!flight_write && flight_sum[16]) ? 16'd0 : flight_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_read_waiting <= 1'b0;
      drops_read_waiting <= 1'b0;
      errors_in_flight <= 16'd0;
      drops_in_flight <= 16'd0;
    end else begin
      if (read_errors) begin
        errors_read_waiting <= 1'b1;
      end else if (report_taken || soft_reset_execute) begin
        errors_read_waiting <= 1'b0;
      end
      if (read_drops) begin
        drops_read_waiting <= 1'b1;
      end else if (report_taken || soft_reset_execute) begin
        drops_read_waiting <= 1'b0;
      end
      if (queue_discard) begin
        errors_in_flight <= 16'd0;
        drops_in_flight <= 16'd0;
      end else begin
        if (written_errors || (counter_sent && !counter_sent_drops)) begin
          errors_in_flight <= flight_next;
        end
        if (written_drops || (counter_sent && counter_sent_drops)) begin
          drops_in_flight <= flight_next;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_errors <= 16'd0;
      report_drops <= 16'd0;
    end else begin
      if (packet_error && (errors_kept != 16'hFFFF)) begin
        packet_errors <= errors_kept + 16'd1;
      end else begin
        packet_errors <= errors_kept;
      end
      report_drops <= drops_kept[16] ? 16'hFFFF : drops_kept[15:0];
    end
  end

  // Check that a sent report never takes more than its count, and that a write and a send never meet
  always_ff @(posedge clk) begin
    if (rst_n && counter_sent) begin
      assert (sent_count >= counter_sent_value);
      assert (!flight_write);
    end
  end

  // Read multiplexer
  always_comb begin
    unique case (register_address)
      ADDRESS_ID: register_read_data = CHIP_ID;
      ADDRESS_STATUS: register_read_data = status;
      ADDRESS_IRQ_STATUS: register_read_data = {13'd0, irq_status};
      ADDRESS_IRQ_ENABLE: register_read_data = {13'd0, irq_enable};
      ADDRESS_CONTROL: register_read_data = {14'd0, strobes_off, adc_power_down};
      ADDRESS_DC_SHIFT: register_read_data = {12'd0, dc_shift};
      ADDRESS_PSCH_SHIFT: register_read_data = {12'd0, psch_shift};
      ADDRESS_PSCH_THRESHOLD: register_read_data = {8'd0, psch_threshold};
      ADDRESS_SSCH_THRESHOLD: register_read_data = {8'd0, ssch_threshold};
      ADDRESS_CPICH_THRESHOLD: register_read_data = {8'd0, cpich_threshold};
      ADDRESS_FCCH_THRESHOLD: register_read_data = {8'd0, fcch_threshold};
      ADDRESS_FCCH_RUN: register_read_data = fcch_run;
      ADDRESS_GSM_TIMEOUT: register_read_data = {8'd0, gsm_timeout};
      ADDRESS_FOLLOWUP_AGE: register_read_data = {8'd0, followup_age};
      ADDRESS_PACKET_ERRORS: register_read_data = counter_reported;
      ADDRESS_REPORT_DROPS: register_read_data = counter_reported;
      ADDRESS_CAPABILITY: register_read_data = CAPABILITY;
      ADDRESS_REVISION: register_read_data = {12'd0, metal_revision};
      default: register_read_data = 16'd0;
    endcase
  end

  // Interrupt pin, stepped with the host output clock and launched on its falling edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else if (ho_step) begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  always_ff @(negedge clk_ho or negedge rst_n) begin
    if (!rst_n) begin
      irq_out <= 1'b0;
    end else begin
      irq_out <= irq_level;
    end
  end

endmodule
