// Four-state check: no control output of the top is unknown after reset
`timescale 1ns/1ps
module xcheck_tb;

  logic smp_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [47:0] sample_data [4];
  logic [7:0] sample_channel [4];
  logic [3:0] sample_sweep = '0;
  logic [3:0] sample_valid = '0;
  logic axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h02;
  logic [31:0] reg_wdata = '0;
  logic power_good = 1'b0;
  logic [20:0] scan_in = '0;

  wire [31:0] axis_tdata;
  wire axis_tvalid;
  wire axis_tlast;
  wire axis_tuser;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] phase_switch;
  wire power_request;
  wire [20:0] scan_out;

  bit checking = 1'b0;
  int errors = 0;

  always #4.3475 smp_clk = ~smp_clk;
  always #20 reg_clk = ~reg_clk;

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      sample_data[slice] = '0;
      sample_channel[slice] = '0;
    end
  end

  radiometer_backend dut (
    .smp_clk(smp_clk), .reg_clk(reg_clk), .smp_rst_n(smp_rst_n), .reg_rst_n(reg_rst_n),
    .sample0_data(sample_data[0]), .sample0_channel(sample_channel[0]), .sample0_sweep(sample_sweep[0]), .sample0_valid(sample_valid[0]),
    .sample1_data(sample_data[1]), .sample1_channel(sample_channel[1]), .sample1_sweep(sample_sweep[1]), .sample1_valid(sample_valid[1]),
    .sample2_data(sample_data[2]), .sample2_channel(sample_channel[2]), .sample2_sweep(sample_sweep[2]), .sample2_valid(sample_valid[2]),
    .sample3_data(sample_data[3]), .sample3_channel(sample_channel[3]), .sample3_sweep(sample_sweep[3]), .sample3_valid(sample_valid[3]),
    .axis_tdata(axis_tdata), .axis_tvalid(axis_tvalid), .axis_tlast(axis_tlast), .axis_tuser(axis_tuser), .axis_tready(axis_tready),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .phase_switch(phase_switch), .power_request(power_request), .power_good(power_good),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Control outputs on every edge once reset has acted
  always @(posedge smp_clk) begin
    if (checking) begin
      if ($isunknown({axis_tvalid, axis_tlast, axis_tuser, phase_switch, power_request})) begin
        errors++;
        if (errors < 10)
          $display("XCHECK unknown smp_clk output at %0t: tvalid %b tlast %b tuser %b phase_switch %b power_request %b",
                   $time, axis_tvalid, axis_tlast, axis_tuser, phase_switch, power_request);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        errors++;
        if (errors < 10)
          $display("XCHECK unknown reg_ack at %0t", $time);
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        errors++;
        $display("XCHECK unknown reg_rdata at %0t", $time);
      end
    end
  end

  initial begin
    #400;
    smp_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Synchronizers release within a few cycles of each clock
    #200;
    checking = 1'b1;

    // One status read through the register port
    @(posedge reg_clk);
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);

    #2000;
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown outputs", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
