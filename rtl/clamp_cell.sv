// Isolation of one slice output, forced to 0 while open is low
module clamp_cell (
  input  logic data_in,
  input  logic open,
  output logic data_out
);

  sg13g2_and2_1 u_cell (
    .A (data_in),
    .B (open),
    .X (data_out)
  );

endmodule
