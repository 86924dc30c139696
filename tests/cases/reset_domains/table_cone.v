// Two faults: a requester cleared by the smp_clk reset feeds the macro's
// address register through logic, and the same reset opens the clock gate
// of a register that feeds the data register
module radiometer_backend (smp_clk, smp_rst_n, request, data_in);
  input smp_clk;
  input smp_rst_n;
  input request;
  input data_in;
  wire smp_reset;
  wire reset_copy;
  wire high;
  wire requested;
  wire address_next;
  wire address;
  wire reset_active;
  wire capture_enable;
  wire capture_clk;
  wire captured;
  wire data;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 \u_smp_reset.second_stage$_DFF_PN0_  (.D(high), .CLK(smp_clk), .RESET_B(smp_rst_n), .Q(smp_reset));
  sg13g2_dfrbpq_1 \u_coefficient_table.table_reset_copy$_DFF_PP_  (.D(smp_reset), .CLK(smp_clk), .RESET_B(high), .Q(reset_copy));
  sg13g2_dfrbpq_1 \u_adaptation.update3$_DFF_PN0_  (.D(request), .CLK(smp_clk), .RESET_B(smp_reset), .Q(requested));
  sg13g2_inv_1 invert (.A(requested), .Y(address_next));
  sg13g2_dfrbpq_1 \u_coefficient_table.macro_address[0]$_DFF_PP_  (.D(address_next), .CLK(smp_clk), .RESET_B(high), .Q(address));
  sg13g2_inv_1 reset_invert (.A(smp_reset), .Y(reset_active));
  sg13g2_slgcp_1 \u_coefficient_table.u_capture_gate0.u_cell  (.GCLK(capture_clk), .CLK(smp_clk), .GATE(reset_active), .SCE(1'b0));
  sg13g2_dfrbpq_1 \u_coefficient_table.table0_data[0]$_DFF_PN0_  (.D(data_in), .CLK(capture_clk), .RESET_B(reset_copy), .Q(captured));
  sg13g2_dfrbpq_1 \u_coefficient_table.macro_write_data[0]$_DFF_PP_  (.D(captured), .CLK(smp_clk), .RESET_B(high), .Q(data));
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_coefficient_table.u_table0.u_macro  (.A_CLK(smp_clk), .A_ADDR({8'b0, address}), .A_DIN({31'b0, data}));
endmodule
