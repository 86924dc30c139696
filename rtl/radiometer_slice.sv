module radiometer_slice
  import radiometer_pkg::*;
(
  input  logic                    smp_clk,
  input  logic                    slice_reset,

  // Samples, south edge
  input  logic [BEAT_BITS-1:0]    sample_data,
  input  logic [CHANNEL_BITS-1:0] sample_channel,
  input  logic                    sample_sweep,
  input  logic                    sample_valid,

  // Control from the top
  input  logic                    accumulate_enable,
  input  logic [15:0]             integration_sweeps,
  input  logic [15:0]             integration_phase,
  input  logic                    phase_state,
  input  logic                    phase_blank,
  input  logic                    coef_write,
  input  logic [CHANNEL_BITS-1:0] coef_channel,
  input  logic [31:0]             coef_data,
  input  logic                    bist_start,

  // Dump bus and status to the top
  output logic                    dump_valid,
  output logic                    dump_part,
  output logic [CHANNEL_BITS-1:0] dump_channel,
  output logic [DUMP_BITS-1:0]    dump_data,
  output logic                    pair_start,
  output logic                    bist_done,
  output logic                    bist_fail,

  // Scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

endmodule
