// Two-port 256x32 SRAM: reads on port A, writes on port B, BIST through both
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        reset,

  // Port A, read
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  // Port B, write
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // Memory BIST, reads on A and writes on B
  input  logic        bist_enable,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  // Port B is never read
  logic [31:0] unused_write_port_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read_enable),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_write_enable),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (bist_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // The macro has no conflict handling between its ports. The checks wait
  // for reset, which clears the enables.
  one_address_per_cycle: assert property (
    @(posedge clk) disable iff (reset) !(read_enable && write_enable && read_address == write_address)
  );

  bist_one_port_per_cycle: assert property (
    @(posedge clk) disable iff (reset) !(bist_read_enable && bist_write_enable)
  );

  // No access in the cycle before and after BIST_EN changes
  bist_switch_idle: assert property (
    @(posedge clk) disable iff (reset) bist_enable != $past(bist_enable)
      |-> !(read_enable || write_enable || bist_read_enable || bist_write_enable)
          && !$past(read_enable || write_enable || bist_read_enable || bist_write_enable)
  );

endmodule
