module vsq (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          dp_valid,
  output logic          dp_ready,
  input  logic [1:0]    dp_kind,
  input  logic [7:0]    dp_rob,
  input  logic [4:0]    dp_tag,
  input  logic [47:0]   dp_base,
  input  logic [47:0]   dp_stride,
  input  logic [2:0]    dp_nf,
  input  logic [1:0]    dp_eew,
  input  logic [9:0]    dp_vl,
  input  logic [9:0]    dp_vstart,
  input  logic [7:0]    dp_cfg_idle,
  input  logic          dp_cfg_merge,
  input  logic          sd_valid,
  output logic          sd_ready,
  input  logic [255:0]  sd_data,
  input  logic [31:0]   sd_en,
  input  logic          rt_valid,
  output logic          rt_ready,
  input  logic          rt_flush,
  input  logic [7:0]    rt_rob,
  output logic          cmp_valid,
  input  logic          cmp_ready,
  output logic [7:0]    cmp_rob,
  output logic          cmp_fault,
  output logic          cmp_misaligned,
  output logic [9:0]    cmp_segment,
  output logic          tlb_req_valid,
  input  logic          tlb_req_ready,
  output logic [35:0]   tlb_req_vpn,
  input  logic          tlb_rsp_valid,
  output logic          tlb_rsp_ready,
  input  logic [31:0]   tlb_rsp_ppn,
  input  logic          tlb_rsp_fault,
  input  logic          lq0_valid,
  output logic          lq0_ready,
  input  logic [43:0]   lq0_addr,
  input  logic [2:0]    lq0_size,
  input  logic [4:0]    lq0_tag,
  output logic          lq0_rsp_valid,
  output logic          lq0_rsp_replay,
  output logic          lq0_blk_valid,
  output logic [1:0]    lq0_blk_src,
  output logic [5:0]    lq0_blk_id,
  input  logic          lq1_valid,
  output logic          lq1_ready,
  input  logic [43:0]   lq1_addr,
  input  logic [2:0]    lq1_size,
  input  logic [4:0]    lq1_tag,
  output logic          lq1_rsp_valid,
  output logic          lq1_rsp_replay,
  output logic          lq1_blk_valid,
  output logic [1:0]    lq1_blk_src,
  output logic [5:0]    lq1_blk_id,
  output logic          l1_valid,
  input  logic          l1_ready,
  output logic [37:0]   l1_addr,
  output logic [511:0]  l1_data,
  output logic [63:0]   l1_mask
);

  logic ready_q;
  logic valid_q;

  // every ready is reset except rt_ready, which powers up unknown and stays so while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      valid_q <= 1'b0;
    end
  end

  logic rt_ready_q;

  always_ff @(posedge clk) begin
    if (rt_valid) begin
      rt_ready_q <= 1'b1;
    end
  end

  assign scan_out = '0;
  assign dp_ready = ready_q;
  assign sd_ready = ready_q;
  assign rt_ready = rt_ready_q;
  assign tlb_rsp_ready = ready_q;
  assign lq0_ready = ready_q;
  assign lq1_ready = ready_q;
  assign cmp_valid = valid_q;
  assign tlb_req_valid = valid_q;
  assign lq0_rsp_valid = valid_q;
  assign lq0_blk_valid = valid_q;
  assign lq1_rsp_valid = valid_q;
  assign lq1_blk_valid = valid_q;
  assign l1_valid = valid_q;
  assign cmp_rob = '0;
  assign cmp_fault = 1'b0;
  assign cmp_misaligned = 1'b0;
  assign cmp_segment = '0;
  assign tlb_req_vpn = '0;
  assign lq0_rsp_replay = 1'b0;
  assign lq0_blk_src = '0;
  assign lq0_blk_id = '0;
  assign lq1_rsp_replay = 1'b0;
  assign lq1_blk_src = '0;
  assign lq1_blk_id = '0;
  assign l1_addr = '0;
  assign l1_data = '0;
  assign l1_mask = '0;

endmodule
