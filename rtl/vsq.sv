module vsq #(
  parameter int SQ_ENTRIES = 32
) (
  input  logic          clk,
  input  logic          rst_n,

  // scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // dispatch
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

  // store data
  input  logic          sd_valid,
  output logic          sd_ready,
  input  logic [255:0]  sd_data,
  input  logic [31:0]   sd_en,

  // retire and flush
  input  logic          rt_valid,
  output logic          rt_ready,
  input  logic          rt_flush,
  input  logic [7:0]    rt_rob,

  // completion
  output logic          cmp_valid,
  input  logic          cmp_ready,
  output logic [7:0]    cmp_rob,
  output logic          cmp_fault,
  output logic          cmp_misaligned,
  output logic [9:0]    cmp_segment,

  // translation
  output logic          tlb_req_valid,
  input  logic          tlb_req_ready,
  output logic [35:0]   tlb_req_vpn,
  input  logic          tlb_rsp_valid,
  output logic          tlb_rsp_ready,
  input  logic [31:0]   tlb_rsp_ppn,
  input  logic          tlb_rsp_fault,

  // load query, pipe 0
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

  // load query, pipe 1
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

  // line write to the L1
  output logic          l1_valid,
  input  logic          l1_ready,
  output logic [37:0]   l1_addr,
  output logic [511:0]  l1_data,
  output logic [63:0]   l1_mask
);

  localparam int COAL_PIPE = 4;

  // reset: port register, then logic register
  logic r1;
  logic r2;
  logic rst;
  logic rst_ready;

  always_ff @(posedge clk) begin
    r1 <= !rst_n;
    r2 <= r1;
  end

  assign rst = r2;
  assign rst_ready = r1 | r2;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // front: dispatch port register toward the table and the extractor
  logic               dq_valid;
  logic [1:0]         dq_kind;
  logic [7:0]         dq_rob;
  logic [4:0]         dq_tag;
  logic [2:0]         dq_nf;
  logic [1:0]         dq_eew;
  logic [9:0]         dq_vl;
  logic [7:0]         dq_cfg_idle;
  logic               dq_cfg_merge;

  // store table toward the front
  logic [4:0]         live_count;
  logic               flush_now;
  logic [15:0]        flush_kill;
  logic [15:0]        unretired;
  logic               done_valid;
  logic [4:0]         done_tag;
  logic               done_fault;
  logic               done_misaligned;
  logic [9:0]         done_segment;
  logic               inval_done_valid;
  logic [4:0]         inval_done_tag;

  // element pairs
  logic               el_valid;
  logic [1:0][63:0]   el_chunk;
  logic [1:0][2:0]    el_position;
  logic [1:0]         el_enable;
  logic               el_pop;

  // store queue
  logic [1:0]                     alloc_valid;
  logic [1:0][40:0]               alloc_word;
  logic [1:0][7:0]                alloc_mask;
  logic [1:0][63:0]               alloc_data;
  logic [1:0][4:0]                alloc_tag;
  logic                           alloc_ready;
  logic [15:0]                    tag_drainable;
  logic [4:0]                     oldest_tag;
  logic                           flush_valid;
  logic [4:0]                     flush_tag;
  logic                           head_valid;
  logic [4:0]                     head_tag;
  logic [1:0]                     drain_valid;
  logic [1:0][40:0]               drain_word;
  logic [1:0][7:0]                drain_mask;
  logic [1:0][63:0]               drain_data;
  logic [1:0]                     drain_take;
  logic [SQ_ENTRIES-1:0]          entry_valid;
  logic [SQ_ENTRIES-1:0][40:0]    entry_word;
  logic [SQ_ENTRIES-1:0][7:0]     entry_mask;
  logic [SQ_ENTRIES-1:0][4:0]     entry_tag;

  // search inputs
  logic [15:0]                    busy;
  logic [31:0]                    line_hit0;
  logic [31:0]                    line_hit1;

  // coalescer
  logic [7:0]                     cfg_idle;
  logic                           cfg_merge;
  logic                           flush_all;
  logic                           coal_idle;
  logic [31:0]                    line_valid;
  logic [31:0][37:0]              line_addr;
  logic [COAL_PIPE-1:0]           pipe_valid;
  logic [COAL_PIPE-1:0][37:0]     pipe_line;
  logic                           wo_valid;
  logic [37:0]                    wo_line;
  logic [511:0]                   wo_data;
  logic [63:0]                    wo_mask;
  logic                           wo_take;

  // l1 writer
  logic [2:0]                     l1_item_valid;
  logic [2:0][37:0]               l1_item_line;
  logic                           l1_empty;

  vsq_seq u_seq (
    .clk              (clk),
    .rst              (rst),
    .rst_ready        (rst_ready),
    .scan_en          (scan_en),
    .dp_valid         (dp_valid),
    .dp_ready         (dp_ready),
    .dp_kind          (dp_kind),
    .dp_rob           (dp_rob),
    .dp_tag           (dp_tag),
    .dp_base          (dp_base),
    .dp_stride        (dp_stride),
    .dp_nf            (dp_nf),
    .dp_eew           (dp_eew),
    .dp_vl            (dp_vl),
    .dp_vstart        (dp_vstart),
    .dp_cfg_idle      (dp_cfg_idle),
    .dp_cfg_merge     (dp_cfg_merge),
    .dq_valid         (dq_valid),
    .dq_kind          (dq_kind),
    .dq_rob           (dq_rob),
    .dq_tag           (dq_tag),
    .dq_nf            (dq_nf),
    .dq_eew           (dq_eew),
    .dq_vl            (dq_vl),
    .dq_cfg_idle      (dq_cfg_idle),
    .dq_cfg_merge     (dq_cfg_merge),
    .live_count       (live_count),
    .flush_now        (flush_now),
    .flush_kill       (flush_kill),
    .unretired        (unretired),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .done_fault       (done_fault),
    .done_misaligned  (done_misaligned),
    .done_segment     (done_segment),
    .inval_done_valid (inval_done_valid),
    .inval_done_tag   (inval_done_tag),
    .tlb_req_valid    (tlb_req_valid),
    .tlb_req_ready    (tlb_req_ready),
    .tlb_req_vpn      (tlb_req_vpn),
    .tlb_rsp_valid    (tlb_rsp_valid),
    .tlb_rsp_ready    (tlb_rsp_ready),
    .tlb_rsp_ppn      (tlb_rsp_ppn),
    .tlb_rsp_fault    (tlb_rsp_fault),
    .el_valid         (el_valid),
    .el_chunk         (el_chunk),
    .el_position      (el_position),
    .el_enable        (el_enable),
    .el_pop           (el_pop),
    .alloc_valid      (alloc_valid),
    .alloc_word       (alloc_word),
    .alloc_mask       (alloc_mask),
    .alloc_data       (alloc_data),
    .alloc_tag        (alloc_tag),
    .alloc_ready      (alloc_ready)
  );

  vsq_stores u_stores (
    .clk              (clk),
    .rst              (rst),
    .rst_ready        (rst_ready),
    .scan_en          (scan_en),
    .rt_valid         (rt_valid),
    .rt_ready         (rt_ready),
    .rt_flush         (rt_flush),
    .rt_rob           (rt_rob),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_rob          (cmp_rob),
    .cmp_fault        (cmp_fault),
    .cmp_misaligned   (cmp_misaligned),
    .cmp_segment      (cmp_segment),
    .dq_valid         (dq_valid),
    .dq_kind          (dq_kind),
    .dq_rob           (dq_rob),
    .dq_tag           (dq_tag),
    .dq_cfg_idle      (dq_cfg_idle),
    .dq_cfg_merge     (dq_cfg_merge),
    .live_count       (live_count),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .done_fault       (done_fault),
    .done_misaligned  (done_misaligned),
    .done_segment     (done_segment),
    .inval_done_valid (inval_done_valid),
    .inval_done_tag   (inval_done_tag),
    .flush_now        (flush_now),
    .flush_kill       (flush_kill),
    .unretired        (unretired),
    .tag_drainable    (tag_drainable),
    .oldest_tag       (oldest_tag),
    .flush_valid      (flush_valid),
    .flush_tag        (flush_tag),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .busy             (busy),
    .cfg_idle         (cfg_idle),
    .cfg_merge        (cfg_merge),
    .flush_all        (flush_all),
    .coal_idle        (coal_idle),
    .l1_empty         (l1_empty)
  );

  vsq_extract u_extract (
    .clk         (clk),
    .rst         (rst),
    .rst_ready   (rst_ready),
    .scan_en     (scan_en),
    .sd_valid    (sd_valid),
    .sd_ready    (sd_ready),
    .sd_data     (sd_data),
    .sd_en       (sd_en),
    .dq_valid    (dq_valid),
    .dq_kind     (dq_kind),
    .dq_tag      (dq_tag),
    .dq_nf       (dq_nf),
    .dq_eew      (dq_eew),
    .dq_vl       (dq_vl),
    .flush_now   (flush_now),
    .flush_kill  (flush_kill),
    .el_valid    (el_valid),
    .el_chunk    (el_chunk),
    .el_position (el_position),
    .el_enable   (el_enable),
    .el_pop      (el_pop)
  );

  vsq_stq #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_stq (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_word    (alloc_word),
    .alloc_mask    (alloc_mask),
    .alloc_data    (alloc_data),
    .alloc_tag     (alloc_tag),
    .alloc_ready   (alloc_ready),
    .tag_drainable (tag_drainable),
    .oldest_tag    (oldest_tag),
    .flush_valid   (flush_valid),
    .flush_tag     (flush_tag),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .drain_valid   (drain_valid),
    .drain_word    (drain_word),
    .drain_mask    (drain_mask),
    .drain_data    (drain_data),
    .drain_take    (drain_take),
    .entry_valid   (entry_valid),
    .entry_word    (entry_word),
    .entry_mask    (entry_mask),
    .entry_tag     (entry_tag)
  );

  vsq_search #(
    .SQ_ENTRIES (SQ_ENTRIES),
    .COAL_PIPE  (COAL_PIPE)
  ) u_search0 (
    .clk           (clk),
    .rst           (rst),
    .rst_ready     (rst_ready),
    .scan_en       (scan_en),
    .q_valid       (lq0_valid),
    .q_ready       (lq0_ready),
    .q_addr        (lq0_addr),
    .q_size        (lq0_size),
    .q_tag         (lq0_tag),
    .rsp_valid     (lq0_rsp_valid),
    .rsp_replay    (lq0_rsp_replay),
    .blk_valid     (lq0_blk_valid),
    .blk_src       (lq0_blk_src),
    .blk_id        (lq0_blk_id),
    .entry_valid   (entry_valid),
    .entry_word    (entry_word),
    .entry_mask    (entry_mask),
    .entry_tag     (entry_tag),
    .line_valid    (line_valid),
    .line_addr     (line_addr),
    .pipe_valid    (pipe_valid),
    .pipe_line     (pipe_line),
    .l1_item_valid (l1_item_valid),
    .l1_item_line  (l1_item_line),
    .busy          (busy),
    .oldest_tag    (oldest_tag),
    .line_hit      (line_hit0)
  );

  vsq_search #(
    .SQ_ENTRIES (SQ_ENTRIES),
    .COAL_PIPE  (COAL_PIPE)
  ) u_search1 (
    .clk           (clk),
    .rst           (rst),
    .rst_ready     (rst_ready),
    .scan_en       (scan_en),
    .q_valid       (lq1_valid),
    .q_ready       (lq1_ready),
    .q_addr        (lq1_addr),
    .q_size        (lq1_size),
    .q_tag         (lq1_tag),
    .rsp_valid     (lq1_rsp_valid),
    .rsp_replay    (lq1_rsp_replay),
    .blk_valid     (lq1_blk_valid),
    .blk_src       (lq1_blk_src),
    .blk_id        (lq1_blk_id),
    .entry_valid   (entry_valid),
    .entry_word    (entry_word),
    .entry_mask    (entry_mask),
    .entry_tag     (entry_tag),
    .line_valid    (line_valid),
    .line_addr     (line_addr),
    .pipe_valid    (pipe_valid),
    .pipe_line     (pipe_line),
    .l1_item_valid (l1_item_valid),
    .l1_item_line  (l1_item_line),
    .busy          (busy),
    .oldest_tag    (oldest_tag),
    .line_hit      (line_hit1)
  );

  vsq_coal #(
    .COAL_PIPE (COAL_PIPE)
  ) u_coal (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .drain_valid (drain_valid),
    .drain_word  (drain_word),
    .drain_mask  (drain_mask),
    .drain_data  (drain_data),
    .drain_take  (drain_take),
    .cfg_idle    (cfg_idle),
    .cfg_merge   (cfg_merge),
    .flush_all   (flush_all),
    .idle        (coal_idle),
    .line_hit    (line_hit0 | line_hit1),
    .line_valid  (line_valid),
    .line_addr   (line_addr),
    .pipe_valid  (pipe_valid),
    .pipe_line   (pipe_line),
    .wo_valid    (wo_valid),
    .wo_line     (wo_line),
    .wo_data     (wo_data),
    .wo_mask     (wo_mask),
    .wo_take     (wo_take)
  );

  vsq_l1out u_l1out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wo_valid   (wo_valid),
    .wo_line    (wo_line),
    .wo_data    (wo_data),
    .wo_mask    (wo_mask),
    .wo_take    (wo_take),
    .l1_valid   (l1_valid),
    .l1_ready   (l1_ready),
    .l1_addr    (l1_addr),
    .l1_data    (l1_data),
    .l1_mask    (l1_mask),
    .item_valid (l1_item_valid),
    .item_line  (l1_item_line),
    .empty      (l1_empty)
  );

endmodule
