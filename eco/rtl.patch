diff -ruN a/rtl/radiometer_backend.sv b/rtl/radiometer_backend.sv
--- a/rtl/radiometer_backend.sv	2026-12-28 15:07:56.605981805 +0000
+++ b/rtl/radiometer_backend.sv	2026-12-28 15:07:56.611612109 +0000
@@ -88,6 +88,7 @@
   logic              accumulate_enable;
   logic              bist_start;
   logic              clamp_open;
+  logic              table_clamp_open;
   logic [15:0]       integration_sweeps;
   logic [SLICES-1:0][15:0] integration_phase;
   logic [SLICES-1:0] phase_state;
@@ -110,6 +111,7 @@
   logic        power_down_command;
   logic        slice_bist_command;
   logic        top_bist_command;
+  logic [15:0] power_timeout;
 
   // Power sequencer status
   logic [3:0]  power_state;
@@ -120,6 +122,9 @@
   logic        slice_bist_running;
   logic [SLICES-1:0] slice_bist_failed;
   logic        slice_bist_complete;
+  logic        power_lost;
+  logic        power_timed_out;
+  logic        power_fault_ended;
   logic        reload_start;
   logic        reload_done;
 
@@ -400,6 +405,10 @@
     .packet_sent         (packet_sent),
     .dumps_dropped_now   (dumps_dropped_now),
     .dump_aborted        (dump_aborted),
+    .power_timeout       (power_timeout),
+    .power_lost          (power_lost),
+    .power_timed_out     (power_timed_out),
+    .power_fault_ended   (power_fault_ended),
     .table_request       (table_request),
     .table_write         (table_write),
     .table_address       (table_address),
@@ -412,18 +421,21 @@
   top_power_sequencer u_power_sequencer (
     .clk                 (smp_clk),
     .rst_n               (smp_rst_sync_n),
+    .table_rst_n         (table_rst_n),
     .test_mode           (test_mode),
     .power_good          (power_good),
     .power_request       (power_request),
     .power_up_command    (power_up_command),
     .power_down_command  (power_down_command),
     .slice_bist_command  (slice_bist_command),
+    .power_timeout       (power_timeout),
     .dump_beat           (dump_beat),
     .collection_running  (collection_running),
     .top_bist_running    (top_bist_running),
     .reload_start        (reload_start),
     .reload_done         (reload_done),
     .clamp_open          (clamp_open),
+    .table_clamp_open    (table_clamp_open),
     .slice_reset         (slice_reset),
     .accumulate_enable   (accumulate_enable),
     .bist_start          (bist_start),
@@ -436,7 +448,10 @@
     .slices_off          (slices_off),
     .slice_bist_running  (slice_bist_running),
     .slice_bist_failed   (slice_bist_failed),
-    .slice_bist_complete (slice_bist_complete)
+    .slice_bist_complete (slice_bist_complete),
+    .power_lost          (power_lost),
+    .power_timed_out     (power_timed_out),
+    .power_fault_ended   (power_fault_ended)
   );
 
   // Phase switches
@@ -463,6 +478,7 @@
     .beat_channel       (beat_channel),
     .beat_data          (beat_data),
     .slice_reset        (slice_reset),
+    .slices_powered     (clamp_open),
     .top_bist_running   (top_bist_running),
     .buffer_release     (buffer_release),
     .write_valid        (write_valid),
@@ -559,6 +575,7 @@
     .rst_n               (smp_rst_sync_n),
     .scan_en             (scan_en),
     .slices_powered      (clamp_open),
+    .table_clamp_open    (table_clamp_open),
     .table_rst_n         (table_rst_n),
     .adapt_read          (adapt_read),
     .adapt_write         (adapt_write),
