// Host command parser
module packet_parser (
  input  logic        clk,
  input  logic        rst_n,

  // Host FIFO
  input  logic        fifo_empty,
  input  logic [8:0]  fifo_data,
  output logic        fifo_read,

  // Register file
  output logic        register_write,
  output logic        register_read,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data,
  output logic        packet_error,
  output logic        soft_reset_execute,

  // Search sequencer
  input  logic        search_busy,
  output logic        gsm_search,
  output logic        umts_search,
  output logic        umts_followup,
  output logic        search_reset,

  // Report queue
  output logic        report_request,
  output logic [3:0]  report_length,
  input  logic [3:0]  report_index,
  output logic [7:0]  report_byte,
  output logic [15:0] report_value,
  input  logic        report_taken,
  input  logic        read_hold
);

  localparam logic [7:0] CODE_WRITE = 8'h01;
  localparam logic [7:0] CODE_READ = 8'h02;
  localparam logic [7:0] CODE_GSM_SEARCH = 8'h10;
  localparam logic [7:0] CODE_UMTS_SEARCH = 8'h20;
  localparam logic [7:0] CODE_UMTS_FOLLOWUP = 8'h21;
  localparam logic [7:0] CODE_SOFT_RESET = 8'h30;
  localparam logic [7:0] REPORT_REGISTER = 8'h81;
  localparam logic [7:0] REPORT_BUSY = 8'h82;
  localparam logic [7:0] REPORT_PACKET_ERROR = 8'h83;

  logic [2:0] byte_count;
  logic [7:0] command;
  logic [7:0] payload [3];
  logic [7:0] crc;
  logic       odd_nibbles;
  logic       packet_ready;
  logic [7:0] crc_next;
  logic [2:0] expected_count;
  logic       command_known;
  logic       is_search;
  logic [1:0] error_reason;
  logic       needs_report;
  logic       report_free;
  logic       read_free;
  logic       execute;
  logic [7:0] report_buffer [4];
  logic [3:0] reset_count;

  // CRC-8, x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc_in, input logic [7:0] data);
    logic [7:0] value;
    value = crc_in ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  // Take entries until the end marker of a packet
  assign fifo_read = !fifo_empty && !packet_ready;
  assign crc_next = crc8_byte(crc, fifo_data[7:0]);

  // Classify the received packet
  always_comb begin
    command_known = 1'b1;
    expected_count = 3'd2;
    unique case (command)
      CODE_WRITE: expected_count = 3'd5;
      CODE_READ: expected_count = 3'd3;
      CODE_GSM_SEARCH, CODE_UMTS_SEARCH, CODE_UMTS_FOLLOWUP, CODE_SOFT_RESET: expected_count = 3'd2;
      default: command_known = 1'b0;
    endcase
  end

  always_comb begin
    if (byte_count == 3'd0) begin
      error_reason = 2'd2;
    end else if (!command_known) begin
      error_reason = 2'd3;
    end else if (odd_nibbles || (byte_count != expected_count)) begin
      error_reason = 2'd2;
    end else if (crc != 8'd0) begin
      error_reason = 2'd1;
    end else begin
      error_reason = 2'd0;
    end
  end

  assign is_search = (command == CODE_GSM_SEARCH) || (command == CODE_UMTS_SEARCH) ||
                     (command == CODE_UMTS_FOLLOWUP);
  assign needs_report = (error_reason != 2'd0) || (command == CODE_READ) || (is_search && search_busy);

  // The report buffer takes a new report in the cycle that the queue takes the last one. A READ
  // waits a cycle longer, so that it reads a counter after an earlier READ's report has joined the
  // part in flight, and while the report queue holds READs after a flush.
  assign report_free = !report_request || report_taken;
  assign read_free = !report_request && !read_hold;

  // Execute when the report buffer allows; a search waits for the end of a soft reset. SOFT_RESET_DONE
  // reports are kept by the report queue, so no other packet waits for them.
  always_comb begin
    execute = 1'b0;
    if (packet_ready) begin
      if (is_search) begin
        execute = !search_reset && (!needs_report || report_free);
      end else if (needs_report) begin
        execute = ((error_reason == 2'd0) && (command == CODE_READ)) ? read_free : report_free;
      end else begin
        execute = 1'b1;
      end
    end
  end

  // Register access in the execute cycle
  assign register_address = payload[0];
  assign register_write_data = {payload[1], payload[2]};
  assign register_write = execute && (error_reason == 2'd0) && (command == CODE_WRITE);
  assign register_read = execute && (error_reason == 2'd0) && (command == CODE_READ);

  // Packet accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 3'd0;
      command <= 8'd0;
      crc <= 8'd0;
      odd_nibbles <= 1'b0;
      packet_ready <= 1'b0;
      for (int index = 0; index < 3; index++) begin
        payload[index] <= 8'd0;
      end
    end else if (execute) begin
      byte_count <= 3'd0;
      crc <= 8'd0;
      packet_ready <= 1'b0;
    end else if (fifo_read) begin
      if (fifo_data[8]) begin
        packet_ready <= 1'b1;
        odd_nibbles <= fifo_data[0];
      end else begin
        crc <= crc_next;
        if (byte_count != 3'd7) begin
          byte_count <= byte_count + 3'd1;
        end
        if (byte_count == 3'd0) begin
          command <= fifo_data[7:0];
        end
        for (int index = 0; index < 3; index++) begin
          if (byte_count == 3'(index + 1)) begin
            payload[index] <= fifo_data[7:0];
          end
        end
      end
    end
  end

  // Command outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gsm_search <= 1'b0;
      umts_search <= 1'b0;
      umts_followup <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      gsm_search <= execute && (error_reason == 2'd0) && !search_busy && (command == CODE_GSM_SEARCH);
      umts_search <= execute && (error_reason == 2'd0) && !search_busy && (command == CODE_UMTS_SEARCH);
      umts_followup <= execute && (error_reason == 2'd0) && !search_busy && (command == CODE_UMTS_FOLLOWUP);
      packet_error <= execute && (error_reason != 2'd0);
    end
  end

  // Soft reset, restarted by every SOFT_RESET; the report queue counts its SOFT_RESET_DONE
  assign soft_reset_execute = execute && (error_reason == 2'd0) && (command == CODE_SOFT_RESET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_reset <= 1'b0;
      reset_count <= 4'd0;
    end else begin
      if (soft_reset_execute) begin
        search_reset <= 1'b1;
        reset_count <= 4'd15;
      end else if (reset_count != 4'd0) begin
        reset_count <= reset_count - 4'd1;
      end else begin
        search_reset <= 1'b0;
      end
    end
  end

  // Report buffer; a SOFT_RESET discards a report that the queue has not taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_request <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        report_buffer[index] <= 8'd0;
      end
    end else if (soft_reset_execute) begin
      report_request <= 1'b0;
    end else if (execute && needs_report) begin
      report_request <= 1'b1;
      if (error_reason != 2'd0) begin
        report_buffer[0] <= REPORT_PACKET_ERROR;
        report_buffer[1] <= {6'd0, error_reason};
      end else if (command == CODE_READ) begin
        report_buffer[0] <= REPORT_REGISTER;
        report_buffer[1] <= payload[0];
        report_buffer[2] <= register_read_data[15:8];
        report_buffer[3] <= register_read_data[7:0];
      end else begin
        report_buffer[0] <= REPORT_BUSY;
        report_buffer[1] <= command;
      end
    end else if (report_taken) begin
      report_request <= 1'b0;
    end
  end

  // Report length from its code
  assign report_length = (report_buffer[0] == REPORT_REGISTER) ? 4'd4 : 4'd2;
  assign report_byte = report_buffer[report_index[1:0]];
  assign report_value = {report_buffer[2], report_buffer[3]};

endmodule
