module vsq (clk, scan_in, scan_out);
 input clk;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire tie;
 wire chain_qn;
 wire tied_qn;
 wire clocked_qn;

 SDFHx1_ASAP7_75t_L \u_seq.held_q$_DFF_P_  (.CLK(clk),
    .D(tie),
    .SE(tie),
    .SI(scan_in[0]),
    .QN(chain_qn));
 TIELOx1_ASAP7_75t_L spare_0_0_tielo_0 (.L(tie));
 SDFHx1_ASAP7_75t_L spare_0_0_sdfhx1_0 (.CLK(tie),
    .D(tie),
    .SE(tie),
    .SI(tie),
    .QN(tied_qn));
 SDFHx1_ASAP7_75t_L spare_0_0_sdfhx1_1 (.CLK(clk),
    .D(tie),
    .SE(tie),
    .SI(tie),
    .QN(clocked_qn));
 assign scan_out[0] = chain_qn;
endmodule
