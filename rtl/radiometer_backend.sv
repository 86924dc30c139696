// Radiometer back end, top level

// The top's own scan chains are stitched by the flow, so scan_in[20:16] has
// no load in RTL.
/* verilator lint_off UNUSEDSIGNAL */
module radiometer_backend
  import radiometer_pkg::*;
(
  input  logic        smp_clk,
  input  logic        reg_clk,
  input  logic        smp_rst_n,
  input  logic        reg_rst_n,

  // Samples, one group a slice
  input  logic [47:0] sample0_data,
  input  logic [7:0]  sample0_channel,
  input  logic        sample0_sweep,
  input  logic        sample0_valid,
  input  logic [47:0] sample1_data,
  input  logic [7:0]  sample1_channel,
  input  logic        sample1_sweep,
  input  logic        sample1_valid,
  input  logic [47:0] sample2_data,
  input  logic [7:0]  sample2_channel,
  input  logic        sample2_sweep,
  input  logic        sample2_valid,
  input  logic [47:0] sample3_data,
  input  logic [7:0]  sample3_channel,
  input  logic        sample3_sweep,
  input  logic        sample3_valid,

  // Stream
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  output logic        axis_tuser,
  input  logic        axis_tready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Phase switches and regulator handshake
  output logic [3:0]  phase_switch,
  output logic        power_request,
  input  logic        power_good,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  // Resets. The smp_clk reset also disables the assertions of the SRAM
  // wrappers, which is the use that Verilator reports as synchronous.
  /* verilator lint_off SYNCASYNCNET */
  logic smp_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic reg_rst_sync_n;
  logic table_rst_n;

  // Slice outputs before and after the clamps
  logic [SLICES-1:0] slice_dump_valid;
  logic [SLICES-1:0] slice_dump_part;
  logic [SLICES-1:0][CHANNEL_BITS-1:0] slice_dump_channel;
  logic [SLICES-1:0][DUMP_BITS-1:0] slice_dump_data;
  logic [SLICES-1:0] slice_pair_start;
  logic [SLICES-1:0] slice_bist_done;
  logic [SLICES-1:0] slice_bist_fail;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  logic [SLICES-1:0] beat_valid;
  logic [SLICES-1:0] beat_part;
  logic [SLICES-1:0][CHANNEL_BITS-1:0] beat_channel;
  logic [SLICES-1:0][DUMP_BITS-1:0] beat_data;
  logic [SLICES-1:0] pair_start;
  logic [SLICES-1:0] bist_done;
  logic [SLICES-1:0] bist_fail;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] scan_out_clamped;

  // Slice controls
  logic              slice_reset;
  logic              accumulate_enable;
  logic              bist_start;
  logic              clamp_open;
  logic [15:0]       integration_sweeps;
  logic [SLICES-1:0][15:0] integration_phase;
  logic [SLICES-1:0] phase_state;
  logic [SLICES-1:0] phase_blank;
  logic [SLICES-1:0] coef_write;
  logic [CHANNEL_BITS-1:0] coef_channel;
  logic [31:0]       coef_data;

  // Register access
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic [15:0] switching_pairs;
  logic [4:0]  adaptation_shift;
  logic        adaptation_enable;
  logic        power_up_command;
  logic        power_down_command;
  logic        slice_bist_command;
  logic        top_bist_command;

  // Power sequencer status
  logic [3:0]  power_state;
  logic [1:0]  pending_command;
  logic        power_good_sync;
  logic        slices_on;
  logic        slices_off;
  logic        slice_bist_running;
  logic [SLICES-1:0] slice_bist_failed;
  logic        slice_bist_complete;
  logic        reload_start;
  logic        reload_done;

  // Collection and stream
  logic        write_valid;
  logic        write_part;
  logic [CHANNEL_BITS-1:0] write_address;
  logic [DUMP_BITS-1:0] write_data;
  logic [1:0]  collection_slice;
  logic        part1_started;
  logic        part1_complete;
  logic        collection_aborted;
  logic [STATISTICS_BITS-1:0] statistics;
  logic        buffer_busy;
  logic        collection_running;
  logic        dump_beat;
  logic [2:0]  dumps_dropped_now;
  logic        dump_aborted;
  logic        buffer_release;
  logic        read_buffer0;
  logic        read_buffer1;
  logic [CHANNEL_BITS-1:0] read_address;
  logic [63:0] buffer0_data;
  logic [63:0] buffer1_data;
  logic        packet_sent;

  // Adaptation and master table
  logic        adapt_valid;
  logic        adapt_imaginary;
  logic [1:0]  adapt_slice;
  logic [CHANNEL_BITS-1:0] adapt_channel;
  logic [4:0]  adapt_shift;
  logic        adapt_read;
  logic        adapt_write;
  logic        adapt_hold;
  logic [9:0]  adapt_read_address;
  logic [9:0]  adapt_write_address;
  logic [31:0] adapt_write_data;
  logic [31:0] table_read_data;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_done;
  logic        table_written;
  logic [31:0] table0_data;
  logic [31:0] table1_data;

  // Memory BIST
  logic        top_bist_running;
  logic        top_bist_complete;
  logic        top_bist_failed;
  logic [3:0]  bist_enable;
  logic [3:0]  bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_pattern;
  logic [3:0]  bist_capture;

  reset_sync u_smp_reset (
    .clk         (smp_clk),
    .async_rst_n (smp_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (smp_rst_sync_n)
  );

  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_rst_sync_n)
  );

  // Slices

  radiometer_slice u_slice0 (
    .smp_clk            (smp_clk),
    .slice_reset        (slice_reset),
    .sample_data        (sample0_data),
    .sample_channel     (sample0_channel),
    .sample_sweep       (sample0_sweep),
    .sample_valid       (sample0_valid),
    .accumulate_enable  (accumulate_enable),
    .integration_sweeps (integration_sweeps),
    .integration_phase  (integration_phase[0]),
    .phase_state        (phase_state[0]),
    .phase_blank        (phase_blank[0]),
    .coef_write         (coef_write[0]),
    .coef_channel       (coef_channel),
    .coef_data          (coef_data),
    .bist_start         (bist_start),
    .dump_valid         (slice_dump_valid[0]),
    .dump_part          (slice_dump_part[0]),
    .dump_channel       (slice_dump_channel[0]),
    .dump_data          (slice_dump_data[0]),
    .pair_start         (slice_pair_start[0]),
    .bist_done          (slice_bist_done[0]),
    .bist_fail          (slice_bist_fail[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (slice_scan_out[0])
  );

  radiometer_slice u_slice1 (
    .smp_clk            (smp_clk),
    .slice_reset        (slice_reset),
    .sample_data        (sample1_data),
    .sample_channel     (sample1_channel),
    .sample_sweep       (sample1_sweep),
    .sample_valid       (sample1_valid),
    .accumulate_enable  (accumulate_enable),
    .integration_sweeps (integration_sweeps),
    .integration_phase  (integration_phase[1]),
    .phase_state        (phase_state[1]),
    .phase_blank        (phase_blank[1]),
    .coef_write         (coef_write[1]),
    .coef_channel       (coef_channel),
    .coef_data          (coef_data),
    .bist_start         (bist_start),
    .dump_valid         (slice_dump_valid[1]),
    .dump_part          (slice_dump_part[1]),
    .dump_channel       (slice_dump_channel[1]),
    .dump_data          (slice_dump_data[1]),
    .pair_start         (slice_pair_start[1]),
    .bist_done          (slice_bist_done[1]),
    .bist_fail          (slice_bist_fail[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (slice_scan_out[1])
  );

  radiometer_slice u_slice2 (
    .smp_clk            (smp_clk),
    .slice_reset        (slice_reset),
    .sample_data        (sample2_data),
    .sample_channel     (sample2_channel),
    .sample_sweep       (sample2_sweep),
    .sample_valid       (sample2_valid),
    .accumulate_enable  (accumulate_enable),
    .integration_sweeps (integration_sweeps),
    .integration_phase  (integration_phase[2]),
    .phase_state        (phase_state[2]),
    .phase_blank        (phase_blank[2]),
    .coef_write         (coef_write[2]),
    .coef_channel       (coef_channel),
    .coef_data          (coef_data),
    .bist_start         (bist_start),
    .dump_valid         (slice_dump_valid[2]),
    .dump_part          (slice_dump_part[2]),
    .dump_channel       (slice_dump_channel[2]),
    .dump_data          (slice_dump_data[2]),
    .pair_start         (slice_pair_start[2]),
    .bist_done          (slice_bist_done[2]),
    .bist_fail          (slice_bist_fail[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (slice_scan_out[2])
  );

  radiometer_slice u_slice3 (
    .smp_clk            (smp_clk),
    .slice_reset        (slice_reset),
    .sample_data        (sample3_data),
    .sample_channel     (sample3_channel),
    .sample_sweep       (sample3_sweep),
    .sample_valid       (sample3_valid),
    .accumulate_enable  (accumulate_enable),
    .integration_sweeps (integration_sweeps),
    .integration_phase  (integration_phase[3]),
    .phase_state        (phase_state[3]),
    .phase_blank        (phase_blank[3]),
    .coef_write         (coef_write[3]),
    .coef_channel       (coef_channel),
    .coef_data          (coef_data),
    .bist_start         (bist_start),
    .dump_valid         (slice_dump_valid[3]),
    .dump_part          (slice_dump_part[3]),
    .dump_channel       (slice_dump_channel[3]),
    .dump_data          (slice_dump_data[3]),
    .pair_start         (slice_pair_start[3]),
    .bist_done          (slice_bist_done[3]),
    .bist_fail          (slice_bist_fail[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (slice_scan_out[3])
  );

  // Clamps and first dump stage beside each slice
  for (genvar k = 0; k < SLICES; k++) begin : g_isolation
    top_slice_isolation u_isolation (
      .clk              (smp_clk),
      .rst_n            (smp_rst_sync_n),
      .scan_en          (scan_en),
      .clamp_open       (clamp_open),
      .dump_valid       (slice_dump_valid[k]),
      .dump_part        (slice_dump_part[k]),
      .dump_channel     (slice_dump_channel[k]),
      .dump_data        (slice_dump_data[k]),
      .pair_start       (slice_pair_start[k]),
      .bist_done        (slice_bist_done[k]),
      .bist_fail        (slice_bist_fail[k]),
      .scan_out         (slice_scan_out[k]),
      .dump_valid_q     (beat_valid[k]),
      .dump_part_q      (beat_part[k]),
      .dump_channel_q   (beat_channel[k]),
      .dump_data_q      (beat_data[k]),
      .pair_start_q     (pair_start[k]),
      .bist_done_q      (bist_done[k]),
      .bist_fail_q      (bist_fail[k]),
      .scan_out_clamped (scan_out_clamped[k])
    );
  end

  // The top's own chains are stitched by the flow
  assign scan_out = {{(TOP_SMP_SCAN_CHAINS + TOP_REG_SCAN_CHAINS){1'b0}}, scan_out_clamped};

  // Register port and register file
  top_register_port u_register_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_sync_n),
    .smp_clk           (smp_clk),
    .smp_rst_n         (smp_rst_sync_n),
    .table_rst_n       (table_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  top_register_file u_register_file (
    .clk                 (smp_clk),
    .rst_n               (smp_rst_sync_n),
    .table_rst_n         (table_rst_n),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .integration_sweeps  (integration_sweeps),
    .integration_phase   (integration_phase),
    .switching_pairs     (switching_pairs),
    .adaptation_shift    (adaptation_shift),
    .adaptation_enable   (adaptation_enable),
    .power_up_command    (power_up_command),
    .power_down_command  (power_down_command),
    .slice_bist_command  (slice_bist_command),
    .top_bist_command    (top_bist_command),
    .power_state         (power_state),
    .clamps_open         (clamp_open),
    .accumulate_enable   (accumulate_enable),
    .power_good_sync     (power_good_sync),
    .pending_command     (pending_command),
    .slices_on           (slices_on),
    .slices_off          (slices_off),
    .table_written       (table_written),
    .buffer_busy         (buffer_busy),
    .slice_bist_running  (slice_bist_running),
    .top_bist_running    (top_bist_running),
    .slice_bist_failed   (slice_bist_failed),
    .slice_bist_complete (slice_bist_complete),
    .top_bist_failed     (top_bist_failed),
    .top_bist_complete   (top_bist_complete),
    .packet_sent         (packet_sent),
    .dumps_dropped_now   (dumps_dropped_now),
    .dump_aborted        (dump_aborted),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data)
  );

  // Power sequencer
  top_power_sequencer u_power_sequencer (
    .clk                 (smp_clk),
    .rst_n               (smp_rst_sync_n),
    .test_mode           (test_mode),
    .power_good          (power_good),
    .power_request       (power_request),
    .power_up_command    (power_up_command),
    .power_down_command  (power_down_command),
    .slice_bist_command  (slice_bist_command),
    .dump_beat           (dump_beat),
    .collection_running  (collection_running),
    .top_bist_running    (top_bist_running),
    .reload_start        (reload_start),
    .reload_done         (reload_done),
    .clamp_open          (clamp_open),
    .slice_reset         (slice_reset),
    .accumulate_enable   (accumulate_enable),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .power_state         (power_state),
    .pending_command     (pending_command),
    .power_good_sync     (power_good_sync),
    .slices_on           (slices_on),
    .slices_off          (slices_off),
    .slice_bist_running  (slice_bist_running),
    .slice_bist_failed   (slice_bist_failed),
    .slice_bist_complete (slice_bist_complete)
  );

  // Phase switches
  for (genvar k = 0; k < SLICES; k++) begin : g_phase
    top_phase_sequencer u_phase_sequencer (
      .clk             (smp_clk),
      .rst_n           (smp_rst_sync_n),
      .slice_reset     (slice_reset),
      .pair_start      (pair_start[k]),
      .switching_pairs (switching_pairs),
      .phase_state     (phase_state[k]),
      .phase_blank     (phase_blank[k]),
      .phase_switch    (phase_switch[k])
    );
  end

  // Dump collection, readout buffer and stream
  top_dump_collector u_dump_collector (
    .clk                (smp_clk),
    .rst_n              (smp_rst_sync_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_part          (beat_part),
    .beat_channel       (beat_channel),
    .beat_data          (beat_data),
    .slice_reset        (slice_reset),
    .top_bist_running   (top_bist_running),
    .buffer_release     (buffer_release),
    .write_valid        (write_valid),
    .write_part         (write_part),
    .write_address      (write_address),
    .write_data         (write_data),
    .collection_slice   (collection_slice),
    .part1_started      (part1_started),
    .part1_complete     (part1_complete),
    .collection_aborted (collection_aborted),
    .statistics         (statistics),
    .buffer_busy        (buffer_busy),
    .collection_running (collection_running),
    .dump_beat          (dump_beat),
    .dumps_dropped_now  (dumps_dropped_now),
    .dump_aborted       (dump_aborted)
  );

  top_readout_buffer u_readout_buffer (
    .clk                (smp_clk),
    .rst_n              (smp_rst_sync_n),
    .scan_en            (scan_en),
    .write_valid        (write_valid),
    .write_part         (write_part),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_buffer0       (read_buffer0),
    .read_buffer1       (read_buffer1),
    .read_address       (read_address),
    .buffer0_data       (buffer0_data),
    .buffer1_data       (buffer1_data),
    .bist_enable        (bist_enable[3:2]),
    .bist_memory_enable (bist_memory_enable[3:2]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[7:0]),
    .bist_pattern       (bist_pattern),
    .bist_capture       (bist_capture[3:2])
  );

  top_stream_formatter u_stream_formatter (
    .clk                (smp_clk),
    .rst_n              (smp_rst_sync_n),
    .table_rst_n        (table_rst_n),
    .part1_started      (part1_started),
    .part1_complete     (part1_complete),
    .collection_aborted (collection_aborted),
    .collection_slice   (collection_slice),
    .statistics         (statistics),
    .buffer_release     (buffer_release),
    .adaptation_enable  (adaptation_enable),
    .adaptation_shift   (adaptation_shift),
    .read_buffer0       (read_buffer0),
    .read_buffer1       (read_buffer1),
    .read_address       (read_address),
    .buffer0_data       (buffer0_data),
    .buffer1_data       (buffer1_data),
    .adapt_valid        (adapt_valid),
    .adapt_imaginary    (adapt_imaginary),
    .adapt_slice        (adapt_slice),
    .adapt_channel      (adapt_channel),
    .adapt_shift        (adapt_shift),
    .axis_tdata         (axis_tdata),
    .axis_tvalid        (axis_tvalid),
    .axis_tlast         (axis_tlast),
    .axis_tuser         (axis_tuser),
    .axis_tready        (axis_tready),
    .packet_sent        (packet_sent)
  );

  // Adaptation and master table
  top_adaptation u_adaptation (
    .clk                 (smp_clk),
    .table_rst_n         (table_rst_n),
    .word_valid          (adapt_valid),
    .word_imaginary      (adapt_imaginary),
    .word_slice          (adapt_slice),
    .word_channel        (adapt_channel),
    .word_shift          (adapt_shift),
    .cross_real          (buffer0_data[63:32]),
    .cross_imaginary     (buffer1_data[31:0]),
    .difference_negative (buffer0_data[31]),
    .table_read          (adapt_read),
    .table_write         (adapt_write),
    .table_hold          (adapt_hold),
    .table_read_address  (adapt_read_address),
    .table_write_address (adapt_write_address),
    .table_write_data    (adapt_write_data),
    .table_read_data     (table_read_data)
  );

  top_coefficient_table u_coefficient_table (
    .clk                 (smp_clk),
    .rst_n               (smp_rst_sync_n),
    .scan_en             (scan_en),
    .slices_powered      (clamp_open),
    .table_rst_n         (table_rst_n),
    .adapt_read          (adapt_read),
    .adapt_write         (adapt_write),
    .adapt_hold          (adapt_hold),
    .adapt_read_address  (adapt_read_address),
    .adapt_write_address (adapt_write_address),
    .adapt_write_data    (adapt_write_data),
    .read_data           (table_read_data),
    .reload_start        (reload_start),
    .reload_done         (reload_done),
    .register_request    (table_request),
    .register_write      (table_write),
    .register_address    (table_address),
    .register_write_data (table_write_data),
    .register_done       (table_done),
    .table_written       (table_written),
    .bist_running        (top_bist_running),
    .bist_enable         (bist_enable[1:0]),
    .bist_memory_enable  (bist_memory_enable[1:0]),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_pattern        (bist_pattern),
    .bist_capture        (bist_capture[1:0]),
    .table0_data         (table0_data),
    .table1_data         (table1_data),
    .coef_write          (coef_write),
    .coef_channel        (coef_channel),
    .coef_data           (coef_data)
  );

  // Memory BIST of the top macros
  top_memory_bist u_memory_bist (
    .clk                (smp_clk),
    .rst_n              (smp_rst_sync_n),
    .table_rst_n        (table_rst_n),
    .scan_en            (scan_en),
    .start              (top_bist_command),
    .running            (top_bist_running),
    .complete           (top_bist_complete),
    .failed             (top_bist_failed),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_capture       (bist_capture),
    .table0_data        (table0_data),
    .table1_data        (table1_data),
    .buffer0_data       (buffer0_data),
    .buffer1_data       (buffer1_data)
  );

endmodule
