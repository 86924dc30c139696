module radiometer_backend
  import radiometer_pkg::*;
(
  input  logic        smp_clk,
  input  logic        reg_clk,
  input  logic        smp_rst_n,
  input  logic        reg_rst_n,

  // Samples, one group a slice
  input  logic [47:0] sample0_data,
  input  logic [7:0]  sample0_channel,
  input  logic        sample0_sweep,
  input  logic        sample0_valid,
  input  logic [47:0] sample1_data,
  input  logic [7:0]  sample1_channel,
  input  logic        sample1_sweep,
  input  logic        sample1_valid,
  input  logic [47:0] sample2_data,
  input  logic [7:0]  sample2_channel,
  input  logic        sample2_sweep,
  input  logic        sample2_valid,
  input  logic [47:0] sample3_data,
  input  logic [7:0]  sample3_channel,
  input  logic        sample3_sweep,
  input  logic        sample3_valid,

  // Stream
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  output logic        axis_tuser,
  input  logic        axis_tready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Phase switches and regulator handshake
  output logic [3:0]  phase_switch,
  output logic        power_request,
  input  logic        power_good,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
