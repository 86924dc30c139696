// Scan shift through every chain of a level's gate netlist
//
// The chain list comes from scripts/scan_chains.py, which traces the same
// netlist. Compile with +define+SCAN_TOP for the top, which is then brought
// to power state ON through the register port before test_mode rises, so
// that the slices' chains pass open clamps.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int PATTERN = 64;
  localparam int MARGIN = 16;

  logic smp_functional = 1'b0;
  logic reg_functional = 1'b0;
  logic shift_clk = 1'b0;
  bit shift_clocks = 1'b0;
  wire smp_clk = shift_clocks ? shift_clk : smp_functional;
  wire reg_clk = shift_clocks ? shift_clk : reg_functional;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int errors = 0;
  bit shifting = 1'b0;

  always #4.3475 smp_functional = ~smp_functional;
  always #20 reg_functional = ~reg_functional;
  always #(SHIFT_PERIOD / 2) shift_clk = shift_clocks ? ~shift_clk : 1'b0;

`ifdef SCAN_TOP
  logic smp_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic power_good = 1'b0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] axis_tdata;
  wire axis_tvalid;
  wire axis_tlast;
  wire axis_tuser;
  wire [3:0] phase_switch;
  wire power_request;

  radiometer_backend dut (
    .smp_clk(smp_clk), .reg_clk(reg_clk), .smp_rst_n(smp_rst_n), .reg_rst_n(reg_rst_n),
    .sample0_data('0), .sample0_channel('0), .sample0_sweep(1'b0), .sample0_valid(1'b0),
    .sample1_data('0), .sample1_channel('0), .sample1_sweep(1'b0), .sample1_valid(1'b0),
    .sample2_data('0), .sample2_channel('0), .sample2_sweep(1'b0), .sample2_valid(1'b0),
    .sample3_data('0), .sample3_channel('0), .sample3_sweep(1'b0), .sample3_valid(1'b0),
    .axis_tdata(axis_tdata), .axis_tvalid(axis_tvalid), .axis_tlast(axis_tlast), .axis_tuser(axis_tuser),
    .axis_tready(1'b1),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .phase_switch(phase_switch), .power_request(power_request), .power_good(power_good),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Regulator
  always @(power_request) begin
    #1000;
    power_good = power_request;
  end

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // Power state ON with the clamps open, set the way a tester does
  task automatic prepare();
    logic [31:0] status;
    repeat (20) @(posedge reg_clk);
    smp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);
    register_access(1'b1, 8'h01, 32'h1, status);
    for (int poll = 0; poll < 200; poll++) begin
      register_access(1'b0, 8'h02, '0, status);
      if (status[3:0] == 4'd5) break;
      repeat (20) @(posedge reg_clk);
    end
    $display("scan_shift: STATUS 0x%08h before test mode", status);
    if (status[3:0] !== 4'd5 || status[4] !== 1'b1) begin
      $error("scan_shift: power state ON with open clamps was not reached (STATUS 0x%08h)", status);
      errors++;
    end
  endtask
`else
  logic slice_reset = 1'b0;

  radiometer_slice dut (
    .smp_clk(smp_clk), .slice_reset(slice_reset),
    .sample_data('0), .sample_channel('0), .sample_sweep(1'b0), .sample_valid(1'b0),
    .accumulate_enable(1'b0), .integration_sweeps('0), .integration_phase('0),
    .phase_state(1'b0), .phase_blank(1'b0),
    .coef_write(1'b0), .coef_channel('0), .coef_data('0), .bist_start(1'b0),
    .dump_valid(), .dump_part(), .dump_channel(), .dump_data(), .pair_start(),
    .bist_done(), .bist_fail(),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  task automatic prepare();
    repeat (4) @(posedge smp_clk);
  endtask
`endif

  // Pattern of each chain: 0011 four times, eight zeros, then a walking one
  // whose place depends on the chain, so that two swapped chains of equal
  // length are told apart.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 16) return index % 4 >= 2;
    return index == 24 + chain % 32;
  endfunction

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    return length;
  endfunction

  localparam int CYCLES = 4000;
  logic seen [CHAINS][CYCLES];

  // Registers that must hold while test_mode is high
`ifdef SCAN_HELD_SIGNALS
  logic [HELD-1:0] held_before;
  int held_changes = 0;
  always @(posedge smp_clk or posedge reg_clk) begin
    if (shifting && `SCAN_HELD_SIGNALS !== held_before) begin
      if (held_changes == 0) $error("scan_shift: a register held in test mode changed from %b to %b", held_before, `SCAN_HELD_SIGNALS);
      held_changes++;
      errors++;
    end
  end
`endif

  initial begin
    int cycles;
    int measured;
    int mismatches;
    bit fits;
    logic expected;

    cycles = longest() + PATTERN + MARGIN;
    if (cycles > CYCLES) $fatal(1, "scan_shift: a chain of %0d flops is longer than the bench allows", longest());

    prepare();

    // Test mode, and both clocks at the shift rate with aligned edges
    @(negedge smp_functional);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    shifting = 1'b1;
`ifdef SCAN_HELD_SIGNALS
    held_before = `SCAN_HELD_SIGNALS;
    if ($isunknown(held_before)) begin
      $error("scan_shift: a held register is unknown when test mode starts (%b)", held_before);
      errors++;
    end
`endif

    // Sample every scan output, then drive the next input bit, at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'b0;
      end
      @(negedge smp_clk);
    end
`ifdef SCAN_TOP
    // The held registers ignore smp_rst_n in test mode as well.
    smp_rst_n = 1'b0;
    repeat (4) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    @(negedge smp_clk);
`endif
    shifting = 1'b0;

    // Each chain must show its pattern after exactly its own length
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = CHAIN_LENGTH[chain]; cycle < cycles; cycle++) begin
        expected = pattern_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
        if (seen[chain][cycle] !== expected) mismatches++;
      end
      measured = -1;
      for (int delay = 0; delay + PATTERN <= cycles && measured < 0; delay++) begin
        fits = 1'b1;
        for (int index = 0; index < PATTERN; index++)
          if (seen[chain][delay + index] !== (pattern_bit(chain, index) ^ CHAIN_INVERTED[chain])) fits = 1'b0;
        if (fits) measured = delay;
      end
      if (mismatches != 0 || measured != CHAIN_LENGTH[chain]) begin
        $error("scan_shift: chain %0d has %0d flops in the netlist, its pattern came out after %0d cycles, %0d bits differ",
               chain, CHAIN_LENGTH[chain], measured, mismatches);
        errors++;
      end else begin
        $display("scan_shift: chain %0d passes, %0d flops", chain, measured);
      end
    end

    $display("scan_shift: %0d chains, %0d shift cycles, %0d errors", CHAINS, cycles, errors);
    if (errors != 0) $fatal(1, "scan_shift: FAIL");
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
