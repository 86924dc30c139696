// One slice: gain correction, detection, the three accumulators and the dump
// of one receiver, at one beat a cycle with no stall. A beat reaches the dump
// bus 12 cycles after it is at the sample pins. A suffix such as _r8 names the
// cycle, counted from the sample pins, in which a register holds the beat.
module radiometer_slice
  import radiometer_pkg::*;
(
  input  logic                    smp_clk,
  input  logic                    slice_reset,

  // Samples, south edge
  input  logic [BEAT_BITS-1:0]    sample_data,
  input  logic [CHANNEL_BITS-1:0] sample_channel,
  input  logic                    sample_sweep,
  input  logic                    sample_valid,

  // Control from the top
  input  logic                    accumulate_enable,
  input  logic [15:0]             integration_sweeps,
  input  logic [15:0]             integration_phase,
  input  logic                    phase_state,
  input  logic                    phase_blank,
  input  logic                    coef_write,
  input  logic [CHANNEL_BITS-1:0] coef_channel,
  input  logic [31:0]             coef_data,
  input  logic                    bist_start,

  // Dump bus and status to the top
  output logic                    dump_valid,
  output logic                    dump_part,
  output logic [CHANNEL_BITS-1:0] dump_channel,
  output logic [DUMP_BITS-1:0]    dump_data,
  output logic                    pair_start,
  output logic                    bist_done,
  output logic                    bist_fail,

  // Scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int PRODUCT_BITS = 20;

  // Input, sweep and pair control
  logic [BEAT_BITS-1:0]    beat_data;
  logic [CHANNEL_BITS-1:0] beat_channel;
  logic                    beat_accumulate;
  logic                    clear_enable;
  logic [8:0]              clear_address;
  logic                    bist_hold;

  typedef struct packed {
    logic                    accumulate;
    logic                    dump;
    logic                    odd;
    logic                    blank;
    logic                    restart_sum;
    logic                    restart_cross;
    logic                    statistics_capture;
    logic                    statistics_restart;
    logic [1:0]              clips_first;
    logic [1:0]              clips_second;
    logic [CHANNEL_BITS-1:0] channel;
  } attributes_t;

  logic        sign_r2;
  logic        sign_r10;
  attributes_t attributes_r2;
  attributes_t attributes_r8;
  attributes_t attributes_r10;
  attributes_t attributes_r11;

  slice_sequencer u_sequencer (
    .clk                  (smp_clk),
    .reset                (slice_reset),
    .sample_data          (sample_data),
    .sample_channel       (sample_channel),
    .sample_sweep         (sample_sweep),
    .sample_valid         (sample_valid),
    .accumulate_enable    (accumulate_enable),
    .integration_sweeps   (integration_sweeps),
    .integration_phase    (integration_phase),
    .phase_state          (phase_state),
    .phase_blank          (phase_blank),
    .bist_hold            (bist_hold),
    .beat_data            (beat_data),
    .beat_channel         (beat_channel),
    .beat_accumulate      (beat_accumulate),
    .accumulate_q         (attributes_r2.accumulate),
    .dump_q               (attributes_r2.dump),
    .odd_q                (attributes_r2.odd),
    .sign_q               (sign_r2),
    .blank_q              (attributes_r2.blank),
    .restart_sum_q        (attributes_r2.restart_sum),
    .restart_cross_q      (attributes_r2.restart_cross),
    .statistics_capture_q (attributes_r2.statistics_capture),
    .statistics_restart_q (attributes_r2.statistics_restart),
    .clips_first_q        (attributes_r2.clips_first),
    .clips_second_q       (attributes_r2.clips_second),
    .channel_q            (attributes_r2.channel),
    .pair_start           (pair_start),
    .clear_enable         (clear_enable),
    .clear_address        (clear_address)
  );

  // Attributes follow the beat to the accumulators
  slice_delay #(
    .WIDTH ($bits(attributes_t)),
    .DEPTH (6)
  ) u_delay_r8 (
    .clk      (smp_clk),
    .reset    (slice_reset),
    .data_in  (attributes_r2),
    .data_out (attributes_r8)
  );

  // The phase sign is needed only by the detection
  slice_delay #(
    .WIDTH (1),
    .DEPTH (8)
  ) u_delay_sign (
    .clk      (smp_clk),
    .reset    (slice_reset),
    .data_in  (sign_r2),
    .data_out (sign_r10)
  );

  slice_delay #(
    .WIDTH ($bits(attributes_t)),
    .DEPTH (2)
  ) u_delay_r10 (
    .clk      (smp_clk),
    .reset    (slice_reset),
    .data_in  (attributes_r8),
    .data_out (attributes_r10)
  );

  slice_delay #(
    .WIDTH ($bits(attributes_t)),
    .DEPTH (1)
  ) u_delay_r11 (
    .clk      (smp_clk),
    .reset    (slice_reset),
    .data_in  (attributes_r10),
    .data_out (attributes_r11)
  );

  // Memory BIST
  logic [3:0]  bist_enable;
  logic        bist_read_enable;
  logic        bist_write_enable;
  logic [8:0]  bist_address;
  logic [31:0] bist_write_data;
  logic [31:0] coefficient_read_q;
  logic [31:0] difference_read_q;
  logic [31:0] total_read_q;
  logic [31:0] cross_read_q;

  slice_bist u_bist (
    .clk              (smp_clk),
    .reset            (slice_reset),
    .scan_en          (scan_en),
    .bist_start       (bist_start),
    .coefficient_data (coefficient_read_q),
    .difference_data  (difference_read_q),
    .total_data       (total_read_q),
    .cross_data       (cross_read_q),
    .bist_enable      (bist_enable),
    .read_enable      (bist_read_enable),
    .write_enable     (bist_write_enable),
    .address          (bist_address),
    .write_data       (bist_write_data),
    .hold             (bist_hold),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Gain correction
  logic [SAMPLES_PER_BEAT-1:0][10:0]            corrected_re;
  logic [SAMPLES_PER_BEAT-1:0][10:0]            corrected_im;
  logic [SAMPLES_PER_BEAT-1:0][SAMPLE_BITS-1:0] first_re;
  logic [SAMPLES_PER_BEAT-1:0][SAMPLE_BITS-1:0] first_im;

  slice_correction u_correction (
    .clk               (smp_clk),
    .reset             (slice_reset),
    .hold              (bist_hold),
    .beat_data         (beat_data),
    .beat_channel      (beat_channel),
    .beat_accumulate   (beat_accumulate),
    .coef_write        (coef_write),
    .coef_channel      (coef_channel),
    .coef_data         (coef_data),
    .corrected_re      (corrected_re),
    .corrected_im      (corrected_im),
    .first_re          (first_re),
    .first_im          (first_im),
    .bist_enable       (bist_enable[0]),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address[7:0]),
    .bist_write_data   (bist_write_data),
    .read_data_q       (coefficient_read_q)
  );

  // Detection
  logic signed [PRODUCT_BITS-1:0] difference_product;
  logic signed [PRODUCT_BITS-1:0] total_product;
  logic signed [PRODUCT_BITS-1:0] cross_product;

  slice_detection #(
    .PRODUCT_BITS (PRODUCT_BITS)
  ) u_detection (
    .clk          (smp_clk),
    .corrected_re (corrected_re),
    .corrected_im (corrected_im),
    .first_re     (first_re),
    .first_im     (first_im),
    .sign         (sign_r10),
    .blank        (attributes_r10.blank),
    .odd          (attributes_r10.odd),
    .difference_product (difference_product),
    .total_product      (total_product),
    .cross_product      (cross_product)
  );

  // Accumulators
  logic [SUM_BITS-1:0] difference_old;
  logic [SUM_BITS-1:0] total_old;
  logic [SUM_BITS-1:0] cross_old;

  slice_accumulator #(
    .ADDRESS_BITS (CHANNEL_BITS),
    .PRODUCT_BITS (PRODUCT_BITS),
    .UNSIGNED_SUM (1'b0)
  ) u_difference (
    .clk               (smp_clk),
    .reset             (slice_reset),
    .hold              (bist_hold),
    .read_valid        (attributes_r8.accumulate),
    .read_address      (attributes_r8.channel),
    .product           (difference_product),
    .restart           (attributes_r11.restart_sum),
    .old_sum           (difference_old),
    .clear_enable      (clear_enable),
    .clear_address     (clear_address[7:0]),
    .bist_enable       (bist_enable[1]),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address[7:0]),
    .bist_write_data   (bist_write_data),
    .read_data_q       (difference_read_q)
  );

  slice_accumulator #(
    .ADDRESS_BITS (CHANNEL_BITS),
    .PRODUCT_BITS (PRODUCT_BITS),
    .UNSIGNED_SUM (1'b1)
  ) u_total (
    .clk               (smp_clk),
    .reset             (slice_reset),
    .hold              (bist_hold),
    .read_valid        (attributes_r8.accumulate),
    .read_address      (attributes_r8.channel),
    .product           (total_product),
    .restart           (attributes_r11.restart_sum),
    .old_sum           (total_old),
    .clear_enable      (clear_enable),
    .clear_address     (clear_address[7:0]),
    .bist_enable       (bist_enable[2]),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address[7:0]),
    .bist_write_data   (bist_write_data),
    .read_data_q       (total_read_q)
  );

  slice_accumulator #(
    .ADDRESS_BITS (CHANNEL_BITS + 1),
    .PRODUCT_BITS (PRODUCT_BITS),
    .UNSIGNED_SUM (1'b0)
  ) u_cross (
    .clk               (smp_clk),
    .reset             (slice_reset),
    .hold              (bist_hold),
    .read_valid        (attributes_r8.accumulate),
    .read_address      ({attributes_r8.odd, attributes_r8.channel}),
    .product           (cross_product),
    .restart           (attributes_r11.restart_cross),
    .old_sum           (cross_old),
    .clear_enable      (clear_enable),
    .clear_address     (clear_address),
    .bist_enable       (bist_enable[3]),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data_q       (cross_read_q)
  );

  // Statistics
  logic [STATISTICS_BITS-1:0] statistics;

  slice_statistics u_statistics (
    .clk          (smp_clk),
    .reset        (slice_reset),
    .scan_en      (scan_en),
    .accumulate   (attributes_r11.accumulate),
    .restart      (attributes_r11.statistics_restart),
    .capture      (attributes_r11.statistics_capture),
    .blank        (attributes_r11.blank),
    .clips_first  (attributes_r11.clips_first),
    .clips_second (attributes_r11.clips_second),
    .statistics   (statistics)
  );

  // Dump bus
  always_ff @(posedge smp_clk) begin
    if (slice_reset) begin
      dump_valid <= 1'b0;
      dump_part <= 1'b0;
      dump_channel <= '0;
      dump_data <= '0;
    end else begin
      dump_valid <= attributes_r11.dump;
      if (attributes_r11.dump) begin
        dump_part <= attributes_r11.odd;
        dump_channel <= attributes_r11.channel;
        if (attributes_r11.odd) begin
          dump_data <= {statistics, cross_old};
        end else begin
          dump_data <= {cross_old, total_old, difference_old};
        end
      end
    end
  end

  // Scan chains are inserted and stitched by the flow
  assign scan_out = '0;

endmodule
