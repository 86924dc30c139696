// Stream formatter. It turns a collected dump into one packet: header, the
// four 256-word blocks read from the readout buffer, the statistics and a
// status word. Reads are issued against credits of a four-word queue, so the
// fixed read pipeline never stalls, and axis_tready only steps the output
// register and its skid register. Cross words are issued on even cycles
// only, at most one in two cycles, which is the adaptation engine's pace,
// and the output register keeps that spacing at the port.
module top_stream_formatter
  import radiometer_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    table_rst_n,

  // Collection
  input  logic                    part1_started,
  input  logic                    part1_complete,
  input  logic                    collection_aborted,
  input  logic [1:0]              collection_slice,
  input  logic [STATISTICS_BITS-1:0] statistics,
  output logic                    buffer_release,

  // Adaptation settings, taken at each header
  input  logic                    adaptation_enable,
  input  logic [4:0]              adaptation_shift,

  // Buffer reads
  output logic                    read_buffer0,
  output logic                    read_buffer1,
  output logic [CHANNEL_BITS-1:0] read_address,
  input  logic [63:0]             buffer0_data,
  input  logic [63:0]             buffer1_data,

  // Cross words for the adaptation engine, beside the read capture
  output logic                    adapt_valid,
  output logic                    adapt_imaginary,
  output logic [1:0]              adapt_slice,
  output logic [CHANNEL_BITS-1:0] adapt_channel,
  output logic [4:0]              adapt_shift,

  // Stream
  output logic [31:0]             axis_tdata,
  output logic                    axis_tvalid,
  output logic                    axis_tlast,
  output logic                    axis_tuser,
  input  logic                    axis_tready,
  output logic                    packet_sent
);

  typedef enum logic [3:0] {
    IDLE            = 4'd0,
    HEADER          = 4'd1,
    CROSS_REAL      = 4'd2,
    DIFFERENCE      = 4'd3,
    WAIT_PART1      = 4'd4,
    CROSS_IMAGINARY = 4'd5,
    TOTAL_POWER     = 4'd6,
    STATISTICS_LOW  = 4'd7,
    STATISTICS_HIGH = 4'd8,
    STATUS          = 4'd9
  } state_t;

  typedef enum logic [2:0] {
    WORD_HEADER,
    WORD_CROSS_REAL,
    WORD_DIFFERENCE,
    WORD_CROSS_IMAGINARY,
    WORD_TOTAL_POWER,
    WORD_STATISTICS_LOW,
    WORD_STATISTICS_HIGH,
    WORD_STATUS
  } word_t;

  typedef struct packed {
    logic        valid;
    word_t       kind;
    logic [7:0]  row;
    logic        adapt;
  } tag_t;

  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_BITS = 35;

  state_t state;
  logic [7:0]  row;
  logic        even_cycle;
  logic        cross_block;
  logic        issue;
  logic        block_end;
  word_t       issue_kind;
  tag_t        issue_tag;
  tag_t        tag1;
  tag_t        tag2;
  tag_t        tag3;
  logic [15:0] sequence_number;
  logic [1:0]  packet_slice;
  logic        packet_adapt;
  logic [4:0]  packet_shift;
  logic        imaginary_adapt;
  logic [STATISTICS_BITS-1:0] trailer_statistics;
  logic        trailer_aborted;
  logic [31:0] word_data;
  logic [WORD_BITS-1:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  reserved;
  logic        credit;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] skid_word;
  logic        skid_valid;
  logic        output_cross;

  // Issue
  assign cross_block = state == CROSS_REAL || state == CROSS_IMAGINARY;
  assign reserved = queue_count + 3'(tag1.valid) + 3'(tag2.valid) + 3'(tag3.valid) - 3'(queue_pop);
  assign credit = reserved < 3'(QUEUE_DEPTH);

  always_comb begin
    issue_kind = WORD_HEADER;
    case (state)
      HEADER: issue_kind = WORD_HEADER;
      CROSS_REAL: issue_kind = WORD_CROSS_REAL;
      DIFFERENCE: issue_kind = WORD_DIFFERENCE;
      CROSS_IMAGINARY: issue_kind = WORD_CROSS_IMAGINARY;
      TOTAL_POWER: issue_kind = WORD_TOTAL_POWER;
      STATISTICS_LOW: issue_kind = WORD_STATISTICS_LOW;
      STATISTICS_HIGH: issue_kind = WORD_STATISTICS_HIGH;
      STATUS: issue_kind = WORD_STATUS;
      default: issue_kind = WORD_HEADER;
    endcase
  end

  assign issue = credit
              && state != IDLE
              && state != WAIT_PART1
              && (!cross_block || even_cycle);
  assign block_end = row == 8'd255;

  assign issue_tag.valid = issue;
  assign issue_tag.kind = issue_kind;
  assign issue_tag.row = row;
  assign issue_tag.adapt = (state == CROSS_REAL && packet_adapt) || (state == CROSS_IMAGINARY && imaginary_adapt);

  // Buffer 0 serves cross real and difference, and the sign of the
  // difference beside each cross imaginary word.
  assign read_buffer0 = issue && (state == CROSS_REAL || state == DIFFERENCE || state == CROSS_IMAGINARY);
  assign read_buffer1 = issue && (state == CROSS_IMAGINARY || state == TOTAL_POWER);
  assign read_address = row;

  // Packet sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      even_cycle <= 1'b0;
      packet_adapt <= 1'b0;
      packet_shift <= '0;
      imaginary_adapt <= 1'b0;
      trailer_statistics <= '0;
      trailer_aborted <= 1'b0;
    end else begin
      even_cycle <= !even_cycle;

      case (state)
        IDLE: begin
          if (part1_started) begin
            state <= HEADER;
            packet_adapt <= adaptation_enable;
            packet_shift <= adaptation_shift;
          end
        end
        HEADER: begin
          if (issue) begin
            state <= CROSS_REAL;
            row <= '0;
          end
        end
        CROSS_REAL: begin
          if (issue) begin
            row <= row + 8'd1;
            if (block_end) begin
              state <= DIFFERENCE;
            end
          end
        end
        DIFFERENCE: begin
          if (issue) begin
            row <= row + 8'd1;
            if (block_end) begin
              state <= WAIT_PART1;
            end
          end
        end
        WAIT_PART1: begin
          if (part1_complete) begin
            state <= CROSS_IMAGINARY;
            trailer_statistics <= statistics;
            trailer_aborted <= collection_aborted;
            imaginary_adapt <= packet_adapt && !collection_aborted;
          end
        end
        CROSS_IMAGINARY: begin
          if (issue) begin
            row <= row + 8'd1;
            if (block_end) begin
              state <= TOTAL_POWER;
            end
          end
        end
        TOTAL_POWER: begin
          if (issue) begin
            row <= row + 8'd1;
            if (block_end) begin
              state <= STATISTICS_LOW;
            end
          end
        end
        STATISTICS_LOW: begin
          if (issue) begin
            state <= STATISTICS_HIGH;
          end
        end
        STATISTICS_HIGH: begin
          if (issue) begin
            state <= STATUS;
          end
        end
        STATUS: begin
          if (issue) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // The packet's slice and the last read stage address the adaptation
  // engine's table reads, so they take the table reset.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      packet_slice <= '0;
    end else if (state == IDLE && part1_started) begin
      packet_slice <= collection_slice;
    end
  end

  // Read pipeline: issue, macro access, capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      tag1 <= issue_tag;
      tag2 <= tag1;
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      tag3 <= '0;
    end else begin
      tag3 <= tag2;
    end
  end

  // The buffer is free once the macro has served the last total power read
  assign buffer_release = tag2.valid && tag2.kind == WORD_TOTAL_POWER && tag2.row == 8'd255;

  // Cross words for the adaptation engine
  assign adapt_valid = tag3.valid && tag3.adapt;
  assign adapt_imaginary = tag3.kind == WORD_CROSS_IMAGINARY;
  assign adapt_slice = packet_slice;
  assign adapt_channel = tag3.row;
  assign adapt_shift = packet_shift;

  // Word selection
  always_comb begin
    case (tag3.kind)
      WORD_HEADER: word_data = {HEADER_SYNC, 6'd0, packet_slice, sequence_number};
      WORD_CROSS_REAL: word_data = buffer0_data[63:32];
      WORD_DIFFERENCE: word_data = buffer0_data[31:0];
      WORD_CROSS_IMAGINARY: word_data = buffer1_data[31:0];
      WORD_TOTAL_POWER: word_data = buffer1_data[63:32];
      WORD_STATISTICS_LOW: word_data = trailer_statistics[31:0];
      WORD_STATISTICS_HIGH: word_data = trailer_statistics[63:32];
      WORD_STATUS: word_data = {31'd0, trailer_aborted};
      default: word_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (tag3.valid && tag3.kind == WORD_HEADER) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // Word queue
  assign queue_push = tag3.valid;
  assign queue_pop = queue_count != 3'd0 && !skid_valid;
  assign head_word = queue[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_write] <= {tag3.kind == WORD_CROSS_REAL || tag3.kind == WORD_CROSS_IMAGINARY,
                               tag3.kind == WORD_STATUS,
                               tag3.kind == WORD_HEADER,
                               word_data};
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Output register and skid register, the only loads of axis_tready. A
  // cross word that leaves is followed by an empty cycle, so that the cross
  // blocks keep their pace at the port also after a stall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_tvalid <= 1'b0;
      axis_tlast <= 1'b0;
      axis_tuser <= 1'b0;
      axis_tdata <= '0;
      output_cross <= 1'b0;
      skid_valid <= 1'b0;
      skid_word <= '0;
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= axis_tvalid && axis_tready && axis_tlast;
      if (axis_tvalid && axis_tready && output_cross) begin
        axis_tvalid <= 1'b0;
        output_cross <= 1'b0;
        if (queue_pop) begin
          skid_valid <= 1'b1;
          skid_word <= head_word;
        end
      end else if (!axis_tvalid || axis_tready) begin
        if (skid_valid) begin
          axis_tvalid <= 1'b1;
          {output_cross, axis_tlast, axis_tuser, axis_tdata} <= skid_word;
          skid_valid <= 1'b0;
        end else begin
          axis_tvalid <= queue_pop;
          {output_cross, axis_tlast, axis_tuser, axis_tdata} <= head_word;
        end
      end else if (queue_pop) begin
        skid_valid <= 1'b1;
        skid_word <= head_word;
      end
    end
  end

endmodule