diff -ruN a/rtl/radiometer_pkg.sv b/rtl/radiometer_pkg.sv
--- a/rtl/radiometer_pkg.sv	2026-12-28 15:07:56.606052518 +0000
+++ b/rtl/radiometer_pkg.sv	2026-12-28 15:07:56.610455102 +0000
@@ -40,6 +40,8 @@
   localparam logic [7:0] REG_DUMPS_DROPPED = 8'h0B;
   localparam logic [7:0] REG_DUMPS_ABORTED = 8'h0C;
   localparam logic [7:0] REG_BIST_STATUS = 8'h0D;
+  localparam logic [7:0] REG_POWER_FAULTS = 8'h0E;
+  localparam logic [7:0] REG_POWER_TIMEOUT = 8'h0F;
   localparam logic [7:0] REG_TABLE_ADDRESS = 8'h10;
   localparam logic [7:0] REG_TABLE_DATA = 8'h11;
 
diff -ruN a/rtl/top_coefficient_table.sv b/rtl/top_coefficient_table.sv
--- a/rtl/top_coefficient_table.sv	2026-12-28 15:07:56.606942755 +0000
+++ b/rtl/top_coefficient_table.sv	2026-12-28 15:07:56.610496229 +0000
@@ -11,6 +11,7 @@
   input  logic                    rst_n,
   input  logic                    scan_en,
   input  logic                    slices_powered,
+  input  logic                    table_clamp_open,
   output logic                    table_rst_n,
 
   // Adaptation engine
@@ -69,6 +70,7 @@
   logic        grant_register;
   logic        register_busy;
   logic        reload_active;
+  logic        reload_running;
   logic [9:0]  reload_index;
   access_t     access;
   access_t     stage_a;
@@ -93,8 +95,10 @@
   assign grant_adapt_read = !bist_running && adapt_read;
   assign grant_adapt_write = !bist_running && adapt_write;
   assign available = !bist_running && !adapt_read && !adapt_write && !adapt_hold;
-  assign grant_reload = available && reload_active;
-  assign grant_register = available && !reload_active && register_request && !register_busy;
+  // A reload stops as soon as the clamps close, so the arbiter is free at once
+  assign reload_running = reload_active && table_clamp_open;
+  assign grant_reload = available && reload_running;
+  assign grant_register = available && !reload_running && register_request && !register_busy;
 
   always_comb begin
     access = '0;
@@ -131,6 +135,8 @@
     end else if (reload_start) begin
       reload_active <= 1'b1;
       reload_index <= '0;
