// Memory BIST with a stuck bit planted in a top macro and a slice macro
`timescale 1ns / 1ps
module bist_fault_tb;
  import radiometer_pkg::*;

  localparam realtime SMP_HIGH = 4.347;
  localparam realtime SMP_LOW = 4.348;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime REGULATOR_DELAY = 1000.0;
  localparam int ACK_TIMEOUT = 400;
  localparam int STATE_TIMEOUT_US = 400;
  localparam int OFF = 1;
  localparam int ON = 5;
  localparam int FAULT_SLICE = 2;

  bit plant = 1;
  int errors = 0;
  bit finished = 0;

  // Clocks

  logic smp_clk = 0;
  logic reg_clk = 0;

  initial begin
    #1.3;
    forever begin
      #(SMP_LOW) smp_clk = 1;
      #(SMP_HIGH) smp_clk = 0;
    end
  end

  initial begin
    #7.1;
    forever begin
      #(REG_PERIOD / 2) reg_clk = 1;
      #(REG_PERIOD / 2) reg_clk = 0;
    end
  end

  // Ports

  logic        smp_rst_n = 1;
  logic        reg_rst_n = 1;
  logic [47:0] sample_data [4];
  logic [7:0]  sample_channel [4];
  logic [3:0]  sample_sweep = '0;
  logic [3:0]  sample_valid = '0;
  logic        axis_tready = 1;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        power_good = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  wire [31:0] axis_tdata;
  wire        axis_tvalid;
  wire        axis_tlast;
  wire        axis_tuser;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0]  phase_switch;
  wire        power_request;
  wire [SCAN_CHAINS-1:0] scan_out;

  initial
    for (int k = 0; k < 4; k++) begin
      sample_data[k] = '0;
      sample_channel[k] = '0;
    end

  radiometer_backend dut (
    .smp_clk         (smp_clk),
    .reg_clk         (reg_clk),
    .smp_rst_n       (smp_rst_n),
    .reg_rst_n       (reg_rst_n),
    .sample0_data    (sample_data[0]),
    .sample0_channel (sample_channel[0]),
    .sample0_sweep   (sample_sweep[0]),
    .sample0_valid   (sample_valid[0]),
    .sample1_data    (sample_data[1]),
    .sample1_channel (sample_channel[1]),
    .sample1_sweep   (sample_sweep[1]),
    .sample1_valid   (sample_valid[1]),
    .sample2_data    (sample_data[2]),
    .sample2_channel (sample_channel[2]),
    .sample2_sweep   (sample_sweep[2]),
    .sample2_valid   (sample_valid[2]),
    .sample3_data    (sample_data[3]),
    .sample3_channel (sample_channel[3]),
    .sample3_sweep   (sample_sweep[3]),
    .sample3_valid   (sample_valid[3]),
    .axis_tdata      (axis_tdata),
    .axis_tvalid     (axis_tvalid),
    .axis_tlast      (axis_tlast),
    .axis_tuser      (axis_tuser),
    .axis_tready     (axis_tready),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .phase_switch    (phase_switch),
    .power_request   (power_request),
    .power_good      (power_good),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Regulator
  always @(power_request) begin
    if (power_request === 1'b1) #(REGULATOR_DELAY) power_good = 1;
    else if (power_request === 1'b0) #(REGULATOR_DELAY) power_good = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BIST_FAULT FAIL: %s", message);
  endfunction

  // Register port, the same four-phase handshake as the top bench's
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address 0x%02h", address));
    read_data = reg_rdata;
    reg_req <= 0;
    @(posedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  // The run ends when its running bit falls
  task automatic wait_idle(int running_bit, int state, string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + STATE_TIMEOUT_US * 1000.0;
    reg_read_word(REG_STATUS, status);
    while ((status[running_bit] || status[3:0] != state) && $realtime < limit) reg_read_word(REG_STATUS, status);
    if (status[running_bit] || status[3:0] != state)
      fail($sformatf("%s did not end: STATUS 0x%08h", what, status));
  endtask

  task automatic command_bist(logic [31:0] command, int running_bit, string what);
    logic [31:0] status;
    reg_write_word(REG_COMMAND, command);
    reg_read_word(REG_STATUS, status);
    if (status[11]) fail($sformatf("%s refused: STATUS 0x%08h", what, status));
    if (!status[running_bit]) fail($sformatf("%s not running after its command: STATUS 0x%08h", what, status));
  endtask

  // Top macros, before the master table is written
  task automatic top_phase();
    logic [31:0] bist_status;

    reg_read_word(REG_BIST_STATUS, bist_status);
    if (bist_status[4:0] !== 5'b0) fail($sformatf("BIST_STATUS 0x%08h after reset", bist_status));

    // Readout buffer 1 is the last macro that the top controller tests
    if (plant) force dut.u_readout_buffer.u_buffer1.u_macro.A_DOUT[37] = 1'b0;
    command_bist(32'h8, 10, "top BIST");
    wait_idle(10, OFF, "top BIST");
    release dut.u_readout_buffer.u_buffer1.u_macro.A_DOUT[37];

    reg_read_word(REG_BIST_STATUS, bist_status);
    $display("top BIST: BIST_STATUS 0x%08h", bist_status);
    if (!bist_status[9]) fail("top BIST run not reported done");
    if (bist_status[4] !== 1'b1)
      fail("top BIST did not report the stuck bit in readout buffer 1");
  endtask

  // Slice macros, with the slices on
  task automatic slice_phase();
    logic [31:0] bist_status;

    reg_write_word(REG_COMMAND, 32'h1);
    wait_idle(9, ON, "power-up");

    // The cross RAM of one slice, the last macro of its run
    if (plant) force dut.u_slice2.u_cross.g_512.u_ram.u_macro.A_DOUT[5] = 1'b1;
    command_bist(32'h4, 9, "slice BIST");
    wait_idle(9, ON, "slice BIST");
    release dut.u_slice2.u_cross.g_512.u_ram.u_macro.A_DOUT[5];

    reg_read_word(REG_BIST_STATUS, bist_status);
    $display("slice BIST: BIST_STATUS 0x%08h", bist_status);
    if (!bist_status[8]) fail("slice BIST run not reported done");
    if (bist_status[3:0] !== 4'b0001 << FAULT_SLICE)
      fail($sformatf("slice BIST failure bits %04b, expected the stuck bit in slice %0d only",
                     bist_status[3:0], FAULT_SLICE));
  endtask

  task automatic finish_run();
    finished = 1;
    $display("BIST_FAULT %0.0f ns, %0d errors, faults %s", $realtime, errors, plant ? "planted" : "not planted");
    if (errors == 0) $display("BIST_FAULT PASS");
    else $error("%0d errors", errors);
    $finish;
  endtask

  initial begin
    #2000000;
    if (!finished) begin
      fail("watchdog at 2 ms");
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("no_fault")) plant = 0;

    #1;
    smp_rst_n = 0;
    reg_rst_n = 0;
    #400;
    smp_rst_n = 1;
    reg_rst_n = 1;
    wait_idle(10, OFF, "start-up");

    top_phase();
    slice_phase();
    finish_run();
  end

endmodule
