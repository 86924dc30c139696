diff -ruN a/tb/power_counters_tb.sv b/tb/power_counters_tb.sv
--- a/tb/power_counters_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/power_counters_tb.sv	2026-12-26 08:06:04.515198843 +0000
@@ -0,0 +1,324 @@
+// Saturation of the two POWER_FAULTS counters, preset just below their top
+`timescale 1ns / 1ps
+
+// The bench deposits its presets straight into these two counters.
+`ifndef LOSS_COUNTER
+`define LOSS_COUNTER dut.u_register_file.power_losses
+`endif
+`ifndef TIMEOUT_COUNTER
+`define TIMEOUT_COUNTER dut.u_register_file.power_timeouts
+`endif
+
+// With the time-out off this count must stay at 0 while REQUEST waits. A
+// count that wrapped would end the wait after 2^24 cycles, which no run of
+// the top bench reaches, so the bench reads it here.
+`ifndef TIMEOUT_UNITS
+`define TIMEOUT_UNITS dut.u_power_sequencer.timeout_units
+`endif
+
+module power_counters_tb;
+  import radiometer_pkg::*;
+
+  localparam realtime SMP_HIGH = 4.347;
+  localparam realtime SMP_LOW = 4.348;
+  localparam realtime REG_PERIOD = 40.0;
+  localparam realtime REGULATOR_DELAY = 500.0;
+  localparam int ACK_TIMEOUT = 400;
+  localparam int STATE_TIMEOUT_US = 100;
+  localparam int OFF = 1;
+  localparam int REQUEST = 2;
+  localparam int RESET = 3;
+  localparam int RELOAD = 4;
+  localparam int ON = 5;
+  localparam logic [15:0] LOSS_PRESET = 16'd65532;
+  localparam logic [15:0] TIMEOUT_PRESET = 16'd65533;
+  localparam int EVENTS = 5;
+
+  bit preset = 1;
+  int errors = 0;
+  bit finished = 0;
+
+  // Clocks
+
+  logic smp_clk = 0;
+  logic reg_clk = 0;
+
+  initial begin
+    #1.3;
+    forever begin
+      #(SMP_LOW) smp_clk = 1;
+      #(SMP_HIGH) smp_clk = 0;
+    end
+  end
+
+  initial begin
+    #7.1;
+    forever begin
+      #(REG_PERIOD / 2) reg_clk = 1;
+      #(REG_PERIOD / 2) reg_clk = 0;
+    end
+  end
+
+  // Ports
+
+  logic        smp_rst_n = 1;
+  logic        reg_rst_n = 1;
+  logic [47:0] sample_data [4];
+  logic [7:0]  sample_channel [4];
+  logic [3:0]  sample_sweep = '0;
+  logic [3:0]  sample_valid = '0;
+  logic        axis_tready = 1;
+  logic        reg_req = 0;
+  logic        reg_write = 0;
+  logic [7:0]  reg_addr = 0;
+  logic [31:0] reg_wdata = 0;
+  logic        power_good = 0;
+  logic [SCAN_CHAINS-1:0] scan_in = '0;
+
+  wire [31:0] axis_tdata;
+  wire        axis_tvalid;
+  wire        axis_tlast;
+  wire        axis_tuser;
+  wire        reg_ack;
+  wire [31:0] reg_rdata;
+  wire [3:0]  phase_switch;
+  wire        power_request;
+  wire [SCAN_CHAINS-1:0] scan_out;
+
+  initial
+    for (int k = 0; k < 4; k++) begin
+      sample_data[k] = '0;
+      sample_channel[k] = '0;
+    end
+
+  radiometer_backend dut (
+    .smp_clk         (smp_clk),
+    .reg_clk         (reg_clk),
+    .smp_rst_n       (smp_rst_n),
+    .reg_rst_n       (reg_rst_n),
+    .sample0_data    (sample_data[0]),
+    .sample0_channel (sample_channel[0]),
+    .sample0_sweep   (sample_sweep[0]),
+    .sample0_valid   (sample_valid[0]),
+    .sample1_data    (sample_data[1]),
+    .sample1_channel (sample_channel[1]),
+    .sample1_sweep   (sample_sweep[1]),
+    .sample1_valid   (sample_valid[1]),
+    .sample2_data    (sample_data[2]),
+    .sample2_channel (sample_channel[2]),
+    .sample2_sweep   (sample_sweep[2]),
+    .sample2_valid   (sample_valid[2]),
+    .sample3_data    (sample_data[3]),
+    .sample3_channel (sample_channel[3]),
+    .sample3_sweep   (sample_sweep[3]),
+    .sample3_valid   (sample_valid[3]),
+    .axis_tdata      (axis_tdata),
+    .axis_tvalid     (axis_tvalid),
+    .axis_tlast      (axis_tlast),
+    .axis_tuser      (axis_tuser),
+    .axis_tready     (axis_tready),
+    .reg_req         (reg_req),
+    .reg_write       (reg_write),
+    .reg_addr        (reg_addr),
+    .reg_wdata       (reg_wdata),
+    .reg_ack         (reg_ack),
+    .reg_rdata       (reg_rdata),
+    .phase_switch    (phase_switch),
+    .power_request   (power_request),
+    .power_good      (power_good),
+    .scan_en         (1'b0),
+    .test_mode       (1'b0),
+    .scan_in         (scan_in),
+    .scan_out        (scan_out)
+  );
+
+  function automatic void fail(string message);
+    errors++;
+    $display("POWER_COUNTERS FAIL: %s", message);
+  endfunction
+
+  // Register port, the same four-phase handshake as the top bench's
+  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                            output logic [31:0] read_data);
+    int waited;
+    @(posedge reg_clk);
+    reg_req <= 1;
+    reg_write <= write;
+    reg_addr <= address;
+    reg_wdata <= data;
+    @(posedge reg_clk);
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
+      @(posedge reg_clk);
+      waited++;
+    end
+    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address 0x%02h", address));
+    read_data = reg_rdata;
+    reg_req <= 0;
+    @(posedge reg_clk);
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
+      @(posedge reg_clk);
+      waited++;
+    end
+  endtask
+
+  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
+    logic [31:0] unused;
+    reg_access(1, address, data, unused);
+  endtask
+
+  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
+    reg_access(0, address, '0, data);
+  endtask
+
+  task automatic wait_state(int state, string what);
+    logic [31:0] status;
+    realtime limit;
+    limit = $realtime + STATE_TIMEOUT_US * 1000.0;
+    reg_read_word(REG_STATUS, status);
+    while (status[3:0] !== state && $realtime < limit) reg_read_word(REG_STATUS, status);
+    if (status[3:0] !== state) fail($sformatf("%s: power state %0d not reached, STATUS 0x%08h", what, state, status));
+  endtask
+
+  task automatic check_counters(logic [15:0] losses, logic [15:0] timeouts, string when);
+    logic [31:0] faults;
+    reg_read_word(8'h0E, faults);
+    $display("POWER_COUNTERS %s: %0d losses, %0d time-outs", when, faults[15:0], faults[31:16]);
+    if (faults !== {timeouts, losses})
+      fail($sformatf("%s: POWER_FAULTS reads %0d losses and %0d time-outs, expected %0d and %0d",
+                     when, faults[15:0], faults[31:16], losses, timeouts));
+  endtask
+
+  task automatic check_fault_ended(bit expected, string when);
+    logic [31:0] status;
+    reg_read_word(REG_STATUS, status);
+    if (status[14] !== expected) fail($sformatf("%s: STATUS[14] reads %b", when, status[14]));
+  endtask
+
+  task automatic wait_request(string what);
+    for (int cycle = 0; cycle < 1000 && power_request !== 1'b1; cycle++) @(posedge smp_clk);
+    if (power_request !== 1'b1) fail($sformatf("%s: power_request did not rise", what));
+  endtask
+
+  // A power-up that loses power_good in RESET, in RELOAD or in ON
+  task automatic power_loss(int number, int state);
+    reg_write_word(REG_COMMAND, 32'h1);
+    wait_request($sformatf("power-up %0d", number));
+    #(REGULATOR_DELAY) power_good = 1;
+    case (state)
+      RESET: #200;
+      RELOAD: #3000;
+      default: begin
+        wait_state(ON, $sformatf("power-up %0d", number));
+        check_fault_ended(0, $sformatf("power-up %0d in ON", number));
+      end
+    endcase
+    if (dut.u_power_sequencer.power_state !== state)
+      fail($sformatf("loss %0d: power state %0d when power_good fell, %0d intended", number, dut.u_power_sequencer.power_state, state));
+    power_good = 0;
+    wait_state(OFF, $sformatf("loss %0d", number));
+    check_fault_ended(1, $sformatf("loss %0d in OFF", number));
+  endtask
+
+  // A power-up that the regulator never answers
+  task automatic power_timeout(int number);
+    reg_write_word(REG_COMMAND, 32'h1);
+    wait_request($sformatf("time-out %0d", number));
+    wait_state(OFF, $sformatf("time-out %0d", number));
+    check_fault_ended(1, $sformatf("time-out %0d in OFF", number));
+  endtask
+
+  // Presets, written while the sequencer is idle in OFF. A released
+  // variable keeps the forced value until the design next assigns it.
+  task automatic deposit_presets();
+    force `LOSS_COUNTER = LOSS_PRESET;
+    force `TIMEOUT_COUNTER = TIMEOUT_PRESET;
+    @(posedge smp_clk);
+    release `LOSS_COUNTER;
+    release `TIMEOUT_COUNTER;
+  endtask
+
+  task automatic finish_run();
+    finished = 1;
+    $display("POWER_COUNTERS %0.0f ns, %0d errors, counters %s", $realtime, errors, preset ? "preset" : "not preset");
+    if (errors == 0) begin
+      $display("POWER_COUNTERS PASS");
+    end else begin
+      $error("%0d errors", errors);
+      $display("POWER_COUNTERS FAIL");
+    end
+    $finish;
+  endtask
+
+  initial begin
+    #2000000;
+    if (!finished) begin
+      fail("watchdog at 2 ms");
+      finish_run();
+    end
+  end
+
+  initial begin
+    logic [15:0] losses;
+    logic [15:0] timeouts;
+
+    if ($test$plusargs("no_preset")) preset = 0;
+
+    #1;
+    smp_rst_n = 0;
+    reg_rst_n = 0;
+    #400;
+    smp_rst_n = 1;
+    reg_rst_n = 1;
+    wait_state(OFF, "start-up");
+    check_counters(0, 0, "after reset");
+
+    if (preset) deposit_presets();
+    losses = LOSS_PRESET;
+    timeouts = TIMEOUT_PRESET;
+    check_counters(losses, timeouts, "after the presets");
+
+    // Losses of power_good past the top
+    for (int number = 1; number <= EVENTS; number++) begin
+      power_loss(number, number == 1 ? RESET : number == 2 ? RELOAD : ON);
+      if (losses != 16'hFFFF) losses++;
+      check_counters(losses, timeouts, $sformatf("after loss %0d", number));
+    end
+
+    // A power-up that waits with the time-out off, then a loss in ON
+    reg_write_word(REG_COMMAND, 32'h1);
+    wait_request("power-up with the time-out off");
+    repeat (600) @(posedge smp_clk);
+    if (dut.u_power_sequencer.power_state !== REQUEST)
+      fail($sformatf("time-out off: power state %0d after 600 cycles, REQUEST expected", dut.u_power_sequencer.power_state));
+    if (`TIMEOUT_UNITS !== 16'd0)
+      fail($sformatf("time-out off: the unit count reads %0d after 600 cycles in REQUEST", `TIMEOUT_UNITS));
+    #(REGULATOR_DELAY) power_good = 1;
+    wait_state(ON, "power-up with the time-out off");
+    power_good = 0;
+    wait_state(OFF, "loss after the power-up with the time-out off");
+    if (losses != 16'hFFFF) losses++;
+    check_counters(losses, timeouts, "after the power-up with the time-out off");
+
+    // Power-up time-outs past the top, at the shortest time-out
+    reg_write_word(8'h0F, 32'h1);
+    for (int number = 1; number <= EVENTS; number++) begin
+      power_timeout(number);
+      if (timeouts != 16'hFFFF) timeouts++;
+      check_counters(losses, timeouts, $sformatf("after time-out %0d", number));
+    end
+
+    // A write leaves both fields alone, and smp_rst_n clears them
+    reg_write_word(8'h0E, 32'h0);
+    check_counters(losses, timeouts, "after a write");
+    smp_rst_n = 0;
+    #400;
+    smp_rst_n = 1;
+    wait_state(OFF, "restart");
+    check_counters(0, 0, "after smp_rst_n");
+
+    finish_run();
+  end
+
+endmodule
diff -ruN a/tb/power_cycle_tb.sv b/tb/power_cycle_tb.sv
--- a/tb/power_cycle_tb.sv	2026-12-26 08:06:04.284813369 +0000
+++ b/tb/power_cycle_tb.sv	2026-12-26 08:06:04.293628453 +0000
@@ -164,11 +164,13 @@
     end
   end
 
-  // Power-off window: from the clamps closing after a power-down command
-  // until the regulator reports VDD_SW up again
+  // Power-off window: from the clamps closing after a power-down command,
+  // or from the rail's collapse after a fault, until the regulator reports
+  // VDD_SW up again
   bit powering_down = 1'b0;
   bit slices_off = 1'b0;
   bit checking = 1'b0;
+  bit tripping = 1'b0;
   int known_at_close = 0;
   logic [TOP_REGISTERS-1:0] registers;
   logic [TOP_REGISTERS-1:0] registers_known;
@@ -178,13 +180,15 @@
   assign registers = `TOP_REGISTER_BITS;
   assign outputs = {axis_tdata, axis_tvalid, axis_tlast, axis_tuser, reg_ack, reg_rdata, phase_switch, power_request, scan_out[15:0]};
 
+  function automatic void start_off_window();
+    slices_off = 1'b1;
+    for (int bit_index = 0; bit_index < TOP_REGISTERS; bit_index++) registers_known[bit_index] = !$isunknown(registers[bit_index]);
+    known_at_close = $countones(registers_known);
+    for (int bit_index = 0; bit_index < $bits(outputs); bit_index++) outputs_known[bit_index] = !$isunknown(outputs[bit_index]);
+  endfunction
+
   always @(negedge smp_clk) begin
-    if (powering_down && `CLAMP_ENABLE_BITS === '0 && !slices_off) begin
-      slices_off = 1'b1;
-      for (int bit_index = 0; bit_index < TOP_REGISTERS; bit_index++) registers_known[bit_index] = !$isunknown(registers[bit_index]);
-      known_at_close = $countones(registers_known);
-      for (int bit_index = 0; bit_index < $bits(outputs); bit_index++) outputs_known[bit_index] = !$isunknown(outputs[bit_index]);
-    end
+    if (powering_down && `CLAMP_ENABLE_BITS === '0 && !slices_off) start_off_window();
   end
 
   // No known bit of a top register or output may turn unknown while the slices are off.
@@ -192,7 +196,7 @@
     if (slices_off) begin
       for (int bit_index = 0; bit_index < TOP_REGISTERS; bit_index++) begin
         if ($isunknown(registers[bit_index])) begin
-          if (registers_known[bit_index]) fail($sformatf("top register %s became unknown while the slices were off", TOP_REGISTER_NAMES[TOP_REGISTERS - 1 - bit_index]));
+          if (registers_known[bit_index]) fail($sformatf("top register %s became unknown while the slices were off", TOP_REGISTER_NAMES[bit_index]));
         end else begin
           registers_known[bit_index] = 1'b1;
         end
@@ -219,11 +223,12 @@
     closed_before = `CLAMP_ENABLE_BITS === '0;
   end
 
-  // Each of these is reported once when it starts.
+  // Each of these is reported once when it starts. After a trip the rail
+  // stays in range for 50 ns, while the clamps are closing.
   bit open_while_down = 1'b0;
   bit control_unknown = 1'b0;
   always @(negedge smp_clk) begin
-    if (checking && power_good === 1'b0 && `CLAMP_ENABLE_BITS !== '0) begin
+    if (checking && power_good === 1'b0 && !tripping && `CLAMP_ENABLE_BITS !== '0) begin
       if (!open_while_down) fail($sformatf("a clamp opened while VDD_SW was down, at %0t", $time));
       open_while_down = 1'b1;
     end else begin
@@ -308,6 +313,10 @@
 
   task automatic unpower_slices();
     @(posedge smp_clk);
+    collapse_slices();
+  endtask
+
+  task automatic collapse_slices();
     for (int slice = 0; slice < SLICES; slice++) begin
       dump_valid_value[slice] = 1'bx;
       dump_part_value[slice] = 1'bx;
@@ -337,11 +346,119 @@
     `RELEASE_SLICE(3)
   endtask
 
+  // Regulator trip in the middle of a dump
+  localparam int FAULT_BEATS = 128;
+  bit fault_case = 1'b0;
+  bit restored = 1'b0;
+  logic [31:0] table_before [1024];
+  logic [31:0] table_after [1024];
+  wire [SLICES-1:0] dump_valid_at_slice = {dut.u_slice3.dump_valid, dut.u_slice2.dump_valid, dut.u_slice1.dump_valid, dut.u_slice0.dump_valid};
+  wire [SLICES-1:0] dump_part_at_slice = {dut.u_slice3.dump_part, dut.u_slice2.dump_part, dut.u_slice1.dump_part, dut.u_slice0.dump_part};
+
+  task automatic read_table(output logic [31:0] words [1024]);
+    for (int index = 0; index < 1024; index++) begin
+      register_write(8'h10, index);
+      register_read(8'h11, words[index]);
+    end
+  endtask
+
+  task automatic trip_in_dump(output int slice);
+    int beats = 0;
+    slice = -1;
+    while (beats < FAULT_BEATS) begin
+      @(posedge smp_clk);
+      #1;
+      if (slice < 0) begin
+        for (int candidate = 0; candidate < SLICES; candidate++)
+          if (slice < 0 && dump_valid_at_slice[candidate] === 1'b1 && dump_part_at_slice[candidate] === 1'b0) slice = candidate;
+      end
+      if (slice >= 0 && dump_valid_at_slice[slice] === 1'b1 && dump_part_at_slice[slice] === 1'b0) beats++;
+    end
+    #1.1;
+    power_good = 1'b0;
+  endtask
+
+  task automatic fault_in_dump();
+    logic [31:0] value;
+    int slice;
+    int changed;
+
+    read_table(table_before);
+
+    // Segment 1 until the trip, then the samples stop
+    slice = -1;
+    fork
+      play_segment(1);
+      trip_in_dump(slice);
+    join_any
+    disable fork;
+    if (power_good !== 1'b0) begin
+      fail("segment 1 sent no dump in which to cut power_good");
+      $fatal(1, "power_cycle: FAIL");
+    end
+    tripping = 1'b1;
+    sample_valid = '0;
+    sample_sweep = '0;
+    $display("power_cycle: power_good cut %0d part 0 beats into a dump of slice %0d at %0t", FAULT_BEATS, slice, $time);
+
+    // A design that stays in ON can also hang the register port, so the
+    // restart gets a time limit of its own.
+    fork
+      begin
+        #2ms;
+        if (!restored) $fatal(1, "power_cycle: FAIL, no restart within 2 ms of the fault");
+      end
+      begin
+        repeat (3) @(posedge smp_clk);
+        #1;
+        if (`CLAMP_ENABLE_BITS !== '0) fail("a clamp was still open three smp_clk edges after power_good fell");
+      end
+    join_none
+
+    // The rail collapses 50 ns after power_good falls
+    #50;
+    tripping = 1'b0;
+    forced_cycles = 0;
+    start_off_window();
+    collapse_slices();
+    wait_state(4'd1, "fault");
+    register_read(8'h02, value);
+    if (value[14] !== 1'b1) fail($sformatf("STATUS reads 0x%08h after the fault, bit 14 is not set", value));
+    register_read(8'h0E, value);
+    if (value !== 32'h1) fail($sformatf("POWER_FAULTS reads 0x%08h after the fault, one loss expected", value));
+
+    read_table(table_after);
+    changed = 0;
+    for (int index = 0; index < 1024; index++) begin
+      if (table_after[index] !== table_before[index]) begin
+        changed++;
+        if (changed <= 4) fail($sformatf("table word %0d reads %08h after the fault, %08h before", index, table_after[index], table_before[index]));
+      end
+    end
+    $display("power_cycle: master table read before and after the fault, %0d words changed", changed);
+
+    // Restart from OFF
+    repeat (2000) @(posedge smp_clk);
+    register_write(8'h01, 32'h1);
+    wait (power_good === 1'b1);
+    power_slices();
+    $display("power_cycle: slice outputs forced for %0d cycles, %0d of %0d top register bits known at the collapse",
+             forced_cycles, known_at_close, TOP_REGISTERS);
+    wait (`CLAMP_ENABLE_BITS !== '0);
+    slices_off = 1'b0;
+    wait_state(4'd5, "power-up after the fault");
+    restored = 1'b1;
+    register_read(8'h02, value);
+    if (value[14] !== 1'b0) fail($sformatf("STATUS reads 0x%08h in ON after the fault, bit 14 is still set", value));
+    $display("power_cycle: powered up after the fault at %0t", $time);
+  endtask
+
   initial begin
     logic [31:0] value;
     int table_checked;
 
     if ($value$plusargs("case=%s", folder)) folder = {folder, "/"};
+    if ($test$plusargs("fault")) fault_case = 1'b1;
     $readmemh({folder, "config.hex"}, case_config);
     $readmemh({folder, "coefficients.hex"}, case_coefficients);
     $readmemh({folder, "pool.hex"}, pool);
@@ -397,6 +514,7 @@
     powering_down = 1'b0;
     wait_state(4'd5, "second power-up");
     $display("power_cycle: powered up again at %0t", $time);
+    if (fault_case) fault_in_dump();
 
     // Segment 1, then the counters and the table
     play_segment(1);
@@ -406,8 +524,10 @@
     if (value !== case_config[9]) fail($sformatf("DUMPS_SENT reads %0d, the model gives %0d", value, case_config[9]));
     register_read(8'h0B, value);
     if (value !== case_config[10]) fail($sformatf("DUMPS_DROPPED reads %0d, the model gives %0d", value, case_config[10]));
+    // The fault aborts the collection that it meets
     register_read(8'h0C, value);
-    if (value !== case_config[11]) fail($sformatf("DUMPS_ABORTED reads %0d, the model gives %0d", value, case_config[11]));
+    if (value !== case_config[11] + fault_case)
+      fail($sformatf("DUMPS_ABORTED reads %0d, the model gives %0d and the fault adds %0d", value, case_config[11], fault_case));
     table_checked = 0;
     if (case_config[12] == 1) begin
       for (int index = 0; index < 1024; index++) begin
