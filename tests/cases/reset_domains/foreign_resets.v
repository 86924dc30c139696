// Three faults: a register cleared by the smp_clk reset that feeds two reg_clk
// decisions, held data with a reset, and a macro enable with a reset
module radiometer_backend (smp_clk, reg_clk, smp_rst_n, reg_rst_n, request, data_in, decision_out, access_out);
  input smp_clk;
  input reg_clk;
  input smp_rst_n;
  input reg_rst_n;
  input request;
  input data_in;
  output [1:0] decision_out;
  output access_out;
  wire smp_reset;
  wire reg_reset;
  wire both_resets;
  wire seen;
  wire held;
  wire enable;
  wire high;

  sg13g2_dfrbpq_1 \u_smp_reset.second_stage$_DFF_PN0_  (.D(high), .CLK(smp_clk), .RESET_B(smp_rst_n), .Q(smp_reset));
  sg13g2_dfrbpq_1 \u_reg_reset.second_stage$_DFF_PN0_  (.D(high), .CLK(reg_clk), .RESET_B(reg_rst_n), .Q(reg_reset));
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_and2_1 reset_and (.A(smp_reset), .B(reg_reset), .X(both_resets));
  sg13g2_dfrbpq_1 \u_register_port.u_acknowledge_sync.sync_out$_DFF_PN0_  (.D(request), .CLK(reg_clk), .RESET_B(both_resets), .Q(seen));
  sg13g2_dfrbpq_1 \decision[0]$_DFF_PN0_  (.D(seen), .CLK(reg_clk), .RESET_B(reg_reset), .Q(decision_out[0]));
  sg13g2_dfrbpq_1 \decision[1]$_DFF_PN0_  (.D(seen), .CLK(reg_clk), .RESET_B(reg_reset), .Q(decision_out[1]));
  sg13g2_dfrbpq_1 \u_register_port.held_write$_DFF_PN0_  (.D(data_in), .CLK(reg_clk), .RESET_B(reg_reset), .Q(held));
  sg13g2_dfrbpq_1 \u_register_port.access_write$_DFF_PN0_  (.D(held), .CLK(smp_clk), .RESET_B(smp_reset), .Q(access_out));
  sg13g2_dfrbpq_1 \u_coefficient_table.enable0$_DFF_PN0_  (.D(request), .CLK(smp_clk), .RESET_B(smp_reset), .Q(enable));
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_coefficient_table.u_table0.u_macro  (.A_CLK(smp_clk), .A_MEN(enable));
endmodule
