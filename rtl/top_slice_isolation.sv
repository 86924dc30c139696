// Clamps of one slice's outputs and the first register stage beside them
module top_slice_isolation
  import radiometer_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clamp_open,

  // Slice outputs on VDD_SW
  input  logic                    dump_valid,
  input  logic                    dump_part,
  input  logic [CHANNEL_BITS-1:0] dump_channel,
  input  logic [DUMP_BITS-1:0]    dump_data,
  input  logic                    pair_start,
  input  logic                    bist_done,
  input  logic                    bist_fail,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // Clamped and registered
  output logic                    dump_valid_q,
  output logic                    dump_part_q,
  output logic [CHANNEL_BITS-1:0] dump_channel_q,
  output logic [DUMP_BITS-1:0]    dump_data_q,
  output logic                    pair_start_q,
  output logic                    bist_done_q,
  output logic                    bist_fail_q,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out_clamped
);

  localparam int OUTPUTS = 1 + 1 + CHANNEL_BITS + DUMP_BITS + 3 + SLICE_SCAN_CHAINS;

  logic [OUTPUTS-1:0] raw;
  logic [OUTPUTS-1:0] clamped;
  logic               clamped_valid;
  logic               clamped_part;
  logic [CHANNEL_BITS-1:0] clamped_channel;
  logic [DUMP_BITS-1:0] clamped_data;
  logic               clamped_pair_start;
  logic               clamped_bist_done;
  logic               clamped_bist_fail;
  logic               dump_clk;

  // Clamps
  assign raw = {dump_valid, dump_part, dump_channel, dump_data, pair_start, bist_done, bist_fail, scan_out};

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_clamp
    clamp_cell u_clamp (
      .data_in  (raw[i]),
      .open     (clamp_open),
      .data_out (clamped[i])
    );
  end

  assign {clamped_valid,
          clamped_part,
          clamped_channel,
          clamped_data,
          clamped_pair_start,
          clamped_bist_done,
          clamped_bist_fail,
          scan_out_clamped} = clamped;

  // First dump register stage
  // The gate is also open during reset, so that the bank is reset even where
  // a simulation starts with the reset already asserted.
  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (clamped_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_part_q <= 1'b0;
      dump_channel_q <= '0;
      dump_data_q <= '0;
    end else begin
      dump_part_q <= clamped_part;
      dump_channel_q <= clamped_channel;
      dump_data_q <= clamped_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
      pair_start_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      dump_valid_q <= clamped_valid;
      pair_start_q <= clamped_pair_start;
      bist_done_q <= clamped_bist_done;
      bist_fail_q <= clamped_bist_fail;
    end
  end

endmodule
