// Power cycle of the top and its four slices on gate netlists
//
// Plays a top case of the reference model (top_power_cycle by default) with
// a power-down and power-up between its two segments. While the slices are
// off, their outputs are forced to X and to random values and their SRAMs
// lose their contents. No top register or output that is known may become
// unknown, the clamps must be closed before power_request falls, and the
// stream and master table must match the model exactly.
`timescale 1ns/1ps
module power_cycle_tb;

  `include "top_registers.svh"

  localparam int SLICES = 4;
  localparam int SCHEDULE_LINES = 4096;
  localparam int STREAM_LINES = 16384;

  logic smp_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #4.3475 smp_clk = ~smp_clk;
  initial begin
    #3.1;
    forever #20 reg_clk = ~reg_clk;
  end

  // Stimulus of each slice
  logic [47:0] sample_data [SLICES];
  logic [7:0] sample_channel [SLICES];
  logic [SLICES-1:0] sample_sweep = '0;
  logic [SLICES-1:0] sample_valid = '0;

  // Register port and regulator
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic power_good = 1'b0;

  wire [31:0] axis_tdata;
  wire axis_tvalid;
  wire axis_tlast;
  wire axis_tuser;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] phase_switch;
  wire power_request;
  wire [20:0] scan_out;

  radiometer_backend dut (
    .smp_clk(smp_clk), .reg_clk(reg_clk), .smp_rst_n(smp_rst_n), .reg_rst_n(reg_rst_n),
    .sample0_data(sample_data[0]), .sample0_channel(sample_channel[0]), .sample0_sweep(sample_sweep[0]), .sample0_valid(sample_valid[0]),
    .sample1_data(sample_data[1]), .sample1_channel(sample_channel[1]), .sample1_sweep(sample_sweep[1]), .sample1_valid(sample_valid[1]),
    .sample2_data(sample_data[2]), .sample2_channel(sample_channel[2]), .sample2_sweep(sample_sweep[2]), .sample2_valid(sample_valid[2]),
    .sample3_data(sample_data[3]), .sample3_channel(sample_channel[3]), .sample3_sweep(sample_sweep[3]), .sample3_valid(sample_valid[3]),
    .axis_tdata(axis_tdata), .axis_tvalid(axis_tvalid), .axis_tlast(axis_tlast), .axis_tuser(axis_tuser), .axis_tready(1'b1),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .phase_switch(phase_switch), .power_request(power_request), .power_good(power_good),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("power_cycle: %s", message);
  endfunction

  // Regulator: a four-phase handshake that takes a few microseconds each way
  always @(power_request) begin
    if (power_request === 1'b1) #2000 power_good = 1'b1;
    else if (power_request === 1'b0) #3000 power_good = 1'b0;
  end

  // Case files
  string folder = "tests/cases/top_power_cycle/";
  logic [31:0] case_config [13];
  logic [31:0] case_coefficients [1024];
  logic [59:0] pool [65536];
  logic [31:0] blocks [4096];
  logic [15:0] schedule [SLICES * SCHEDULE_LINES];
  logic [35:0] stream [STREAM_LINES];
  logic [35:0] table_expected [1024];

  // Register port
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

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic wait_state(logic [3:0] state, string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      register_read(8'h02, status);
      if (status[3:0] === state) return;
      repeat (25) @(posedge reg_clk);
    end
    fail($sformatf("%s: power state %0d was not reached (STATUS 0x%08h)", what, state, status));
    $fatal(1, "power_cycle: FAIL");
  endtask

  // Samples: each slice plays its schedule of pool blocks, all four from one cycle
  task automatic play(int slice);
    for (int index = 0; schedule[slice * SCHEDULE_LINES + index] !== 16'hffff; index++) begin
      logic [31:0] block = blocks[schedule[slice * SCHEDULE_LINES + index]];
      for (int line = 0; line < block[31:16]; line++) begin
        logic [59:0] word = pool[block[15:0] + line];
        @(posedge smp_clk);
        sample_valid[slice] <= word[57];
        sample_sweep[slice] <= word[56];
        sample_channel[slice] <= word[55:48];
        sample_data[slice] <= word[47:0];
      end
    end
    @(posedge smp_clk);
    sample_valid[slice] <= 1'b0;
    sample_sweep[slice] <= 1'b0;
  endtask

  task automatic play_segment(int segment);
    for (int slice = 0; slice < SLICES; slice++)
      $readmemh($sformatf("%ssegment%0d_slice%0d.hex", folder, segment, slice), schedule, slice * SCHEDULE_LINES);
    @(posedge smp_clk);
    fork
      play(0);
      play(1);
      play(2);
      play(3);
    join
  endtask

  // Stream against the model
  int words = 0;
  logic [35:0] expected;
  always @(posedge smp_clk) begin
    if (smp_rst_n === 1'b1 && axis_tvalid === 1'b1) begin
      expected = stream[words];
      if (words >= STREAM_LINES || $isunknown(expected)) begin
        fail($sformatf("stream word %0d was not expected", words));
      end else if ({axis_tuser, axis_tlast} !== expected[33:32] || (expected[34] && axis_tdata !== expected[31:0])) begin
        fail($sformatf("stream word %0d is %b %b %08h, the model gives %b %b %08h",
                       words, axis_tuser, axis_tlast, axis_tdata, expected[33], expected[32], expected[31:0]));
      end
      words++;
    end
  end

  // Power-off window: from the clamps closing after a power-down command
  // until the regulator reports VDD_SW up again
  bit powering_down = 1'b0;
  bit slices_off = 1'b0;
  bit checking = 1'b0;
  int known_at_close = 0;
  logic [TOP_REGISTERS-1:0] registers;
  logic [TOP_REGISTERS-1:0] registers_known;
  logic [88:0] outputs;
  logic [88:0] outputs_known;

  assign registers = `TOP_REGISTER_BITS;
  assign outputs = {axis_tdata, axis_tvalid, axis_tlast, axis_tuser, reg_ack, reg_rdata, phase_switch, power_request, scan_out[15:0]};

  always @(negedge smp_clk) begin
    if (powering_down && `CLAMP_ENABLE_BITS === '0 && !slices_off) begin
      slices_off = 1'b1;
      for (int bit_index = 0; bit_index < TOP_REGISTERS; bit_index++) registers_known[bit_index] = !$isunknown(registers[bit_index]);
      known_at_close = $countones(registers_known);
      for (int bit_index = 0; bit_index < $bits(outputs); bit_index++) outputs_known[bit_index] = !$isunknown(outputs[bit_index]);
    end
  end

  // No known bit of a top register or output may turn unknown while the slices are off.
  always @(negedge smp_clk) begin
    if (slices_off) begin
      for (int bit_index = 0; bit_index < TOP_REGISTERS; bit_index++) begin
        if ($isunknown(registers[bit_index])) begin
          if (registers_known[bit_index]) fail($sformatf("top register %s became unknown while the slices were off", TOP_REGISTER_NAMES[TOP_REGISTERS - 1 - bit_index]));
        end else begin
          registers_known[bit_index] = 1'b1;
        end
      end
      for (int bit_index = 0; bit_index < $bits(outputs); bit_index++) begin
        if ($isunknown(outputs[bit_index])) begin
          if (outputs_known[bit_index]) fail($sformatf("top output bit %0d became unknown while the slices were off", bit_index));
        end else begin
          outputs_known[bit_index] = 1'b1;
        end
      end
    end
  end

  // The clamps close at least a cycle before power_request falls, and stay
  // closed while the regulator reports VDD_SW down. Both are sampled between
  // clock edges, away from the registers' own updates.
  logic request_before = 1'b0;
  bit closed_before = 1'b0;
  always @(negedge smp_clk) begin
    if (checking && request_before === 1'b1 && power_request === 1'b0 && !closed_before)
      fail("power_request fell while a clamp was open, or in the cycle that closed it");
    request_before = power_request;
    closed_before = `CLAMP_ENABLE_BITS === '0;
  end

  // Each of these is reported once when it starts.
  bit open_while_down = 1'b0;
  bit control_unknown = 1'b0;
  always @(negedge smp_clk) begin
    if (checking && power_good === 1'b0 && `CLAMP_ENABLE_BITS !== '0) begin
      if (!open_while_down) fail($sformatf("a clamp opened while VDD_SW was down, at %0t", $time));
      open_while_down = 1'b1;
    end else begin
      open_while_down = 1'b0;
    end
    if (checking && $isunknown({axis_tvalid, axis_tlast, axis_tuser, reg_ack, phase_switch, power_request})) begin
      if (!control_unknown) fail($sformatf("a control output of the top became unknown at %0t", $time));
      control_unknown = 1'b1;
    end else begin
      control_unknown = 1'b0;
    end
  end

  // Slice outputs while off: alternately unknown and random every 64 cycles
  logic forcing = 1'b0;
  logic dump_valid_value [SLICES];
  logic dump_part_value [SLICES];
  logic [7:0] dump_channel_value [SLICES];
  logic [95:0] dump_data_value [SLICES];
  logic pair_start_value [SLICES];
  logic bist_done_value [SLICES];
  logic bist_fail_value [SLICES];
  logic [3:0] scan_out_value [SLICES];

  int forced_cycles = 0;
  always @(posedge smp_clk) begin
    if (forcing) begin
      forced_cycles++;
      for (int slice = 0; slice < SLICES; slice++) begin
        if ((forced_cycles / 64) % 2 == 0) begin
          dump_valid_value[slice] <= 1'bx;
          dump_part_value[slice] <= 1'bx;
          dump_channel_value[slice] <= 'x;
          dump_data_value[slice] <= 'x;
          pair_start_value[slice] <= 1'bx;
          bist_done_value[slice] <= 1'bx;
          bist_fail_value[slice] <= 1'bx;
          scan_out_value[slice] <= 'x;
        end else begin
          dump_valid_value[slice] <= $urandom;
          dump_part_value[slice] <= $urandom;
          dump_channel_value[slice] <= $urandom;
          dump_data_value[slice] <= {$urandom, $urandom, $urandom};
          pair_start_value[slice] <= $urandom;
          bist_done_value[slice] <= $urandom;
          bist_fail_value[slice] <= $urandom;
          scan_out_value[slice] <= $urandom;
        end
      end
    end
  end

  `define FORCE_SLICE(k) \
    force dut.u_slice``k.dump_valid = dump_valid_value[k]; \
    force dut.u_slice``k.dump_part = dump_part_value[k]; \
    force dut.u_slice``k.dump_channel = dump_channel_value[k]; \
    force dut.u_slice``k.dump_data = dump_data_value[k]; \
    force dut.u_slice``k.pair_start = pair_start_value[k]; \
    force dut.u_slice``k.bist_done = bist_done_value[k]; \
    force dut.u_slice``k.bist_fail = bist_fail_value[k]; \
    force dut.u_slice``k.scan_out = scan_out_value[k];

  `define RELEASE_SLICE(k) \
    release dut.u_slice``k.dump_valid; \
    release dut.u_slice``k.dump_part; \
    release dut.u_slice``k.dump_channel; \
    release dut.u_slice``k.dump_data; \
    release dut.u_slice``k.pair_start; \
    release dut.u_slice``k.bist_done; \
    release dut.u_slice``k.bist_fail; \
    release dut.u_slice``k.scan_out;

  // Unpowered SRAMs come back with unknown contents.
  `define LOSE_MEMORIES(k) \
    for (int word = 0; word < 256; word++) begin \
      dut.u_slice``k.\u_correction.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = 'x; \
      dut.u_slice``k.\u_difference.g_256.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = 'x; \
      dut.u_slice``k.\u_total.g_256.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = 'x; \
    end \
    for (int word = 0; word < 512; word++) \
      dut.u_slice``k.\u_cross.g_512.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = 'x;

  task automatic unpower_slices();
    @(posedge smp_clk);
    for (int slice = 0; slice < SLICES; slice++) begin
      dump_valid_value[slice] = 1'bx;
      dump_part_value[slice] = 1'bx;
      dump_channel_value[slice] = 'x;
      dump_data_value[slice] = 'x;
      pair_start_value[slice] = 1'bx;
      bist_done_value[slice] = 1'bx;
      bist_fail_value[slice] = 1'bx;
      scan_out_value[slice] = 'x;
    end
    `FORCE_SLICE(0)
    `FORCE_SLICE(1)
    `FORCE_SLICE(2)
    `FORCE_SLICE(3)
    forcing = 1'b1;
    `LOSE_MEMORIES(0)
    `LOSE_MEMORIES(1)
    `LOSE_MEMORIES(2)
    `LOSE_MEMORIES(3)
  endtask

  task automatic power_slices();
    forcing = 1'b0;
    `RELEASE_SLICE(0)
    `RELEASE_SLICE(1)
    `RELEASE_SLICE(2)
    `RELEASE_SLICE(3)
  endtask

  initial begin
    logic [31:0] value;
    int table_checked;

    if ($value$plusargs("case=%s", folder)) folder = {folder, "/"};
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "coefficients.hex"}, case_coefficients);
    $readmemh({folder, "pool.hex"}, pool);
    $readmemh({folder, "blocks.hex"}, blocks);
    for (int line = 0; line < STREAM_LINES; line++) stream[line] = 'x;
    $readmemh({folder, "stream.hex"}, stream);
    if (case_config[12] == 1) $readmemh({folder, "table.hex"}, table_expected);
    if ($isunknown(case_config[7]) || case_config[7] != 2)
      $fatal(1, "power_cycle: the case in %s needs two segments", folder);
    for (int slice = 0; slice < SLICES; slice++) begin
      sample_data[slice] = '0;
      sample_channel[slice] = '0;
    end

    // Reset both domains for longer than the specified 320 ns
    #400;
    smp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    checking = 1'b1;

    // Configuration and master table
    register_write(8'h03, case_config[0]);
    for (int slice = 0; slice < SLICES; slice++) register_write(8'h04 + slice, case_config[1 + slice]);
    register_write(8'h08, case_config[5]);
    register_write(8'h09, case_config[6]);
    for (int index = 0; index < 1024; index++) begin
      register_write(8'h10, index);
      register_write(8'h11, case_coefficients[index]);
    end
    $display("power_cycle: configured, master table loaded at %0t", $time);

    // Segment 0
    register_write(8'h01, 32'h1);
    wait_state(4'd5, "first power-up");
    play_segment(0);
    $display("power_cycle: segment 0 played, %0d stream words at %0t", words, $time);

    // Power-down, time off, power-up
    powering_down = 1'b1;
    register_write(8'h01, 32'h2);
    wait (slices_off);
    unpower_slices();
    wait_state(4'd1, "power-down");
    repeat (2000) @(posedge smp_clk);
    register_write(8'h01, 32'h1);
    wait (power_good === 1'b1);
    power_slices();
    $display("power_cycle: slice outputs forced for %0d cycles, %0d of %0d top register bits known when the clamps closed",
             forced_cycles, known_at_close, TOP_REGISTERS);
    wait (`CLAMP_ENABLE_BITS !== '0);
    slices_off = 1'b0;
    powering_down = 1'b0;
    wait_state(4'd5, "second power-up");
    $display("power_cycle: powered up again at %0t", $time);

    // Segment 1, then the counters and the table
    play_segment(1);
    repeat (200) @(posedge smp_clk);
    if (words != case_config[8]) fail($sformatf("%0d stream words, the model gives %0d", words, case_config[8]));
    register_read(8'h0A, value);
    if (value !== case_config[9]) fail($sformatf("DUMPS_SENT reads %0d, the model gives %0d", value, case_config[9]));
    register_read(8'h0B, value);
    if (value !== case_config[10]) fail($sformatf("DUMPS_DROPPED reads %0d, the model gives %0d", value, case_config[10]));
    register_read(8'h0C, value);
    if (value !== case_config[11]) fail($sformatf("DUMPS_ABORTED reads %0d, the model gives %0d", value, case_config[11]));
    table_checked = 0;
    if (case_config[12] == 1) begin
      for (int index = 0; index < 1024; index++) begin
        if (!table_expected[index][32]) continue;
        register_write(8'h10, index);
        register_read(8'h11, value);
        table_checked++;
        if (value !== table_expected[index][31:0])
          fail($sformatf("table word %0d reads %08h, the model gives %08h", index, value, table_expected[index][31:0]));
      end
    end

    $display("power_cycle: %0d stream words, %0d table words compared, %0d errors", words, table_checked, errors);
    if (errors != 0) $fatal(1, "power_cycle: FAIL");
    $display("power_cycle: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "power_cycle: FAIL, the run did not end in 50 ms");
  end

endmodule
