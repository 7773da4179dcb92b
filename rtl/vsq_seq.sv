module vsq_seq (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_ready,
  input  logic               scan_en,

  // dispatch
  input  logic               dp_valid,
  output logic               dp_ready,
  input  logic [1:0]         dp_kind,
  input  logic [7:0]         dp_rob,
  input  logic [4:0]         dp_tag,
  input  logic [47:0]        dp_base,
  input  logic [47:0]        dp_stride,
  input  logic [2:0]         dp_nf,
  input  logic [1:0]         dp_eew,
  input  logic [9:0]         dp_vl,
  input  logic [9:0]         dp_vstart,
  input  logic [7:0]         dp_cfg_idle,
  input  logic               dp_cfg_merge,

  // dispatch port register
  output logic               dq_valid,
  output logic [1:0]         dq_kind,
  output logic [7:0]         dq_rob,
  output logic [4:0]         dq_tag,
  output logic [2:0]         dq_nf,
  output logic [1:0]         dq_eew,
  output logic [9:0]         dq_vl,
  output logic [7:0]         dq_cfg_idle,
  output logic               dq_cfg_merge,

  // store table
  input  logic [4:0]         live_count,
  input  logic               flush_now,
  input  logic [15:0]        flush_kill,
  input  logic [15:0]        unretired,
  output logic               done_valid,
  output logic [4:0]         done_tag,
  output logic               done_fault,
  output logic               done_misaligned,
  output logic [9:0]         done_segment,
  output logic               inval_done_valid,
  output logic [4:0]         inval_done_tag,

  // translation
  output logic               tlb_req_valid,
  input  logic               tlb_req_ready,
  output logic [35:0]        tlb_req_vpn,
  input  logic               tlb_rsp_valid,
  output logic               tlb_rsp_ready,
  input  logic [31:0]        tlb_rsp_ppn,
  input  logic               tlb_rsp_fault,

  // element pairs from the extractor
  input  logic               el_valid,
  input  logic [1:0][63:0]   el_chunk,
  input  logic [1:0][2:0]    el_position,
  input  logic [1:0]         el_enable,
  output logic               el_pop,

  // store queue allocation
  output logic [1:0]         alloc_valid,
  output logic [1:0][40:0]   alloc_word,
  output logic [1:0][7:0]    alloc_mask,
  output logic [1:0][63:0]   alloc_data,
  output logic [1:0][4:0]    alloc_tag,
  input  logic               alloc_ready
);

  localparam logic [1:0] KIND_STORE = 2'd0;
  localparam logic [1:0] KIND_INVAL = 2'd3;
  localparam int QUEUE_DEPTH = 8;

  // dispatch port register
  logic        dp_ready_q;
  logic        dq_valid_q;
  logic [1:0]  dq_kind_q;
  logic [7:0]  dq_rob_q;
  logic [4:0]  dq_tag_q;
  logic [47:0] dq_base_q;
  logic [47:0] dq_stride_q;
  logic [2:0]  dq_nf_q;
  logic [1:0]  dq_eew_q;
  logic [9:0]  dq_vl_q;
  logic [9:0]  dq_vstart_q;
  logic [7:0]  dq_cfg_idle_q;
  logic        dq_cfg_merge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_valid_q <= 1'b0;
    end else begin
      dq_valid_q <= dp_valid & dp_ready_q;
    end
  end

  logic dispatch_clk;

  vsq_clock_gate u_dispatch_gate (
    .clk     (clk),
    .en      (dp_ready_q),
    .test_en (scan_en),
    .gclk    (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dq_kind_q <= dp_kind;
    dq_rob_q <= dp_rob;
    dq_tag_q <= dp_tag;
    dq_base_q <= dp_base;
    dq_stride_q <= dp_stride;
    dq_nf_q <= dp_nf;
    dq_eew_q <= dp_eew;
    dq_vl_q <= dp_vl;
    dq_vstart_q <= dp_vstart;
    dq_cfg_idle_q <= dp_cfg_idle;
    dq_cfg_merge_q <= dp_cfg_merge;
  end

  assign dq_valid = dq_valid_q;
  assign dq_kind = dq_kind_q;
  assign dq_rob = dq_rob_q;
  assign dq_tag = dq_tag_q;
  assign dq_nf = dq_nf_q;
  assign dq_eew = dq_eew_q;
  assign dq_vl = dq_vl_q;
  assign dq_cfg_idle = dq_cfg_idle_q;
  assign dq_cfg_merge = dq_cfg_merge_q;

  function automatic logic killed(input logic [4:0] tag, input logic now, input logic [15:0] kill);
    killed = now & kill[tag[3:0]];
  endfunction

  // dispatch buffer of stores and invalidates
  logic [3:0]         buf_valid;
  logic [3:0]         buf_inval;
  logic [3:0][4:0]    buf_tag;
  logic [3:0][47:0]   buf_base;
  logic [3:0][47:0]   buf_base1;
  logic [3:0][47:0]   buf_stride;
  logic [3:0][2:0]    buf_nf;
  logic [3:0][1:0]    buf_eew;
  logic [3:0][9:0]    buf_vl;
  logic [3:0][9:0]    buf_vstart;
  logic [2:0]         buf_rd;
  logic [2:0]         buf_wr;

  logic               buf_push;
  logic               buf_pop;
  logic [3:0]         buf_kill;
  logic [3:0]         buf_boundary;
  logic [2:0]         buf_wr_fixed;
  logic [1:0]         head_slot;
  logic               head_valid;
  logic               head_inval;

  assign buf_push = dq_valid_q & ((dq_kind_q == KIND_STORE) | (dq_kind_q == KIND_INVAL));
  assign head_slot = buf_rd[1:0];
  assign head_valid = buf_valid[head_slot];
  assign head_inval = buf_inval[head_slot];

  // flushed entries are the youngest, so the write pointer moves back to the oldest of them
  always_comb begin
    logic [1:0] index;
    for (int s = 0; s < 4; s++) begin
      buf_kill[s] = buf_valid[s] & killed(buf_tag[s], flush_now, flush_kill);
    end
    for (int s = 0; s < 4; s++) begin
      buf_boundary[s] = buf_kill[s] & ((2'(s) == head_slot) | !buf_kill[(s + 3) % 4]);
    end
    index = '0;
    for (int s = 0; s < 4; s++) begin
      index = index | (buf_boundary[s] ? 2'(s) : 2'd0);
    end
    if (|buf_kill) begin
      buf_wr_fixed = {(index >= head_slot) ? buf_rd[2] : !buf_rd[2], index};
    end else begin
      buf_wr_fixed = buf_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_valid <= '0;
      buf_rd <= '0;
      buf_wr <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (buf_kill[s] | (buf_pop & (2'(s) == head_slot))) begin
          buf_valid[s] <= 1'b0;
        end
      end
      if (buf_push) begin
        buf_valid[buf_wr_fixed[1:0]] <= 1'b1;
      end
      buf_wr <= buf_wr_fixed + 3'(buf_push);
      buf_rd <= buf_rd + 3'(buf_pop);
    end
  end

  // buffer payload, gated per slot. A flush may move the write slot off buf_wr, so
  // every slot's gate opens on a push in a flush cycle.
  logic [47:0] base1_sum_q;
  logic [1:0]  base1_slot_q;
  logic        base1_write_q;

  for (genvar s = 0; s < 4; s++) begin : g_buf
    logic slot_clk;
    logic base1_clk;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (buf_push & (flush_now | (buf_wr[1:0] == 2'(s)))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (buf_push & (buf_wr_fixed[1:0] == 2'(s))) begin
        buf_inval[s] <= dq_kind_q == KIND_INVAL;
        buf_tag[s] <= dq_tag_q;
        buf_base[s] <= dq_base_q;
        buf_stride[s] <= dq_stride_q;
        buf_nf[s] <= dq_nf_q;
        buf_eew[s] <= dq_eew_q;
        buf_vl[s] <= dq_vl_q;
        buf_vstart[s] <= dq_vstart_q;
      end
    end

    vsq_clock_gate u_base1_gate (
      .clk     (clk),
      .en      (base1_write_q & (base1_slot_q == 2'(s))),
      .test_en (scan_en),
      .gclk    (base1_clk)
    );

    always_ff @(posedge base1_clk) begin
      buf_base1[s] <= base1_sum_q;
    end
  end

  // the second element's base is summed in its own cycle and written one edge after the entry,
  // so a head that was pushed at the last edge takes it from the sum register
  logic base1_sum_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      base1_write_q <= 1'b0;
    end else begin
      base1_write_q <= buf_push;
    end
  end

  vsq_clock_gate u_base1_sum_gate (
    .clk     (clk),
    .en      (buf_push),
    .test_en (scan_en),
    .gclk    (base1_sum_clk)
  );

  always_ff @(posedge base1_sum_clk) begin
    base1_sum_q <= dq_base_q + dq_stride_q;
    base1_slot_q <= buf_wr_fixed[1:0];
  end

  // ready assumes a transfer at this edge
  logic [2:0] buf_count;
  logic [3:0] buf_count_next;
  logic [5:0] tags_claimed;
  logic       dp_ready_next;

  assign buf_count = buf_wr - buf_rd;
  assign buf_count_next = 4'(buf_count) + 4'(buf_push) - 4'(buf_pop);
  assign tags_claimed = 6'(live_count) + 6'(dq_valid_q) + 6'(dp_ready_q);
  assign dp_ready_next = (buf_count_next + 4'(dp_ready_q) <= 4'd3) & (tags_claimed <= 6'd15);

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      dp_ready_q <= 1'b0;
    end else begin
      dp_ready_q <= dp_ready_next;
    end
  end

  assign dp_ready = dp_ready_q;

  // address generator, one pair of virtual addresses a cycle
  logic               gen_valid;
  logic [4:0]         gen_tag;
  logic [1:0]         gen_eew;
  logic               gen_empty;
  logic [9:0]         gen_vl;
  logic [9:0]         gen_vstart;
  logic [2:0]         gen_nf;
  logic [2:0]         gen_field;
  logic [9:0]         gen_index;
  logic [9:0]         gen_left;
  logic               gen_first;
  logic [47:0]        gen_addr0;
  logic [47:0]        gen_addr1;
  logic [47:0]        gen_next0;
  logic [47:0]        gen_next1;
  logic [47:0]        gen_step;

  logic [1:0]         gen_count;
  logic               gen_field_last;
  logic               gen_store_last;
  logic [47:0]        gen_width;

  assign gen_count = gen_empty ? 2'd0 : (gen_left >= 10'd2) ? 2'd2 : 2'd1;
  assign gen_field_last = gen_left <= 10'd2;
  assign gen_store_last = gen_empty | (gen_field_last & (gen_field == gen_nf));
  assign gen_width = 48'd1 << gen_eew;

  // split add, in which the offset carry picks one of two page number sums
  function automatic logic [47:0] add_split(input logic [47:0] a, input logic [47:0] b);
    logic [12:0] offset;
    logic [35:0] page;
    logic [35:0] page_carry;
    offset = {1'b0, a[11:0]} + {1'b0, b[11:0]};
    page = a[47:12] + b[47:12];
    page_carry = a[47:12] + b[47:12] + 36'd1;
    add_split = {offset[12] ? page_carry : page, offset[11:0]};
  endfunction

  logic [47:0] step_addr0;
  logic [47:0] step_addr1;
  logic [47:0] field_next0;
  logic [47:0] field_next1;

  assign step_addr0 = add_split(gen_addr0, gen_step);
  assign step_addr1 = add_split(gen_addr1, gen_step);
  assign field_next0 = add_split(gen_next0, gen_width);
  assign field_next1 = add_split(gen_next1, gen_width);

  // misaligned elements
  logic [1:0] gen_misaligned;
  logic [2:0] size_low;

  assign size_low = 3'((4'd1 << gen_eew) - 4'd1);
  assign gen_misaligned[0] = |(gen_addr0[2:0] & size_low);
  assign gen_misaligned[1] = |(gen_addr1[2:0] & size_low);

  // virtual pairs waiting for the page lookup
  logic [1:0]         vq_valid;
  logic [1:0][4:0]    vq_tag;
  logic [1:0][1:0]    vq_count;
  logic [1:0]         vq_first;
  logic [1:0]         vq_last;
  logic [1:0][9:0]    vq_segment;
  logic [1:0][1:0]    vq_started;
  logic [1:0][1:0]    vq_misaligned;
  logic [1:0][1:0]    vq_eew;
  logic [1:0][47:0]   vq_addr0;
  logic [1:0][47:0]   vq_addr1;
  logic [1:0]         vq_rd;
  logic [1:0]         vq_wr;
  logic [1:0]         vq_wr_fixed;
  logic [1:0]         vq_used;
  logic [1:0]         vq_used_next;
  logic [1:0]         vq_kill;
  logic               vq_room_q;
  logic               vq_push;
  logic               vq_pop;
  logic               vq_empty;

  assign vq_used = vq_wr - vq_rd;
  assign vq_empty = vq_used == 2'd0;

  // generator control, from registers only
  logic gen_advance;
  logic gen_done;
  logic gen_start;
  logic inval_start;
  logic hold_q;
  logic [4:0] hold_tag_q;
  logic req_empty;
  logic [3:0] aq_used;

  assign gen_advance = gen_valid & vq_room_q & !flush_now;
  assign gen_done = gen_advance & gen_store_last;
  assign gen_start = head_valid & !head_inval & !hold_q & !flush_now & (!gen_valid | gen_done);
  assign inval_start = head_valid & head_inval & !gen_valid & vq_empty & (aq_used == '0) & req_empty & !flush_now;
  assign buf_pop = gen_start | inval_start;
  assign vq_push = gen_advance;

  logic [1:0]  head_eew;
  logic [47:0] head_base;
  logic [47:0] head_base1;
  logic [47:0] head_stride;
  logic [47:0] head_width;

  assign head_eew = buf_eew[head_slot];
  assign head_base = buf_base[head_slot];
  assign head_base1 = (base1_write_q & (base1_slot_q == head_slot)) ? base1_sum_q : buf_base1[head_slot];
  assign head_stride = buf_stride[head_slot];
  assign head_width = 48'd1 << head_eew;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_valid <= 1'b0;
    end else if (gen_start) begin
      gen_valid <= 1'b1;
    end else if (gen_done | (gen_valid & killed(gen_tag, flush_now, flush_kill))) begin
      gen_valid <= 1'b0;
    end
  end

  // store fields, loaded at the start of a store
  logic gen_store_clk;

  vsq_clock_gate u_gen_store_gate (
    .clk     (clk),
    .en      (gen_start),
    .test_en (scan_en),
    .gclk    (gen_store_clk)
  );

  always_ff @(posedge gen_store_clk) begin
    gen_tag <= buf_tag[head_slot];
    gen_eew <= head_eew;
    gen_empty <= buf_vl[head_slot] == '0;
    gen_vl <= buf_vl[head_slot];
    gen_vstart <= buf_vstart[head_slot];
    gen_nf <= buf_nf[head_slot];
    gen_step <= {head_stride[46:0], 1'b0};
  end

  // field start addresses, loaded at the start of a store and of each field
  logic gen_field_clk;

  vsq_clock_gate u_gen_field_gate (
    .clk     (clk),
    .en      (gen_start | (gen_advance & gen_field_last)),
    .test_en (scan_en),
    .gclk    (gen_field_clk)
  );

  always_ff @(posedge gen_field_clk) begin
    if (gen_start) begin
      gen_field <= '0;
      gen_next0 <= head_base + head_width;
      gen_next1 <= head_base1 + head_width;
    end else begin
      gen_field <= gen_field + 3'd1;
      gen_next0 <= field_next0;
      gen_next1 <= field_next1;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_start) begin
      gen_left <= buf_vl[head_slot];
      gen_index <= '0;
      gen_first <= 1'b1;
      gen_addr0 <= head_base;
      gen_addr1 <= head_base1;
    end else if (gen_advance) begin
      gen_first <= 1'b0;
      if (gen_field_last) begin
        gen_index <= '0;
        gen_left <= gen_vl;
        gen_addr0 <= gen_next0;
        gen_addr1 <= gen_next1;
      end else begin
        gen_index <= gen_index + 10'd2;
        gen_left <= gen_left - 10'd2;
        gen_addr0 <= step_addr0;
        gen_addr1 <= step_addr1;
      end
    end
  end

  // killed pairs are the youngest, so the write pointer steps back over them
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      vq_kill[s] = vq_valid[s] & killed(vq_tag[s], flush_now, flush_kill);
    end
    vq_wr_fixed = vq_wr;
    if (vq_kill[vq_rd[0]]) begin
      vq_wr_fixed = vq_rd;
    end else if (vq_kill[!vq_rd[0]]) begin
      vq_wr_fixed = vq_rd + 2'd1;
    end
  end

  assign vq_used_next = vq_wr_fixed + 2'(vq_push) - vq_rd - 2'(vq_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      vq_valid <= '0;
      vq_rd <= '0;
      vq_wr <= '0;
      vq_room_q <= 1'b1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (vq_kill[s] | (vq_pop & (vq_rd[0] == 1'(s)))) begin
          vq_valid[s] <= 1'b0;
        end
      end
      if (vq_push) begin
        vq_valid[vq_wr[0]] <= 1'b1;
      end
      vq_wr <= vq_wr_fixed + 2'(vq_push);
      vq_rd <= vq_rd + 2'(vq_pop);
      vq_room_q <= vq_used_next != 2'd2;
    end
  end

  // pair payload, gated per slot
  for (genvar s = 0; s < 2; s++) begin : g_vq
    logic slot_clk;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (vq_push & (vq_wr[0] == 1'(s))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      vq_tag[s] <= gen_tag;
      vq_count[s] <= gen_count;
      vq_first[s] <= gen_first;
      vq_last[s] <= gen_store_last;
      vq_segment[s] <= gen_index;
      vq_started[s] <= {gen_index + 10'd1 >= gen_vstart, gen_index >= gen_vstart};
      vq_misaligned[s] <= gen_misaligned;
      vq_eew[s] <= gen_eew;
      vq_addr0[s] <= gen_addr0;
      vq_addr1[s] <= gen_addr1;
    end
  end

  // page lookup of the oldest virtual pair
  logic               look_valid;
  logic [1:0]         look_count;
  logic [47:0]        look_addr0;
  logic [47:0]        look_addr1;

  assign look_valid = vq_valid[vq_rd[0]];
  assign look_count = vq_count[vq_rd[0]];
  assign look_addr0 = vq_addr0[vq_rd[0]];
  assign look_addr1 = vq_addr1[vq_rd[0]];

  // page table
  logic [3:0]         page_used;
  logic [3:0]         page_answered;
  logic [3:0][35:0]   page_vpn;
  logic [3:0][31:0]   page_ppn;
  logic [3:0]         page_fault;

  logic [35:0]        vpn0;
  logic [35:0]        vpn1;
  logic [3:0]         hit0;
  logic [3:0]         hit1;
  logic [1:0]         index0;
  logic [1:0]         index1;
  logic               same_page;
  logic               need0;
  logic               need1;
  logic               miss0;
  logic               miss1;
  logic               both_miss;
  logic [3:0]         page_free;
  logic [3:0]         page_busy;
  logic [1:0]         victim;
  logic               victim_any;
  logic               page_alloc;
  logic [35:0]        alloc_vpn;
  logic               pair_ready;

  assign vpn0 = look_addr0[47:12];
  assign vpn1 = look_addr1[47:12];
  assign need0 = look_count != 2'd0;
  assign need1 = look_count == 2'd2;
  assign same_page = vpn0 == vpn1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hit0[p] = page_used[p] & (page_vpn[p] == vpn0);
      hit1[p] = page_used[p] & (page_vpn[p] == vpn1);
    end
    index0 = '0;
    index1 = '0;
    for (int p = 0; p < 4; p++) begin
      index0 = index0 | (hit0[p] ? 2'(p) : 2'd0);
      index1 = index1 | (hit1[p] ? 2'(p) : 2'd0);
    end
  end

  assign miss0 = need0 & !(|hit0);
  assign miss1 = need1 & !(|hit1) & !(miss0 & same_page);
  assign both_miss = miss0 & miss1;

  logic [QUEUE_DEPTH-1:0]        aq_valid;
  logic [QUEUE_DEPTH-1:0][1:0]   aq_count;
  logic [QUEUE_DEPTH-1:0][1:0]   aq_page0;
  logic [QUEUE_DEPTH-1:0][1:0]   aq_page1;

  // a page may be replaced once answered and no pair, queued or in lookup, refers to it
  always_comb begin
    page_busy = (~page_answered & page_used) | (hit0 & {4{need0}}) | (hit1 & {4{need1}});
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      for (int p = 0; p < 4; p++) begin
        if (aq_valid[s] & (aq_count[s] != 2'd0) & (aq_page0[s] == 2'(p))) begin
          page_busy[p] = 1'b1;
        end
        if (aq_valid[s] & (aq_count[s] == 2'd2) & (aq_page1[s] == 2'(p))) begin
          page_busy[p] = 1'b1;
        end
      end
    end
    page_free = ~page_busy;
    victim = '0;
    victim_any = 1'b0;
    for (int p = 3; p >= 0; p--) begin
      if (page_free[p]) begin
        victim = 2'(p);
        victim_any = 1'b1;
      end
    end
  end

  // queue of looked-up address pairs
  logic [QUEUE_DEPTH-1:0][4:0]   aq_tag;
  logic [QUEUE_DEPTH-1:0]        aq_first;
  logic [QUEUE_DEPTH-1:0]        aq_last;
  logic [QUEUE_DEPTH-1:0][9:0]   aq_segment;
  logic [QUEUE_DEPTH-1:0][1:0]   aq_started;
  logic [QUEUE_DEPTH-1:0][1:0]   aq_misaligned;
  logic [QUEUE_DEPTH-1:0][1:0]   aq_eew;
  logic [QUEUE_DEPTH-1:0][11:0]  aq_offset0;
  logic [QUEUE_DEPTH-1:0][11:0]  aq_offset1;
  logic [3:0]                    aq_rd;
  logic [3:0]                    aq_wr;
  logic [2:0]                    aq_head;
  logic                          aq_push;
  logic                          aq_pop;

  assign aq_used = aq_wr - aq_rd;
  assign aq_head = aq_rd[2:0];

  assign page_alloc = look_valid & (miss0 | miss1) & victim_any & !flush_now;
  assign alloc_vpn = miss0 ? vpn0 : vpn1;
  assign pair_ready = !both_miss & (!(miss0 | miss1) | victim_any);
  assign aq_push = look_valid & pair_ready & (aq_used < 4'(QUEUE_DEPTH)) & !flush_now;
  assign vq_pop = aq_push;

  logic [1:0] push_page0;
  logic [1:0] push_page1;

  assign push_page0 = miss0 ? victim : index0;
  assign push_page1 = miss1 ? victim : (need1 & same_page & miss0) ? victim : index1;

  // no translation for younger stores until the invalidate retires
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
    end else if (inval_start) begin
      hold_q <= 1'b1;
    end else if (!unretired[hold_tag_q[3:0]]) begin
      hold_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inval_start) begin
      hold_tag_q <= buf_tag[head_slot];
    end
  end
  // address queue
  logic [QUEUE_DEPTH-1:0] aq_kill;
  logic [QUEUE_DEPTH-1:0] aq_boundary;
  logic [3:0]             aq_wr_fixed;

  always_comb begin
    logic [2:0] index;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      aq_kill[s] = aq_valid[s] & killed(aq_tag[s], flush_now, flush_kill);
    end
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      aq_boundary[s] = aq_kill[s] & ((3'(s) == aq_head) | !aq_kill[(s + QUEUE_DEPTH - 1) % QUEUE_DEPTH]);
    end
    index = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      index = index | (aq_boundary[s] ? 3'(s) : 3'd0);
    end
    if (|aq_kill) begin
      aq_wr_fixed = {(index >= aq_head) ? aq_rd[3] : !aq_rd[3], index};
    end else begin
      aq_wr_fixed = aq_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aq_valid <= '0;
      aq_rd <= '0;
      aq_wr <= '0;
    end else begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (aq_kill[s] | (aq_pop & (3'(s) == aq_head))) begin
          aq_valid[s] <= 1'b0;
        end
      end
      if (aq_push) begin
        aq_valid[aq_wr[2:0]] <= 1'b1;
      end
      aq_wr <= aq_wr_fixed + 4'(aq_push);
      aq_rd <= aq_rd + 4'(aq_pop);
    end
  end

  // Pair payload, gated per slot. The gate opens for the slot at aq_wr while a pair is
  // looked up, which keeps the page-table compare in aq_push off the gate's enable.
  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_aq
    logic slot_clk;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (look_valid & (aq_wr[2:0] == 3'(s))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (aq_push & (aq_wr[2:0] == 3'(s))) begin
        aq_tag[s] <= vq_tag[vq_rd[0]];
        aq_count[s] <= look_count;
        aq_first[s] <= vq_first[vq_rd[0]];
        aq_last[s] <= vq_last[vq_rd[0]];
        aq_segment[s] <= vq_segment[vq_rd[0]];
        aq_started[s] <= vq_started[vq_rd[0]];
        aq_misaligned[s] <= vq_misaligned[vq_rd[0]];
        aq_eew[s] <= vq_eew[vq_rd[0]];
        aq_page0[s] <= push_page0;
        aq_page1[s] <= push_page1;
        aq_offset0[s] <= look_addr0[11:0];
        aq_offset1[s] <= look_addr1[11:0];
      end
    end
  end

  // translation requests, one per allocated page, answered in order
  logic [3:0][1:0] req_page;
  logic [2:0]      req_alloc;
  logic [2:0]      req_send;
  logic [2:0]      req_answer;
  logic            req_valid_q;
  logic [35:0]     req_vpn_q;
  logic            req_load;
  logic            req_pending;
  logic            rsp_valid_q;

  assign req_empty = req_answer == req_alloc;
  assign req_pending = req_send != req_alloc;
  assign req_load = !req_valid_q | tlb_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_alloc <= '0;
      req_send <= '0;
      req_answer <= '0;
      req_valid_q <= 1'b0;
    end else begin
      if (page_alloc) begin
        req_alloc <= req_alloc + 3'd1;
      end
      if (req_load) begin
        req_valid_q <= req_pending;
        if (req_pending) begin
          req_send <= req_send + 3'd1;
        end
      end
      if (rsp_valid_q) begin
        req_answer <= req_answer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (page_alloc) begin
      req_page[req_alloc[1:0]] <= victim;
    end
    if (req_load) begin
      req_vpn_q <= page_vpn[req_page[req_send[1:0]]];
    end
  end

  assign tlb_req_valid = req_valid_q;
  assign tlb_req_vpn = req_vpn_q;

  // translation answer port register
  logic        rsp_ready_q;
  logic [31:0] rsp_ppn_q;
  logic        rsp_fault_q;

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      rsp_ready_q <= 1'b0;
    end else begin
      rsp_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= tlb_rsp_valid & rsp_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_ready_q) begin
      rsp_ppn_q <= tlb_rsp_ppn;
      rsp_fault_q <= tlb_rsp_fault;
    end
  end

  assign tlb_rsp_ready = rsp_ready_q;

  // page table state
  logic [1:0] answer_page;

  assign answer_page = req_page[req_answer[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      page_used <= '0;
      page_answered <= '0;
    end else if (inval_start) begin
      page_used <= '0;
      page_answered <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (page_alloc & (victim == 2'(p))) begin
          page_used[p] <= 1'b1;
          page_answered[p] <= 1'b0;
        end else if (rsp_valid_q & (answer_page == 2'(p))) begin
          page_answered[p] <= 1'b1;
        end
      end
    end
  end

  // page payload, gated per entry
  for (genvar p = 0; p < 4; p++) begin : g_page
    logic        vpn_clk;
    logic        ppn_clk;
    logic [35:0] vpn;
    logic [31:0] ppn;
    logic        fault;

    vsq_clock_gate u_vpn_gate (
      .clk     (clk),
      .en      (page_alloc & (victim == 2'(p))),
      .test_en (scan_en),
      .gclk    (vpn_clk)
    );

    vsq_clock_gate u_ppn_gate (
      .clk     (clk),
      .en      (rsp_valid_q & (answer_page == 2'(p))),
      .test_en (scan_en),
      .gclk    (ppn_clk)
    );

    always_ff @(posedge vpn_clk) begin
      vpn <= alloc_vpn;
    end

    always_ff @(posedge ppn_clk) begin
      ppn <= rsp_ppn_q;
      fault <= rsp_fault_q;
    end

    assign page_vpn[p] = vpn;
    assign page_ppn[p] = ppn;
    assign page_fault[p] = fault;
  end

  // join of the queue head with its element pair
  logic [4:0]       join_tag;
  logic [1:0]       join_count;
  logic [1:0]       join_eew;
  logic [9:0]       join_segment;
  logic [1:0][1:0]  join_page;
  logic [1:0][11:0] join_offset;
  logic             join_translated;
  logic             join_data;
  logic             join_fire;

  logic             out_valid;
  logic             out_go;
  logic             out_free;

  assign join_tag = aq_tag[aq_head];
  assign join_count = aq_count[aq_head];
  assign join_eew = aq_eew[aq_head];
  assign join_segment = aq_segment[aq_head];
  assign join_page[0] = aq_page0[aq_head];
  assign join_page[1] = aq_page1[aq_head];
  assign join_offset[0] = aq_offset0[aq_head];
  assign join_offset[1] = aq_offset1[aq_head];
  assign join_translated = (join_count == 2'd0)
                         | (page_answered[join_page[0]] & ((join_count != 2'd2) | page_answered[join_page[1]]));
  assign join_data = (join_count == 2'd0) | el_valid;
  assign join_fire = aq_valid[aq_head] & join_translated & join_data & out_free & !flush_now;
  assign aq_pop = join_fire;
  assign el_pop = join_fire & (join_count != 2'd0);

  // fault cut of the store at the join
  logic       cut_valid_q;
  logic [9:0] cut_segment_q;
  logic       cut_misaligned_q;
  logic       cut_in_valid;
  logic [1:0] active;
  logic [1:0] fault;
  logic [1:0] write;
  logic       cut_valid;
  logic [9:0] cut_segment;
  logic       cut_misaligned;

  assign cut_in_valid = cut_valid_q & !aq_first[aq_head];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [9:0] segment;
      segment = join_segment + 10'(e);
      active[e] = (join_count > 2'(e)) & el_enable[e] & aq_started[aq_head][e]
                & (!cut_in_valid | (segment < cut_segment_q));
      fault[e] = active[e] & (page_fault[join_page[e]] | aq_misaligned[aq_head][e]);
    end
    write[0] = active[0] & !fault[0];
    write[1] = active[1] & !fault[1] & !fault[0];
    if (fault[0]) begin
      cut_valid = 1'b1;
      cut_segment = join_segment;
      cut_misaligned = aq_misaligned[aq_head][0];
    end else if (fault[1]) begin
      cut_valid = 1'b1;
      cut_segment = join_segment + 10'd1;
      cut_misaligned = aq_misaligned[aq_head][1];
    end else begin
      cut_valid = cut_in_valid;
      cut_segment = cut_segment_q;
      cut_misaligned = cut_misaligned_q;
    end
  end

  always_ff @(posedge clk) begin
    if (join_fire) begin
      cut_valid_q <= cut_valid;
      cut_segment_q <= cut_segment;
      cut_misaligned_q <= cut_misaligned;
    end
  end

  // byte mask and lane placement
  logic [1:0][7:0]  place_mask;
  logic [1:0][63:0] place_data;
  logic [1:0][40:0] place_word;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [2:0] shift;
      logic [7:0] size_mask;
      size_mask = 8'((9'd1 << (4'd1 << join_eew)) - 9'd1);
      place_mask[e] = write[e] ? (size_mask << join_offset[e][2:0]) : 8'd0;
      shift = join_offset[e][2:0] - el_position[e];
      for (int b = 0; b < 8; b++) begin
        place_data[e][8 * b +: 8] = el_chunk[e][8 * 3'(3'(b) - shift) +: 8];
      end
      place_word[e] = {page_ppn[join_page[e]], join_offset[e][11:3]};
    end
  end

  // allocation register
  logic [1:0]        out_count;
  logic [4:0]        out_tag;
  logic              out_last;
  logic              out_fault;
  logic              out_misaligned;
  logic [9:0]        out_segment;
  logic [1:0][40:0]  out_word;
  logic [1:0][7:0]   out_mask;
  logic [1:0][63:0]  out_data;

  assign out_go = out_valid & ((out_count == 2'd0) | alloc_ready);
  assign out_free = !out_valid | out_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (join_fire) begin
      out_valid <= 1'b1;
    end else if (out_go | killed(out_tag, flush_now, flush_kill)) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (join_fire) begin
      out_count <= join_count;
      out_tag <= join_tag;
      out_last <= aq_last[aq_head];
      out_fault <= cut_valid;
      out_misaligned <= cut_misaligned;
      out_segment <= cut_valid ? cut_segment : 10'd0;
      out_word <= place_word;
      out_mask <= place_mask;
      out_data <= place_data;
    end
  end

  assign alloc_valid[0] = out_valid & (out_count != 2'd0) & alloc_ready;
  assign alloc_valid[1] = out_valid & (out_count == 2'd2) & alloc_ready;
  assign alloc_word = out_word;
  assign alloc_mask = out_mask;
  assign alloc_data = out_data;
  assign alloc_tag[0] = out_tag;
  assign alloc_tag[1] = out_tag;

  // completion reports
  logic       done_valid_q;
  logic [4:0] done_tag_q;
  logic       done_fault_q;
  logic       done_misaligned_q;
  logic [9:0] done_segment_q;
  logic       inval_done_q;
  logic [4:0] inval_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid_q <= 1'b0;
      inval_done_q <= 1'b0;
    end else begin
      done_valid_q <= out_go & out_last & !killed(out_tag, flush_now, flush_kill);
      inval_done_q <= inval_start;
    end
  end

  always_ff @(posedge clk) begin
    if (out_go) begin
      done_tag_q <= out_tag;
      done_fault_q <= out_fault;
      done_misaligned_q <= out_misaligned;
      done_segment_q <= out_segment;
    end
    if (inval_start) begin
      inval_tag_q <= buf_tag[head_slot];
    end
  end

  assign done_valid = done_valid_q;
  assign done_tag = done_tag_q;
  assign done_fault = done_fault_q;
  assign done_misaligned = done_misaligned_q;
  assign done_segment = done_segment_q;
  assign inval_done_valid = inval_done_q;
  assign inval_done_tag = inval_tag_q;

endmodule
