module vsq (clk, scan_en, dp_valid, rt_valid, sd_data, cmp_valid);
 input clk;
 input scan_en;
 input dp_valid;
 input rt_valid;
 input [1:0] sd_data;
 output cmp_valid;

 wire clk_root;
 wire clk_leaf;
 wire clk_gated;
 wire test_enable;
 wire enable;
 wire data_clock;
 wire held_qn;
 wire free_qn;
 wire wrong_qn;
 wire spare_tie;
 wire spare_qn;
 wire spare_wrong_qn;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 BUFx2_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clk_root),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_L input1 (.A(scan_en),
    .Y(test_enable));
 AND2x2_ASAP7_75t_L \u_seq._001_  (.A(dp_valid),
    .B(rt_valid),
    .Y(enable));
 ICGx1_ASAP7_75t_L \u_seq.u_gate.u_icg  (.CLK(clk_root),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_gated));
 DFFHQNx1_ASAP7_75t_L \u_seq.held_q[0]$_DFFE_PP_  (.CLK(clk_gated),
    .D(sd_data[0]),
    .QN(held_qn));
 DFFHQNx1_ASAP7_75t_L \u_seq.free_q$_DFF_P_  (.CLK(clk_leaf),
    .D(sd_data[1]),
    .QN(free_qn));
 XOR2x2_ASAP7_75t_L \u_seq._002_  (.A(held_qn),
    .B(free_qn),
    .Y(data_clock));
 DFFHQNx1_ASAP7_75t_L \u_seq.wrong_q$_DFF_P_  (.CLK(data_clock),
    .D(held_qn),
    .QN(wrong_qn));
 INVx1_ASAP7_75t_L \u_seq._003_  (.A(wrong_qn),
    .Y(cmp_valid));
 TIELOx1_ASAP7_75t_L spare_0_0_tielo_0 (.L(spare_tie));
 DFFHQNx1_ASAP7_75t_L spare_0_0_dffhqnx1_0 (.CLK(spare_tie),
    .D(spare_tie),
    .QN(spare_qn));
 DFFHQNx1_ASAP7_75t_L spare_0_0_dffhqnx1_1 (.CLK(data_clock),
    .D(spare_tie),
    .QN(spare_wrong_qn));
endmodule
