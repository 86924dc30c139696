// Asynchronous assertion, synchronized release; bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan controls the reset directly from the pin. A kit mux keeps the pin
  // off the functional path: built of gates, the bypass gains a consensus
  // term through which the raw pin reaches every reset in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
