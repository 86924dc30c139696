// Register port: four-phase handshake on reg_clk, handed to smp_clk by a
// synchronized request level. The address and data are held on the reg_clk
// side while the request is high, and smp_clk takes its copy only after the
// synchronized level rises. The acknowledge comes back the same way, and a
// busy level from the smp_clk side keeps a new request out until the last
// handshake has ended there, whatever either reset did in between.
module top_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        table_rst_n,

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
  logic        request_pending;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_level;
  logic [31:0] acknowledge_data;
  logic        acknowledge_sync;
  logic        acknowledge_rst_n;
  logic        acknowledge_seen;
  logic        busy_level;
  logic        busy_sync;
  logic        request_sync;
  logic        request_taken;
  logic        request_low_in_reset;
  logic        request_low_seen;
  logic [40:0] reset_request;
  logic        request_new;

  // reg_clk side. The smp_clk reset also clears one acknowledge synchronizer,
  // so that no acknowledge is taken once that reset has asserted. It can
  // assert at any instant, so that synchronizer feeds the request level
  // alone. The request level's fall is the decision, reg_ack follows from it,
  // and the read data is loaded through a second synchronizer that no smp_clk
  // reset touches.
  assign acknowledge_rst_n = reg_rst_n && smp_rst_n;

  sync_bit u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (acknowledge_rst_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  sync_bit u_acknowledge_data_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  // reg_rst_n must not clear the busy level's synchronizer: after that reset
  // the smp_clk side can still be finishing the cut access.
  sync_bit u_busy_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (busy_level),
    .sync_out (busy_sync)
  );

  // After reg_rst_n the port takes a request that was held through the
  // reset only once it has seen reg_req low, so that the held request is
  // not answered as the host's next one. A reset in which reg_req is high at
  // every reg_clk edge clears the flag, and reg_req low at any edge, in the
  // reset or after it, sets it. A host may also end the cut request and
  // raise the next one at the release, without a low cycle, so a request
  // whose direction, address or data differ from those held at the reset
  // is taken as new. The copy follows the request lines until the flag
  // clears. None of these flops has a reset: the reset's synchronizer keeps
  // reg_rst_n low for at least two edges, and a first edge that sees the
  // assertion in one flop only gives the same result by the next.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n) begin
      request_low_in_reset <= 1'b0;
    end else if (!reg_req) begin
      request_low_in_reset <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_req) begin
      request_low_seen <= 1'b1;
    end else if (!reg_rst_n && !request_low_in_reset) begin
      request_low_seen <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request_low_seen) begin
      reset_request <= {reg_write, reg_addr, reg_wdata};
    end
  end

  assign request_new = request_low_seen || {reg_write, reg_addr, reg_wdata} != reset_request;

  // Nothing is taken in reset, so that a request held through reg_rst_n
  // cannot change the held copy while smp_clk may still be reading it.
  assign request_taken = reg_rst_n && request_new && !request_pending && reg_req && !acknowledge_seen
                      && !busy_sync;
  assign reg_ack = request_pending && !request_level;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else if (request_taken) begin
      request_level <= 1'b1;
    end else if (acknowledge_sync && acknowledge_seen) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_pending <= 1'b0;
    end else if (request_taken) begin
      request_pending <= 1'b1;
    end else if (!request_level && !reg_req) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (request_level && acknowledge_seen) begin
      reg_rdata <= acknowledge_data;
    end
  end

  // The held request has no reset, so that reg_rst_n cannot change it while
  // smp_clk takes its copy.
  always_ff @(posedge reg_clk) begin
    if (request_taken) begin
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
      acknowledge_level <= 1'b0;
      busy_level <= 1'b0;
    end else if (access_valid) begin
      if (access_done) begin
        acknowledge_level <= 1'b1;
      end
    end else if (acknowledge_level) begin
      if (!request_sync) begin
        acknowledge_level <= 1'b0;
        busy_level <= 1'b0;
      end
    end else if (request_sync) begin
      busy_level <= 1'b1;
    end
  end

  // The access can address the master table, so it takes the table reset,
  // which changes nothing between clock edges. It is cleared one cycle after
  // the rest of the smp_clk side. Whatever an access does in that cycle is
  // held in reset, cleared or dropped with it, and the access is performed
  // once the reset has ended.
  always_ff @(posedge smp_clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else if (access_valid) begin
      if (access_done) begin
        access_valid <= 1'b0;
      end
    end else if (!acknowledge_level && request_sync) begin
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
