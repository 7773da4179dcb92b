module vsq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vsq_ref_pkg::*;
  import vsq_tb_pkg::*;

  localparam int QUEUE_ENTRIES = 32;
  localparam int MAX_IN_FLIGHT = 16;
  localparam int SEQ_ALL = 32'h7fff_ffff;

  // dut ports
  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          dp_valid;
  logic          dp_ready;
  logic [1:0]    dp_kind;
  logic [7:0]    dp_rob;
  logic [4:0]    dp_tag;
  logic [47:0]   dp_base;
  logic [47:0]   dp_stride;
  logic [2:0]    dp_nf;
  logic [1:0]    dp_eew;
  logic [9:0]    dp_vl;
  logic [9:0]    dp_vstart;
  logic [7:0]    dp_cfg_idle;
  logic          dp_cfg_merge;
  logic          sd_valid;
  logic          sd_ready;
  logic [255:0]  sd_data;
  logic [31:0]   sd_en;
  logic          rt_valid;
  logic          rt_ready;
  logic          rt_flush;
  logic [7:0]    rt_rob;
  logic          cmp_valid;
  logic          cmp_ready;
  logic [7:0]    cmp_rob;
  logic          cmp_fault;
  logic          cmp_misaligned;
  logic [9:0]    cmp_segment;
  logic          tlb_req_valid;
  logic          tlb_req_ready;
  logic [35:0]   tlb_req_vpn;
  logic          tlb_rsp_valid;
  logic          tlb_rsp_ready;
  logic [31:0]   tlb_rsp_ppn;
  logic          tlb_rsp_fault;
  logic          lq0_valid;
  logic          lq0_ready;
  logic [43:0]   lq0_addr;
  logic [2:0]    lq0_size;
  logic [4:0]    lq0_tag;
  logic          lq0_rsp_valid;
  logic          lq0_rsp_replay;
  logic          lq0_blk_valid;
  logic [1:0]    lq0_blk_src;
  logic [5:0]    lq0_blk_id;
  logic          lq1_valid;
  logic          lq1_ready;
  logic [43:0]   lq1_addr;
  logic [2:0]    lq1_size;
  logic [4:0]    lq1_tag;
  logic          lq1_rsp_valid;
  logic          lq1_rsp_replay;
  logic          lq1_blk_valid;
  logic [1:0]    lq1_blk_src;
  logic [5:0]    lq1_blk_id;
  logic          l1_valid;
  logic          l1_ready;
  logic [37:0]   l1_addr;
  logic [511:0]  l1_data;
  logic [63:0]   l1_mask;

  vsq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dp_valid       (dp_valid),
    .dp_ready       (dp_ready),
    .dp_kind        (dp_kind),
    .dp_rob         (dp_rob),
    .dp_tag         (dp_tag),
    .dp_base        (dp_base),
    .dp_stride      (dp_stride),
    .dp_nf          (dp_nf),
    .dp_eew         (dp_eew),
    .dp_vl          (dp_vl),
    .dp_vstart      (dp_vstart),
    .dp_cfg_idle    (dp_cfg_idle),
    .dp_cfg_merge   (dp_cfg_merge),
    .sd_valid       (sd_valid),
    .sd_ready       (sd_ready),
    .sd_data        (sd_data),
    .sd_en          (sd_en),
    .rt_valid       (rt_valid),
    .rt_ready       (rt_ready),
    .rt_flush       (rt_flush),
    .rt_rob         (rt_rob),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_rob        (cmp_rob),
    .cmp_fault      (cmp_fault),
    .cmp_misaligned (cmp_misaligned),
    .cmp_segment    (cmp_segment),
    .tlb_req_valid  (tlb_req_valid),
    .tlb_req_ready  (tlb_req_ready),
    .tlb_req_vpn    (tlb_req_vpn),
    .tlb_rsp_valid  (tlb_rsp_valid),
    .tlb_rsp_ready  (tlb_rsp_ready),
    .tlb_rsp_ppn    (tlb_rsp_ppn),
    .tlb_rsp_fault  (tlb_rsp_fault),
    .lq0_valid      (lq0_valid),
    .lq0_ready      (lq0_ready),
    .lq0_addr       (lq0_addr),
    .lq0_size       (lq0_size),
    .lq0_tag        (lq0_tag),
    .lq0_rsp_valid  (lq0_rsp_valid),
    .lq0_rsp_replay (lq0_rsp_replay),
    .lq0_blk_valid  (lq0_blk_valid),
    .lq0_blk_src    (lq0_blk_src),
    .lq0_blk_id     (lq0_blk_id),
    .lq1_valid      (lq1_valid),
    .lq1_ready      (lq1_ready),
    .lq1_addr       (lq1_addr),
    .lq1_size       (lq1_size),
    .lq1_tag        (lq1_tag),
    .lq1_rsp_valid  (lq1_rsp_valid),
    .lq1_rsp_replay (lq1_rsp_replay),
    .lq1_blk_valid  (lq1_blk_valid),
    .lq1_blk_src    (lq1_blk_src),
    .lq1_blk_id     (lq1_blk_id),
    .l1_valid       (l1_valid),
    .l1_ready       (l1_ready),
    .l1_addr        (l1_addr),
    .l1_data        (l1_data),
    .l1_mask        (l1_mask)
  );

  // run control
  string   test_name;
  int      seed;
  real     period_ns;
  longint  max_cycles;

  // Every draw is a statement of its own. The language leaves open the order of calls within one
  // expression (concatenations, argument lists, operands), and simulators differ in it.
  rng      prng;
  int      error_count;
  bit      trace;
  string   first_error;
  bit      run_done;

  // values driven in the current cycle; copied to the pins at the falling edge
  bit           drive_rst_n;
  bench_op      dp_current;
  bit           dp_after_flush;
  bit           flush_taken;
  bit [1:0]     drive_dp_kind;
  bit [7:0]     drive_dp_rob;
  bit [4:0]     drive_dp_tag;
  bit [47:0]    drive_dp_base;
  bit [47:0]    drive_dp_stride;
  bit [2:0]     drive_dp_nf;
  bit [1:0]     drive_dp_eew;
  bit [9:0]     drive_dp_vl;
  bit [9:0]     drive_dp_vstart;
  bit [7:0]     drive_dp_cfg_idle;
  bit           drive_dp_cfg_merge;
  bit           drive_dp_valid;
  beat          sd_current;
  bit           drive_sd_valid;
  bit [255:0]   drive_sd_data;
  bit [31:0]    drive_sd_en;
  bench_op      rt_current;
  bit           drive_rt_valid;
  bit           drive_rt_flush;
  bit [7:0]     drive_rt_rob;
  bit           drive_cmp_ready;
  bit           drive_tlb_req_ready;
  bit           drive_tlb_rsp_valid;
  bit [31:0]    drive_tlb_rsp_ppn;
  bit           drive_tlb_rsp_fault;
  bit           drive_lq_valid [2];
  bit [43:0]    drive_lq_addr [2];
  bit [2:0]     drive_lq_size [2];
  bit [4:0]     drive_lq_tag [2];
  query_t       lq_pending [2];
  bit           drive_l1_ready;

  // reset registers as the unit has them, by cycle
  longint  edge_count;
  bit      r1_ring [16];
  bit      r2_ring [16];
  bit      reset_request;
  bit      reset_hold_valids;
  bit      reset_phase;
  bit      epoch_ready;
  int      epoch;
  longint  epoch_edge;

  // previous cycle
  bit           prev_cmp_valid;
  bit           prev_cmp_ready;
  bit [7:0]     prev_cmp_rob;
  bit           prev_cmp_fault;
  bit           prev_cmp_misaligned;
  bit [9:0]     prev_cmp_segment;
  bit           prev_tlb_req_valid;
  bit           prev_tlb_req_ready;
  bit [35:0]    prev_tlb_req_vpn;
  bit           prev_l1_valid;
  bit           prev_l1_ready;
  bit [37:0]    prev_l1_addr;
  bit [511:0]   prev_l1_data;
  bit [63:0]    prev_l1_mask;
  bit           cmp_withdraw_ok;
  bit           prev_dp_valid;
  bit           prev_dp_ready;
  bit [7:0]     prev_dp_rob;
  bit [4:0]     prev_dp_tag;
  bit           prev_sd_valid;
  bit           prev_sd_ready;
  bit [255:0]   prev_sd_data;
  bit           prev_rt_valid;
  bit           prev_rt_ready;
  bit           prev_rt_flush;
  bit [7:0]     prev_rt_rob;
  bit           prev_tlb_rsp_valid;
  bit           prev_tlb_rsp_ready;
  bit [31:0]    prev_tlb_rsp_ppn;

  // program and partner state
  reference     model;
  program_item  pending [$];
  bench_op      live [$];
  beat          beats [$];
  page_map      build_map;
  page_map      tlb_map;
  bit [4:0]     next_tag;
  bit [7:0]     next_rob;
  int           next_seq;

  flush_point   active_flush;
  int           flush_state;      // 0 none, 1 dispatching doomed micro-ops, 2 waiting for the flush
  int           doomed_left;
  int           doomed_sent;
  bit [7:0]     flush_rob;
  bit [4:0]     flush_tag;
  longint       flush_wait_edge;
  longint       last_flush_edge;
  bit [7:0]     last_flushed_robs [$];
  bench_op      removed_ops [$];
  bit           early_after_flush;

  bench_op      open_fences [$];

  // tlb partner
  typedef struct {
    bit [31:0] ppn;
    bit        fault;
    longint    due;
  } tlb_answer_t;
  tlb_answer_t  tlb_queue [$];
  bit           store_pages [bit [35:0]];
  bit           invalidate_block;
  bench_op      invalidate_op;

  // l1 partner
  byte unsigned image [longint unsigned];
  byte unsigned baseline [longint unsigned];
  bit           written [longint unsigned];
  int           line_writes [longint unsigned];
  bit [63:0]    line_last_mask [longint unsigned];
  longint       l1_first_edge;
  longint       l1_last_edge;
  int           l1_count;
  longint       l1_prev_edge;
  bit [37:0]    l1_prev_addr;
  bit [63:0]    l1_prev_mask;
  bit [511:0]   l1_prev_data;

  // load pipes
  query_t       inflight [2][$];
  longint       blk_expected_edge [2];
  query_t       blk_query [2];
  bit           l1_cycle_valid [8];
  bit [37:0]    l1_cycle_addr [8];
  bit           l1_accept_valid [8];
  bit [37:0]    l1_accept_addr [8];
  bit [43:0]    hot_pa [$];
  bit           quiet_valid;
  int           quiet_seq;
  longint       quiet_edge;
  bit           directed_query;
  bit [43:0]    directed_addr;
  int           directed_size;
  int           directed_tag_mode;  // 0 next tag, 1 oldest unretired, 2 just before directed_op, 3 just after it
  bench_op      directed_op;
  int           directed_port_mask;

  // knobs
  int  dispatch_gap_pct;
  int  sd_gap_pct;
  int  retire_pct;
  int  early_retire_pct;
  bit  retire_hold;
  int  cmp_ready_pct;
  int  l1_ready_pct;
  int  tlb_req_ready_pct;
  int  tlb_latency_min;
  int  tlb_latency_max;
  int  query_pct;
  int  query_region;        // 0 near stores, 1 far away
  bit  check_duplicates;
  longint progress_edge;

  // scenario counters
  longint beat_taken_edge;
  int  count_held_beat_withdrawn;
  int  count_held_cmp_withdrawn;
  int  count_dispatch_at_flush;
  int  count_flushes;
  int  count_stale_replayed;
  int  count_must_clear;
  int  count_busy_replays;
  int  count_blocking;
  int  count_faults;
  int  count_queries;

  // common tasks

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
    if (error_count >= 20) begin
      run_done = 1;
    end
  endfunction

  function automatic bit r1_at(longint cycle);
    if (cycle < 1) begin
      return 1;
    end
    return r1_ring[cycle % 16];
  endfunction

  function automatic bit r2_at(longint cycle);
    if (cycle < 2) begin
      return 1;
    end
    return r2_ring[cycle % 16];
  endfunction

  function automatic bit rst_ready_at(longint cycle);
    return r1_at(cycle) | r2_at(cycle);
  endfunction

  function automatic byte unsigned image_value(longint unsigned pa);
    if (image.exists(pa)) begin
      return image[pa];
    end
    return initial_byte(pa);
  endfunction

  function automatic byte unsigned baseline_value(longint unsigned pa);
    if (baseline.exists(pa)) begin
      return baseline[pa];
    end
    return image_value(pa);
  endfunction

  function automatic bit rob_at_or_after(bit [7:0] rob, bit [7:0] limit);
    return 8'(rob - limit) < 8'd128;
  endfunction

  function automatic bench_op oldest_unretired();
    foreach (live[n]) begin
      if (!live[n].retired) begin
        return live[n];
      end
    end
    return null;
  endfunction

  // a fence or configuration may be retired before it completes; a store may not be passed
  function automatic bit store_retired_incomplete();
    foreach (live[n]) begin
      if (live[n].retired && live[n].kind == KIND_STORE) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bench_op find_live_rob(bit [7:0] rob);
    foreach (live[n]) begin
      if (live[n].rob == rob && !live[n].completed) begin
        return live[n];
      end
    end
    return null;
  endfunction

  function automatic bit [255:0] beat_data(beat b, output bit [31:0] enables);
    bit [255:0] data;
    int         per_beat;
    int         bytes;
    bytes = b.op.element_bytes();
    per_beat = 32 >> b.op.eew;
    for (int w = 3; w >= 0; w--) begin
      data[w * 64 +: 64] = prng.next();
    end
    enables = 32'(prng.next());
    for (int k = 0; k < per_beat; k++) begin
      int i;
      i = b.index * per_beat + k;
      if (i < b.op.vl) begin
        enables[k] = b.op.element_enabled(b.field, i);
        for (int n = 0; n < bytes; n++) begin
          data[(k * bytes + n) * 8 +: 8] = b.op.element_byte(b.field, i, n);
        end
      end
    end
    return data;
  endfunction

  function automatic int beat_elements(beat b);
    int per_beat;
    per_beat = 32 >> b.op.eew;
    if (b.op.vl - b.index * per_beat < per_beat) begin
      return b.op.vl - b.index * per_beat;
    end
    return per_beat;
  endfunction

  // epoch

  function automatic void fresh_start();
    model = new();
    pending.delete();
    live.delete();
    beats.delete();
    tlb_queue.delete();
    baseline.delete();
    written.delete();
    line_writes.delete();
    line_last_mask.delete();
    hot_pa.delete();
    open_fences.delete();
    removed_ops.delete();
    store_pages.delete();
    next_tag = 0;
    next_rob = 8'(prng.range(0, 255));
    next_seq = 0;
    active_flush = null;
    flush_state = 0;
    early_after_flush = 0;
    invalidate_block = 0;
    invalidate_op = null;
    dp_current = null;
    dp_after_flush = 0;
    sd_current = null;
    rt_current = null;
    drive_dp_valid = 0;
    drive_sd_valid = 0;
    drive_rt_valid = 0;
    drive_rt_flush = 0;
    drive_tlb_rsp_valid = 0;
    drive_lq_valid[0] = 0;
    drive_lq_valid[1] = 0;
    cmp_withdraw_ok = 0;
    quiet_valid = 1;
    quiet_seq = 0;
    quiet_edge = edge_count;
    l1_count = 0;
    l1_first_edge = -1;
    l1_last_edge = -1;
    l1_prev_edge = -10;
    tlb_map = build_map;
    progress_edge = edge_count;
    epoch++;
    epoch_edge = edge_count;
    epoch_ready = 1;
  endfunction

  // output rules

  function automatic void check_output_rules(longint k);
    longint c;
    c = k - 1;

    // readies through reset
    if (c >= 2 && rst_ready_at(c - 1)) begin
      if (dp_ready || sd_ready || rt_ready || lq0_ready || lq1_ready || tlb_rsp_ready) begin
        fail($sformatf("a ready is high in cycle %0d while the port reset register is set (dp %b sd %b rt %b lq %b%b tlb_rsp %b)",
                       c, dp_ready, sd_ready, rt_ready, lq0_ready, lq1_ready, tlb_rsp_ready));
      end
    end
    if (c >= 3 && !rst_ready_at(c - 1)) begin
      if (!lq0_ready || !lq1_ready || !tlb_rsp_ready) begin
        fail($sformatf("lq0_ready %b lq1_ready %b tlb_rsp_ready %b low outside reset", lq0_ready, lq1_ready, tlb_rsp_ready));
      end
    end

    // valids cleared by reset
    if (c >= 3 && r2_at(c - 1)) begin
      if (cmp_valid || tlb_req_valid || l1_valid || lq0_rsp_valid || lq1_rsp_valid || lq0_blk_valid || lq1_blk_valid) begin
        fail($sformatf("a valid output is high in cycle %0d after a logic reset edge", c));
      end
    end

    // handshakes held until ready
    if (c >= 4 && !r2_at(c - 1) && !r2_at(c - 2)) begin
      if (prev_cmp_valid && !prev_cmp_ready) begin
        if (!cmp_valid || cmp_rob != prev_cmp_rob || cmp_fault != prev_cmp_fault
            || cmp_misaligned != prev_cmp_misaligned || cmp_segment != prev_cmp_segment) begin
          if (cmp_withdraw_ok) begin
            count_held_cmp_withdrawn++;
          end else begin
            fail($sformatf("held completion for ROB %0d changed or fell without a transfer", prev_cmp_rob));
          end
        end
      end
      if (prev_tlb_req_valid && !prev_tlb_req_ready) begin
        if (!tlb_req_valid || tlb_req_vpn != prev_tlb_req_vpn) begin
          fail($sformatf("held TLB request for VPN %h changed or fell without a transfer", prev_tlb_req_vpn));
        end
      end
      if (epoch_ready && !reset_phase && k > epoch_edge + 1) begin
        if (prev_dp_valid && !prev_dp_ready && (!dp_valid || dp_rob != prev_dp_rob || dp_tag != prev_dp_tag)) begin
          fail("bench: held dispatch changed");
        end
        if (prev_rt_valid && !prev_rt_ready && (!rt_valid || rt_flush != prev_rt_flush || rt_rob != prev_rt_rob)) begin
          fail("bench: held retire changed");
        end
        if (prev_sd_valid && !prev_sd_ready && (!sd_valid || sd_data != prev_sd_data) && last_flush_edge != k - 1) begin
          fail("bench: held store data beat changed without a flush");
        end
        if (prev_tlb_rsp_valid && !prev_tlb_rsp_ready && (!tlb_rsp_valid || tlb_rsp_ppn != prev_tlb_rsp_ppn)) begin
          fail("bench: held TLB answer changed");
        end
      end
      if (prev_l1_valid && !prev_l1_ready) begin
        if (!l1_valid || l1_addr != prev_l1_addr || l1_mask != prev_l1_mask || l1_data != prev_l1_data) begin
          fail($sformatf("held L1 write of line %h changed or fell without a transfer", prev_l1_addr));
        end
      end
    end
  endfunction

  // younger stores drain only after the fence completes; judged only while completions are never held back
  function automatic void fence_seen(bench_op fence, longint k);
    bench_op others [$];
    foreach (open_fences[n]) begin
      if (open_fences[n] != fence && !open_fences[n].flushed) begin
        others.push_back(open_fences[n]);
      end
    end
    open_fences = others;
    if (fence.early_write_edge >= 0 && fence.early_write_edge < k - 4) begin
      fail($sformatf("a store younger than fence ROB %0d reached the L1 at edge %0d, the fence completed in cycle %0d",
                     fence.rob, fence.early_write_edge, k - 1));
    end
  endfunction

  function automatic void fence_order(longint unsigned pa, byte unsigned value, longint k);
    bench_op fence;
    if (open_fences.size() == 0 || cmp_ready_pct != 100) begin
      return;
    end
    fence = open_fences[0];
    if (fence.flushed || fence.early_write_edge >= 0) begin
      return;
    end
    if (model.only_younger(pa, value, fence.seq)) begin
      fence.early_write_edge = k;
    end
  endfunction

  // completion

  function automatic void fence_check(bench_op fence, longint k);
    int missing;
    missing = 0;
    foreach (model.history[pa]) begin
      if (!model.value_allowed(pa, fence.seq, image_value(pa), baseline_value(pa))) begin
        missing++;
        if (missing <= 3) begin
          fail($sformatf("fence ROB %0d completed but byte %h holds %h, not the value of the older stores",
                         fence.rob, pa, image_value(pa)));
        end
      end else if (model.must_write(pa, fence.seq) && !written.exists(pa)) begin
        missing++;
        if (missing <= 3) begin
          fail($sformatf("fence ROB %0d completed before byte %h of an older store reached the L1", fence.rob, pa));
        end
      end
    end
  endfunction

  function automatic void take_completion(longint k);
    bench_op op;
    op = find_live_rob(cmp_rob);
    if (op == null) begin
      foreach (last_flushed_robs[n]) begin
        if (last_flushed_robs[n] == cmp_rob) begin
          fail($sformatf("completion for ROB %0d taken %0d cycles after the flush at edge %0d removed it",
                         cmp_rob, k - last_flush_edge, last_flush_edge));
          return;
        end
      end
      fail($sformatf("completion for ROB %0d, which has no micro-op in flight", cmp_rob));
      return;
    end
    if (op.dispatch_edge >= k) begin
      fail($sformatf("completion for ROB %0d before its dispatch", cmp_rob));
    end
    if (op.kind == KIND_STORE) begin
      if (cmp_fault != op.fault) begin
        fail($sformatf("store ROB %0d tag %0d completed with fault %b, expected %b (segment %0d)",
                       op.rob, op.tag, cmp_fault, op.fault, op.segment));
      end else if (op.fault && (cmp_segment != 10'(op.segment) || cmp_misaligned != op.misaligned)) begin
        fail($sformatf("store ROB %0d faulted at segment %0d misaligned %b, expected segment %0d misaligned %b",
                       op.rob, cmp_segment, cmp_misaligned, op.segment, op.misaligned));
      end
      if (op.fault) begin
        count_faults++;
      end
    end else if (cmp_fault) begin
      fail($sformatf("%s ROB %0d completed with a fault", op.kind.name(), op.rob));
    end
    op.completed = 1;
    op.complete_edge = k;
    if (op.kind == KIND_FENCE) begin
      fence_check(op, k);
      quiet_valid = 1;
      quiet_seq = op.seq;
      quiet_edge = k;
    end
    if (op.kind == KIND_INVALIDATE) begin
      if (tlb_queue.size() != 0) begin
        fail($sformatf("invalidate ROB %0d completed with %0d TLB answers outstanding", op.rob, tlb_queue.size()));
      end
      if (op.remap != null) begin
        tlb_map = op.remap;
      end
      if (!op.retired) begin
        invalidate_block = 1;
        invalidate_op = op;
      end
    end
  endfunction

  // retire and flush

  function automatic void take_flush(longint k);
    bench_op    kept [$];
    bench_op    redo [$];
    int         oldest_flushed_seq;
    bit [7:0]   flushed_robs [$];

    count_flushes++;
    last_flush_edge = k;
    last_flushed_robs.delete();
    oldest_flushed_seq = next_seq;

    // removed micro-ops of recent flushes, for blocking reports judged up to edge f+4
    begin
      bench_op recent [$];
      foreach (removed_ops[n]) begin
        if (removed_ops[n].flush_edge >= k - 4) begin
          recent.push_back(removed_ops[n]);
        end
      end
      removed_ops = recent;
    end

    foreach (live[n]) begin
      if (!live[n].retired && rob_at_or_after(live[n].rob, drive_rt_rob)) begin
        live[n].flushed = 1;
        live[n].flush_edge = k;
        removed_ops.push_back(live[n]);
        flushed_robs.push_back(live[n].rob);
        last_flushed_robs.push_back(live[n].rob);
        if (live[n].seq < oldest_flushed_seq) begin
          oldest_flushed_seq = live[n].seq;
        end
        if (!live[n].doomed) begin
          redo.push_back(live[n].again());
        end
        if (live[n] == invalidate_op) begin
          invalidate_block = 0;
          invalidate_op = null;
        end
      end else begin
        kept.push_back(live[n]);
      end
    end
    live = kept;
    model.remove_from(oldest_flushed_seq);
    begin
      bench_op fences [$];
      foreach (open_fences[n]) begin
        if (!open_fences[n].flushed) begin
          fences.push_back(open_fences[n]);
        end
      end
      open_fences = fences;
    end

    // withdraw flushed beats
    if (sd_current != null && sd_current.op.flushed && drive_sd_valid && !sd_ready) begin
      count_held_beat_withdrawn++;
    end
    begin
      beat survivors [$];
      foreach (beats[n]) begin
        if (!beats[n].op.flushed) begin
          survivors.push_back(beats[n]);
        end
      end
      beats = survivors;
    end
    if (sd_current != null && sd_current.op.flushed) begin
      sd_current = null;
      drive_sd_valid = 0;
    end

    // a held completion of a flushed micro-op may be withdrawn
    if (cmp_valid && !cmp_ready) begin
      foreach (flushed_robs[n]) begin
        if (flushed_robs[n] == cmp_rob) begin
          cmp_withdraw_ok = 1;
        end
      end
    end

    // kept micro-ops taken early go again
    for (int n = redo.size() - 1; n >= 0; n--) begin
      program_item item;
      item = new(redo[n], null);
      pending.push_front(item);
    end
    next_tag = flush_tag;
    next_rob = flush_rob;
    active_flush = null;
    flush_state = 0;
    early_after_flush = 0;

    // queries searched across the flush on the flushed path are not judged
    for (int p = 0; p < 2; p++) begin
      foreach (inflight[p][n]) begin
        if (inflight[p][n].seq_limit > oldest_flushed_seq) begin
          inflight[p][n].waived = 1;
        end
      end
      if (lq_pending[p].seq_limit > oldest_flushed_seq) begin
        lq_pending[p].waived = 1;
      end
      if (blk_query[p].seq_limit > oldest_flushed_seq) begin
        blk_query[p].waived = 1;
      end
    end
  endfunction

  function automatic void take_retire(longint k);
    bench_op op;
    op = rt_current;
    if (op == null || op != oldest_unretired()) begin
      fail("bench retire does not name the oldest unretired micro-op");
      return;
    end
    op.retired = 1;
    op.retire_edge = k;
    if (op == invalidate_op) begin
      invalidate_block = 0;
      invalidate_op = null;
    end
  endfunction

  function automatic void free_finished();
    bench_op kept [$];
    foreach (live[n]) begin
      if (!(live[n].retired && live[n].completed)) begin
        kept.push_back(live[n]);
      end
    end
    live = kept;
  endfunction

  // dispatch

  function automatic void take_dispatch(longint k);
    bench_op op;
    op = dp_current;
    op.dispatched = 1;
    op.dispatch_edge = k;
    op.seq = next_seq;
    next_seq++;
    live.push_back(op);
    model.add(op);
    next_tag = op.tag + 5'd1;
    next_rob = op.rob + 8'd1;
    if (flush_state == 1 && op.doomed) begin
      doomed_sent++;
      doomed_left--;
    end else if (pending.size() > 0 && pending[0].op == op) begin
      void'(pending.pop_front());
    end
    if (dp_after_flush) begin
      if (flush_taken) begin
        count_dispatch_at_flush++;
      end else if (flush_state == 2) begin
        early_after_flush = 1;
      end
    end
    if (flush_state == 1 && op.doomed) begin
      void'(pending.pop_front());
    end
    if (op.kind == KIND_FENCE) begin
      open_fences.push_back(op);
    end
    if (op.kind == KIND_STORE) begin
      for (int f = 0; f < op.nf; f++) begin
        for (int i = 0; i < op.vl; i++) begin
          bit [47:0] first;
          bit [47:0] last;
          first = op.element_va(f, i);
          last = first + 48'(op.element_bytes() - 1);
          store_pages[first[47:12]] = 1;
          store_pages[last[47:12]] = 1;
          if (op.element_write(f, i) != 0) begin
            op.lines[longint'(op.element_pa(f, i)) >> 6] = 1;
          end
        end
      end
      op.beats_left = 0;
      for (int f = 0; f < op.nf; f++) begin
        for (int b = 0; b < op.beats_per_field(); b++) begin
          beat item;
          item = new(op, f, b);
          beats.push_back(item);
          op.beats_left++;
        end
      end
      for (int n = 0; n < 4 && op.vl > 0; n++) begin
        int i;
        int f;
        i = prng.range(0, op.vl - 1);
        f = prng.range(0, op.nf - 1);
        hot_pa.push_back(op.element_pa(f, i));
      end
      while (hot_pa.size() > 48) begin
        void'(hot_pa.pop_front());
      end
    end
    progress_edge = k;
  endfunction

  function automatic void present_op(bench_op op, bit [4:0] tag, bit [7:0] rob);
    op.tag = tag;
    op.rob = rob;
    dp_current = op;
    drive_dp_valid = 1;
    drive_dp_kind = 2'(op.kind);
    drive_dp_rob = rob;
    drive_dp_tag = tag;
    drive_dp_base = op.base;
    drive_dp_stride = op.stride;
    drive_dp_nf = 3'(op.nf - 1);
    drive_dp_eew = 2'(op.eew);
    drive_dp_vl = 10'(op.vl);
    drive_dp_vstart = 10'(op.vstart);
    drive_dp_cfg_idle = op.cfg_idle;
    drive_dp_cfg_merge = op.cfg_merge;
    dp_after_flush = (flush_state == 2);
    if (op.kind != KIND_STORE) begin
      drive_dp_base = 48'(prng.next());
      drive_dp_stride = 48'(prng.next());
      drive_dp_nf = 3'(prng.next());
      drive_dp_eew = 2'(prng.next());
      drive_dp_vl = 10'(prng.next());
      drive_dp_vstart = 10'(prng.next());
    end
    if (op.kind != KIND_CONFIG) begin
      drive_dp_cfg_idle = 8'(prng.next());
      drive_dp_cfg_merge = 1'(prng.next());
    end
  endfunction

  function automatic void decide_dispatch(longint k, bit accepted);
    bit [7:0] gap;
    if (drive_dp_valid && !accepted) begin
      return;
    end
    drive_dp_valid = 0;
    dp_current = null;

    // reach a flush point
    if (flush_state == 0 && pending.size() > 0 && pending[0].flush != null) begin
      active_flush = pending[0].flush;
      void'(pending.pop_front());
      flush_state = 1;
      doomed_left = active_flush.doomed_count;
      doomed_sent = 0;
      flush_rob = next_rob;
      flush_tag = next_tag;
      flush_wait_edge = k;
    end

    if (flush_state == 1) begin
      if (doomed_left > 0 && doomed_sent < active_flush.dispatch_limit) begin
        if (live.size() < MAX_IN_FLIGHT && !prng.chance(dispatch_gap_pct)) begin
          gap = 8'(prng.range(0, 2));
          present_op(pending[0].op, next_tag, next_rob + gap);
        end
        return;
      end
      while (doomed_left > 0) begin
        void'(pending.pop_front());
        doomed_left--;
      end
      flush_state = 2;
      flush_wait_edge = k;
      return;
    end

    if (flush_state == 2) begin
      // the next micro-op may go with the flush, then it is younger and stays
      if (active_flush.dispatch_at_edge && drive_rt_valid && drive_rt_flush && !early_after_flush
          && pending.size() > 0 && pending[0].op != null && live.size() < MAX_IN_FLIGHT) begin
        gap = 8'(prng.range(0, 2));
        present_op(pending[0].op, flush_tag, flush_rob + gap);
      end
      return;
    end

    if (pending.size() == 0 || pending[0].op == null) begin
      return;
    end
    if (live.size() >= MAX_IN_FLIGHT || prng.chance(dispatch_gap_pct)) begin
      return;
    end
    gap = 8'(prng.range(0, 2));
    present_op(pending[0].op, next_tag, next_rob + gap);
  endfunction

  // rob

  function automatic bit flush_allowed(longint k);
    if (flush_state != 2 || active_flush == null) begin
      return 0;
    end
    if (active_flush.after_retire != null) begin
      if (!active_flush.after_retire.retired || !active_flush.after_retire.completed) begin
        return 0;
      end
    end
    if (k < flush_wait_edge + active_flush.delay) begin
      return 0;
    end
    // A beat is also held while its page waits for translation, and that wait can end at the flush
    // edge. The flush therefore waits until the doomed store's elements already taken, which cannot
    // leave the unit before the flush, fill the queue and its next beat is held past its turn
    // (interface, "Store data").
    if (active_flush.want_held_beat && k < flush_wait_edge + 1000) begin
      if (!(sd_current != null && sd_current.op.doomed && drive_sd_valid && !sd_ready
            && sd_current.op.elements_taken >= QUEUE_ENTRIES && k >= beat_taken_edge + 2)) begin
        return 0;
      end
    end
    if (active_flush.hold_completion && k < flush_wait_edge + 60) begin
      bench_op held;
      held = find_live_rob(cmp_rob);
      if (!(cmp_valid && !cmp_ready && held != null && held.doomed)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void decide_rob(longint k, bit accepted);
    bench_op op;
    if (drive_rt_valid && !accepted) begin
      return;
    end
    drive_rt_valid = 0;
    drive_rt_flush = 0;
    rt_current = null;
    if (flush_allowed(k)) begin
      drive_rt_valid = 1;
      drive_rt_flush = 1;
      drive_rt_rob = flush_rob;
      return;
    end
    if (retire_hold || store_retired_incomplete()) begin
      return;
    end
    op = oldest_unretired();
    if (op == null || op.doomed || !prng.chance(retire_pct)) begin
      return;
    end
    // a store larger than the queue completes only once it is retired
    if (!op.completed) begin
      if (op.kind == KIND_INVALIDATE || !(prng.chance(early_retire_pct) || k > op.dispatch_edge + 64)) begin
        return;
      end
    end
    drive_rt_valid = 1;
    drive_rt_flush = 0;
    drive_rt_rob = op.rob;
    rt_current = op;
  endfunction

  function automatic void decide_cmp_ready(longint k);
    if (active_flush != null && active_flush.hold_completion && flush_state != 0) begin
      drive_cmp_ready = 0;
      return;
    end
    drive_cmp_ready = prng.chance(cmp_ready_pct);
  endfunction

  // store data

  function automatic void decide_beat(longint k, bit accepted);
    if (sd_current != null && drive_sd_valid && !accepted) begin
      return;
    end
    drive_sd_valid = 0;
    sd_current = null;
    if (beats.size() == 0) begin
      return;
    end
    if (k < beats[0].op.dispatch_edge + beats[0].op.data_delay) begin
      return;
    end
    if (prng.chance(sd_gap_pct)) begin
      return;
    end
    sd_current = beats[0];
    drive_sd_valid = 1;
    drive_sd_data = beat_data(sd_current, drive_sd_en);
  endfunction

  // tlb

  function automatic void tlb_edge(longint k);
    if (tlb_req_valid && tlb_req_ready) begin
      tlb_answer_t answer;
      answer.ppn = tlb_map.ppn(tlb_req_vpn);
      answer.fault = tlb_map.fault(tlb_req_vpn);
      answer.due = k + prng.range(tlb_latency_min, tlb_latency_max) - 1;
      tlb_queue.push_back(answer);
      if (!store_pages.exists(tlb_req_vpn)) begin
        fail($sformatf("TLB request for VPN %h, which no dispatched store touches", tlb_req_vpn));
      end
      if (invalidate_block) begin
        fail($sformatf("TLB request for VPN %h between the completion and the retire of invalidate ROB %0d",
                       tlb_req_vpn, invalidate_op.rob));
      end
      progress_edge = k;
    end
    if (drive_tlb_rsp_valid && tlb_rsp_ready) begin
      void'(tlb_queue.pop_front());
    end
    drive_tlb_rsp_valid = 0;
    if (tlb_queue.size() > 0 && tlb_queue[0].due <= k) begin
      drive_tlb_rsp_valid = 1;
      drive_tlb_rsp_ppn = tlb_queue[0].ppn;
      drive_tlb_rsp_fault = tlb_queue[0].fault;
    end
    drive_tlb_req_ready = prng.chance(tlb_req_ready_pct);
  endfunction

  // l1

  function automatic void l1_edge(longint k, bit judge);
    longint unsigned line_pa;
    if (!(l1_valid && l1_ready)) begin
      return;
    end
    line_pa = longint'(l1_addr) << 6;
    if (judge) begin
      if (check_duplicates && l1_prev_edge == k - 1 && l1_prev_addr == l1_addr
          && l1_prev_mask == l1_mask && l1_prev_data == l1_data) begin
        fail($sformatf("line %h written to the L1 twice in a row", l1_addr));
      end
      for (int b = 0; b < 64; b++) begin
        if (l1_mask[b]) begin
          fence_order(line_pa + b, l1_data[b * 8 +: 8], k);
        end
        if (l1_mask[b] && !model.retired_value(line_pa + b, l1_data[b * 8 +: 8])) begin
          fail($sformatf("L1 write of line %h sets byte %0d to %h, which no retired store writes there",
                         l1_addr, b, l1_data[b * 8 +: 8]));
          break;
        end
      end
    end
    for (int b = 0; b < 64; b++) begin
      if (l1_mask[b]) begin
        if (!baseline.exists(line_pa + b)) begin
          baseline[line_pa + b] = image_value(line_pa + b);
        end
        image[line_pa + b] = l1_data[b * 8 +: 8];
        written[line_pa + b] = 1;
      end
    end
    if (line_writes.exists(line_pa)) begin
      line_writes[line_pa]++;
    end else begin
      line_writes[line_pa] = 1;
    end
    line_last_mask[line_pa] = l1_mask;
    if (l1_first_edge < 0) begin
      l1_first_edge = k;
    end
    l1_last_edge = k;
    l1_count++;
    l1_prev_edge = k;
    l1_prev_addr = l1_addr;
    l1_prev_mask = l1_mask;
    l1_prev_data = l1_data;
    progress_edge = k;
  endfunction

  // load pipes

  function automatic void judge_queries(longint k);
    for (int p = 0; p < 2; p++) begin
      bit       rsp_valid;
      bit       rsp_replay;
      bit       blk_valid;
      bit [1:0] blk_src;
      bit [5:0] blk_id;
      bit       expected;
      query_t   query;
      rsp_valid = (p == 0) ? lq0_rsp_valid : lq1_rsp_valid;
      rsp_replay = (p == 0) ? lq0_rsp_replay : lq1_rsp_replay;
      blk_valid = (p == 0) ? lq0_blk_valid : lq1_blk_valid;
      blk_src = (p == 0) ? lq0_blk_src : lq1_blk_src;
      blk_id = (p == 0) ? lq0_blk_id : lq1_blk_id;

      // blocking entry one cycle after a replay
      if (k >= 5) begin
        if (blk_valid != (blk_expected_edge[p] == k)) begin
          fail($sformatf("lq%0d_blk_valid is %b in cycle %0d, a replay answer in cycle %0d was %s",
                         p, blk_valid, k - 1, k - 2, (blk_expected_edge[p] == k) ? "given" : "not given"));
        end
        if (blk_valid) begin
          if ((blk_src == 2'd0 && blk_id >= QUEUE_ENTRIES) || (blk_src == 2'd1 && blk_id >= 16)
              || (blk_src == 2'd3 && blk_id > 2)) begin
            fail($sformatf("lq%0d blocking entry source %0d id %0d out of range", p, blk_src, blk_id));
          end else if (blk_expected_edge[p] == k && !blk_query[p].waived) begin
            check_blocking(p, blk_src, blk_id, blk_query[p]);
          end
        end
      end

      // queries registered at edge k-2 answer in cycle k-1
      while (inflight[p].size() > 0 && inflight[p][0].accept_edge < k - 2) begin
        void'(inflight[p].pop_front());
      end
      expected = 0;
      if (inflight[p].size() > 0 && inflight[p][0].accept_edge == k - 2) begin
        query = inflight[p].pop_front();
        expected = !r2_at(k - 2);
      end
      if (k >= 5) begin
        if (rsp_valid && !expected) begin
          fail($sformatf("lq%0d_rsp_valid in cycle %0d without a query registered two edges before", p, k - 1));
        end
        if (expected && !rsp_valid) begin
          fail($sformatf("lq%0d query for %h registered at edge %0d got no answer in cycle %0d",
                         p, query.addr, query.accept_edge, k - 1));
        end
      end
      if (expected && rsp_valid) begin
        bit must_clear;
        count_queries++;
        if (!query.waived) begin
          must_clear = query.line_clear && query.accept_edge >= last_flush_edge + 2
                       && !older_store_unfinished(query.seq_limit, query.accept_edge);
          if (!rsp_replay && query.stale) begin
            fail($sformatf("lq%0d answered clear for %h size %0d, but an older store byte was not in the L1 at its read",
                           p, query.addr, 1 << query.size));
          end
          if (!rsp_replay && query.busy_replay) begin
            fail($sformatf("lq%0d answered clear for %h size %0d registered at edge %0d, while an older store still had beats to come",
                           p, query.addr, 1 << query.size, query.accept_edge));
          end
          if (rsp_replay && must_clear) begin
            fail($sformatf("lq%0d replayed %h size %0d registered at edge %0d, with no older store busy or on its line in the unit",
                           p, query.addr, 1 << query.size, query.accept_edge));
          end
          if (rsp_replay && query.stale) begin
            count_stale_replayed++;
          end
          if (query.busy_replay) begin
            count_busy_replays++;
          end
          if (must_clear) begin
            count_must_clear++;
          end
        end
        if (rsp_replay && !r2_at(k - 1)) begin
          blk_expected_edge[p] = k + 1;
          blk_query[p] = query;
        end
      end

    end
  endfunction

  function automatic void accept_queries(longint k, bit dispatched);
    for (int p = 0; p < 2; p++) begin
      bit ready;
      ready = (p == 0) ? lq0_ready : lq1_ready;
      if (drive_lq_valid[p] && ready) begin
        query_t query;
        query = lq_pending[p];
        query.accept_edge = k;
        if (query.ahead && !dispatched) begin
          query.waived = 1;
        end
        inflight[p].push_back(query);
      end
    end
  endfunction

  // a store whose last beat has not arrived cannot have all its elements in the queue, unless a fault cuts it
  function automatic void mark_busy_queries(longint k);
    for (int p = 0; p < 2; p++) begin
      for (int n = inflight[p].size() - 1; n >= 0 && inflight[p][n].accept_edge == k; n--) begin
        inflight[p][n].busy_replay = 0;
        foreach (live[m]) begin
          if (live[m].kind == KIND_STORE && live[m].seq < inflight[p][n].seq_limit && live[m].beats_left > 0
              && live[m].element_count() > 0 && !live[m].fault) begin
            inflight[p][n].busy_replay = 1;
          end
        end
      end
    end
  endfunction

  // a store is no longer busy once its completion has been presented
  function automatic bit older_store_unfinished(int seq_limit, longint search_edge);
    foreach (live[n]) begin
      if (live[n].kind == KIND_STORE && live[n].seq < seq_limit
          && (live[n].cmp_seen_edge < 0 || live[n].cmp_seen_edge > search_edge + 1)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // no store since the last completed fence and older than the load writes its line
  function automatic bit line_untouched(bit [43:0] addr, int seq_limit);
    longint unsigned line;
    line = longint'(addr) >> 6;
    if (!quiet_valid) begin
      return 0;
    end
    for (int n = model.stores.size() - 1; n >= 0; n--) begin
      bench_op op;
      if (model.stores[n].seq < quiet_seq) begin
        break;
      end
      if (model.stores[n].seq < seq_limit) begin
        if (!$cast(op, model.stores[n]) || op.lines.exists(line)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Removed micro-ops are searched through cycle f+1 of their flush, and the report may name their
  // queue entries and busy stores (interface, "Retire and flush" and "Blocking report").
  function automatic bit removed_in_search(bench_op op, longint search);
    return op.kind == KIND_STORE && op.flush_edge >= 0 && (search == op.flush_edge || search == op.flush_edge + 1);
  endfunction

  function automatic bit store_overlaps(bench_op op, bit [43:0] addr, int size);
    longint unsigned first;
    longint unsigned last;
    first = longint'(addr);
    last = first + (64'd1 << size) - 1;
    for (int f = 0; f < op.nf; f++) begin
      for (int i = 0; i < op.vl; i++) begin
        if (op.element_write(f, i) != 0) begin
          longint unsigned pa;
          pa = longint'(op.element_pa(f, i));
          if (pa <= last && pa + longint'(op.element_bytes()) > first) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic bit store_busy_match(bench_op op, bit [5:0] id, int seq_limit, longint search);
    return op.tag[3:0] == id[3:0] && op.seq < seq_limit && op.dispatch_edge <= search
           && (op.cmp_seen_edge < 0 || op.cmp_seen_edge > search + 1);
  endfunction

  // the reported item must be one that can block the load
  function automatic void check_blocking(int p, bit [1:0] source, bit [5:0] id, query_t query);
    longint search;
    bit     found;
    bit [37:0] line;
    search = query.accept_edge;
    line = query.addr[43:6];
    found = 0;
    count_blocking++;
    case (source)
      2'd0: begin
        for (int b = 0; b < (1 << query.size); b++) begin
          found |= model.older_write(longint'(query.addr) + b, query.seq_limit);
        end
        foreach (removed_ops[n]) begin
          if (removed_ops[n].seq < query.seq_limit && removed_in_search(removed_ops[n], search)) begin
            found |= store_overlaps(removed_ops[n], query.addr, query.size);
          end
        end
      end
      2'd1: begin
        foreach (model.stores[n]) begin
          bench_op op;
          if ($cast(op, model.stores[n]) && store_busy_match(op, id, query.seq_limit, search)) begin
            found = 1;
          end
        end
        foreach (removed_ops[n]) begin
          if (removed_in_search(removed_ops[n], search)
              && store_busy_match(removed_ops[n], id, query.seq_limit, search)) begin
            found = 1;
          end
        end
      end
      2'd2: begin
        found = model.retired_write_in_line(longint'(line) << 6);
      end
      default: begin
        if (id == 6'd0) begin
          found = l1_cycle_valid[search % 8] && l1_cycle_addr[search % 8] == line;
        end else begin
          found = l1_accept_valid[(search - id + 1) % 8] && l1_accept_addr[(search - id + 1) % 8] == line;
        end
      end
    endcase
    if (!found) begin
      fail($sformatf("lq%0d blocking report source %0d id %0d for %h size %0d searched in cycle %0d names no item that can block it",
                     p, source, id, query.addr, 1 << query.size, search));
    end
  endfunction

  // the load reads the L1 in the cycle it is sent, so the image is taken before this edge's write
  function automatic bit query_stale(bit [43:0] addr, int size, int seq_limit);
    longint unsigned pa;
    pa = longint'(addr);
    for (int b = 0; b < (1 << size); b++) begin
      if (!model.value_allowed(pa + b, seq_limit, image_value(pa + b), baseline_value(pa + b))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void decide_queries(longint k);
    for (int p = 0; p < 2; p++) begin
      bit [4:0] tag;
      int       seq_limit;
      int       size;
      bit [43:0] addr;
      bit       ahead;
      bench_op  oldest;
      bench_op  unretired [$];
      drive_lq_valid[p] = 0;
      ahead = 0;
      if (directed_query && directed_port_mask[p]) begin
        size = directed_size;
        addr = directed_addr;
        oldest = oldest_unretired();
        if (directed_tag_mode == 1 && oldest != null) begin
          tag = oldest.tag;
          seq_limit = oldest.seq;
        end else if (directed_tag_mode == 2) begin
          tag = directed_op.tag;
          seq_limit = directed_op.seq;
        end else if (directed_tag_mode == 3) begin
          tag = directed_op.tag + 5'd1;
          seq_limit = directed_op.seq + 1;
        end else begin
          tag = next_tag;
          seq_limit = next_seq;
        end
      end else if (!directed_query && prng.chance(query_pct)) begin
        int pick;
        size = prng.chance(15) ? prng.range(4, 6) : prng.range(0, 3);
        if (query_region == 0 && hot_pa.size() > 0 && prng.chance(75)) begin
          addr = hot_pa[prng.range(0, hot_pa.size() - 1)];
          addr = addr + 44'(prng.range(-16, 16));
        end else if (query_region == 0 && hot_pa.size() > 0) begin
          addr = hot_pa[prng.range(0, hot_pa.size() - 1)];
          addr[11:0] = 12'(prng.next());
        end else begin
          addr = 44'h0f0_0000_0000 | 44'(prng.next() & 64'hffff);
        end
        addr = addr & ~44'((1 << size) - 1);

        // the load sits anywhere between the oldest unretired micro-op and the next tag
        unretired.delete();
        foreach (live[n]) begin
          if (!live[n].retired) begin
            unretired.push_back(live[n]);
          end
        end
        pick = prng.range(0, unretired.size());
        tag = next_tag;
        seq_limit = next_seq;
        if (pick < unretired.size()) begin
          tag = unretired[pick].tag;
          seq_limit = unretired[pick].seq;
        end

        // a load behind the store on the dispatch port, searched right at its dispatch edge
        if (drive_dp_valid && dp_current != null && dp_current.kind == KIND_STORE && prng.chance(25)) begin
          tag = drive_dp_tag + 5'd1;
          seq_limit = next_seq + 1;
          ahead = 1;
        end
      end else begin
        continue;
      end
      drive_lq_valid[p] = 1;
      drive_lq_addr[p] = addr;
      drive_lq_size[p] = 3'(size);
      drive_lq_tag[p] = tag;
      lq_pending[p].addr = addr;
      lq_pending[p].size = size;
      lq_pending[p].seq_limit = seq_limit;
      lq_pending[p].waived = 0;
      lq_pending[p].ahead = ahead;
      lq_pending[p].busy_replay = 0;
      lq_pending[p].stale = query_stale(addr, size, seq_limit);
      lq_pending[p].line_clear = !ahead && k >= quiet_edge && line_untouched(addr, seq_limit);
    end
  endfunction

  function automatic void junk_queries();
    for (int p = 0; p < 2; p++) begin
      drive_lq_valid[p] = reset_hold_valids;
      drive_lq_addr[p] = 44'(prng.next());
      drive_lq_size[p] = 3'(prng.range(0, 6));
      drive_lq_tag[p] = 5'(prng.next());
      lq_pending[p].waived = 1;
      lq_pending[p].stale = 0;
      lq_pending[p].line_clear = 0;
      lq_pending[p].ahead = 0;
      lq_pending[p].busy_replay = 0;
      lq_pending[p].seq_limit = 0;
    end
  endfunction

  // every edge

  function automatic void save_outputs();
    prev_cmp_valid = cmp_valid;
    prev_cmp_ready = cmp_ready;
    prev_cmp_rob = cmp_rob;
    prev_cmp_fault = cmp_fault;
    prev_cmp_misaligned = cmp_misaligned;
    prev_cmp_segment = cmp_segment;
    prev_tlb_req_valid = tlb_req_valid;
    prev_tlb_req_ready = tlb_req_ready;
    prev_tlb_req_vpn = tlb_req_vpn;
    prev_l1_valid = l1_valid;
    prev_l1_ready = l1_ready;
    prev_l1_addr = l1_addr;
    prev_l1_data = l1_data;
    prev_l1_mask = l1_mask;
    prev_dp_valid = dp_valid;
    prev_dp_ready = dp_ready;
    prev_dp_rob = dp_rob;
    prev_dp_tag = dp_tag;
    prev_sd_valid = sd_valid;
    prev_sd_ready = sd_ready;
    prev_sd_data = sd_data;
    prev_rt_valid = rt_valid;
    prev_rt_ready = rt_ready;
    prev_rt_flush = rt_flush;
    prev_rt_rob = rt_rob;
    prev_tlb_rsp_valid = tlb_rsp_valid;
    prev_tlb_rsp_ready = tlb_rsp_ready;
    prev_tlb_rsp_ppn = tlb_rsp_ppn;
  endfunction

  function automatic void reset_drives();
    if (reset_hold_valids) begin
      drive_dp_valid = 1;
      drive_sd_valid = 1;
      drive_rt_valid = 1;
      drive_tlb_rsp_valid = 1;
      drive_cmp_ready = 1;
      drive_l1_ready = 1;
      drive_tlb_req_ready = 1;
    end else begin
      drive_dp_valid = 0;
      drive_sd_valid = 0;
      drive_rt_valid = 0;
      drive_tlb_rsp_valid = 0;
      drive_cmp_ready = prng.chance(50);
      drive_l1_ready = prng.chance(50);
      drive_tlb_req_ready = prng.chance(50);
    end
    junk_queries();
  endfunction

  function automatic void step();
    longint k;
    bit     dp_taken;
    bit     sd_taken;
    bit     rt_taken;
    bit     cmp_taken;
    bit     fresh;

    edge_count++;
    k = edge_count;
    r1_ring[k % 16] = !rst_n;
    r2_ring[k % 16] = r1_at(k - 1);

    if (trace) begin
      $display("edge %0d: dp %b%b tag %0d rob %0d | sd %b%b | rt %b%b f%b rob %0d | cmp %b%b rob %0d f%b s%0d | tlb %b%b %h / %b%b | lq0 %b%b %h s%0d t%0d -> %b%b %b | lq1 %b%b %h -> %b%b %b | l1 %b%b %h %h",
               k, dp_valid, dp_ready, dp_tag, dp_rob, sd_valid, sd_ready, rt_valid, rt_ready, rt_flush, rt_rob,
               cmp_valid, cmp_ready, cmp_rob, cmp_fault, cmp_segment, tlb_req_valid, tlb_req_ready, tlb_req_vpn,
               tlb_rsp_valid, tlb_rsp_ready, lq0_valid, lq0_ready, lq0_addr, lq0_size, lq0_tag, lq0_rsp_valid,
               lq0_rsp_replay, lq0_blk_valid, lq1_valid, lq1_ready, lq1_addr, lq1_rsp_valid, lq1_rsp_replay,
               lq1_blk_valid, l1_valid, l1_ready, l1_addr, l1_mask);
    end
    l1_cycle_valid[(k - 1) % 8] = l1_valid;
    l1_cycle_addr[(k - 1) % 8] = l1_addr;
    l1_accept_valid[k % 8] = l1_valid && l1_ready;
    l1_accept_addr[k % 8] = l1_addr;
    check_output_rules(k);
    judge_queries(k);

    dp_taken = drive_dp_valid && dp_ready;
    accept_queries(k, dp_taken);
    sd_taken = drive_sd_valid && sd_ready;
    rt_taken = drive_rt_valid && rt_ready;
    cmp_taken = cmp_valid && cmp_ready;
    flush_taken = rt_taken && drive_rt_flush;

    if (cmp_withdraw_ok && (!cmp_valid || cmp_taken)) begin
      cmp_withdraw_ok = 0;
    end

    // a reset stops every partner where it is; they start afresh once the logic leaves reset
    if (reset_request && !reset_phase) begin
      reset_phase = 1;
      epoch_ready = 0;
      for (int p = 0; p < 2; p++) begin
        foreach (inflight[p][n]) begin
          inflight[p][n].waived = 1;
        end
      end
    end
    drive_rst_n = !reset_request;
    fresh = 0;
    if (reset_phase && !reset_request && !r1_at(k) && !r2_at(k)) begin
      reset_phase = 0;
      fresh_start();
      fresh = 1;
    end

    if (reset_phase) begin
      l1_edge(k, 0);
      reset_drives();
    end else if (epoch_ready) begin
      if (fresh) begin
        dp_taken = 0;
        sd_taken = 0;
        rt_taken = 0;
        cmp_taken = 0;
        flush_taken = 0;
      end
      if (cmp_valid && !fresh && (!prev_cmp_valid || prev_cmp_ready || prev_cmp_rob != cmp_rob)) begin
        bench_op seen;
        seen = find_live_rob(cmp_rob);
        if (seen != null && seen.cmp_seen_edge < 0) begin
          seen.cmp_seen_edge = k;
          if (seen.kind == KIND_FENCE) begin
            fence_seen(seen, k);
          end
        end
      end
      if (cmp_taken) begin
        take_completion(k);
        progress_edge = k;
      end
      if (rt_taken) begin
        if (drive_rt_flush) begin
          take_flush(k);
        end else begin
          take_retire(k);
        end
        progress_edge = k;
      end
      if (dp_taken && dp_current != null) begin
        take_dispatch(k);
      end
      if (sd_taken && sd_current != null) begin
        if (sd_current.op.first_beat_edge < 0) begin
          sd_current.op.first_beat_edge = k;
        end
        sd_current.op.beats_left--;
        sd_current.op.elements_taken += beat_elements(sd_current);
        beat_taken_edge = k;
        void'(beats.pop_front());
        progress_edge = k;
      end
      mark_busy_queries(k);
      free_finished();
      tlb_edge(k);

      decide_rob(k, rt_taken);
      decide_dispatch(k, dp_taken);
      decide_beat(k, sd_taken);
      decide_cmp_ready(k);
      decide_queries(k);
      l1_edge(k, !fresh);
      drive_l1_ready = prng.chance(l1_ready_pct);
    end

    save_outputs();
    if (run_done) begin
      finish_run();
    end

    // watchdog
    if (k > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
    if (epoch_ready && (pending.size() > 0 || live.size() > 0) && k - progress_edge > 3000) begin
      fail($sformatf("no progress for 3000 cycles: %0d micro-ops in flight (oldest %s ROB %0d retired %b completed %b), %0d waiting, %0d beats, flush state %0d",
                     live.size(), live.size() > 0 ? live[0].kind.name() : "none", live.size() > 0 ? live[0].rob : 8'd0,
                     live.size() > 0 ? live[0].retired : 1'b0, live.size() > 0 ? live[0].completed : 1'b0,
                     pending.size(), beats.size(), flush_state));
      finish_run();
    end
  endfunction

  always @(posedge clk) begin
    step();
  end

  always @(negedge clk) begin
    rst_n <= drive_rst_n;
    dp_valid <= drive_dp_valid;
    dp_kind <= drive_dp_kind;
    dp_rob <= drive_dp_rob;
    dp_tag <= drive_dp_tag;
    dp_base <= drive_dp_base;
    dp_stride <= drive_dp_stride;
    dp_nf <= drive_dp_nf;
    dp_eew <= drive_dp_eew;
    dp_vl <= drive_dp_vl;
    dp_vstart <= drive_dp_vstart;
    dp_cfg_idle <= drive_dp_cfg_idle;
    dp_cfg_merge <= drive_dp_cfg_merge;
    sd_valid <= drive_sd_valid;
    sd_data <= drive_sd_data;
    sd_en <= drive_sd_en;
    rt_valid <= drive_rt_valid;
    rt_flush <= drive_rt_flush;
    rt_rob <= drive_rt_rob;
    cmp_ready <= drive_cmp_ready;
    tlb_req_ready <= drive_tlb_req_ready;
    tlb_rsp_valid <= drive_tlb_rsp_valid;
    tlb_rsp_ppn <= drive_tlb_rsp_ppn;
    tlb_rsp_fault <= drive_tlb_rsp_fault;
    lq0_valid <= drive_lq_valid[0];
    lq0_addr <= drive_lq_addr[0];
    lq0_size <= drive_lq_size[0];
    lq0_tag <= drive_lq_tag[0];
    lq1_valid <= drive_lq_valid[1];
    lq1_addr <= drive_lq_addr[1];
    lq1_size <= drive_lq_size[1];
    lq1_tag <= drive_lq_tag[1];
    l1_ready <= drive_l1_ready;
  end

  // program building

  function automatic bench_op make_store(bit [47:0] base, bit [47:0] stride, int nf, int eew, int vl, int vstart,
                                         int enable_pct);
    bench_op op;
    op = new(KIND_STORE);
    op.base = base;
    op.stride = stride;
    op.nf = nf;
    op.eew = eew;
    op.vl = vl;
    op.vstart = vstart;
    op.enable = new[nf * vl];
    op.data = new[nf * vl * 8];
    foreach (op.enable[n]) begin
      op.enable[n] = prng.chance(enable_pct);
    end
    foreach (op.data[n]) begin
      op.data[n] = byte'(prng.next() >> 24);
    end
    op.map = build_map;
    op.evaluate();
    return op;
  endfunction

  function automatic bench_op make_unit_store(bit [47:0] base, int nf, int eew, int vl);
    return make_store(base, 48'(nf << eew), nf, eew, vl, 0, 100);
  endfunction

  function automatic bench_op make_config(bit [7:0] idle, bit merge);
    bench_op op;
    op = new(KIND_CONFIG);
    op.cfg_idle = idle;
    op.cfg_merge = merge;
    return op;
  endfunction

  function automatic bench_op make_fence();
    bench_op op;
    op = new(KIND_FENCE);
    return op;
  endfunction

  function automatic bench_op make_invalidate(page_map remap);
    bench_op op;
    op = new(KIND_INVALIDATE);
    op.remap = remap;
    if (remap != null) begin
      build_map = remap;
    end
    return op;
  endfunction

  function automatic void push(bench_op op);
    program_item item;
    item = new(op, null);
    pending.push_back(item);
  endfunction

  function automatic void push_flush(flush_point point, bench_op doomed [$]);
    program_item item;
    point.doomed_count = doomed.size();
    item = new(null, point);
    pending.push_back(item);
    foreach (doomed[n]) begin
      doomed[n].doomed = 1;
      push(doomed[n]);
    end
  endfunction

  function automatic flush_point new_flush(int dispatch_limit, int delay);
    flush_point point;
    point = new();
    point.dispatch_limit = dispatch_limit;
    point.delay = delay;
    return point;
  endfunction

  // a store that faults is retired, the rest is flushed, and a page fault is mended and the store restarted
  function automatic void push_store_with_restart(bench_op op, int doomed_count);
    int rounds;
    rounds = 0;
    push(op);
    while (op.fault && rounds < 4) begin
      flush_point point;
      bench_op    doomed [$];
      page_map    mended;
      bit [47:0]  va;
      int         limit;
      int         delay;
      limit = prng.range(0, doomed_count);
      delay = prng.range(0, 6);
      point = new_flush(limit, delay);
      point.after_retire = op;
      for (int n = 0; n < doomed_count; n++) begin
        doomed.push_back(random_op());
      end
      push_flush(point, doomed);
      if (op.misaligned) begin
        return;
      end
      mended = build_map.copy();
      for (int f = 0; f < op.nf; f++) begin
        va = op.element_va(f, op.segment);
        mended.set(va[47:12], build_map.ppn(va[47:12]), 0);
      end
      push(make_invalidate(mended));
      op = op.again();
      op.vstart = op.segment;
      op.map = build_map;
      op.evaluate();
      push(op);
      rounds++;
    end
  endfunction

  bit [35:0] region_vpn;

  function automatic bench_op random_store();
    int        nf;
    int        eew;
    int        vl;
    int        vstart;
    int        size;
    bit [47:0] base;
    bit [47:0] stride;
    int        choice;
    int        page;
    nf = prng.chance(50) ? prng.range(1, 4) : prng.range(1, 8);
    eew = prng.range(0, 3);
    size = 1 << eew;
    vl = prng.chance(5) ? 0 : prng.range(1, (nf > 4) ? 16 : 40);
    vstart = prng.chance(10) ? prng.range(0, vl) : 0;
    page = prng.range(0, 7);
    base = {region_vpn + 36'(page), 12'(prng.next())};
    if (!prng.chance(8)) begin
      base = base & ~48'(size - 1);
    end
    choice = prng.range(0, 99);
    if (choice < 45) begin
      stride = 48'(nf * size);
    end else if (choice < 65) begin
      stride = 48'(prng.range(-32, 32) * size);
    end else if (choice < 72) begin
      stride = 0;
    end else if (choice < 82) begin
      stride = 48'(prng.chance(50) ? prng.range(4000, 4200) : -prng.range(4000, 4200)) & ~48'(size - 1);
    end else begin
      stride = 48'(prng.range(-300, 300));
    end
    return make_store(base, stride, nf, eew, vl, vstart, prng.chance(80) ? 100 : 70);
  endfunction

  function automatic bench_op random_op();
    int       choice;
    bit [7:0] idle;
    bit       merge;
    choice = prng.range(0, 99);
    if (choice < 75) begin
      return random_store();
    end
    if (choice < 85) begin
      idle = prng.chance(10) ? 8'd0 : 8'(prng.range(1, 80));
      merge = !prng.chance(15);
      return make_config(idle, merge);
    end
    if (choice < 95) begin
      return make_fence();
    end
    return make_invalidate(null);
  endfunction

  function automatic void build_random_program(int count);
    for (int n = 0; n < count; n++) begin
      int choice;
      choice = prng.range(0, 99);
      if (choice < 10) begin
        flush_point point;
        bench_op    doomed [$];
        int         doomed_count;
        int         limit;
        int         delay;
        doomed_count = prng.range(0, 3);
        for (int d = 0; d < doomed_count; d++) begin
          doomed.push_back(random_op());
        end
        limit = prng.range(0, doomed_count);
        delay = prng.range(0, 20);
        point = new_flush(limit, delay);
        point.dispatch_at_edge = prng.chance(50);
        push_flush(point, doomed);
      end else begin
        bench_op op;
        op = random_op();
        if (op.kind == KIND_STORE) begin
          push_store_with_restart(op, 2);
        end else begin
          push(op);
        end
      end
    end
  endfunction

  function automatic page_map random_region_map();
    page_map map;
    map = new();
    for (int n = 0; n < 8; n++) begin
      bit [31:0] frame;
      bit        fault;
      frame = 32'(prng.next()) & 32'hffff_fff0 | 32'(n);
      fault = prng.chance(12);
      map.set(region_vpn + 36'(n), frame, fault);
    end
    return map;
  endfunction

  // scenario steps

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    while (!epoch_ready) begin
      @(negedge clk);
    end
  endtask

  function automatic bit unit_idle();
    return pending.size() == 0 && live.size() == 0 && beats.size() == 0 && flush_state == 0;
  endfunction

  task automatic wait_idle();
    while (!unit_idle() && !run_done) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_dispatched();
    while ((pending.size() > 0 || flush_state != 0) && !run_done) begin
      @(negedge clk);
    end
  endtask

  task automatic do_reset(bit hold_valids, int length);
    reset_hold_valids = hold_valids;
    reset_request = 1;
    cycles(length);
    reset_request = 0;
    wait_ready();
  endtask

  function automatic void check_memory();
    int mismatches;
    int missing;
    mismatches = 0;
    missing = 0;
    foreach (model.history[pa]) begin
      if (!model.value_allowed(pa, SEQ_ALL, image_value(pa), baseline_value(pa))) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("memory byte %h is %h, the reference allows the last store's value (baseline %h)",
                         pa, image_value(pa), baseline_value(pa)));
        end
      end else if (model.must_write(pa, SEQ_ALL) && !written.exists(pa)) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("memory byte %h of a retired store never reached the L1", pa));
        end
      end
    end
    $display("memory check: %0d bytes, %0d wrong, %0d missing", model.history.num(), mismatches, missing);
  endfunction

  // fence, drain, then compare the L1 with the reference and let idle queries run
  task automatic finish_epoch();
    push(make_fence());
    wait_idle();
    if (run_done) begin
      return;
    end
    check_memory();
    cycles(12);
  endtask

  function automatic void set_stalls(int level);
    if (level == 0) begin
      dispatch_gap_pct = 0;
      sd_gap_pct = 0;
      retire_pct = 100;
      early_retire_pct = 100;
      cmp_ready_pct = 100;
      l1_ready_pct = 100;
      tlb_req_ready_pct = 100;
      tlb_latency_min = 1;
      tlb_latency_max = 1;
    end else begin
      dispatch_gap_pct = prng.range(0, 40);
      sd_gap_pct = prng.range(0, 40);
      retire_pct = prng.range(20, 90);
      early_retire_pct = prng.range(0, 60);
      cmp_ready_pct = prng.range(40, 100);
      l1_ready_pct = prng.range(30, 100);
      tlb_req_ready_pct = prng.range(40, 100);
      tlb_latency_min = 1;
      tlb_latency_max = prng.range(1, 12);
    end
  endfunction

  // tests

  // first and last allocation edges of a store, from its first beat and its completion
  function automatic longint first_entry(bench_op op);
    return op.first_beat_edge + 3;
  endfunction

  function automatic longint last_entry(bench_op op);
    return op.cmp_seen_edge - 2;
  endfunction

  task automatic measure_stream(string figure, bench_op stream [$], real minimum);
    longint first;
    longint last;
    int     elements;
    real    rate;
    first = first_entry(stream[0]);
    last = last_entry(stream[stream.size() - 1]);
    elements = 0;
    foreach (stream[n]) begin
      elements += stream[n].element_count();
    end
    rate = real'(elements) / real'(last - first + 1);
    $display("FIGURE %s %0.3f", figure, rate);
    $display("%s: %0d elements from edge %0d to edge %0d", figure, elements, first, last);
    if (rate < minimum) begin
      fail($sformatf("%s is %0.3f, below %0.2f", figure, rate, minimum));
    end
  endtask

  task automatic test_workload();
    bench_op   single;
    bench_op   stream [$];
    bit [47:0] base;
    longint    start_ns;
    int        count;
    set_stalls(0);
    query_region = 1;
    query_pct = 60;

    // one store into an empty queue, data sent once its pages are translated
    single = make_unit_store({region_vpn, 12'h020}, 4, 3, 8);
    single.data_delay = 16;
    push(single);
    wait_idle();
    begin
      longint cycles_taken;
      cycles_taken = last_entry(single) - first_entry(single) + 1;
      $display("FIGURE seg4x8_cycles %0d", cycles_taken);
      if (cycles_taken > 16) begin
        fail($sformatf("seg4x8_cycles is %0d, above 16", cycles_taken));
      end
    end
    push(make_fence());
    wait_idle();

    // back-to-back stores at every 8-byte offset of a line
    start_ns = longint'($realtime);
    count = 96;
    for (int n = 0; n < count; n++) begin
      bench_op op;
      base = {region_vpn + 36'd2, 12'h000} + 48'(n * 320 + (n % 8) * 8);
      op = make_unit_store(base, 4, 3, 8);
      if (n == 0) begin
        op.data_delay = 16;
      end
      stream.push_back(op);
      push(op);
    end
    wait_idle();
    measure_stream("elements_per_cycle", stream, 1.95);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    finish_epoch();
  endtask

  task automatic test_throughput();
    bench_op stream [$];
    set_stalls(0);
    query_region = 1;
    query_pct = 30;
    for (int n = 0; n < 24; n++) begin
      bench_op op;
      op = make_unit_store({region_vpn + 36'd1, 12'h000} + 48'(n * 448 + (n % 8) * 8), 3, 3, 16);
      if (n == 0) begin
        op.data_delay = 16;
      end
      stream.push_back(op);
      push(op);
    end
    wait_idle();
    measure_stream("seg3_elements_per_cycle", stream, 1.95);
    push(make_fence());
    wait_idle();
    stream.delete();
    for (int n = 0; n < 16; n++) begin
      bench_op op;
      op = make_unit_store({region_vpn + 36'd4, 12'h000} + 48'(n * 576), 8, 3, 8);
      if (n == 0) begin
        op.data_delay = 16;
      end
      stream.push_back(op);
      push(op);
    end
    wait_idle();
    measure_stream("seg8_elements_per_cycle", stream, 1.95);
    push(make_fence());
    wait_idle();
    run_scattered();

    // every element of a store in one column, which keeps the column buffer full
    for (int c = 0; c < 8; c++) begin
      push(make_store({region_vpn + 36'd6, 12'h000} + 48'(c * 8), 48'd64, 1, 3, 40, 0, 100));
    end
    finish_epoch();
  endtask

  // eight-field stores across pages whose frames lie in different 16 KiB regions
  task automatic run_scattered();
    bench_op   stream [$];
    page_map   scattered;
    bit [47:0] start;
    int        crossings;
    int        straddles;

    // consecutive pages in frames about 16 MiB apart, so no two share a 16 KiB region
    scattered = build_map.copy();
    for (int n = 0; n < 5; n++) begin
      scattered.set(region_vpn + 36'(8 + n), 32'h0040_0000 + 32'(n) * 32'h0000_1001, 0);
    end
    push(make_invalidate(scattered));

    // The stores start 0x140 into the page, so the store across each boundary has three segments before it.
    // An even count would line the boundary up with the drained pairs and hide the split.
    start = {region_vpn + 36'd8, 12'h140};
    for (int n = 0; n < 32; n++) begin
      bench_op op;
      op = make_unit_store(start + 48'(n * 512), 8, 3, 8);
      if (n == 0) begin
        op.data_delay = 16;
      end
      stream.push_back(op);
    end

    // page crossings of the stream and their regions
    crossings = 0;
    straddles = 0;
    foreach (stream[n]) begin
      for (int i = 0; i < 8; i++) begin
        bit [47:0] va_before;
        bit [47:0] va_after;
        bit [43:0] pa_before;
        bit [43:0] pa_after;
        if (i > 0) begin
          va_before = stream[n].element_va(0, i - 1);
          pa_before = stream[n].element_pa(0, i - 1);
        end else if (n > 0) begin
          va_before = stream[n - 1].element_va(0, 7);
          pa_before = stream[n - 1].element_pa(0, 7);
        end else begin
          continue;
        end
        va_after = stream[n].element_va(0, i);
        pa_after = stream[n].element_pa(0, i);
        if (va_before[47:12] != va_after[47:12]) begin
          crossings++;
          if (i > 0) begin
            straddles++;
          end
          if (pa_before[43:14] == pa_after[43:14]) begin
            fail($sformatf("bench: pages %h and %h share the 16 KiB region %h", va_before[47:12], va_after[47:12],
                           pa_after[43:14]));
          end
        end
      end
    end
    $display("scattered: %0d page crossings, %0d inside a store", crossings, straddles);
    if (crossings != 4 || straddles != 4) begin
      fail($sformatf("bench: scattered stream crosses %0d pages, %0d inside a store, expected 4 and 4", crossings,
                     straddles));
    end

    foreach (stream[n]) begin
      push(stream[n]);
    end
    wait_idle();
    measure_stream("seg8_scattered_elements_per_cycle", stream, 1.95);
  endtask

  task automatic test_random();
    build_map = random_region_map();
    tlb_map = build_map;
    for (int round = 0; round < 8; round++) begin
      set_stalls(round % 4 == 3 ? 0 : 1);
      if (round % 4 == 1) begin
        l1_ready_pct = prng.range(3, 15);
        cmp_ready_pct = prng.range(10, 40);
        tlb_latency_max = 30;
      end
      query_pct = prng.range(30, 100);
      query_region = 0;
      build_random_program(40);
      wait_idle();
      if (run_done) begin
        return;
      end
    end
    finish_epoch();
  endtask

  task automatic test_pages();
    bench_op op;
    set_stalls(1);
    query_pct = 50;
    query_region = 0;

    // a page boundary at every field offset inside a segment, nf 2 to 8
    for (int nf = 2; nf <= 8; nf++) begin
      for (int eew = 0; eew <= 3; eew += 3) begin
        for (int offset = 0; offset < nf; offset++) begin
          bit [35:0] page;
          page_map   map;
          int        segment;
          int        size;
          bit [47:0] boundary;
          size = 1 << eew;
          segment = prng.range(1, 5);
          page = region_vpn + 36'(prng.range(1, 6));
          map = build_map.copy();
          map.set(page, build_map.ppn(page), 1);
          push(make_invalidate(map));
          boundary = {page, 12'h000};
          op = make_store(boundary - 48'(segment * nf * size) - 48'(offset * size), 48'(nf * size), nf, eew,
                          segment + prng.range(2, 6), 0, 100);
          if (!op.fault || op.segment != segment) begin
            fail($sformatf("bench: page case nf %0d offset %0d gives segment %0d", nf, offset, op.segment));
          end
          push_store_with_restart(op, 1);
        end
      end
      wait_idle();
      set_stalls(1);
    end

    // every element on a page of its own, so pairs split while the next page is translated
    tlb_latency_min = 4;
    tlb_latency_max = 10;
    for (int n = 0; n < 24; n++) begin
      int        eew;
      int        nf;
      int        vl;
      bit [47:0] base;
      eew = n % 3;
      base = {region_vpn + 36'(n % 8), 12'(prng.next())} & ~48'((1 << eew) - 1);
      nf = prng.range(1, 3);
      vl = prng.range(9, 20);
      op = make_store(base, 48'(4096 + ((n / 3) << eew)), nf, eew, vl, 0, 100);
      push_store_with_restart(op, 0);
    end
    wait_idle();
    set_stalls(1);

    // strided and page-crossing stores, misaligned elements, faults at the same segment
    for (int n = 0; n < 40; n++) begin
      int        nf;
      int        eew;
      bit [47:0] stride;
      int        page;
      bit [47:0] base;
      int        vl;
      int        vstart;
      int        enable_pct;
      nf = prng.range(1, 8);
      eew = prng.range(0, 3);
      case (n % 4)
        0: stride = 48'(prng.range(4090, 4110));
        1: stride = -48'(prng.range(1000, 5000));
        2: stride = 48'(nf << eew) + 48'(prng.range(1, 3));
        default: stride = 48'(prng.range(1, 9) * 520);
      endcase
      page = prng.range(0, 7);
      base = {region_vpn + 36'(page), 12'(prng.next())};
      vl = prng.range(1, 12);
      vstart = prng.chance(20) ? prng.range(0, 3) : 0;
      enable_pct = prng.chance(70) ? 100 : 60;
      op = make_store(base, stride, nf, eew, vl, vstart, enable_pct);
      push_store_with_restart(op, prng.range(0, 2));
    end
    finish_epoch();
  endtask

  task automatic test_flush();
    bench_op         doomed [$];
    flush_point      point;
    longint unsigned line;
    int              writes;
    int              held_beats_before;
    int              l1_ready_saved;
    int              tlb_latency_saved [2];
    int              kept_lengths [3] = '{8, 2, 18};
    query_pct = 50;
    query_region = 0;
    for (int round = 0; round < 3; round++) begin
      set_stalls(round == 0 ? 0 : 1);
      if (round == 2) begin
        l1_ready_pct = 20;
      end

      // a configuration on the flushed path must not take effect, so merging stays on
      query_pct = 0;
      l1_ready_pct = 100;
      push(make_config(8'd0, 1));
      while (next_tag != 5'd5 && next_tag != 5'd21) begin
        push(make_config(8'd0, 1));
        wait_dispatched();
      end
      push(make_unit_store({region_vpn, 12'h100}, 2, 3, 8));
      doomed.delete();
      doomed.push_back(make_config(8'd2, 0));
      doomed.push_back(make_unit_store({region_vpn, 12'h180}, 2, 3, 2));
      point = new_flush(2, prng.range(0, 8));
      push_flush(point, doomed);
      line = longint'(build_map.ppn(region_vpn)) << 12 | 64'h1c0;
      writes = line_writes.exists(line) ? line_writes[line] : 0;
      for (int n = 0; n < 3; n++) begin
        push(make_store({region_vpn, 12'h1c0 + 12'(n * 16)}, 48'd8, 1, 3, 1, 0, 100));
        wait_idle();
        cycles(8);
      end
      cycles(60);
      if ((line_writes.exists(line) ? line_writes[line] : 0) != writes) begin
        fail($sformatf("line %h written out with idle write-out off, so the flushed configuration took effect", line >> 6));
      end
      push(make_fence());
      wait_idle();
      if (!line_writes.exists(line) || line_writes[line] != writes + 1) begin
        fail($sformatf("line %h not written exactly once by the fence", line >> 6));
      end

      // the same configuration kept: every element write goes out at once
      push(make_unit_store({region_vpn, 12'h200}, 2, 3, 8));
      push(make_config(8'd0, 0));
      doomed.delete();
      doomed.push_back(make_unit_store({region_vpn, 12'h280}, 2, 3, 2));
      point = new_flush(1, prng.range(0, 8));
      push_flush(point, doomed);
      line = longint'(build_map.ppn(region_vpn)) << 12 | 64'h2c0;
      writes = line_writes.exists(line) ? line_writes[line] : 0;
      for (int n = 0; n < 3; n++) begin
        longint limit;
        push(make_store({region_vpn, 12'h2c0 + 12'(n * 16)}, 48'd8, 1, 3, 1, 0, 100));
        wait_idle();
        limit = edge_count + 100;
        while ((line_writes.exists(line) ? line_writes[line] : 0) < writes + n + 1 && edge_count < limit) begin
          @(negedge clk);
        end
      end
      if (!line_writes.exists(line) || line_writes[line] < writes + 3) begin
        fail($sformatf("line %h written %0d times by three single-element stores with merging off", line >> 6,
                       line_writes.exists(line) ? line_writes[line] - writes : 0));
      end
      push(make_config(8'd64, 1));
      wait_idle();
      query_pct = 50;
      set_stalls(round == 0 ? 0 : 1);
      if (round == 2) begin
        l1_ready_pct = 20;
      end

      // a fence retired early holds back the younger stores
      for (int n = 0; n < 4; n++) begin
        push(make_unit_store({region_vpn + 36'd5, 12'(n * 512)}, 8, 3, 8));
        push(make_fence());
        push(make_unit_store({region_vpn + 36'd5, 12'(n * 512 + 256)}, 2, 3, 8));
      end
      wait_idle();

      // fence kept, then fence flushed
      push(make_unit_store({region_vpn + 36'd1, 12'h000}, 3, 2, 16));
      push(make_fence());
      doomed.delete();
      doomed.push_back(make_unit_store({region_vpn + 36'd1, 12'h040}, 3, 2, 16));
      push_flush(new_flush(1, prng.range(0, 8)), doomed);
      push(make_unit_store({region_vpn + 36'd1, 12'h400}, 1, 3, 4));
      doomed.delete();
      doomed.push_back(make_fence());
      doomed.push_back(make_unit_store({region_vpn + 36'd1, 12'h040}, 3, 2, 16));
      push_flush(new_flush(2, prng.range(0, 8)), doomed);
      push(make_unit_store({region_vpn + 36'd1, 12'h800}, 1, 3, 4));
      wait_idle();

      // a beat held for a store that is then flushed
      held_beats_before = count_held_beat_withdrawn;
      l1_ready_saved = l1_ready_pct;
      l1_ready_pct = 0;
      push(make_store({region_vpn + 36'd6, 12'h000}, 48'd64, 1, 3, 48, 0, 100));
      doomed.delete();
      doomed.push_back(make_unit_store({region_vpn + 36'd2, 12'h000}, 8, 3, 32));
      point = new_flush(1, 0);
      point.want_held_beat = 1;
      push_flush(point, doomed);
      wait_dispatched();
      l1_ready_pct = l1_ready_saved;
      if (count_held_beat_withdrawn == held_beats_before) begin
        fail("the flush of a store that overflows the full queue was not taken with its beat held");
      end
      push(make_unit_store({region_vpn + 36'd2, 12'h000}, 1, 3, 8));
      wait_idle();

      // a completion held for a configuration that is then flushed
      doomed.delete();
      doomed.push_back(make_config(8'd9, 1));
      point = new_flush(1, 0);
      point.hold_completion = 1;
      push_flush(point, doomed);
      push(make_fence());
      wait_idle();

      // the next micro-op dispatched at the flush edge
      for (int n = 0; n < 6; n++) begin
        int limit;
        int delay;
        doomed.delete();
        doomed.push_back(random_store());
        limit = prng.range(0, 1);
        delay = prng.range(0, 3);
        point = new_flush(limit, delay);
        point.dispatch_at_edge = 1;
        push_flush(point, doomed);
        push(make_unit_store({region_vpn + 36'd3, 12'(n * 64)}, 1, 3, 8));
      end
      wait_idle();

      // A store dispatched at the flush edge opens the gate of every descriptor slot, so the case
      // runs with a kept store, still owed its beats, in each of the 16 slots. The extra store
      // halfway moves the kept stores to the odd slots.
      for (int n = 0; n < 16; n++) begin
        bench_op kept;
        if (n == 8) begin
          push(make_unit_store({region_vpn + 36'd7, 12'hf00}, 1, 3, 4));
        end
        kept = make_unit_store({region_vpn + 36'd7, 12'(n * 128)}, 2, 3, 8);
        kept.data_delay = 24;
        push(kept);
        doomed.delete();
        doomed.push_back(make_unit_store({region_vpn + 36'd7, 12'hc00}, 1, 3, 8));
        point = new_flush(1, 0);
        point.dispatch_at_edge = 1;
        push_flush(point, doomed);
        push(make_unit_store({region_vpn + 36'd4, 12'(n * 128)}, 4, 3, 4));
      end
      wait_idle();

      // A kept store and a flushed one side by side while both wait for a slow translation. The
      // kept store's last beat stays in the extractor's buffer when it has two beats, its only pair
      // in the element pair queue when it has one pair, and its last pair in the virtual address
      // queue behind the full address queue when it has nine.
      tlb_latency_saved[0] = tlb_latency_min;
      tlb_latency_saved[1] = tlb_latency_max;
      tlb_latency_min = 30;
      tlb_latency_max = 30;
      foreach (kept_lengths[shape]) begin
        bit [35:0] page;
        page = region_vpn + 36'(16 + round * 3 + shape);
        push(make_unit_store({page, 12'h000}, 1, 3, kept_lengths[shape]));
        doomed.delete();
        doomed.push_back(make_unit_store({page, 12'h100}, 1, 3, 8));
        push_flush(new_flush(1, 16), doomed);
        wait_idle();
      end
      tlb_latency_min = tlb_latency_saved[0];
      tlb_latency_max = tlb_latency_saved[1];
      build_random_program(25);
      wait_idle();
    end
    finish_epoch();
    if (count_held_beat_withdrawn == 0 || count_held_cmp_withdrawn == 0 || count_dispatch_at_flush == 0) begin
      fail($sformatf("flush cases not reached: held beat %0d, held completion %0d, dispatch at flush %0d",
                     count_held_beat_withdrawn, count_held_cmp_withdrawn, count_dispatch_at_flush));
    end
  endtask

  task automatic directed(bit [43:0] addr, int size, int tag_mode, int count);
    directed_addr = addr;
    directed_size = size;
    directed_tag_mode = tag_mode;
    directed_port_mask = 3;
    directed_query = 1;
    cycles(count);
    directed_query = 0;
  endtask

  task automatic test_loads();
    bench_op stores [$];
    bench_op op;
    set_stalls(1);
    tlb_latency_max = 3;
    query_pct = 0;

    // sixteen unretired stores, then loads after them and before them; the second round wraps the tags
    // a configuration every other round moves the tags against the entries, so each entry meets every tag index
    for (int round = 0; round < 32; round++) begin
      bit all_done;
      if (round % 2 == 1) begin
        push(make_config(8'd64, 1));
        wait_idle();
      end
      retire_hold = 1;
      stores.delete();
      for (int n = 0; n < MAX_IN_FLIGHT; n++) begin
        op = make_store({region_vpn, 12'(n * 64 + round * 8)}, 48'd8, 1, 3, 1, 0, 100);
        stores.push_back(op);
        push(op);
      end
      all_done = 0;
      while (!all_done && !run_done) begin
        @(negedge clk);
        all_done = 1;
        foreach (stores[n]) begin
          all_done &= stores[n].completed;
        end
      end
      $display("tag wrap: next tag %0d, oldest store tag %0d", next_tag, stores[0].tag);

      // each entry seen from a load just before its store and one just after it
      foreach (stores[n]) begin
        directed_op = stores[n];
        directed(stores[n].element_pa(0, 0), 3, 2, 2);
        directed(stores[n].element_pa(0, 0), 3, 3, 2);
      end
      if (round < 2) begin
        directed(stores[3].element_pa(0, 0), 3, 0, 10);
        directed(stores[3].element_pa(0, 0), 3, 1, 10);
        directed(stores[3].element_pa(0, 0) & ~44'h3f, 6, 0, 10);
        directed(stores[3].element_pa(0, 0) & ~44'h3f, 6, 1, 10);
      end
      retire_hold = 0;
      wait_idle();
      push(make_fence());
      wait_idle();
    end

    // one store at a time, watched by both pipes from dispatch to the L1
    for (int n = 0; n < 24; n++) begin
      bit [43:0] target;
      int        eew;
      int        vl;
      set_stalls(1);
      push(make_config(8'(prng.range(1, 12)), 1));
      eew = prng.range(0, 3);
      vl = prng.range(1, 4);
      op = make_store({region_vpn + 36'd1, 12'(n * 72)}, 48'd8, 1, eew, vl, 0, 100);
      target = op.element_pa(0, 0);
      push(op);
      directed(target & ~44'((1 << (n % 7)) - 1), n % 7, n % 2, 60);
      wait_idle();
    end

    // a query that hits an open line writes it out
    set_stalls(0);
    push(make_config(8'd0, 1));
    op = make_store({region_vpn + 36'd2, 12'h040}, 48'd8, 1, 3, 2, 0, 100);
    push(op);
    wait_idle();
    begin
      longint writes_before;
      writes_before = l1_count;
      cycles(100);
      if (l1_count != writes_before) begin
        fail("a line was written out with idle write-out off and no load hit");
      end
      directed(op.element_pa(0, 0), 3, 0, 1);
      cycles(64);
      if (!written.exists(longint'(op.element_pa(0, 0)))) begin
        fail("an open line hit by a load was not written out within 64 cycles");
      end
    end
    push(make_config(8'd64, 1));

    // the rest at random
    query_pct = 100;
    query_region = 0;
    build_random_program(30);
    finish_epoch();
  endtask

  task automatic test_reset();
    set_stalls(1);
    query_pct = 100;
    query_region = 0;
    build_random_program(12);
    finish_epoch();

    // reset alone with the unit idle, then an access in the first cycle
    do_reset(0, 3);
    push(make_unit_store({region_vpn, 12'h000}, 2, 3, 8));
    finish_epoch();
    do_reset(0, 1);
    push(make_unit_store({region_vpn, 12'h400}, 2, 3, 8));
    finish_epoch();

    // reset in mid-traffic, every valid held and queries every cycle
    for (int round = 0; round < 5; round++) begin
      set_stalls(1);
      build_random_program(20);
      cycles(prng.range(20, 120));
      do_reset(1, prng.range(2, 6));
      set_stalls(1);
      push(make_unit_store({region_vpn + 36'd1, 12'(round * 256)}, 4, 3, 8));
      build_random_program(8);
      finish_epoch();
    end
  endtask

  task automatic test_l1rate();
    bench_op op;
    longint  first;
    set_stalls(0);
    query_pct = 0;
    check_duplicates = 1;
    op = make_store({region_vpn, 12'h000}, 48'd32, 1, 0, 512, 0, 100);
    op.data_delay = 16;
    push(op);
    while (l1_count < 200 && !run_done) begin
      @(negedge clk);
    end
    begin
      real rate;
      rate = real'(199) / real'(l1_last_edge - l1_first_edge);
      $display("FIGURE l1_lines_per_cycle %0.3f", rate);
      if (rate < 0.95) begin
        fail($sformatf("L1 write rate %0.3f lines a cycle, below 0.95", rate));
      end
    end
    finish_epoch();
    foreach (line_writes[line]) begin
      if (line_writes[line] != 1) begin
        fail($sformatf("line %h written %0d times", line >> 6, line_writes[line]));
      end
    end
    if (line_writes.num() != 256) begin
      fail($sformatf("%0d lines written, expected 256", line_writes.num()));
    end
  endtask

  task automatic test_remask();
    bit [47:0] lines [$];
    bit [47:0] full;
    int        idle_times [] = '{0, 30, 1, 2, 3, 4, 5, 6, 7, 9, 12, 17, 33};
    longint    write_delay;
    set_stalls(0);
    query_pct = 0;
    push(make_config(8'd0, 1));
    for (int n = 0; n < 4; n++) begin
      lines.push_back({region_vpn, 12'(n * 64)});
    end
    full = {region_vpn, 12'h800};

    // first bytes of each line, then eleven other lines push them out of the mask buffer
    foreach (lines[n]) begin
      push(make_unit_store(lines[n] + 48'(n * 8), 1, 3, 2));
    end
    push(make_unit_store(full, 1, 3, 4));
    for (int n = 0; n < 11; n++) begin
      push(make_unit_store({region_vpn + 36'd1, 12'(n * 64 + 8)}, 1, 3, 1));
    end
    wait_idle();
    cycles(10);

    // the lines come back with other bytes
    foreach (lines[n]) begin
      push(make_unit_store(lines[n] + 48'd40, 1, 3, 2));
    end
    push(make_unit_store(full + 48'd32, 1, 3, 4));
    wait_idle();
    cycles(100);
    begin
      longint unsigned pa;
      pa = longint'(model.stores[4].element_pa(0, 0));
      if (!line_writes.exists(pa) || line_last_mask[pa] != 64'hffff_ffff_ffff_ffff) begin
        fail("a line filled across a mask buffer eviction was not written out with its full mask");
      end
    end
    push(make_fence());
    wait_idle();
    foreach (lines[n]) begin
      longint unsigned pa;
      bit [63:0]       mask;
      pa = longint'(model.stores[n].element_pa(0, 0)) & ~64'h3f;
      mask = (64'hffff << (n * 8)) | (64'hffff << 40);
      if (!line_writes.exists(pa) || line_writes[pa] != 1 || line_last_mask[pa] != mask) begin
        fail($sformatf("line %h: %0d writes, last mask %h, expected one write with mask %h", pa >> 6,
                       line_writes.exists(pa) ? line_writes[pa] : 0, line_last_mask.exists(pa) ? line_last_mask[pa] : 0,
                       mask));
      end
    end
    // one column of many lines per store, so every line leaves the mask buffer and comes back seven times
    push(make_config(8'd0, 1));
    // the 20-line round once left full lines unwritten when a re-entered slot was evicted early
    for (int round = 0; round < 3; round++) begin
      int        count;
      int        order [8];
      bit [47:0] start;
      bench_op   first;
      count = (round == 0) ? 9 : ((round == 1) ? 12 : 20);
      start = (round == 2) ? {region_vpn + 36'(3), 12'h800} : {region_vpn + 36'(3 + round), 12'h000};
      foreach (order[c]) begin
        order[c] = c;
      end
      for (int c = 7; c > 0; c--) begin
        int pick;
        int held;
        pick = prng.range(0, c);
        held = order[c];
        order[c] = order[pick];
        order[pick] = held;
      end
      for (int c = 0; c < 8; c++) begin
        bench_op op;
        op = make_store(start + 48'(order[c] * 8), 48'd64, 1, 3, count, 0, 100);
        if (c == 0) begin
          first = op;
        end
        push(op);
      end
      wait_idle();
      begin
        longint limit;
        longint unsigned last_line;
        last_line = longint'(first.element_pa(0, count - 1)) & ~64'h3f;
        limit = edge_count + 400;
        while (!line_writes.exists(last_line) && edge_count < limit) begin
          @(negedge clk);
        end
      end
      cycles(64);
      for (int l = 0; l < count; l++) begin
        longint unsigned line;
        line = longint'(first.element_pa(0, l)) & ~64'h3f;
        if (!line_writes.exists(line) || line_writes[line] != 1 || line_last_mask[line] != 64'hffff_ffff_ffff_ffff) begin
          fail($sformatf("line %h filled one column at a time: %0d writes, last mask %h, expected one full write",
                         line >> 6, line_writes.exists(line) ? line_writes[line] : 0,
                         line_last_mask.exists(line) ? line_last_mask[line] : 64'h0));
        end
      end
    end

    // every line slot filled to a full line, then lines that take two elements in turn
    for (int phase = 0; phase < 2; phase++) begin
      for (int c = 0; c < ((phase == 0) ? 8 : 2); c++) begin
        push(make_store({region_vpn + 36'(5 + phase), 12'h000} + 48'(c * 8), 48'd64, 1, 3, 32, 0, 100));
      end
      wait_idle();
    end
    push(make_fence());
    wait_idle();

    // a line left alone is written out once its idle time has run, and not before
    // the delay is taken against the same store written out at once with merging off
    foreach (idle_times[n]) begin
      bench_op         op;
      longint unsigned line;
      longint          drained;
      longint          due;
      longint          limit;
      push(make_config(8'(idle_times[n]), idle_times[n] != 0));
      op = make_store({region_vpn + 36'd2, 12'(n * 128)}, 48'd8, 1, 3, 2, 0, 100);
      push(op);
      wait_idle();
      line = longint'(op.element_pa(0, 0)) & ~64'h3f;
      drained = (op.retire_edge > op.cmp_seen_edge - 2) ? op.retire_edge : op.cmp_seen_edge - 2;
      due = drained + write_delay + idle_times[n] - 2;
      limit = drained + write_delay + 2 * idle_times[n] + 4;
      if (idle_times[n] == 0) begin
        limit = drained + 40;
      end
      while (!line_writes.exists(line) && edge_count < limit + 1) begin
        @(negedge clk);
      end
      if (idle_times[n] == 0 && line_writes.exists(line)) begin
        write_delay = l1_last_edge - drained;
        $display("merging off: line written %0d cycles after its store was retired and allocated", write_delay);
      end else if (!line_writes.exists(line) || l1_last_edge < due || l1_last_edge > limit) begin
        fail($sformatf("line %h with idle time %0d written at edge %0d, expected from edge %0d to %0d",
                       line >> 6, idle_times[n], line_writes.exists(line) ? l1_last_edge : -1, due, limit));
      end else begin
        $display("idle time %0d: line written %0d cycles after its store was retired and allocated", idle_times[n],
                 l1_last_edge - drained);
      end
    end

    // thirty-two new lines fill both halves of the line set, and the four youngest are then completed.
    // The second pass opens every line again with one element, after the full ones have left.
    push(make_config(8'd0, 1));
    for (int pass = 0; pass < 2; pass++) begin
      bench_op spread;
      spread = make_store({region_vpn + 36'(7 + pass), 12'h000}, 48'd72, 1, 3, 32, 0, 100);
      push(spread);
      if (pass == 0) begin
        for (int l = 28; l < 32; l++) begin
          push(make_unit_store(48'(spread.element_va(0, l)) & ~48'h3f, 1, 3, 8));
        end
      end
      push(make_fence());
      wait_idle();
      for (int l = 0; l < 32; l++) begin
        longint unsigned line;
        bit [63:0]       mask;
        line = longint'(spread.element_pa(0, l)) & ~64'h3f;
        mask = (pass == 0 && l >= 28) ? 64'hffff_ffff_ffff_ffff : 64'hff << (spread.element_pa(0, l) & 44'h38);
        if (!line_writes.exists(line) || line_writes[line] != 1 || line_last_mask[line] != mask) begin
          fail($sformatf("line %h of thirty-two opened together: %0d writes, last mask %h, expected one write with mask %h",
                         line >> 6, line_writes.exists(line) ? line_writes[line] : 0,
                         line_last_mask.exists(line) ? line_last_mask[line] : 64'h0, mask));
        end
      end
    end
    push(make_config(8'd64, 1));
    finish_epoch();
  endtask

  task automatic test_invalidate();
    query_pct = 60;
    query_region = 0;
    for (int round = 0; round < 6; round++) begin
      page_map   moved;
      bit [35:0] page;
      set_stalls(round < 2 ? 0 : 1);
      page = region_vpn + 36'(round % 4);
      push(make_store({page, 12'h100}, 48'd8, 1, 3, 16, 0, 100));
      push(make_store({page, 12'hf00}, 48'd64, 2, 2, 8, 0, 100));
      moved = build_map.copy();
      moved.set(page, 32'(prng.next()) | 32'h0100_0000, 0);
      push(make_invalidate(moved));
      push(make_store({page, 12'h100}, 48'd16, 1, 3, 16, 0, 100));
      push(make_store({page, 12'hf00}, 48'd8, 1, 2, 30, 0, 90));
      if (round % 2 == 1) begin
        bench_op doomed [$];
        doomed.push_back(make_invalidate(null));
        doomed.push_back(make_store({page, 12'h000}, 48'd8, 1, 3, 4, 0, 100));
        push_flush(new_flush(2, prng.range(0, 10)), doomed);
        push(make_store({page, 12'h800}, 48'd8, 1, 3, 4, 0, 100));
      end
      wait_idle();
    end
    finish_epoch();
  endtask

  task automatic test_wrap();
    query_pct = 70;
    query_region = 0;
    for (int round = 0; round < 4; round++) begin
      set_stalls(1);
      retire_pct = round * 25 + 10;
      for (int n = 0; n < 60; n++) begin
        int vl;
        int stride;
        int enable_pct;
        vl = 2 * prng.range(0, 5) + 1;
        stride = prng.chance(50) ? 8 : 24;
        enable_pct = prng.chance(80) ? 100 : 60;
        push(make_store({region_vpn + 36'(round), 12'(n * 56)}, 48'(stride), 1, 3, vl, 0, enable_pct));
      end
      wait_idle();
    end
    finish_epoch();
  endtask

  function automatic void finish_run();
    $display("flushes %0d, faults %0d, queries %0d, stale replays %0d, busy replays %0d, clear checks %0d, blocking checks %0d",
             count_flushes, count_faults, count_queries, count_stale_replayed, count_busy_replays, count_must_clear,
             count_blocking);
    $display("held beat withdrawn %0d, held completion withdrawn %0d, dispatch at flush edge %0d",
             count_held_beat_withdrawn, count_held_cmp_withdrawn, count_dispatch_at_flush);
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  // main

  initial begin
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    dp_valid = 0;
    sd_valid = 0;
    rt_valid = 0;
    cmp_ready = 0;
    tlb_req_ready = 0;
    tlb_rsp_valid = 0;
    lq0_valid = 0;
    lq1_valid = 0;
    l1_ready = 0;
    dp_kind = 0;
    dp_rob = 0;
    dp_tag = 0;
    dp_base = 0;
    dp_stride = 0;
    dp_nf = 0;
    dp_eew = 0;
    dp_vl = 0;
    dp_vstart = 0;
    dp_cfg_idle = 0;
    dp_cfg_merge = 0;
    sd_data = 0;
    sd_en = 0;
    rt_flush = 0;
    rt_rob = 0;
    tlb_rsp_ppn = 0;
    tlb_rsp_fault = 0;
    lq0_addr = 0;
    lq0_size = 0;
    lq0_tag = 0;
    lq1_addr = 0;
    lq1_size = 0;
    lq1_tag = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 40000;
    end
    prng = new(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
    error_count = 0;
    first_error = "";
    run_done = 0;
    edge_count = 0;
    foreach (r1_ring[n]) begin
      r1_ring[n] = 1;
      r2_ring[n] = 1;
    end
    reset_request = 1;
    reset_hold_valids = 0;
    reset_phase = 0;
    epoch_ready = 0;
    epoch = 0;
    epoch_edge = 0;
    drive_rst_n = 0;
    drive_dp_valid = 0;
    drive_sd_valid = 0;
    drive_rt_valid = 0;
    drive_rt_flush = 0;
    drive_cmp_ready = 0;
    drive_tlb_req_ready = 0;
    drive_tlb_rsp_valid = 0;
    drive_l1_ready = 0;
    drive_lq_valid[0] = 0;
    drive_lq_valid[1] = 0;
    last_flush_edge = -1;
    blk_expected_edge[0] = -1;
    blk_expected_edge[1] = -1;
    prev_cmp_valid = 0;
    prev_tlb_req_valid = 0;
    prev_l1_valid = 0;
    prev_dp_valid = 0;
    prev_sd_valid = 0;
    prev_rt_valid = 0;
    prev_tlb_rsp_valid = 0;
    cmp_withdraw_ok = 0;
    directed_query = 0;
    retire_hold = 0;
    check_duplicates = 1;
    quiet_valid = 0;
    beat_taken_edge = -1;
    count_held_beat_withdrawn = 0;
    count_held_cmp_withdrawn = 0;
    count_dispatch_at_flush = 0;
    count_flushes = 0;
    count_stale_replayed = 0;
    count_must_clear = 0;
    count_busy_replays = 0;
    count_blocking = 0;
    count_faults = 0;
    count_queries = 0;
    region_vpn = 36'h1_2340 + 36'(prng.range(0, 255) * 16);
    build_map = new();
    tlb_map = build_map;
    model = new();
    set_stalls(0);
    query_pct = 0;
    query_region = 0;
    progress_edge = 0;
  end

  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    #0.2;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    cycles(6);
    reset_request = 0;
    wait_ready();
    case (test_name)
      "workload":   test_workload();
      "throughput": test_throughput();
      "random":     test_random();
      "pages":      test_pages();
      "flush":      test_flush();
      "loads":      test_loads();
      "reset":      test_reset();
      "l1rate":     test_l1rate();
      "remask":     test_remask();
      "invalidate": test_invalidate();
      "wrap":       test_wrap();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
