// Detection of the separated outputs a = 4 h1 + u and r = 4 h1 - u. We never
// form a and r. Written out, pa - pr = 16 u.h1, pa + pr = 32 |h1|^2 + 2 |u|^2,
// xr = 16 |h1|^2 - |u|^2 and xi = 8 (u_im h1_re - u_re h1_im), so the same
// integers come from 11x6 products and small squares. Rounding and the phase
// sign follow in stages of their own.
module slice_detection
  import radiometer_pkg::*;
#(
  parameter int PRODUCT_BITS = 20
) (
  input  logic                                         clk,

  // Corrected second output and first output of each lane
  input  logic [SAMPLES_PER_BEAT-1:0][10:0]            corrected_re,
  input  logic [SAMPLES_PER_BEAT-1:0][10:0]            corrected_im,
  input  logic [SAMPLES_PER_BEAT-1:0][SAMPLE_BITS-1:0] first_re,
  input  logic [SAMPLES_PER_BEAT-1:0][SAMPLE_BITS-1:0] first_im,

  // Beat attributes, three cycles later
  input  logic                                         sign,
  input  logic                                         blank,
  input  logic                                         odd,

  // Products for the accumulators, four cycles after the inputs
  output logic signed [PRODUCT_BITS-1:0]               difference_product,
  output logic signed [PRODUCT_BITS-1:0]               total_product,
  output logic signed [PRODUCT_BITS-1:0]               cross_product
);

  // Lane products
  logic signed [16:0] dot_re [SAMPLES_PER_BEAT];
  logic signed [16:0] dot_im [SAMPLES_PER_BEAT];
  logic signed [16:0] turn_re [SAMPLES_PER_BEAT];
  logic signed [16:0] turn_im [SAMPLES_PER_BEAT];
  logic [18:0]        corrected_square_re [SAMPLES_PER_BEAT];
  logic [18:0]        corrected_square_im [SAMPLES_PER_BEAT];
  logic [10:0]        first_square_re [SAMPLES_PER_BEAT];
  logic [10:0]        first_square_im [SAMPLES_PER_BEAT];

  for (genvar lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin : g_lane
    logic signed [10:0]            u_re;
    logic signed [10:0]            u_im;
    logic signed [SAMPLE_BITS-1:0] h_re;
    logic signed [SAMPLE_BITS-1:0] h_im;

    assign u_re = corrected_re[lane];
    assign u_im = corrected_im[lane];
    assign h_re = first_re[lane];
    assign h_im = first_im[lane];

    always_ff @(posedge clk) begin
      dot_re[lane] <= u_re * h_re;
      dot_im[lane] <= u_im * h_im;
      turn_re[lane] <= u_im * h_re;
      turn_im[lane] <= u_re * h_im;
      corrected_square_re[lane] <= 19'(u_re * u_re);
      corrected_square_im[lane] <= 19'(u_im * u_im);
      first_square_re[lane] <= 11'(h_re * h_re);
      first_square_im[lane] <= 11'(h_im * h_im);
    end
  end

  // Beat sums over the lanes
  logic signed [18:0] dot_sum;
  logic signed [18:0] turn_sum;
  logic [20:0]        corrected_power;
  logic [12:0]        first_power;

  logic signed [18:0] dot_next;
  logic signed [18:0] turn_next;
  logic [20:0]        corrected_next;
  logic [12:0]        first_next;

  always_comb begin
    dot_next = '0;
    turn_next = '0;
    corrected_next = '0;
    first_next = '0;
    for (int lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin
      dot_next = dot_next + 19'(dot_re[lane]) + 19'(dot_im[lane]);
      turn_next = turn_next + 19'(turn_re[lane]) - 19'(turn_im[lane]);
      corrected_next = corrected_next + 21'(corrected_square_re[lane]) + 21'(corrected_square_im[lane]);
      first_next = first_next + 13'(first_square_re[lane]) + 13'(first_square_im[lane]);
    end
  end

  always_ff @(posedge clk) begin
    dot_sum <= dot_next;
    turn_sum <= turn_next;
    corrected_power <= corrected_next;
    first_power <= first_next;
  end

  // Rounding, (v + 8) >>> 4 with the factors above folded in. The difference
  // is a multiple of 16 already and needs none.
  logic signed [21:0] total_eighths;
  logic signed [21:0] cross_re_sixteenths;
  logic signed [18:0] cross_im_halves;
  logic signed [18:0] difference_r;
  logic signed [18:0] total_r;
  logic signed [18:0] cross_re_r;
  logic signed [18:0] cross_im_r;

  assign total_eighths = {5'b0, first_power, 4'b0} + {1'b0, corrected_power} + 22'sd4;
  assign cross_re_sixteenths = {5'b0, first_power, 4'b1000} - {1'b0, corrected_power};
  assign cross_im_halves = turn_sum + 19'sd1;

  always_ff @(posedge clk) begin
    difference_r <= dot_sum;
    total_r <= 19'(total_eighths >>> 3);
    cross_re_r <= 19'(cross_re_sixteenths >>> 4);
    cross_im_r <= cross_im_halves >>> 1;
  end

  // Phase sign and blanking
  logic signed [18:0] cross_selected;

  assign cross_selected = odd ? cross_im_r : cross_re_r;

  always_ff @(posedge clk) begin
    if (blank) begin
      difference_product <= '0;
      total_product <= '0;
      cross_product <= '0;
    end else begin
      difference_product <= sign ? -PRODUCT_BITS'(difference_r) : PRODUCT_BITS'(difference_r);
      total_product <= PRODUCT_BITS'(total_r);
      cross_product <= (sign && odd) ? -PRODUCT_BITS'(cross_selected) : PRODUCT_BITS'(cross_selected);
    end
  end

endmodule
