// Register port: four-phase handshake on reg_clk, handed to smp_clk by a
// synchronized request level. The address and data are held on the reg_clk
// side while the request is high, and smp_clk takes its copy only after the
// synchronized level rises. The acknowledge comes back the same way, so
// reg_ack cannot rise while the smp_clk side is in reset.
module top_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,

  // Host side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register file side
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        request_level;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_level;
  logic [31:0] acknowledge_data;
  logic        acknowledge_sync;
  logic        acknowledge_rst_n;
  logic        request_sync;

  // reg_clk side. The acknowledge synchronizer is also cleared by the
  // smp_clk reset, so that an acknowledge still in flight when that reset
  // asserts cannot raise reg_ack. Its input is low whenever that reset is
  // released, so the release needs no timing.
  assign acknowledge_rst_n = reg_rst_n && smp_rst_n;

  sync_bit u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (acknowledge_rst_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      held_write <= 1'b0;
      held_address <= '0;
      held_write_data <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (request_level) begin
      if (acknowledge_sync) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= acknowledge_data;
      end
    end else if (reg_req && !acknowledge_sync) begin
      request_level <= 1'b1;
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // smp_clk side
  sync_bit u_request_sync (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
      acknowledge_level <= 1'b0;
    end else if (access_valid) begin
      if (access_done) begin
        access_valid <= 1'b0;
        acknowledge_level <= 1'b1;
      end
    end else if (acknowledge_level) begin
      if (!request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end else if (request_sync) begin
      access_valid <= 1'b1;
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // The read data is not reset, so an smp_clk reset cannot change it while
  // reg_clk may be sampling it.
  always_ff @(posedge smp_clk) begin
    if (access_valid && access_done) begin
      acknowledge_data <= access_read_data;
    end
  end

endmodule
