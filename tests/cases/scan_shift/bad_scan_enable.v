// As good.v, with the middle flop of chain 2 never in shift
module radiometer_slice (smp_clk,
    slice_reset,
    sample_data,
    sample_channel,
    sample_sweep,
    sample_valid,
    accumulate_enable,
    integration_sweeps,
    integration_phase,
    phase_state,
    phase_blank,
    coef_write,
    coef_channel,
    coef_data,
    bist_start,
    scan_en,
    test_mode,
    scan_in,
    dump_valid,
    dump_part,
    dump_channel,
    dump_data,
    pair_start,
    bist_done,
    bist_fail,
    scan_out);
 input smp_clk;
 input slice_reset;
 input [47:0] sample_data;
 input [7:0] sample_channel;
 input sample_sweep;
 input sample_valid;
 input accumulate_enable;
 input [15:0] integration_sweeps;
 input [15:0] integration_phase;
 input phase_state;
 input phase_blank;
 input coef_write;
 input [7:0] coef_channel;
 input [31:0] coef_data;
 input bist_start;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output dump_valid;
 output dump_part;
 output [7:0] dump_channel;
 output [95:0] dump_data;
 output pair_start;
 output bist_done;
 output bist_fail;
 output [3:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire held_q;

 sg13g2_sdfrbpq_1 \u_chain0.bit0$_DFF_P_  (.Q(chain0_q0),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(scan_in[0]),
    .D(chain0_q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain0.bit1$_DFF_P_  (.Q(chain0_q1),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(chain0_q0),
    .D(chain0_q1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain0.bit2$_DFF_P_  (.Q(chain0_q2),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(chain0_q1),
    .D(chain0_q2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain1.bit0$_DFF_P_  (.Q(chain1_q0),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(scan_in[1]),
    .D(chain1_q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain1.bit1$_DFF_P_  (.Q(chain1_q1),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(chain1_q0),
    .D(chain1_q1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain1.bit2$_DFF_P_  (.Q(chain1_q2),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(chain1_q1),
    .D(chain1_q2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain2.bit0$_DFF_P_  (.Q(chain2_q0),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(scan_in[2]),
    .D(chain2_q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain2.bit1$_DFF_P_  (.Q(chain2_q1),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(chain2_q0),
    .D(chain2_q1),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_chain2.bit2$_DFF_P_  (.Q(chain2_q2),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(chain2_q1),
    .D(chain2_q2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain3.bit0$_DFF_P_  (.Q(chain3_q0),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(scan_in[3]),
    .D(chain3_q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain3.bit1$_DFF_P_  (.Q(chain3_q1),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(chain3_q0),
    .D(chain3_q1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain3.bit2$_DFF_P_  (.Q(chain3_q2),
    .CLK(smp_clk),
    .RESET_B(1'b1),
    .SCD(chain3_q1),
    .D(chain3_q2),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_0_buffer (.A(chain0_q2),
    .X(scan_out[0]));
 sg13g2_buf_1 scan_out_1_buffer (.A(chain1_q2),
    .X(scan_out[1]));
 sg13g2_buf_1 scan_out_2_buffer (.A(chain2_q2),
    .X(scan_out[2]));
 sg13g2_buf_1 scan_out_3_buffer (.A(chain3_q2),
    .X(scan_out[3]));
endmodule
