// Gain correction of the second hybrid output. The coefficient RAM is read on
// port A at the beat's channel and written on port B from the coefficient pins.
// A write that meets the read of its channel in one cycle suppresses the read
// and is forwarded to the beat, so a write applies to the beat at the sample
// pins in the same cycle. The product g * h2 keeps 2 fraction bits (u).
module slice_correction
  import radiometer_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    hold,

  // Beat in the input register
  input  logic [BEAT_BITS-1:0]    beat_data,
  input  logic [CHANNEL_BITS-1:0] beat_channel,
  input  logic                    beat_accumulate,

  // Coefficient pins
  input  logic                    coef_write,
  input  logic [CHANNEL_BITS-1:0] coef_channel,
  input  logic [31:0]             coef_data,

  // Corrected second output and the first output, six cycles later
  output logic [SAMPLES_PER_BEAT-1:0][10:0]            corrected_re,
  output logic [SAMPLES_PER_BEAT-1:0][10:0]            corrected_im,
  output logic [SAMPLES_PER_BEAT-1:0][SAMPLE_BITS-1:0] first_re,
  output logic [SAMPLES_PER_BEAT-1:0][SAMPLE_BITS-1:0] first_im,

  // Memory BIST
  input  logic                    bist_enable,
  input  logic                    bist_read_enable,
  input  logic                    bist_write_enable,
  input  logic [7:0]              bist_address,
  input  logic [31:0]             bist_write_data,
  output logic [31:0]             read_data_q
);

  // Coefficient write, registered beside the sample input register
  logic                    coef_write_q;
  logic [CHANNEL_BITS-1:0] coef_channel_q;
  logic [31:0]             coef_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_write_q <= 1'b0;
    end else begin
      coef_write_q <= coef_write;
    end
  end

  always_ff @(posedge clk) begin
    coef_channel_q <= coef_channel;
    coef_data_q <= coef_data;
  end

  // RAM requests
  logic                    collision;
  logic                    read_enable_q;
  logic [CHANNEL_BITS-1:0] read_address_q;
  logic                    write_enable_q;
  logic [CHANNEL_BITS-1:0] write_address_q;
  logic [31:0]             write_data_q;
  logic [31:0]             read_data;

  assign collision = beat_accumulate && coef_write_q && coef_channel_q == beat_channel;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= beat_accumulate && !collision && !hold;
      write_enable_q <= coef_write_q && !hold;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= beat_channel;
    write_address_q <= coef_channel_q;
    write_data_q <= coef_data_q;
    read_data_q <= read_data;
  end

  sram_2p_256x32 u_ram (
    .clk               (clk),
    .reset             (reset),
    .read_enable       (read_enable_q),
    .read_address      (read_address_q),
    .read_data         (read_data),
    .write_enable      (write_enable_q),
    .write_address     (write_address_q),
    .write_data        (write_data_q),
    .bist_enable       (bist_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  // Forwarded write, in step with the read data
  logic        forward_r2;
  logic        forward_r3;
  logic        forward_r4;
  logic [31:0] forward_data_r3;
  logic [31:0] forward_data_r4;

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_r2 <= 1'b0;
      forward_r3 <= 1'b0;
      forward_r4 <= 1'b0;
    end else begin
      forward_r2 <= collision;
      forward_r3 <= forward_r2;
      forward_r4 <= forward_r3;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_r2) begin
      forward_data_r3 <= write_data_q;
    end
    if (forward_r3) begin
      forward_data_r4 <= forward_data_r3;
    end
  end

  // Samples wait for the gain
  logic [BEAT_BITS-1:0] data_r2;
  logic [BEAT_BITS-1:0] data_r3;
  logic [BEAT_BITS-1:0] data_r4;
  logic [BEAT_BITS-1:0] data_r5;
  logic [31:0]          gain;

  always_ff @(posedge clk) begin
    data_r2 <= beat_data;
    data_r3 <= data_r2;
    data_r4 <= data_r3;
    data_r5 <= data_r4;
    gain <= forward_r4 ? forward_data_r4 : read_data_q;
  end

  logic signed [GAIN_BITS-1:0] gain_re;
  logic signed [GAIN_BITS-1:0] gain_im;

  assign gain_re = gain[31:16];
  assign gain_im = gain[15:0];

  for (genvar lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin : g_lane
    logic signed [SAMPLE_BITS-1:0] first_re_r5;
    logic signed [SAMPLE_BITS-1:0] first_im_r5;
    logic signed [SAMPLE_BITS-1:0] second_re_r5;
    logic signed [SAMPLE_BITS-1:0] second_im_r5;

    assign first_re_r5 = data_r5[LANE_BITS*lane +: SAMPLE_BITS];
    assign first_im_r5 = data_r5[LANE_BITS*lane + SAMPLE_BITS +: SAMPLE_BITS];
    assign second_re_r5 = data_r5[LANE_BITS*lane + 2*SAMPLE_BITS +: SAMPLE_BITS];
    assign second_im_r5 = data_r5[LANE_BITS*lane + 3*SAMPLE_BITS +: SAMPLE_BITS];

    // Partial products of g * h2
    logic signed [21:0] real_by_re;
    logic signed [21:0] imag_by_im;
    logic signed [21:0] real_by_im;
    logic signed [21:0] imag_by_re;
    logic signed [SAMPLE_BITS-1:0] first_re_r6;
    logic signed [SAMPLE_BITS-1:0] first_im_r6;

    always_ff @(posedge clk) begin
      real_by_re <= gain_re * second_re_r5;
      imag_by_im <= gain_im * second_im_r5;
      real_by_im <= gain_re * second_im_r5;
      imag_by_re <= gain_im * second_re_r5;
      first_re_r6 <= first_re_r5;
      first_im_r6 <= first_im_r5;
    end

    // Sum, then drop 12 of the 14 fraction bits (toward minus infinity).
    // A gain of -2 on -32 in both parts gives 2^21, so the sum needs 23 bits.
    logic signed [22:0] product_re;
    logic signed [22:0] product_im;

    assign product_re = 23'(real_by_re) - 23'(imag_by_im);
    assign product_im = 23'(real_by_im) + 23'(imag_by_re);

    always_ff @(posedge clk) begin
      corrected_re[lane] <= 11'(product_re >>> 12);
      corrected_im[lane] <= 11'(product_im >>> 12);
      first_re[lane] <= first_re_r6;
      first_im[lane] <= first_im_r6;
    end
  end

endmodule
