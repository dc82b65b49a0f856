// Report queue, whole packets only, with a count of SOFT_RESET_DONE reports ahead of its packets
module report_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       search_reset,
  input  logic       soft_reset_execute,
  output logic       done_overflow,

  // Parser reports
  input  logic       parser_request,
  input  logic [3:0] parser_length,
  input  logic [7:0] parser_byte,
  output logic       parser_taken,

  // Sequencer reports
  input  logic       sequencer_request,
  input  logic [3:0] sequencer_length,
  input  logic [7:0] sequencer_byte,
  output logic       sequencer_taken,
  output logic       sequencer_queued,

  output logic [3:0] report_index,
  output logic       report_drop,
  output logic       queue_discard,

  // Counter reports sent
  output logic        read_hold,
  output logic        counter_sent,
  output logic        counter_sent_drops,
  output logic [15:0] counter_sent_value,

  // Host output
  output logic       queue_empty,
  output logic [7:0] queue_data,
  input  logic       queue_pop,
  input  logic [3:0] packet_bytes_left
);

  localparam logic [7:0] REPORT_REGISTER = 8'h81;
  localparam logic [7:0] REPORT_SOFT_RESET_DONE = 8'hC0;
  localparam logic [7:0] ADDRESS_PACKET_ERRORS = 8'h0E;
  localparam logic [7:0] ADDRESS_REPORT_DROPS = 8'h0F;
  // CRC-8 of the one-byte SOFT_RESET_DONE report
  localparam logic [7:0] SOFT_RESET_DONE_CRC = 8'h4E;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_BYTES,
    WRITE_CRC
  } write_state_t;

  typedef enum logic [1:0] {
    SNOOP_IDLE,
    SNOOP_ADDRESS,
    SNOOP_HIGH,
    SNOOP_LOW
  } snoop_state_t;

  write_state_t write_state;
  snoop_state_t snoop_state;
  logic [7:0]   sent_high;
  logic [7:0]   sent_low;
  logic         sent_ready;
  logic         sent_owed;
  logic [7:0]   memory [32];
  logic [5:0]   read_pointer;
  logic [5:0]   write_pointer;
  logic [5:0]   commit_pointer;
  logic         source_sequencer;
  logic [3:0]   length;
  logic [7:0]   crc;
  logic [7:0]   source_byte;
  logic [5:0]   used;
  logic         take_parser;
  logic         take_sequencer;
  logic [3:0]   request_length;
  logic         fits;
  logic         memory_write;
  logic [7:0]   memory_data;
  logic         flush_pending;
  logic         flush_next;
  logic         flush;
  logic         abort_parser;
  logic [2:0]   done_pending;
  logic         done_sending;
  logic         done_start;
  logic         done_add;
  logic         at_packet_start;

  // CRC-8, x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc_in, input logic [7:0] data);
    logic [7:0] value;
    value = crc_in ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  assign source_byte = source_sequencer ? sequencer_byte : parser_byte;
  assign used = write_pointer - read_pointer;

  // Take one report at a time, the parser first. The parser drops its report when it executes a
  // SOFT_RESET, and a sequencer report is void during a soft reset.
  assign take_parser = parser_request && !parser_taken && !soft_reset_execute;
  assign take_sequencer = !take_parser && sequencer_request && !sequencer_taken && !search_reset;
  assign request_length = take_parser ? parser_length : sequencer_length;
  assign fits = ({2'd0, used} + {3'd0, request_length} + 8'd1) <= 8'd32;

  // A SOFT_RESET discards every packet behind the one on the pins, and the report being written, in
  // the first cycle of the soft reset, so that its clear of search done meets the result report
  // queued in that cycle. The pointers move in a cycle without a pop, which comes at most every
  // other cycle. A parser report being written stops in the execute cycle, as the parser drops it.
  assign flush = flush_next || flush_pending;
  assign queue_discard = flush && !queue_pop;
  assign abort_parser = soft_reset_execute && !source_sequencer && (write_state != WRITE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      source_sequencer <= 1'b0;
      length <= 4'd0;
      report_index <= 4'd0;
      crc <= 8'd0;
      write_pointer <= 6'd0;
      commit_pointer <= 6'd0;
      flush_pending <= 1'b0;
      flush_next <= 1'b0;
      parser_taken <= 1'b0;
      sequencer_taken <= 1'b0;
      sequencer_queued <= 1'b0;
      report_drop <= 1'b0;
    end else begin
      parser_taken <= 1'b0;
      sequencer_taken <= 1'b0;
      sequencer_queued <= 1'b0;
      report_drop <= 1'b0;
      flush_next <= soft_reset_execute;
      if (flush) begin
        write_state <= WRITE_IDLE;
        flush_pending <= queue_pop;
        if (!queue_pop) begin
          write_pointer <= read_pointer + (done_sending ? 6'd0 : {2'd0, packet_bytes_left});
          commit_pointer <= read_pointer + (done_sending ? 6'd0 : {2'd0, packet_bytes_left});
        end
      end else if (abort_parser) begin
        write_state <= WRITE_IDLE;
      end else begin
        unique case (write_state)
          WRITE_IDLE: begin
            report_index <= 4'd0;
            crc <= 8'd0;
            source_sequencer <= take_sequencer;
            length <= request_length;
            if (take_parser || take_sequencer) begin
              if (fits) begin
                write_state <= WRITE_BYTES;
              end else begin
                report_drop <= 1'b1;
                parser_taken <= take_parser;
                sequencer_taken <= take_sequencer;
              end
            end
          end
          WRITE_BYTES: begin
            crc <= crc8_byte(crc, source_byte);
            write_pointer <= write_pointer + 6'd1;
            report_index <= report_index + 4'd1;
            if (report_index == length - 4'd1) begin
              write_state <= WRITE_CRC;
            end
          end
          WRITE_CRC: begin
            write_pointer <= write_pointer + 6'd1;
            commit_pointer <= write_pointer + 6'd1;
            write_state <= WRITE_IDLE;
            parser_taken <= !source_sequencer;
            sequencer_taken <= source_sequencer;
            sequencer_queued <= source_sequencer;
          end
          default: write_state <= WRITE_IDLE;
        endcase
      end
    end
  end

  // Packet storage
  assign memory_write = !flush && !abort_parser && ((write_state == WRITE_BYTES) || (write_state == WRITE_CRC));
  assign memory_data = (write_state == WRITE_CRC) ? crc : source_byte;

  always_ff @(posedge clk) begin
    if (memory_write) begin
      memory[write_pointer[4:0]] <= memory_data;
    end
  end

  // SOFT_RESET_DONE reports, counted rather than stored, so that a later SOFT_RESET keeps them. Each is
  // counted as its SOFT_RESET clears the stored packets, and goes ahead of the packets stored since,
  // after the soft reset. A ninth outstanding SOFT_RESET_DONE is dropped and counted as a drop.
  assign at_packet_start = !done_sending && (packet_bytes_left == 4'd0);
  assign done_start = queue_pop && at_packet_start && (done_pending != 3'd0);
  assign done_add = flush && !queue_pop && ((done_pending != 3'd7) || done_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 3'd0;
      done_sending <= 1'b0;
      done_overflow <= 1'b0;
    end else begin
      done_overflow <= flush && !queue_pop && !done_add;
      if (done_add && !done_start) begin
        done_pending <= done_pending + 3'd1;
      end else if (done_start && !done_add) begin
        done_pending <= done_pending - 3'd1;
      end
      if (done_start) begin
        done_sending <= 1'b1;
      end else if (queue_pop) begin
        done_sending <= 1'b0;
      end
    end
  end

  // Read side, committed bytes only
  assign queue_empty = (done_pending != 3'd0) ? search_reset : (read_pointer == commit_pointer);
  always_comb begin
    if (done_sending) begin
      queue_data = SOFT_RESET_DONE_CRC;
    end else if (at_packet_start && (done_pending != 3'd0)) begin
      queue_data = REPORT_SOFT_RESET_DONE;
    end else begin
      queue_data = memory[read_pointer[4:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
    end else if (queue_pop && !done_start && !done_sending) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  // Follow each REGISTER report of PACKET_ERRORS or REPORT_DROPS as host_tx takes its bytes, and
  // give its value to the register file after the last value byte. The value waits while the queue
  // releases a written parser report, so the register file changes one part a cycle.
  assign counter_sent = sent_ready && !(parser_taken && !report_drop);
  assign counter_sent_value = {sent_high, sent_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_state <= SNOOP_IDLE;
      counter_sent_drops <= 1'b0;
      sent_high <= 8'd0;
      sent_low <= 8'd0;
      sent_ready <= 1'b0;
    end else begin
      if (counter_sent) begin
        sent_ready <= 1'b0;
      end
      if (queue_pop) begin
        unique case (snoop_state)
          SNOOP_IDLE: begin
            if (at_packet_start && (queue_data == REPORT_REGISTER)) begin
              snoop_state <= SNOOP_ADDRESS;
            end
          end
          SNOOP_ADDRESS: begin
            counter_sent_drops <= (queue_data == ADDRESS_REPORT_DROPS);
            if ((queue_data == ADDRESS_PACKET_ERRORS) || (queue_data == ADDRESS_REPORT_DROPS)) begin
              snoop_state <= SNOOP_HIGH;
            end else begin
              snoop_state <= SNOOP_IDLE;
            end
          end
          SNOOP_HIGH: begin
            sent_high <= queue_data;
            snoop_state <= SNOOP_LOW;
          end
          default: begin
            sent_low <= queue_data;
            sent_ready <= 1'b1;
            snoop_state <= SNOOP_IDLE;
          end
        endcase
      end
    end
  end

  // Hold READs from a flush until a REGISTER report then on the pins has been taken off its count,
  // because the flush has already emptied the part that this report is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_owed <= 1'b0;
    end else if (queue_discard && ((snoop_state != SNOOP_IDLE) || sent_ready)) begin
      sent_owed <= 1'b1;
    end else if ((snoop_state == SNOOP_IDLE) && !sent_ready) begin
      sent_owed <= 1'b0;
    end
  end

  assign read_hold = sent_owed;

endmodule
