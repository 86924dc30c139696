diff -ruN a/tb/radiometer_tb.sv b/tb/radiometer_tb.sv
--- a/tb/radiometer_tb.sv	2026-12-26 06:19:00.485791200 +0000
+++ b/tb/radiometer_tb.sv	2026-12-26 06:58:26.126216481 +0000
@@ -25,7 +25,17 @@
   localparam int REQUEST = 2;
   localparam int RELOAD = 4;
   localparam int ON = 5;
+  localparam int RESET = 3;
+  localparam int DRAIN = 6;
+  localparam int CLAMP = 7;
+  localparam int SLICE_RESET = 8;
   localparam int RELEASE = 9;
+  localparam int BIST_DRAIN = 10;
+  localparam int BIST = 11;
+
+  // Registers of the regulator's fault response
+  localparam logic [7:0] POWER_FAULTS_ADDRESS = 8'h0E;
+  localparam logic [7:0] POWER_TIMEOUT_ADDRESS = 8'h0F;
 
   string   test_name = "workload";
   int      seed = 1;
@@ -173,6 +183,8 @@
   realtime     regulator_up_ns = 2000.0;
   realtime     regulator_down_ns = 2000.0;
   bit          rail_on = 0;
+  int          power_timeout = 0;
+  bit          regulator_manual = 0;
   slice_scoreboard scoreboard [SLICE_COUNT];
 
   initial begin
@@ -273,6 +285,7 @@
       end
       REG_TABLE_ADDRESS: table_address = data[9:0];
       REG_TABLE_DATA: table_written(table_address, data);
+      POWER_TIMEOUT_ADDRESS: power_timeout = data[15:0];
       default: ;
     endcase
   endtask
