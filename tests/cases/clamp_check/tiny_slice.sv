// Two-output stand-in of a slice for the clamp check's own cases
module tiny_slice (
  input  logic clk,
  output logic [1:0] data
);
endmodule
