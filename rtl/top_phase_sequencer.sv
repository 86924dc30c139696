// Phase-switch sequencer of one receiver, stepped by the slice's pair starts
module top_phase_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_reset,
  input  logic        pair_start,
  input  logic [15:0] switching_pairs,
  output logic        phase_state,
  output logic        phase_blank,
  output logic        phase_switch
);

  logic [15:0] half_period;
  logic [15:0] pair_count;
  logic        counting;
  logic        last_pair;

  // A half period of 1 acts as 2
  assign half_period = switching_pairs == 16'd1 ? 16'd2 : switching_pairs;
  assign last_pair = pair_count >= half_period - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
      counting <= 1'b0;
      phase_state <= 1'b0;
      phase_blank <= 1'b0;
    end else if (slice_reset) begin
      pair_count <= '0;
      counting <= 1'b0;
      phase_state <= 1'b0;
      phase_blank <= 1'b0;
    end else if (pair_start && half_period != 16'd0) begin
      counting <= 1'b1;
      if (last_pair) begin
        pair_count <= '0;
        phase_blank <= 1'b1;
      end else begin
        pair_count <= pair_count + 16'd1;
      end
      if (counting && pair_count == 16'd0) begin
        phase_state <= !phase_state;
        phase_blank <= 1'b0;
      end
    end
  end

  // Output register under the pin, one cycle behind the slice's copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_switch <= 1'b0;
    end else begin
      phase_switch <= phase_state && !slice_reset;
    end
  end

endmodule
