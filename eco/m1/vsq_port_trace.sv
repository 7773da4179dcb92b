module vsq_port_trace (
  input logic           clk,
  input logic           rst_n,
  input logic           scan_en,
  input logic [15:0]    scan_in,
  input logic [15:0]    scan_out,

  input logic           dp_valid,
  input logic           dp_ready,
  input logic [1:0]     dp_kind,
  input logic [7:0]     dp_rob,
  input logic [4:0]     dp_tag,
  input logic [47:0]    dp_base,
  input logic [47:0]    dp_stride,
  input logic [2:0]     dp_nf,
  input logic [1:0]     dp_eew,
  input logic [9:0]     dp_vl,
  input logic [9:0]     dp_vstart,
  input logic [7:0]     dp_cfg_idle,
  input logic           dp_cfg_merge,

  input logic           sd_valid,
  input logic           sd_ready,
  input logic [255:0]   sd_data,
  input logic [31:0]    sd_en,

  input logic           rt_valid,
  input logic           rt_ready,
  input logic           rt_flush,
  input logic [7:0]     rt_rob,

  input logic           cmp_valid,
  input logic           cmp_ready,
  input logic [7:0]     cmp_rob,
  input logic           cmp_fault,
  input logic           cmp_misaligned,
  input logic [9:0]     cmp_segment,

  input logic           tlb_req_valid,
  input logic           tlb_req_ready,
  input logic [35:0]    tlb_req_vpn,
  input logic           tlb_rsp_valid,
  input logic           tlb_rsp_ready,
  input logic [31:0]    tlb_rsp_ppn,
  input logic           tlb_rsp_fault,

  input logic           lq0_valid,
  input logic           lq0_ready,
  input logic [43:0]    lq0_addr,
  input logic [2:0]     lq0_size,
  input logic [4:0]     lq0_tag,
  input logic           lq0_rsp_valid,
  input logic           lq0_rsp_replay,
  input logic           lq0_blk_valid,
  input logic [1:0]     lq0_blk_src,
  input logic [5:0]     lq0_blk_id,

  input logic           lq1_valid,
  input logic           lq1_ready,
  input logic [43:0]    lq1_addr,
  input logic [2:0]     lq1_size,
  input logic [4:0]     lq1_tag,
  input logic           lq1_rsp_valid,
  input logic           lq1_rsp_replay,
  input logic           lq1_blk_valid,
  input logic [1:0]     lq1_blk_src,
  input logic [5:0]     lq1_blk_id,

  input logic           l1_valid,
  input logic           l1_ready,
  input logic [37:0]    l1_addr,
  input logic [511:0]   l1_data,
  input logic [63:0]    l1_mask
);

  localparam int GROUPS = 9;

  // port groups as seen at each rising edge
  logic [GROUPS-1:0][1023:0] ports;

  assign ports[0] = 1024'({rst_n, scan_en, scan_in, scan_out});
  assign ports[1] = 1024'({dp_valid, dp_ready, dp_kind, dp_rob, dp_tag, dp_base, dp_stride, dp_nf, dp_eew,
                           dp_vl, dp_vstart, dp_cfg_idle, dp_cfg_merge});
  assign ports[2] = 1024'({sd_valid, sd_ready, sd_data, sd_en});
  assign ports[3] = 1024'({rt_valid, rt_ready, rt_flush, rt_rob});
  assign ports[4] = 1024'({cmp_valid, cmp_ready, cmp_rob, cmp_fault, cmp_misaligned, cmp_segment});
  assign ports[5] = 1024'({tlb_req_valid, tlb_req_ready, tlb_req_vpn, tlb_rsp_valid, tlb_rsp_ready,
                           tlb_rsp_ppn, tlb_rsp_fault});
  assign ports[6] = 1024'({lq0_valid, lq0_ready, lq0_addr, lq0_size, lq0_tag, lq0_rsp_valid, lq0_rsp_replay,
                           lq0_blk_valid, lq0_blk_src, lq0_blk_id});
  assign ports[7] = 1024'({lq1_valid, lq1_ready, lq1_addr, lq1_size, lq1_tag, lq1_rsp_valid, lq1_rsp_replay,
                           lq1_blk_valid, lq1_blk_src, lq1_blk_id});
  assign ports[8] = 1024'({l1_valid, l1_ready, l1_addr, l1_data, l1_mask});

  string names[GROUPS] = '{"reset", "dispatch", "data", "retire", "completion", "translation", "query0",
                           "query1", "write"};

  // The testbench drives its inputs at the falling edge, so the values before a rising
  // edge are the ones that edge transfers. A group is written only when it changes.
  int file;
  longint edges;
  logic [GROUPS-1:0][1023:0] last;

  initial begin
    file = $fopen("ports.trace", "w");
    edges = 0;
    last = 'x;
  end

  always @(posedge clk) begin
    edges++;
    for (int g = 0; g < GROUPS; g++) begin
      if (ports[g] !== last[g]) begin
        $fdisplay(file, "%0d %s %0h", edges, names[g], ports[g]);
      end
    end
    last = ports;
  end

  final begin
    $fdisplay(file, "end %0d", edges);
    $fclose(file);
  end

endmodule

bind vsq vsq_port_trace u_port_trace (.*);
