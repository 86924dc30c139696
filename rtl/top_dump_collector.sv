// Dump collector. The four slices' dump buses arrive here through a second
// register stage, and one dump at a time is written into the readout buffer.
// A dump whose first part 0 beat finds the buffer busy is dropped whole, and
// a collection whose slice stays silent for 1024 cycles is aborted.
module top_dump_collector
  import radiometer_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // First register stage of each slice
  input  logic [SLICES-1:0]       beat_valid,
  input  logic [SLICES-1:0]       beat_part,
  input  logic [SLICES-1:0][CHANNEL_BITS-1:0] beat_channel,
  input  logic [SLICES-1:0][DUMP_BITS-1:0] beat_data,

  input  logic                    slice_reset,
  input  logic                    top_bist_running,
  input  logic                    buffer_release,

  // Buffer writes
  output logic                    write_valid,
  output logic                    write_part,
  output logic [CHANNEL_BITS-1:0] write_address,
  output logic [DUMP_BITS-1:0]    write_data,

  // Collection status
  output logic [1:0]              collection_slice,
  output logic                    part1_started,
  output logic                    part1_complete,
  output logic                    collection_aborted,
  output logic [STATISTICS_BITS-1:0] statistics,
  output logic                    buffer_busy,
  output logic                    collection_running,
  output logic                    dump_beat,

  // Counter events
  output logic [2:0]              dumps_dropped_now,
  output logic                    dump_aborted
);

  typedef enum logic [1:0] {
    FREE   = 2'd0,
    PART0  = 2'd1,
    PART1  = 2'd2,
    STREAM = 2'd3
  } state_t;

  state_t state;
  logic [SLICES-1:0] stage_valid;
  logic [SLICES-1:0] stage_part;
  logic [SLICES-1:0][CHANNEL_BITS-1:0] stage_channel;
  logic [SLICES-1:0][DUMP_BITS-1:0] stage_data;
  logic [SLICES-1:0][9:0] silence_count;
  logic [SLICES-1:0] silent;
  logic [SLICES-1:0] in_dump;
  logic [SLICES-1:0] last_part;
  logic [SLICES-1:0] new_dump;
  logic [SLICES-1:0] start_mask;
  logic [SLICES-1:0] dropped_mask;
  logic        start;
  logic [1:0]  start_slice;
  logic [1:0]  selected;
  logic        selected_valid;
  logic        selected_part;
  logic        silence_expired;
  logic [7:0]  part1_count;

  // Second register stage, near the buffer. Each gate is also open during
  // reset, so that the bank is reset even where a simulation starts with the
  // reset already asserted.
  for (genvar k = 0; k < SLICES; k++) begin : g_stage
    logic                    stage_clk;
    logic                    part_q;
    logic [CHANNEL_BITS-1:0] channel_q;
    logic [DUMP_BITS-1:0]    data_q;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (beat_valid[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_q <= 1'b0;
        channel_q <= '0;
        data_q <= '0;
      end else begin
        part_q <= beat_part[k];
        channel_q <= beat_channel[k];
        data_q <= beat_data[k];
      end
    end

    assign stage_part[k] = part_q;
    assign stage_channel[k] = channel_q;
    assign stage_data[k] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  assign dump_beat = |stage_valid;

  // Dump boundaries of each slice. A part 0 beat starts a new dump only after
  // that slice's part 1 beats or as its first beat after slice_reset. Silence
  // aborts a collection but ends no dump, so the rest of an aborted or
  // dropped dump is ignored.
  for (genvar k = 0; k < SLICES; k++) begin : g_silence
    assign silent[k] = silence_count[k] == 10'd1023 && !stage_valid[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silence_count <= '0;
      in_dump <= '0;
      last_part <= '0;
    end else if (slice_reset) begin
      silence_count <= '0;
      in_dump <= '0;
      last_part <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (stage_valid[k]) begin
          silence_count[k] <= '0;
          in_dump[k] <= 1'b1;
          last_part[k] <= stage_part[k];
        end else if (in_dump[k] && silence_count[k] != 10'd1023) begin
          silence_count[k] <= silence_count[k] + 10'd1;
        end
      end
    end
  end

  assign new_dump = stage_valid & ~stage_part & (~in_dump | last_part);

  // Lowest slice wins when several dumps start together
  always_comb begin
    start_slice = 2'd0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (new_dump[k]) begin
        start_slice = 2'(k);
      end
    end
  end

  assign start = state == FREE && |new_dump && !top_bist_running;
  assign start_mask = start ? (SLICES'(1) << start_slice) : '0;
  assign dropped_mask = new_dump & ~start_mask;

  // Selected slice
  assign selected = state == FREE ? start_slice : collection_slice;
  assign selected_valid = stage_valid[selected];
  assign selected_part = stage_part[selected];

  assign write_valid = start
                    || (state == PART0 && selected_valid)
                    || (state == PART1 && selected_valid && selected_part);
  assign write_part = selected_part;
  assign write_address = stage_channel[selected];
  assign write_data = stage_data[selected];

  // Collection
  assign silence_expired = silent[collection_slice];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE;
      collection_slice <= '0;
      collection_aborted <= 1'b0;
      part1_count <= '0;
      dump_aborted <= 1'b0;
      dumps_dropped_now <= '0;
    end else begin
      dump_aborted <= 1'b0;
      dumps_dropped_now <= 3'(dropped_mask[0]) + 3'(dropped_mask[1]) + 3'(dropped_mask[2]) + 3'(dropped_mask[3]);

      case (state)
        FREE: begin
          if (start) begin
            state <= PART0;
            collection_slice <= start_slice;
            collection_aborted <= 1'b0;
          end
        end
        PART0: begin
          if (selected_valid && selected_part) begin
            state <= PART1;
            part1_count <= 8'd1;
          end else if (silence_expired) begin
            state <= FREE;
            dump_aborted <= 1'b1;
          end
        end
        PART1: begin
          if (selected_valid && selected_part) begin
            part1_count <= part1_count + 8'd1;
            if (part1_count == 8'd255) begin
              state <= STREAM;
            end
          end else if (silence_expired) begin
            state <= STREAM;
            collection_aborted <= 1'b1;
            dump_aborted <= 1'b1;
          end
        end
        STREAM: begin
          if (buffer_release) begin
            state <= FREE;
          end
        end
        default: state <= FREE;
      endcase
    end
  end

  // Statistics of the collected dump, carried by every part 1 beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      statistics <= '0;
    end else if (write_valid && write_part) begin
      statistics <= write_data[DUMP_BITS-1:SUM_BITS];
    end
  end

  assign part1_started = state == PART1 || state == STREAM;
  assign part1_complete = state == STREAM;
  assign buffer_busy = state != FREE;
  assign collection_running = state == PART0 || state == PART1;

endmodule