@@ -336,7 +349,8 @@
   always @(power_request) begin
     if (power_request === 1'b1 && power_good)
       fail("power_request rose before power_good fell (regulator still in its off cycle)");
-    if (power_request === 1'b0 && !power_good && smp_rst_n && reset_applied && !test_mode && !scan_garbage)
+    if (power_request === 1'b0 && !power_good && smp_rst_n && reset_applied && !test_mode && !scan_garbage
+        && !request_fall_expected())
       fail("power_request fell before power_good rose");
     if ($isunknown(power_request) && smp_rst_n && reset_applied && !test_mode && !scan_garbage)
       fail("power_request is unknown");
@@ -345,6 +359,7 @@
   initial begin
     forever begin
       @(posedge power_request);
+      if (regulator_manual) continue;
       #(regulator_up_ns);
       if (power_request === 1'b1) begin
         rail_on = 1;
@@ -358,6 +373,169 @@
     end
   end
 
+  // Regulator of the fault runs
+  // It answers at negedges, a set number of cycles after power_request
+  // changes, so that the runs can place power_good to the cycle. A trip drops
+  // power_good at once and takes the rail 60 ns later, which keeps the rule
+  // that power_good falls at least 50 ns before the slice outputs go bad. A
+  // latching trip stays until power_request has been low for 2 us.
+
+  int      regulator_up_cycles = 230;
+  int      regulator_down_cycles = 230;
+  bit      regulator_tripped = 0;
+  bit      regulator_latching = 0;
+  bit      regulator_hold_rise = 0;
+  int      request_high_cycles = 0;
+  int      request_low_cycles = 0;
+
+  task automatic rail_off_later();
+    fork
+      begin
+        #60.0;
+        if (!power_good) rail_on = 0;
+      end
+    join_none
+  endtask
+
+  always @(negedge smp_clk) begin
+    if (power_request === 1'b1) begin
+      request_high_cycles++;
+      request_low_cycles = 0;
+    end else begin
+      request_low_cycles++;
+      request_high_cycles = 0;
+    end
+    if (regulator_manual) begin
+      if (regulator_tripped && power_request !== 1'b1
+          && (!regulator_latching || request_low_cycles * smp_period >= 2000.0))
+        regulator_tripped = 0;
+      if (!regulator_tripped && !regulator_hold_rise && power_request === 1'b1 && !power_good
+          && request_high_cycles > regulator_up_cycles) begin
+        rail_on = 1;
+        power_good = 1;
+      end
+      if (power_good && power_request === 1'b0 && request_low_cycles > regulator_down_cycles) begin
+        power_good = 0;
+        rail_off_later();
+      end
+    end
+  end
+
+  // Drops power_good at the negedge in the given cycle
+  task automatic trip_at(longint pin_cycle);
+    while (cycle < pin_cycle) @(negedge smp_clk);
+    if (cycle != pin_cycle) fail($sformatf("trip planned for cycle %0d came in cycle %0d", pin_cycle, cycle));
+    regulator_tripped = 1;
+    power_good = 0;
+    rail_off_later();
+  endtask
+
+  // Power sequence monitor
+  // pg_seen follows power_good through two smp_clk edges, as the block's
+  // synchronizer does, and the rules are read at negedges. After the
+  // regulator has been seen up, a low pg_seen is a fault: power_request must
+  // be low three cycles later, which is the clamps closing within three edges
+  // of the pin (CLAMP and SLICE_RESET last one cycle each). In REQUEST the
+  // request may fall only by the time-out. After a fault or a time-out the
+  // request stays low until pg_seen has been low for 256 cycles.
+
+  logic   pg_stage = 1;
+  logic   pg_seen = 1;
+  logic   request_held = 0;
+  bit     request_left = 0;
+  bit     release_wait = 0;
+  int     release_low = 0;
+  longint release_end = -1;
+  longint request_rise_cycle = -1;
+  longint request_fall_cycle = -1;
+  longint fault_cycle = -1;
+  int     timeouts_seen = 0;
+  int     releases_checked = 0;
+  bit     request_reported = 0;
+  int     request_timeout = 0;
+
+  always @(posedge smp_clk or negedge smp_rst_n) begin
+    if (!smp_rst_n) begin
+      pg_stage <= 1;
+      pg_seen <= 1;
+    end else begin
+      pg_stage <= power_good;
+      pg_seen <= pg_stage;
+    end
+  end
+
+  function automatic bit request_fall_expected();
+    return fault_cycle >= 0 || (request_timeout != 0 && !request_left);
+  endfunction
+
+  function automatic void begin_release_wait();
+    release_wait = 1;
+    release_low = 0;
+    release_end = -1;
+  endfunction
+
+  always @(negedge smp_clk) begin
+    if (!smp_rst_n || !reset_applied || test_mode || scan_garbage) begin
+      request_left = 0;
+      release_wait = 0;
+      fault_cycle = -1;
+      if (!smp_rst_n) power_timeout = 0;
+      request_held = power_request === 1'b1;
+    end else begin
+      if (power_request === 1'b1 && !request_held) begin
+        if (release_wait && (release_end < 0 || cycle < release_end))
+          fail($sformatf("power_request rose in cycle %0d, %0d cycles after it fell, before power_good had been low for 256 cycles",
+                         cycle, cycle - request_fall_cycle));
+        if (release_wait) releases_checked++;
+        release_wait = 0;
+        request_left = 0;
+        fault_cycle = -1;
+        request_reported = 0;
+        request_timeout = power_timeout;
+        request_rise_cycle = cycle;
+      end
+
+      if (power_request === 1'b0 && request_held) begin
+        request_fall_cycle = cycle;
+        if (fault_cycle >= 0) begin
+          begin_release_wait();
+        end else if (!request_left) begin
+          if (request_timeout == 0)
+            fail("power_request fell in REQUEST with POWER_TIMEOUT 0");
+          else if (cycle != request_rise_cycle + 256 * request_timeout)
+            fail($sformatf("time-out after %0d cycles in REQUEST, expected %0d", cycle - request_rise_cycle,
+                           256 * request_timeout));
+          timeouts_seen++;
+          begin_release_wait();
+        end
+      end
+
+      if (power_request === 1'b1) begin
+        if (!request_left && request_timeout != 0 && pg_seen !== 1'b1 && !request_reported
+            && cycle >= request_rise_cycle + 256 * request_timeout) begin
+          fail($sformatf("no time-out after %0d cycles in REQUEST with POWER_TIMEOUT %0d",
+                         cycle - request_rise_cycle, request_timeout));
+          request_reported = 1;
+        end
+        if (request_left && pg_seen === 1'b0 && fault_cycle < 0) begin
+          fault_cycle = cycle;
+        end
+        if (fault_cycle >= 0 && cycle >= fault_cycle + 3 && !request_reported) begin
+          fail($sformatf("power_request high %0d cycles after the fault's cycle: the clamps were not closed within three edges of the pin",
+                         cycle - fault_cycle));
+          request_reported = 1;
+        end
+        if (pg_seen === 1'b1) request_left = 1;
+      end
+
+      if (release_wait && power_request === 1'b0 && release_end < 0) begin
+        release_low = pg_seen === 1'b0 ? release_low + 1 : 0;
+        if (release_low == 256) release_end = cycle + 2;
+      end
+      request_held = power_request === 1'b1;
+    end
+  end
+
   // Sample drivers
 
   int          stream_mode [SLICE_COUNT] = '{0, 0, 0, 0};
@@ -609,6 +787,10 @@
   int          last_dump_pair [SLICE_COUNT] = '{-1, -1, -1, -1};
   int          dump_spacing_errors = 0;
   bit          expect_abort [SLICE_COUNT] = '{0, 0, 0, 0};
+  longint      fault_abort_pin [SLICE_COUNT] = '{-1, -1, -1, -1};
+  longint      imaginary_start_cycle = -1;
+  logic [31:0] last_imaginary [CHANNELS];
+  bit          last_imaginary_valid = 0;
   longint      abort_stop_cycle [SLICE_COUNT] = '{0, 0, 0, 0};
   int          abort_part1_beats [SLICE_COUNT] = '{256, 256, 256, 256};
   bit          skip_adaptation_checks = 0;
@@ -786,6 +968,7 @@
   // The cross imaginary block must wait for the whole of part 1
   function automatic void check_imaginary_start(int k, int pair, longint first_word_cycle);
     int s;
+    imaginary_start_cycle = first_word_cycle;
     if (expect_abort[k] && first_word_cycle < abort_stop_cycle[k] + 1024)
       fail($sformatf("cross imaginary block of an aborted dump of slice %0d left before the 1024-cycle timeout", k));
     if (pair < 0 || expect_abort[k]) return;
@@ -861,6 +1044,11 @@
 
     if (packet.status !== {31'b0, expect_abort[k]})
       fail($sformatf("packet of slice %0d: status 0x%08h, expected %0d", k, packet.status, expect_abort[k]));
+    if (expect_abort[k] && fault_abort_pin[k] >= 0) check_fault_rows(pair);
+    if (!expect_abort[k]) begin
+      last_imaginary = packet.cross_imaginary;
+      last_imaginary_valid = 1;
+    end
 
     if ((pair % length_pairs()) != phase_of[k])
       fail($sformatf("slice %0d dumped in pair %0d, counter %0d, phase %0d", k, pair, pair % length_pairs(),
@@ -1052,7 +1240,8 @@
   // Case files from the reference model
 
   bit          case_loaded = 0;
-  logic [31:0] case_config [13];
+  logic [31:0] case_config [32];
+  longint      case_lines = 0;
   logic [31:0] case_coefficients [1024];
   logic [35:0] case_table [1024];
 
@@ -1073,6 +1262,7 @@
       return;
     end
     case_loaded = 1;
+    for (int i = 0; i < 32; i++) case_config[i] = '1;
     $readmemh({folder, "config.hex"}, case_config);
     $readmemh({folder, "coefficients.hex"}, case_coefficients);
     $readmemh({folder, "pool.hex"}, case_pool);
@@ -1115,9 +1305,16 @@
     end
     slices_running = 1;
     for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 2;
+    case_lines = 0;
     limit = $realtime + 5.0e6;
-    while (!(schedule_done[0] && schedule_done[1] && schedule_done[2] && schedule_done[3]) && $realtime < limit)
+    while (!(schedule_done[0] && schedule_done[1] && schedule_done[2] && schedule_done[3]) && $realtime < limit) begin
       @(posedge smp_clk);
+      case_lines++;
+      if (case_lines == case_config[13 + 2 * segment]) begin
+        case_fault(case_config[14 + 2 * segment]);
+        break;
+      end
+    end
     for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
     wait_cycles(64);
   endtask
@@ -1134,9 +1331,10 @@
     for (int i = 0; i < 1024; i++) table_write(i, case_coefficients[i]);
     case_active = 1;
     play_segment(name, 0);
-    if (case_config[7] == 2) begin
-      power_down({name, " power-down"});
-      play_segment(name, 1);
+    for (int segment = 1; segment < case_config[7]; segment++) begin
+      if (case_config[11 + 2 * segment] == '1) power_down({name, " power-down"});
+      else case_fault_ended(name);
+      play_segment(name, segment);
     end
     if (case_stream_index != case_stream_words)
       fail($sformatf("case %s: %0d stream words, expected %0d", name, case_stream_index, case_stream_words));
@@ -1222,7 +1420,9 @@
     expect_register(REG_DUMPS_DROPPED, 0, '1, {what, " DUMPS_DROPPED"});
     expect_register(REG_DUMPS_ABORTED, 0, '1, {what, " DUMPS_ABORTED"});
     expect_register(REG_TABLE_ADDRESS, 0, '1, {what, " TABLE_ADDRESS"});
-    expect_register(REG_STATUS, 0, 32'h0000_0EB0, {what, " STATUS"});
+    expect_register(REG_STATUS, 0, 32'h0000_4EB0, {what, " STATUS"});
+    expect_register(POWER_FAULTS_ADDRESS, 0, '1, {what, " POWER_FAULTS"});
+    expect_register(POWER_TIMEOUT_ADDRESS, 0, '1, {what, " POWER_TIMEOUT"});
   endtask
 
   task automatic check_register_map();
@@ -1240,8 +1440,11 @@
       reg_write_word(REG_PHASE_0 + a, 32'hABCD_0000 + a + 1);
       expect_register(REG_PHASE_0 + a, a + 1, '1, "PHASE mask");
     end
-    reg_write_word(8'h0E, 32'h1234_5678);
-    expect_register(8'h0E, 0, '1, "unlisted address 0x0E");
+    reg_write_word(POWER_FAULTS_ADDRESS, 32'h1234_5678);
+    expect_register(POWER_FAULTS_ADDRESS, 0, '1, "POWER_FAULTS after a write");
+    reg_write_word(POWER_TIMEOUT_ADDRESS, 32'hFFFF_FFFF);
+    expect_register(POWER_TIMEOUT_ADDRESS, 32'h0000_FFFF, '1, "POWER_TIMEOUT mask");
+    reg_write_word(POWER_TIMEOUT_ADDRESS, 32'h0);
     expect_register(8'h12, 0, '1, "unlisted address 0x12");
     reg_write_word(8'hFF, 32'h1234_5678);
     expect_register(8'hFF, 0, '1, "unlisted address 0xFF");
@@ -2056,6 +2259,690 @@
     wait_packets(0, 1, 300, "after scan");
   endtask
 
+  // Release 1.1 runs: the regulator's fault response
+  // The reference model's case top_power_faults gives, for each scenario that
+  // these runs play, the cycles and register values that its cycle model of
+  // the power sequencer predicts. Rows are eight words: kind, argument, then
+  // the expected values.
+
+  localparam int SCENARIO_FAULT = 1;
+  localparam int SCENARIO_TIMEOUT = 2;
+  localparam int SCENARIO_ACCESS = 3;
+  localparam int SCENARIO_CALIBRATION = 4;
+  localparam int SCENARIO_LATCH = 5;
+  localparam int ACCESS_STATUS = 1;
+  localparam int ACCESS_FAULTS = 2;
+  localparam int ACCESS_SLICE_BIST = 3;
+  localparam int ACCESS_POWER_UP = 4;
+  localparam int NEVER = 16'hFFFF;
+  localparam int COMMAND_AFTER_FAULT = 40;
+  localparam int STATUS_AFTER_FAULT = 150;
+  localparam int FAULT_ROW_MARGIN = 40;
+  localparam logic [31:0] STATUS_FAULT_FIELDS = 32'h0000_707F;
+
+  logic [31:0] scenario_words [2048];
+  logic [31:0] scenario_config [8];
+  int          scenario_rows = 0;
+  int          only_slice_0 [SLICE_COUNT] = '{NOISE_FULL, -1, -1, -1};
+  realtime     last_smp_rise = 0;
+  int          access_offset = -1000;
+
+  always @(posedge smp_clk) last_smp_rise = $realtime;
+
+  task automatic load_scenarios();
+    string folder;
+    folder = "tests/cases/top_power_faults/";
+    if (!file_exists({folder, "scenarios.hex"})) begin
+      fail("case top_power_faults is missing");
+      return;
+    end
+    $readmemh({folder, "config.hex"}, scenario_config);
+    $readmemh({folder, "scenarios.hex"}, scenario_words);
+    scenario_rows = scenario_config[0];
+  endtask
+
+  function automatic int scenario(int kind, int argument, int access, int word);
+    for (int row = 0; row < scenario_rows; row++)
+      if (scenario_words[8 * row] == kind && scenario_words[8 * row + 1] == argument
+          && (kind != SCENARIO_ACCESS || scenario_words[8 * row + 2] == access))
+        return int'(scenario_words[8 * row + word]);
+    fail($sformatf("the power case has no scenario %0d with argument %0d", kind, argument));
+    return -1;
+  endfunction
+
+  task automatic stop_traffic();
+    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
+    slices_running = 0;
+  endtask
+
+  task automatic wait_until_cycle(longint target);
+    while (cycle < target) @(negedge smp_clk);
+  endtask
+
+  task automatic wait_request_rise(longint after, int timeout_us, string what);
+    realtime limit;
+    limit = $realtime + timeout_us * 1000.0;
+    while (!(request_rise_cycle > after) && $realtime < limit) @(negedge smp_clk);
+    if (!(request_rise_cycle > after)) fail($sformatf("%s: power_request did not rise again", what));
+  endtask
+
+  // Slice 0 alone with two-pair integrations keeps each restart short
+  task automatic fault_run_setup();
+    regulator_manual = 1;
+    configure(2, 0, 0, 0, 0, 0, 0, 0);
+    load_table(0, 0, 3000);
+    load_scenarios();
+  endtask
+
+  // A normal power-up after a fault, or the one that a command written after
+  // the fault has started, and one packet of each running slice that matches
+  // the scoreboard in every channel
+  task automatic restart_and_check(int kinds [SLICE_COUNT], string what);
+    int checked;
+    while (in_packet) @(posedge smp_clk);
+    checked = packets_checked;
+    packets_of = '{0, 0, 0, 0};
+    for (int k = 0; k < SLICE_COUNT; k++) last_dump_pair[k] = -1;
+    power_up(kinds, what);
+    for (int k = 0; k < SLICE_COUNT; k++) if (kinds[k] >= 0) wait_packets(k, 1, 300, what);
+    if (packets_checked == checked) fail($sformatf("%s: no packet checked", what));
+  endtask
+
+  task automatic read_faults(output int faults, output int timeouts);
+    logic [31:0] value;
+    reg_read_word(POWER_FAULTS_ADDRESS, value);
+    faults = value[15:0];
+    timeouts = value[31:16];
+  endtask
+
+  // The trip and what the model gives for it: power_request low 5 cycles
+  // after the pin, the power-up written 40 cycles after the pin held as
+  // pending, STATUS in RELEASE, and power_request up again once power_good
+  // has been low for 256 cycles
+  task automatic trip_and_follow(int state, string what);
+    longint pin;
+    logic [31:0] status;
+    logic [31:0] bist_before;
+    logic [31:0] bist_after;
+    int faults_before;
+    int timeouts_before;
+    int faults;
+    int timeouts;
+
+    port_hold = 1;
+    while (port_busy) @(posedge reg_clk);
+    port_hold = 0;
+    @(negedge smp_clk);
+    pin = cycle + 1;
+    trip_at(pin);
+    stop_traffic();
+    wait_until_cycle(pin + COMMAND_AFTER_FAULT);
+    reg_write_word(REG_COMMAND, 32'h1);
+    wait_until_cycle(pin + STATUS_AFTER_FAULT);
+    reg_read_word(REG_STATUS, status);
+    if (last_ack_cycle > pin + 250) fail($sformatf("%s: STATUS read too late to see RELEASE", what));
+    if ((status & STATUS_FAULT_FIELDS) !== (scenario(SCENARIO_FAULT, state, 0, 4) & STATUS_FAULT_FIELDS))
+      fail($sformatf("%s: STATUS 0x%08h after the fault, expected 0x%08h (mask 0x%08h)", what, status,
+                     scenario(SCENARIO_FAULT, state, 0, 4), STATUS_FAULT_FIELDS));
+    wait_request_rise(pin, 50, what);
+    if (request_fall_cycle - pin != scenario(SCENARIO_FAULT, state, 0, 2))
+      fail($sformatf("%s: power_request fell %0d cycles after the pin, expected %0d", what,
+                     request_fall_cycle - pin, scenario(SCENARIO_FAULT, state, 0, 2)));
+    if (request_rise_cycle - pin != scenario(SCENARIO_FAULT, state, 0, 3))
+      fail($sformatf("%s: power_request rose again %0d cycles after the pin, expected %0d", what,
+                     request_rise_cycle - pin, scenario(SCENARIO_FAULT, state, 0, 3)));
+    note($sformatf("%s: power_request low from %0d to %0d cycles after the pin", what, request_fall_cycle - pin,
+                   request_rise_cycle - pin));
+  endtask
+
+  task automatic check_fault_counts(int faults_before, int timeouts_before, int faults_added, int timeouts_added,
+                                    string what);
+    int faults;
+    int timeouts;
+    read_faults(faults, timeouts);
+    if (faults != faults_before + faults_added || timeouts != timeouts_before + timeouts_added)
+      fail($sformatf("%s: POWER_FAULTS counts %0d faults and %0d time-outs, expected %0d and %0d", what, faults,
+                     timeouts, faults_before + faults_added, timeouts_before + timeouts_added));
+  endtask
+
+  task automatic check_bist_after_fault(logic [31:0] earlier, int state, string what);
+    logic [31:0] later;
+    bit done;
+    done = earlier[8] && scenario(SCENARIO_FAULT, state, 0, 6) == 0;
+    reg_read_word(REG_BIST_STATUS, later);
+    if (later[8] !== done || later[3:0] !== earlier[3:0])
+      fail($sformatf("%s: BIST_STATUS 0x%08h, expected done %0d and fail bits 0x%h", what, later, done,
+                     earlier[3:0]));
+  endtask
+
+  // A slice BIST run starts with BIST_DRAIN, which lasts a single cycle when
+  // no dump beat came in the last 1024 cycles
+  task automatic wait_slice_bist_started(string what);
+    logic [31:0] status;
+    realtime limit;
+    limit = $realtime + 100000.0;
+    read_status(status);
+    while (!status[9] && $realtime < limit) read_status(status);
+    if (!status[9]) fail($sformatf("%s: STATUS 0x%08h, no slice BIST running", what, status));
+  endtask
+
+  // Waits for the header of a packet, so that dump beats are still arriving
+  task automatic wait_dump_in_progress();
+    while (!(in_packet && word_index < 4)) @(posedge smp_clk);
+  endtask
+
+  // Part 1 of the dump in progress has ended by word 300 of its packet, and
+  // a drain ends only 1024 cycles after the last dump beat
+  task automatic wait_collection_done();
+    while (!(in_packet && word_index >= 300)) @(posedge smp_clk);
+  endtask
+
+  task automatic wait_status_state(int state, string what);
+    logic [31:0] status;
+    realtime limit;
+    limit = $realtime + 400000.0;
+    read_status(status);
+    while (status[3:0] != state && $realtime < limit) read_status(status);
+    if (status[3:0] != state) fail($sformatf("%s: state %0d, expected %0d", what, status[3:0], state));
+  endtask
+
+  // One fault in each state that watches power_good, each followed by a
+  // normal power-up. After the fault in RELOAD the first words of the
+  // reload are rewritten while the slices are off, so the packet after the
+  // restart shows whether the next reload started again from word 0.
+  task automatic test_fault_states();
+    logic [31:0] bist_before;
+    logic [31:0] value;
+    int faults;
+    int timeouts;
+    longint baseline;
+    longint span;
+
+    fault_run_setup();
+    reg_write_word(REG_TABLE_ADDRESS, 5);
+    reg_read_word(REG_TABLE_DATA, value);
+    baseline = last_ack_cycle - last_request_cycle;
+    restart_and_check(only_slice_0, "first power-up");
+
+    // ON
+    read_faults(faults, timeouts);
+    reg_read_word(REG_BIST_STATUS, bist_before);
+    wait_cycles(300);
+    trip_and_follow(ON, "fault in ON");
+    check_fault_counts(faults, timeouts, 1, 0, "fault in ON");
+    check_bist_after_fault(bist_before, ON, "fault in ON");
+    restart_and_check(only_slice_0, "power-up after the fault in ON");
+
+    // DRAIN
+    read_faults(faults, timeouts);
+    wait_dump_in_progress();
+    reg_write_word(REG_COMMAND, 32'h2);
+    wait_collection_done();
+    wait_status_state(DRAIN, "power-down before the fault in DRAIN");
+    trip_and_follow(DRAIN, "fault in DRAIN");
+    check_fault_counts(faults, timeouts, 1, 0, "fault in DRAIN");
+    restart_and_check(only_slice_0, "power-up after the fault in DRAIN");
+
+    // RESET, 30 cycles after power_good rises
+    power_down("power-down before the fault in RESET");
+    read_faults(faults, timeouts);
+    reg_write_word(REG_COMMAND, 32'h1);
+    @(posedge power_good);
+    wait_until_cycle(cycle + 29);
+    trip_and_follow(RESET, "fault in RESET");
+    check_fault_counts(faults, timeouts, 1, 0, "fault in RESET");
+    restart_and_check(only_slice_0, "power-up after the fault in RESET");
+
+    // RELOAD, confirmed by STATUS, then the first words rewritten while off
+    power_down("power-down before the fault in RELOAD");
+    read_faults(faults, timeouts);
+    reg_write_word(REG_TABLE_ADDRESS, 300);
+    reg_write_word(REG_COMMAND, 32'h1);
+    @(posedge power_good);
+    wait_until_cycle(cycle + 300);
+    reg_read_word(REG_STATUS, value);
+    if (value[3:0] != RELOAD) fail($sformatf("STATUS 0x%08h before the fault meant for RELOAD", value));
+    trip_and_follow(RELOAD, "fault in RELOAD");
+    check_fault_counts(faults, timeouts, 1, 0, "fault in RELOAD");
+    for (int c = 0; c < 8; c++) table_write(c, random_gain(3000));
+    restart_and_check(only_slice_0, "power-up after the fault in RELOAD");
+
+    // The table is free at once when the reload stops
+    power_down("power-down before the fault in RELOAD with a table read");
+    reg_write_word(REG_TABLE_ADDRESS, 100);
+    reg_write_word(REG_COMMAND, 32'h1);
+    @(posedge power_good);
+    wait_until_cycle(cycle + 300);
+    fork
+      trip_and_follow(RELOAD, "second fault in RELOAD");
+      begin
+        @(negedge power_good);
+        wait_until_cycle(cycle + 8);
+        reg_read_word(REG_TABLE_DATA, value);
+        span = last_ack_cycle - last_request_cycle;
+        if (span > baseline + 12)
+          fail($sformatf("a table read after the fault in RELOAD took %0d cycles, %0d in OFF", span, baseline));
+        if (value !== table_word[100]) fail("table word 100 changed by the fault in RELOAD");
+      end
+    join
+    restart_and_check(only_slice_0, "power-up after the second fault in RELOAD");
+
+    // A slice BIST run to completion, then a fault in BIST_DRAIN and in BIST
+    reg_write_word(REG_COMMAND, 32'h4);
+    wait_slice_bist_started("slice BIST");
+    wait_state(ON, 400, "slice BIST");
+    reg_read_word(REG_BIST_STATUS, bist_before);
+    if (bist_before[8] !== 1'b1) fail($sformatf("BIST_STATUS 0x%08h after a slice BIST run", bist_before));
+    read_faults(faults, timeouts);
+    restart_after_bist();
+    wait_dump_in_progress();
+    reg_write_word(REG_COMMAND, 32'h4);
+    wait_collection_done();
+    wait_status_state(BIST_DRAIN, "fault in BIST_DRAIN");
+    trip_and_follow(BIST_DRAIN, "fault in BIST_DRAIN");
+    check_fault_counts(faults, timeouts, 1, 0, "fault in BIST_DRAIN");
+    check_bist_after_fault(bist_before, BIST_DRAIN, "fault in BIST_DRAIN");
+    restart_and_check(only_slice_0, "power-up after the fault in BIST_DRAIN");
+
+    read_faults(faults, timeouts);
+    reg_read_word(REG_BIST_STATUS, bist_before);
+    reg_write_word(REG_COMMAND, 32'h4);
+    wait_status_state(BIST, "fault in BIST");
+    wait_cycles(2000);
+    trip_and_follow(BIST, "fault in BIST");
+    check_fault_counts(faults, timeouts, 1, 0, "fault in BIST");
+    check_bist_after_fault(bist_before, BIST, "fault in BIST");
+    restart_and_check(only_slice_0, "power-up after the fault in BIST");
+    expect_register(REG_STATUS, ON, 32'h0000_400F, "STATUS[14] cleared in ON");
+
+    // A whole slice BIST run after all that
+    reg_write_word(REG_COMMAND, 32'h4);
+    wait_slice_bist_started("last slice BIST");
+    wait_state(ON, 400, "last slice BIST");
+    expect_register(REG_BIST_STATUS, 32'h100, 32'h10F, "last slice BIST result");
+    restart_after_bist();
+  endtask
+
+  // The slices keep counting sweeps through a slice BIST run, so the
+  // scoreboard goes on as it is
+  task automatic restart_after_bist();
+    last_dump_pair[0] = -1;
+    wait_packets(0, packets_of[0] + 1, 300, "after a slice BIST run");
+  endtask
+
+  // The fault of a reference model case, at the line that the case gives.
+  // The samples stop there, and a collection in part 1 of the slice that the
+  // case names must go out flagged as aborted, at once.
+  task automatic case_fault(logic [31:0] cut);
+    longint pin;
+    for (int k = 0; k < SLICE_COUNT; k++) begin
+      stream_mode[k] = 0;
+      schedule_done[k] = 1;
+    end
+    slices_running = 0;
+    @(negedge smp_clk);
+    pin = cycle;
+    if (cut != '1 && cut[7:0] == 1) begin
+      expect_abort[cut[9:8]] = 1;
+      fault_abort_pin[cut[9:8]] = pin;
+      abort_stop_cycle[cut[9:8]] = pin - 1024;
+    end
+    trip_at(pin);
+  endtask
+
+  // After a case's fault: the stream ends, the buffer is free and the
+  // sequence reaches OFF without a command
+  task automatic case_fault_ended(string name);
+    longint limit;
+    wait_cycles(2000);
+    limit = cycle + 4000;
+    while (in_packet && cycle < limit) @(posedge smp_clk);
+    if (in_packet) fail($sformatf("%s: the packet cut by the fault never ended", name));
+    for (int k = 0; k < SLICE_COUNT; k++) begin
+      expect_abort[k] = 0;
+      fault_abort_pin[k] = -1;
+    end
+    expect_register(REG_STATUS, 32'h0000_4001, 32'h0000_410F, {name, " after the fault"});
+  endtask
+
+  // The reference model's case with a fault in part 0 of a dump and one in
+  // part 1, each followed by a power cycle. The case ends with the slices on,
+  // so a power-down must still complete, and a restart gives exact packets.
+  task automatic test_fault_collection();
+    regulator_manual = 1;
+    run_case("top_fault_collection");
+    power_down("power-down after the fault case");
+    restart_and_check(only_slice_0, "power-up after the fault case");
+  endtask
+
+  // Rows of a packet cut in part 1 by the fault: a channel whose part 1 beat
+  // was presented well before the pin must carry its new cross imaginary sum
+  function automatic void check_fault_rows(int pair);
+    int k;
+    int early;
+    int kept;
+    k = packet.slice;
+    early = 0;
+    kept = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      longint presented;
+      presented = -1;
+      for (int i = 0; i < scoreboard[k].recent[c].size(); i++)
+        if (scoreboard[k].recent[c][i].pair == pair && scoreboard[k].recent[c][i].odd)
+          presented = scoreboard[k].recent[c][i].cycle + 1;
+      if (presented >= 0 && presented <= fault_abort_pin[k] - FAULT_ROW_MARGIN) begin
+        slice_scoreboard::sums_t observed;
+        slice_scoreboard::sums_t expected;
+        bit checkable;
+        observed.difference = word_signed(packet.difference[c]);
+        observed.total = longint'(packet.total[c]);
+        observed.cross_real = word_signed(packet.cross_real[c]);
+        observed.cross_imaginary = word_signed(packet.cross_imaginary[c]);
+        if (!scoreboard[k].sums_match(pair - length_pairs(), pair - 1, c, observed, 1, expected, checkable))
+          fail($sformatf("packet cut by the fault: slice %0d channel %0d cross imaginary %0d, expected %0d", k, c,
+                         observed.cross_imaginary, expected.cross_imaginary));
+        early++;
+      end else if (presented < 0 && last_imaginary_valid && packet.cross_imaginary[c] === last_imaginary[c]) begin
+        kept++;
+      end
+    end
+    note($sformatf("packet cut by the fault: %0d rows checked as new, %0d unwritten rows hold the previous packet's value",
+                   early, kept));
+    if (early < 50) fail($sformatf("packet cut by the fault: only %0d rows collected before the pin", early));
+    if (imaginary_start_cycle > fault_abort_pin[k] + 1024)
+      fail("packet cut by the fault: its cross imaginary block waited for the silence time-out");
+  endfunction
+
+  // Time-out of REQUEST: a slow regulator with the time-out at its reset
+  // value, the three edges around expiry, a regulator that never answers,
+  // and a regulator that keeps its trip until the request has been low 2 us
+  task automatic test_timeout();
+    logic [31:0] value;
+    int faults;
+    int timeouts;
+    longint request;
+    int rises [4] = '{253, 254, 255, NEVER};
+
+    fault_run_setup();
+
+    // Slow regulator, POWER_TIMEOUT at reset
+    expect_register(POWER_TIMEOUT_ADDRESS, 0, '1, "POWER_TIMEOUT at reset");
+    regulator_up_cycles = 34500;
+    reg_write_word(REG_COMMAND, 32'h1);
+    wait_cycles(30000);
+    expect_register(REG_STATUS, REQUEST, 32'h0000_400F, "slow regulator, 260 us into REQUEST");
+    wait_state(ON, 100, "slow regulator");
+    regulator_up_cycles = 230;
+    expect_register(POWER_FAULTS_ADDRESS, 0, '1, "POWER_FAULTS after the slow regulator");
+    resume_traffic(only_slice_0);
+    wait_packets(0, 1, 300, "after the slow regulator");
+    power_down("power-down after the slow regulator");
+
+    // Races at expiry, one unit of 256 cycles
+    reg_write_word(POWER_TIMEOUT_ADDRESS, 1);
+    foreach (rises[i]) begin
+      string what;
+      what = $sformatf("time-out with power_good rising %0d cycles after the request", rises[i]);
+      read_faults(faults, timeouts);
+      regulator_hold_rise = 1;
+      request = request_rise_cycle;
+      reg_write_word(REG_COMMAND, 32'h1);
+      wait_request_rise(request, 50, what);
+      request = request_rise_cycle;
+      if (rises[i] != NEVER) begin
+        wait_until_cycle(request + rises[i]);
+        rail_on = 1;
+        power_good = 1;
+      end
+      wait_until_cycle(request + 300);
+      regulator_hold_rise = 0;
+      if (scenario(SCENARIO_TIMEOUT, rises[i], 0, 2) == 0) begin
+        if (request_fall_cycle > request) fail($sformatf("%s: power_request fell", what));
+        wait_state(ON, 100, what);
+        check_fault_counts(faults, timeouts, 0, 0, what);
+        resume_traffic(only_slice_0);
+        packets_of = '{0, 0, 0, 0};
+        wait_packets(0, 1, 300, what);
+        power_down({what, ", power-down"});
+        continue;
+      end
+      reg_write_word(REG_COMMAND, 32'h1);
+      expect_register(REG_STATUS, 32'h0000_5009, STATUS_FAULT_FIELDS & ~32'h0000_0040, {what, ", STATUS"});
+      wait_request_rise(request, 50, what);
+      if (request_fall_cycle - request != scenario(SCENARIO_TIMEOUT, rises[i], 0, 2)
+          || request_rise_cycle - request != scenario(SCENARIO_TIMEOUT, rises[i], 0, 3))
+        fail($sformatf("%s: power_request low from cycle %0d to %0d of the request, expected %0d to %0d", what,
+                       request_fall_cycle - request, request_rise_cycle - request,
+                       scenario(SCENARIO_TIMEOUT, rises[i], 0, 2), scenario(SCENARIO_TIMEOUT, rises[i], 0, 3)));
+      wait_state(ON, 100, what);
+      check_fault_counts(faults, timeouts, 0, 1, what);
+      power_down({what, ", power-down"});
+    end
+    packets_of = '{0, 0, 0, 0};
+    power_up(only_slice_0, "power-up after the time-outs");
+    wait_packets(0, 1, 300, "after the time-outs");
+
+    // Latching regulator, with a time-out that would show a refused restart
+    reg_write_word(REG_COMMAND, 32'h2);
+    wait_state(OFF, 100, "power-down before the latching trip");
+    reg_write_word(POWER_TIMEOUT_ADDRESS, 4);
+    power_up(only_slice_0, "power-up before the latching trip");
+    read_faults(faults, timeouts);
+    regulator_latching = 1;
+    trip_and_follow(ON, "latching trip");
+    if (request_rise_cycle - request_fall_cycle != scenario(SCENARIO_LATCH, 0, 0, 3))
+      fail($sformatf("latching trip: power_request low for %0d cycles, expected %0d",
+                     request_rise_cycle - request_fall_cycle, scenario(SCENARIO_LATCH, 0, 0, 3)));
+    wait_state(ON, 100, "restart after the latching trip");
+    check_fault_counts(faults, timeouts, 1, 0, "latching trip");
+    regulator_latching = 0;
+    resume_traffic(only_slice_0);
+    packets_of = '{0, 0, 0, 0};
+    wait_packets(0, 1, 300, "after the latching trip");
+    expect_register(POWER_TIMEOUT_ADDRESS, 4, '1, "POWER_TIMEOUT kept");
+
+    // POWER_TIMEOUT lowered from 4 to 1 in cycle 300 of REQUEST: the wait
+    // keeps 4 and times out in cycle 1024, and the next wait takes 1
+    power_down("power-down before lowering the time-out");
+    read_faults(faults, timeouts);
+    regulator_hold_rise = 1;
+    for (int wait_number = 0; wait_number < 2; wait_number++) begin
+      request = request_rise_cycle;
+      reg_write_word(REG_COMMAND, 32'h1);
+      wait_request_rise(request, 50, "time-out written in REQUEST");
+      request = request_rise_cycle;
+      if (wait_number == 0) begin
+        wait_until_cycle(request + 300);
+        reg_write_word(POWER_TIMEOUT_ADDRESS, 1);
+      end
+      wait_until_cycle(request + 1100);
+      if (request_fall_cycle - request != (wait_number == 0 ? 1024 : 256))
+        fail($sformatf("POWER_TIMEOUT written in cycle 300 of the wait before: power_request fell in cycle %0d of wait %0d",
+                       request_fall_cycle - request, wait_number));
+      wait_state(OFF, 50, "time-out written in REQUEST");
+    end
+    regulator_hold_rise = 0;
+    check_fault_counts(faults, timeouts, 0, 2, "time-out written in REQUEST");
+    packets_of = '{0, 0, 0, 0};
+    power_up(only_slice_0, "power-up after the time-out written in REQUEST");
+    wait_packets(0, 1, 300, "after the time-out written in REQUEST");
+    if (timeouts_seen != 5 || releases_checked < 6)
+      fail($sformatf("monitor saw %0d time-outs and %0d release waits", timeouts_seen, releases_checked));
+  endtask
+
+  // A register access launched at one phase of reg_clk to smp_clk, so that
+  // the cycle in which the block makes it is the same every time. The phase
+  // is read at a reference reg_clk edge, and the access is raised at the
+  // next one. The pin can fall at a set cycle from the reference edge.
+  task automatic timed_access(bit write, logic [7:0] address, logic [31:0] data, bit trip, longint pin_offset,
+                              output longint anchor, output logic [31:0] read_data);
+    realtime phase;
+    int waited;
+    port_hold = 1;
+    while (port_busy) @(posedge reg_clk);
+    forever begin
+      @(posedge reg_clk);
+      phase = $realtime - last_smp_rise;
+      if (phase >= 0.8 && phase < 1.2) break;
+    end
+    anchor = cycle;
+    if (trip)
+      fork
+        trip_at(anchor + pin_offset);
+      join_none
+    @(posedge reg_clk);
+    reg_req <= 1;
+    reg_write <= write;
+    reg_addr <= address;
+    reg_wdata <= data;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
+    if (reg_ack !== 1'b1) fail($sformatf("timed access to 0x%02h never acknowledged", address));
+    read_data = reg_rdata;
+    reg_req <= 0;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
+    port_hold = 0;
+  endtask
+
+  // The cycle of a timed write, from the power_request it raises in OFF
+  task automatic calibrate_access(string what);
+    longint anchor;
+    logic [31:0] unused;
+    longint offset;
+    timed_access(1, REG_COMMAND, 32'h1, 0, 0, anchor, unused);
+    wait_request_rise(anchor, 20, what);
+    offset = request_rise_cycle - scenario(SCENARIO_CALIBRATION, 0, 0, 2) - anchor;
+    note($sformatf("%s: a timed access is made %0d cycles after its reference edge", what, offset));
+    if (access_offset != -1000 && offset != access_offset)
+      fail($sformatf("%s: timed access made in cycle %0d, before in cycle %0d", what, offset, access_offset));
+    access_offset = int'(offset);
+    wait_state(ON, 100, what);
+  endtask
+
+  // An access made in cycle W with the fault's cycle W - offset
+  task automatic access_meets_fault(int access, int offset);
+    string what;
+    longint anchor;
+    longint pin;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] bist;
+    int faults;
+    int timeouts;
+    int expected;
+    bit kept;
+
+    what = $sformatf("access %0d made %0d cycles after the fault's cycle", access, offset);
+    read_faults(faults, timeouts);
+    case (access)
+      ACCESS_STATUS: timed_access(0, REG_STATUS, 0, 1, access_offset - offset - 2, anchor, value);
+      ACCESS_FAULTS: timed_access(0, POWER_FAULTS_ADDRESS, 0, 1, access_offset - offset - 2, anchor, value);
+      ACCESS_SLICE_BIST: timed_access(1, REG_COMMAND, 32'h4, 1, access_offset - offset - 2, anchor, value);
+      default: timed_access(1, REG_COMMAND, 32'h1, 1, access_offset - offset - 2, anchor, value);
+    endcase
+    pin = anchor + access_offset - offset - 2;
+    while (request_fall_cycle < pin) @(negedge smp_clk);
+    wait_until_cycle(request_fall_cycle + 257 + 50);
+    kept = power_request === 1'b1;
+    expected = scenario(SCENARIO_ACCESS, offset & 255, access, 3);
+    case (access)
+      ACCESS_STATUS:
+        if ((value & STATUS_FAULT_FIELDS) !== (expected & STATUS_FAULT_FIELDS))
+          fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, value, expected));
+      ACCESS_FAULTS:
+        if (value[15:0] - faults != expected)
+          fail($sformatf("%s: POWER_FAULTS reads %0d faults, %0d before", what, value[15:0], faults));
+      ACCESS_SLICE_BIST: begin
+        reg_read_word(REG_STATUS, status);
+        reg_read_word(REG_BIST_STATUS, bist);
+        if ({status[11], !bist[8]} != expected[1:0])
+          fail($sformatf("%s: BIST refused %0d and run done %0d, expected %0d and %0d", what, status[11], bist[8],
+                         expected[1], !expected[0]));
+      end
+      default:
+        if (kept != expected[0])
+          fail($sformatf("%s: the power-up %s, expected it %s", what, kept ? "was kept" : "was dropped",
+                         expected[0] ? "kept" : "dropped"));
+    endcase
+    if (!kept) reg_write_word(REG_COMMAND, 32'h1);
+    wait_state(ON, 100, what);
+    check_fault_counts(faults, timeouts, 1, 0, what);
+  endtask
+
+  task automatic slice_bist_done_again();
+    logic [31:0] bist;
+    reg_read_word(REG_BIST_STATUS, bist);
+    if (bist[8]) return;
+    reg_write_word(REG_COMMAND, 32'h4);
+    wait_slice_bist_started("slice BIST before a sweep point");
+    wait_state(ON, 400, "slice BIST before a sweep point");
+  endtask
+
+  // Commands and register accesses in the cycles around the fault's cycle,
+  // a table write in it, and smp_rst_n while the fault is being handled
+  task automatic test_fault_commands();
+    int offsets [6] = '{3, 2, 1, 0, -1, -2};
+    int accesses [4] = '{ACCESS_STATUS, ACCESS_FAULTS, ACCESS_POWER_UP, ACCESS_SLICE_BIST};
+    longint anchor;
+    longint pin;
+    logic [31:0] value;
+    logic [31:0] written;
+    int faults;
+    int timeouts;
+
+    fault_run_setup();
+    reg_write_word(REG_COMMAND, 32'h2);
+    wait_state(OFF, 50, "before calibration");
+    calibrate_access("first calibration");
+    reg_write_word(REG_COMMAND, 32'h2);
+    wait_state(OFF, 100, "between calibrations");
+    calibrate_access("second calibration");
+
+    foreach (accesses[a])
+      foreach (offsets[i]) begin
+        if (accesses[a] == ACCESS_SLICE_BIST) slice_bist_done_again();
+        access_meets_fault(accesses[a], offsets[i]);
+      end
+
+    // A table write made in the fault's cycle is kept and reloaded
+    written = random_gain(3000);
+    reg_write_word(REG_TABLE_ADDRESS, 3);
+    timed_access(1, REG_TABLE_DATA, written, 1, access_offset + 1 - 2, anchor, value);
+    table_word[3] = written;
+    table_known[3] = 1;
+    table_check(3, "table write in the fault's cycle");
+    restart_and_check(only_slice_0, "power-up after a table write in the fault's cycle");
+
+    // smp_rst_n in CLAMP and in the middle of the wait in RELEASE
+    for (int delay = 3; delay <= 100; delay += 97) begin
+      string what;
+      what = $sformatf("smp_rst_n %0d cycles after the pin", delay);
+      @(negedge smp_clk);
+      pin = cycle + 1;
+      trip_at(pin);
+      stop_traffic();
+      wait_until_cycle(pin + delay);
+      smp_rst_n = 0;
+      #(RESET_MINIMUM);
+      smp_rst_n = 1;
+      after_smp_reset();
+      @(posedge reg_clk);
+      expect_register(POWER_FAULTS_ADDRESS, 0, '1, {what, ", POWER_FAULTS"});
+      expect_register(POWER_TIMEOUT_ADDRESS, 0, '1, {what, ", POWER_TIMEOUT"});
+      expect_register(REG_STATUS, 0, 32'h0000_4000, {what, ", STATUS[14]"});
+      wait_state(OFF, 20, what);
+      configure(2, 0, 0, 0, 0, 0, 0, 0);
+      restart_and_check(only_slice_0, {what, ", power-up"});
+    end
+  endtask
+
   // Watchdog
 
   realtime watchdog_us = 4000.0;
@@ -2117,6 +3004,10 @@
       "bist": test_bist();
       "stall": test_stall();
       "scan": test_scan();
+      "fault_states": test_fault_states();
+      "fault_collection": test_fault_collection();
+      "timeout": test_timeout();
+      "fault_commands": test_fault_commands();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
