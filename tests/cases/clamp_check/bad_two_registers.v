// Clamp check case: the second clamp is enabled by another register
module radiometer_backend (clk, out);
  input clk;
  output [1:0] out;
  wire [1:0] raw;
  wire open_q;
  wire other_q;
  tiny_slice u_slice0 (.clk(clk), .data(raw));
  sg13g2_dfrbp_1 u_open (.CLK(clk), .D(open_q), .RESET_B(clk), .Q(open_q), .Q_N());
  sg13g2_dfrbp_1 u_other (.CLK(clk), .D(other_q), .RESET_B(clk), .Q(other_q), .Q_N());
  sg13g2_and2_1 u_clamp0 (.A(raw[0]), .B(open_q), .X(out[0]));
  sg13g2_and2_1 u_clamp1 (.A(raw[1]), .B(other_q), .X(out[1]));
endmodule
