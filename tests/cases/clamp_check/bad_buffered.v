// Clamp check case: one slice output is buffered on the top before its clamp
module radiometer_backend (clk, out);
  input clk;
  output [1:0] out;
  wire [1:0] raw;
  wire raw_buf;
  wire open_q;
  tiny_slice u_slice0 (.clk(clk), .data(raw));
  sg13g2_dfrbp_1 u_open (.CLK(clk), .D(open_q), .RESET_B(clk), .Q(open_q), .Q_N());
  sg13g2_buf_2 u_leak (.A(raw[0]), .X(raw_buf));
  sg13g2_and2_1 u_clamp0 (.A(raw_buf), .B(open_q), .X(out[0]));
  sg13g2_and2_1 u_clamp1 (.A(raw[1]), .B(open_q), .X(out[1]));
endmodule