+    end else if (!slices_powered) begin
+      reload_active <= 1'b0;
     end else if (grant_reload) begin
       reload_index <= reload_index + 10'd1;
       if (reload_index == 10'd1023) begin
diff -ruN a/rtl/top_dump_collector.sv b/rtl/top_dump_collector.sv
--- a/rtl/top_dump_collector.sv	2026-12-28 15:07:56.607000393 +0000
+++ b/rtl/top_dump_collector.sv	2026-12-28 15:07:56.611223952 +0000
@@ -1,7 +1,8 @@
 // Dump collector. The four slices' dump buses arrive here through a second
 // register stage, and one dump at a time is written into the readout buffer.
 // A dump whose first part 0 beat finds the buffer busy is dropped whole, and
-// a collection whose slice stays silent for 1024 cycles is aborted.
+// a collection whose slice stays silent for 1024 cycles, or that is open
+// when the clamps close, is aborted.
 module top_dump_collector
   import radiometer_pkg::*;
 (
@@ -16,6 +17,7 @@
   input  logic [SLICES-1:0][DUMP_BITS-1:0] beat_data,
 
   input  logic                    slice_reset,
+  input  logic                    slices_powered,
   input  logic                    top_bist_running,
   input  logic                    buffer_release,
 
@@ -152,9 +154,11 @@
     end
   end
 
-  assign start = state == FREE && |new_dump && !top_bist_running;
+  // With the clamps closed no dump is collected or counted. They close
+  // during a dump only when the regulator drops power_good.
+  assign start = state == FREE && |new_dump && !top_bist_running && slices_powered;
   assign start_mask = start ? (SLICES'(1) << start_slice) : '0;
-  assign dropped_mask = new_dump & ~start_mask;
+  assign dropped_mask = slices_powered ? new_dump & ~start_mask : '0;
 
   // Selected slice
   assign selected = state == FREE ? start_slice : collection_slice;
@@ -192,7 +196,10 @@
           end
         end
         PART0: begin
-          if (selected_valid && selected_part) begin
+          if (!slices_powered) begin
+            state <= FREE;
+            dump_aborted <= 1'b1;
+          end else if (selected_valid && selected_part) begin
             state <= PART1;
             part1_count <= 8'd1;
           end else if (silence_expired) begin
@@ -201,7 +208,11 @@
           end
         end
         PART1: begin
-          if (selected_valid && selected_part) begin
+          if (!slices_powered) begin
+            state <= STREAM;
+            collection_aborted <= 1'b1;
+            dump_aborted <= 1'b1;
+          end else if (selected_valid && selected_part) begin
             part1_count <= part1_count + 8'd1;
             if (part1_count == 8'd255) begin
               state <= STREAM;
diff -ruN a/rtl/top_power_sequencer.sv b/rtl/top_power_sequencer.sv
--- a/rtl/top_power_sequencer.sv	2026-12-28 15:07:56.607173477 +0000
+++ b/rtl/top_power_sequencer.sv	2026-12-28 15:07:56.611269487 +0000
@@ -1,12 +1,15 @@
 // Power sequencer of the slices. It runs the four-phase handshake with the
 // regulator, drives the clamp register, slice_reset, accumulate_enable and
 // bist_start, and starts the coefficient reload. Commands wait as pending
-// until the sequence reaches OFF or ON.
+// until the sequence reaches OFF or ON. A loss of power_good while the
+// slices are up, or a power-up that the regulator does not answer in time,
+// closes the clamps at once and takes the slices down without a restart.
 module top_power_sequencer
   import radiometer_pkg::*;
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        table_rst_n,
   input  logic        test_mode,
 
   // Regulator
@@ -17,6 +20,7 @@
   input  logic        power_up_command,
   input  logic        power_down_command,
   input  logic        slice_bist_command,
+  input  logic [15:0] power_timeout,
 
   // Activity
   input  logic        dump_beat,
@@ -27,6 +31,7 @@
 
   // Slices
   output logic        clamp_open,
+  output logic        table_clamp_open,
   output logic        slice_reset,
   output logic        accumulate_enable,
   output logic        bist_start,
@@ -41,7 +46,12 @@
   output logic        slices_off,
   output logic        slice_bist_running,
   output logic [SLICES-1:0] slice_bist_failed,
-  output logic        slice_bist_complete
+  output logic        slice_bist_complete,
+
+  // Regulator faults
+  output logic        power_lost,
+  output logic        power_timed_out,
+  output logic        power_fault_ended
 );
 
   typedef enum logic [3:0] {
@@ -76,6 +86,13 @@
   logic        hold_rst_n;
   logic        clamp_next;
   logic        request_next;
+  logic        slices_up;
+  logic [15:0] timeout_units;
+  logic [7:0]  timeout_cycle;
+  logic        timeout_reached;
+  logic        fault_release;
+  logic [7:0]  release_low_count;
+  logic        release_done;
 
   // The synchronizer resets to high, so that WAIT_OFF sees a real low
   // power_good and not its own reset value.
@@ -119,6 +136,52 @@
   // Slice BIST completion
   assign bist_finished = (&bist_seen_low) && (&bist_done);
 
+  // Loss of power_good while the slices are up
+  assign slices_up = state == RESET
+                  || state == RELOAD
+                  || state == ON
+                  || state == DRAIN
+                  || state == BIST_DRAIN
+                  || state == BIST;
+  assign power_lost = slices_up && !power_good_sync;
+
+  // Power-up time-out, in units of 256 cycles, taken from POWER_TIMEOUT as
+  // REQUEST is entered; 0 disables it. The units count down, so the end of
+  // the wait is a match with constants and not a comparison with the
+  // register, which would lengthen the clamp register's cone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      timeout_units <= '0;
+      timeout_cycle <= '0;
+    end else if (state != REQUEST) begin
+      timeout_units <= power_timeout;
+      timeout_cycle <= '0;
+    end else begin
+      timeout_cycle <= timeout_cycle + 8'd1;
+      if (timeout_cycle == 8'd255 && timeout_units != 16'd0) begin
+        timeout_units <= timeout_units - 16'd1;
+      end
+    end
+  end
+
+  assign timeout_reached = timeout_units == 16'd1 && timeout_cycle == 8'd255;
+  assign power_timed_out = state == REQUEST && !power_good_sync && timeout_reached;
+
+  // After a fault or a time-out, RELEASE waits for 256 consecutive cycles of
+  // power_good low, so that a regulator that latches its trip sees the
+  // request low, and a stale synchronizer output cannot end the wait.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      release_low_count <= '0;
+    end else if (state != RELEASE || power_good_sync) begin
+      release_low_count <= '0;
+    end else if (release_low_count != 8'd255) begin
+      release_low_count <= release_low_count + 8'd1;
+    end
+  end
+
+  assign release_done = !power_good_sync && (!fault_release || release_low_count == 8'd255);
+
   // State transitions
   always_comb begin
     next_state = state;
@@ -140,6 +203,8 @@
       REQUEST: begin
         if (power_good_sync) begin
           next_state = RESET;
+        end else if (timeout_reached) begin
+          next_state = RELEASE;
         end
       end
       RESET: begin
@@ -170,7 +235,7 @@
       CLAMP: next_state = SLICE_RESET;
       SLICE_RESET: next_state = RELEASE;
       RELEASE: begin
-        if (!power_good_sync) begin
+        if (release_done) begin
           next_state = OFF;
         end
       end
@@ -186,6 +251,10 @@
       end
       default: next_state = WAIT_OFF;
     endcase
+
+    if (power_lost) begin
+      next_state = CLAMP;
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -203,8 +272,11 @@
     end else begin
       state <= next_state;
 
-      // A later command replaces the pending one
-      if (power_down_command) begin
+      // A later command replaces the pending one. A fault or a time-out
+      // drops the pending command and one that arrives with it.
+      if (power_lost || power_timed_out) begin
+        pending_command <= PENDING_NONE;
+      end else if (power_down_command) begin
         pending_command <= PENDING_DOWN;
       end else if (power_up_command) begin
         pending_command <= PENDING_UP;
@@ -218,12 +290,15 @@
         reset_count <= '0;
       end
 
+      // CLAMP keeps slice_reset as it was, so a fault in RESET keeps the
+      // slices in reset.
       slice_reset <= next_state == WAIT_OFF
                   || next_state == OFF
                   || next_state == REQUEST
                   || next_state == RESET
                   || next_state == SLICE_RESET
-                  || next_state == RELEASE;
+                  || next_state == RELEASE
+                  || (next_state == CLAMP && slice_reset);
       accumulate_enable <= next_state == ON;
       bist_start <= next_state == BIST && state != BIST;
       reload_start <= next_state == RELOAD && state != RELOAD;
@@ -234,15 +309,38 @@
         bist_seen_low <= bist_seen_low | ~bist_done;
       end
 
-      if (next_state == BIST_DRAIN && state != BIST_DRAIN) begin
+      // Run done clears when the command is received, also where a fault
+      // meets it, so that no old result reads as done.
+      if (slice_bist_command && pending_command == PENDING_NONE) begin
         slice_bist_complete <= 1'b0;
-      end else if (state == BIST && bist_finished) begin
+      end else if (state == BIST && bist_finished && !power_lost) begin
         slice_bist_complete <= 1'b1;
         slice_bist_failed <= bist_fail;
       end
     end
   end
 
+  // Fault flags. The release flag lasts until OFF, the status flag until the
+  // next power-up reaches ON.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fault_release <= 1'b0;
+      power_fault_ended <= 1'b0;
+    end else begin
+      if (power_lost || power_timed_out) begin
+        fault_release <= 1'b1;
+      end else if (state == RELEASE && next_state == OFF) begin
+        fault_release <= 1'b0;
+      end
+
+      if (power_lost || power_timed_out) begin
+        power_fault_ended <= 1'b1;
+      end else if (next_state == ON && state != ON) begin
+        power_fault_ended <= 1'b0;
+      end
+    end
+  end
+
   // Clamp and regulator registers. They are kept out of scan and hold while
   // test_mode is high, so their reset is masked in test mode as well.
   assign hold_rst_n = rst_n || test_mode;
@@ -267,6 +365,17 @@
     end
   end
 
+  // Copy of the clamp register for the master table's arbiter. It takes the
+  // table reset, so that a reset cannot change a table grant between clock
+  // edges.
+  always_ff @(posedge clk or negedge table_rst_n) begin
+    if (!table_rst_n) begin
+      table_clamp_open <= 1'b0;
+    end else if (!test_mode) begin
+      table_clamp_open <= clamp_next;
+    end
+  end
+
   // Status
   assign power_state = state;
   assign slices_on = state == ON;
diff -ruN a/rtl/top_register_file.sv b/rtl/top_register_file.sv
--- a/rtl/top_register_file.sv	2026-12-28 15:07:56.607285687 +0000
+++ b/rtl/top_register_file.sv	2026-12-28 15:07:56.611391085 +0000
@@ -52,6 +52,12 @@
   input  logic [2:0]  dumps_dropped_now,
   input  logic        dump_aborted,
 
+  // Regulator faults
+  output logic [15:0] power_timeout,
+  input  logic        power_lost,
+  input  logic        power_timed_out,
+  input  logic        power_fault_ended,
+
   // Master table access
   output logic        table_request,
   output logic        table_write,
@@ -75,10 +81,13 @@
   logic [31:0] dumps_sent;
   logic [31:0] dumps_dropped;
   logic [31:0] dumps_aborted;
+  logic [15:0] power_losses;
+  logic [15:0] power_timeouts;
   logic [32:0] dropped_sum;
   logic [31:0] status_word;
   logic [31:0] bist_status_word;
   logic [31:0] read_mux;
+  logic [31:0] power_read_data;
 
   // Access decode
   assign table_access = access_address == REG_TABLE_DATA;
@@ -200,13 +209,39 @@
     end
   end
 
+  // Power-up time-out. It sits outside the configuration bank, whose gate
+  // enable would otherwise change.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      power_timeout <= '0;
+    end else if (register_write && access_address == REG_POWER_TIMEOUT) begin
+      power_timeout <= access_write_data[15:0];
+    end
+  end
+
+  // Regulator fault counters, saturating
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      power_losses <= '0;
+      power_timeouts <= '0;
+    end else begin
+      if (power_lost && power_losses != '1) begin
+        power_losses <= power_losses + 16'd1;
+      end
+      if (power_timed_out && power_timeouts != '1) begin
+        power_timeouts <= power_timeouts + 16'd1;
+      end
+    end
+  end
+
   // Master table access
   assign table_request = access_valid && table_access;
   assign table_write = access_write;
   assign table_write_data = access_write_data;
 
   // Read data
-  assign status_word = {18'd0,
+  assign status_word = {17'd0,
+                        power_fault_ended,
                         pending_command,
                         bist_status_refused,
                         top_bist_running,
@@ -246,6 +281,16 @@
     endcase
   end
 
-  assign access_read_data = access_write ? 32'd0 : read_mux;
+  // The regulator's registers are read beside the 1.0 multiplexer, whose
+  // other addresses stay as they were.
+  always_comb begin
+    case (access_address)
+      REG_POWER_FAULTS: power_read_data = {power_timeouts, power_losses};
+      REG_POWER_TIMEOUT: power_read_data = {16'd0, power_timeout};
+      default: power_read_data = '0;
+    endcase
+  end
+
+  assign access_read_data = access_write ? 32'd0 : read_mux | power_read_data;
 
 endmodule
