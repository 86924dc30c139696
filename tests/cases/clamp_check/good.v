// Clamp check case: both outputs clamped, one enable register through a buffer
module radiometer_backend (clk, out);
  input clk;
  output [1:0] out;
  wire [1:0] raw;
  wire open_q;
  wire open_buf;
  tiny_slice u_slice0 (.clk(clk), .data(raw));
  sg13g2_dfrbp_1 u_open (.CLK(clk), .D(open_q), .RESET_B(clk), .Q(open_q), .Q_N());
  sg13g2_buf_2 u_open_buf (.A(open_q), .X(open_buf));
  sg13g2_and2_1 u_clamp0 (.A(raw[0]), .B(open_buf), .X(out[0]));
  sg13g2_and2_1 u_clamp1 (.A(open_buf), .B(raw[1]), .X(out[1]));
endmodule
