// Integration statistics: clipped samples, blanked and accumulated beats
module slice_statistics
  import radiometer_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       accumulate,
  input  logic                       restart,
  input  logic                       capture,
  input  logic                       blank,
  input  logic [1:0]                 clips_first,
  input  logic [1:0]                 clips_second,

  output logic [STATISTICS_BITS-1:0] statistics
);

  logic [11:0] clipped_first;
  logic [11:0] clipped_second;
  logic [19:0] blanked;
  logic [19:0] accumulated;

  always_ff @(posedge clk) begin
    if (reset) begin
      clipped_first <= '0;
      clipped_second <= '0;
      blanked <= '0;
      accumulated <= '0;
    end else if (restart) begin
      clipped_first <= 12'(clips_first);
      clipped_second <= 12'(clips_second);
      blanked <= 20'(blank);
      accumulated <= 20'd1;
    end else if (accumulate) begin
      clipped_first <= saturating_add12(clipped_first, clips_first);
      clipped_second <= saturating_add12(clipped_second, clips_second);
      blanked <= saturating_add20(blanked, blank);
      accumulated <= saturating_add20(accumulated, 1'b1);
    end
  end

  function automatic logic [11:0] saturating_add12(input logic [11:0] count, input logic [1:0] step);
    logic [12:0] sum;
    sum = {1'b0, count} + 13'(step);
    return sum[12] ? '1 : sum[11:0];
  endfunction

  function automatic logic [19:0] saturating_add20(input logic [19:0] count, input logic step);
    return (count == '1) ? count : count + 20'(step);
  endfunction

  // The totals of the finished integration, held for its part 1 beats
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    statistics <= {accumulated, blanked, clipped_second, clipped_first};
  end

endmodule
