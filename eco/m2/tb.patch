--- a/tb/vsq_tb.sv
+++ b/tb/vsq_tb.sv
@@ -331,6 +331,8 @@
   bit  retire_at_dispatch;
   bit  retire_after_completion;
   int  translation_bound;
+  bit  rob_given;
+  bit  exact_completion;
   longint progress_edge;
 
   // scenario counters
@@ -593,6 +595,9 @@
       fail($sformatf("a store younger than fence ROB %0d reached the L1 at edge %0d, the fence completed in cycle %0d",
                      fence.rob, fence.early_write_edge, k - 1));
     end
+
+    // the L1 is judged as the completion is presented, since younger stores may drain before it transfers
+    fence_check(fence, k);
   endfunction
 
   function automatic void fence_order(longint unsigned pa, byte unsigned value, longint k);
@@ -632,6 +637,7 @@
 
   function automatic void take_completion(longint k);
     bench_op op;
+    bit      reported;
     op = find_live_rob(cmp_rob);
     if (op == null) begin
       foreach (last_flushed_robs[n]) begin
@@ -647,6 +653,14 @@
     if (op.dispatch_edge >= k) begin
       fail($sformatf("completion for ROB %0d before its dispatch", cmp_rob));
     end
+
+    // cmp_fault, cmp_misaligned and cmp_segment are 0 without a fault. Only the power-up run refuses
+    // unknown bits too, so that an unknown left from power-up cannot hide the fault another run is for.
+    if (exact_completion) begin
+      reported = cmp_fault !== 1'b0 || cmp_misaligned !== 1'b0 || cmp_segment !== 10'd0;
+    end else begin
+      reported = (cmp_fault || cmp_misaligned || cmp_segment != 10'd0) === 1'b1;
+    end
     if (op.kind == KIND_STORE) begin
       if (cmp_fault != op.fault) begin
         fail($sformatf("store ROB %0d tag %0d completed with fault %b, expected %b (segment %0d)",
@@ -654,17 +668,22 @@
       end else if (op.fault && (cmp_segment != 10'(op.segment) || cmp_misaligned != op.misaligned)) begin
         fail($sformatf("store ROB %0d faulted at segment %0d misaligned %b, expected segment %0d misaligned %b",
                        op.rob, cmp_segment, cmp_misaligned, op.segment, op.misaligned));
+      end else if (!op.fault && reported) begin
+        fail($sformatf("store ROB %0d tag %0d completed with fault %b misaligned %b segment %0d, expected all 0 without a fault",
+                       op.rob, op.tag, cmp_fault, cmp_misaligned, cmp_segment));
       end
       if (op.fault) begin
         count_faults++;
       end
     end else if (cmp_fault) begin
       fail($sformatf("%s ROB %0d completed with a fault", op.kind.name(), op.rob));
+    end else if (reported) begin
+      fail($sformatf("%s ROB %0d completed with fault %b misaligned %b segment %0d, expected all 0", op.kind.name(),
+                     op.rob, cmp_fault, cmp_misaligned, cmp_segment));
     end
     op.completed = 1;
     op.complete_edge = k;
     if (op.kind == KIND_FENCE) begin
-      fence_check(op, k);
       quiet_valid = 1;
       quiet_seq = op.seq;
       quiet_edge = k;
@@ -896,11 +915,13 @@
 
   function automatic void present_op(bench_op op, bit [4:0] tag, bit [7:0] rob);
     op.tag = tag;
-    op.rob = rob;
+    if (!rob_given) begin
+      op.rob = rob;
+    end
     dp_current = op;
     drive_dp_valid = 1;
     drive_dp_kind = 2'(op.kind);
-    drive_dp_rob = rob;
+    drive_dp_rob = op.rob;
     drive_dp_tag = tag;
     drive_dp_base = op.base;
     drive_dp_stride = op.stride;
@@ -1187,6 +1208,22 @@
     translation_watch = waiting;
   endfunction
 
+  // Every store older than a completed invalidate has been translated, so a new request while that
+  // invalidate is neither retired nor flushed serves a younger store. The flush of another
+  // invalidate does not end this hold.
+  function automatic void check_translation_hold(longint k);
+    if (!tlb_req_valid || (prev_tlb_req_valid && !prev_tlb_req_ready)) begin
+      return;
+    end
+    foreach (live[n]) begin
+      if (live[n].kind == KIND_INVALIDATE && live[n].cmp_seen_edge >= 0 && !live[n].retired) begin
+        fail($sformatf("TLB request (tlb_req_valid) for VPN %h in cycle %0d while invalidate ROB %0d tag %0d, complete since cycle %0d, is neither retired nor flushed",
+                       tlb_req_vpn, k - 1, live[n].rob, live[n].tag, live[n].cmp_seen_edge - 1));
+        return;
+      end
+    end
+  endfunction
+
   // l1
 
   // A followed store's line leaves whole with merging on, and one word a write with merging off.
@@ -1785,6 +1822,7 @@
       free_finished();
       tlb_edge(k);
       watch_translation(k);
+      check_translation_hold(k);
 
       decide_rob(k, rt_taken);
       decide_dispatch(k, dp_taken);
@@ -3060,6 +3098,204 @@
     finish_epoch();
   endtask
 
+  // directed runs
+
+  // A micro-op pushed at the falling edge in cycle k-2 is presented in cycle k-1 and taken at edge k.
+  task automatic before_edge(longint k);
+    while (edge_count < k - 2 && !run_done) begin
+      @(negedge clk);
+    end
+    if (edge_count > k - 2) begin
+      fail($sformatf("bench: a transfer planned for edge %0d was pushed at edge %0d", k, edge_count));
+    end
+  endtask
+
+  function automatic bench_op with_rob(bench_op op, bit [7:0] rob);
+    op.rob = rob;
+    return op;
+  endfunction
+
+  // Two invalidates, neither retired, and a flush that names the younger one. The older one
+  // still holds translation, so the next store asks for its page only once it has retired.
+  task automatic test_inval_hold();
+    bench_op    older;
+    bench_op    first;
+    bench_op    second;
+    bench_op    younger;
+    bench_op    doomed [$];
+    flush_point point;
+    set_stalls(0);
+    rob_given = 1;
+
+    // four configurations take tags 0 to 3
+    for (int n = 0; n < 4; n++) begin
+      push(with_rob(make_config(8'd64, 1), 8'(4 + n)));
+    end
+    before_edge(271);
+    older = with_rob(make_store(48'h3a1_0100, 48'd8, 1, 3, 4, 0, 100), 8'd8);
+    push(older);
+
+    before_edge(286);
+    retire_hold = 1;
+    first = with_rob(make_invalidate(null), 8'd9);
+    push(first);
+
+    // the second invalidate is taken at edge 287, which starts the flush delay, so the flush is
+    // taken at edge 309
+    before_edge(287);
+    second = with_rob(make_invalidate(null), 8'd11);
+    doomed.push_back(second);
+    point = new_flush(1, 21);
+    push_flush(point, doomed);
+
+    // the flush names the second invalidate itself rather than the index after the first
+    before_edge(289);
+    flush_rob = 8'd11;
+
+    before_edge(311);
+    younger = with_rob(make_store(48'h3a1_0140, 48'd8, 1, 3, 4, 0, 100), 8'd13);
+    push(younger);
+
+    // the first invalidate retires 32 cycles after the store's dispatch, then the store must
+    // translate and complete
+    before_edge(345);
+    retire_hold = 0;
+    wait_idle_within(300);
+    if (run_done) begin
+      return;
+    end
+    $display("inval_hold: store at edge %0d, invalidates at edges %0d and %0d, the first complete in cycle %0d and retired at edge %0d, the second flushed at edge %0d, next store at edge %0d",
+             older.dispatch_edge, first.dispatch_edge, second.dispatch_edge, first.cmp_seen_edge - 1, first.retire_edge,
+             second.flush_edge, younger.dispatch_edge);
+    if (first.cmp_seen_edge < 0 || first.cmp_seen_edge > younger.dispatch_edge || first.flushed || !second.flushed
+        || first.retire_edge < younger.dispatch_edge + 32) begin
+      fail("bench: the next store was not dispatched while the first invalidate was complete and unretired after the flush of the second");
+    end
+    rob_given = 0;
+    finish_epoch();
+  endtask
+
+  // A clean store after a store that faulted on a misaligned element reports no fault. Every
+  // micro-op is retired at once.
+  task automatic test_clean_misaligned();
+    bench_op    faulty;
+    bench_op    clean;
+    bench_op    doomed [$];
+    flush_point point;
+    set_stalls(0);
+    rob_given = 1;
+
+    // a store that leaves the page in the table, and configurations up to tag 15
+    push(with_rob(make_store(48'h360_0000, 48'd8, 1, 3, 2, 0, 100), 8'd13));
+    for (int n = 1; n < 16; n++) begin
+      push(with_rob(make_config(8'd64, 1), 8'(13 + n)));
+    end
+    before_edge(43);
+    faulty = with_rob(make_store(48'h360_0404, 48'd8, 1, 3, 2, 0, 100), 8'd29);
+    if (!faulty.fault || !faulty.misaligned || faulty.segment != 0) begin
+      fail("bench: the first store does not fault misaligned at segment 0");
+    end
+    push(faulty);
+
+    // the flush names the next instruction, at edge 52 once the store has retired and completed
+    point = new_flush(0, 8);
+    point.after_retire = faulty;
+    push_flush(point, doomed);
+
+    before_edge(53);
+    clean = with_rob(make_store(48'h360_0800, 48'd8, 1, 3, 1, 0, 100), 8'd31);
+    push(clean);
+    wait_idle_within(200);
+    if (run_done) begin
+      return;
+    end
+    $display("clean_misaligned: faulting store edge %0d, flush edge %0d, clean store edge %0d completed edge %0d",
+             faulty.dispatch_edge, last_flush_edge, clean.dispatch_edge, clean.complete_edge);
+    rob_given = 0;
+    finish_epoch();
+  endtask
+
+  // The cut register has no reset. A clean store first after power-up, then a misaligned fault,
+  // a reset and a clean store in the first cycle after it.
+  task automatic test_misaligned_reset();
+    bench_op op;
+    set_stalls(0);
+    exact_completion = 1;
+    push(make_store({region_vpn, 12'h100}, 48'd8, 1, 3, 4, 0, 100));
+    wait_idle_within(200);
+    op = make_store({region_vpn, 12'h204}, 48'd8, 1, 3, 2, 0, 100);
+    push_store_with_restart(op, 0);
+    wait_idle_within(200);
+    if (run_done) begin
+      return;
+    end
+    do_reset(0, 3);
+    push(make_store({region_vpn, 12'h300}, 48'd8, 1, 3, 4, 0, 100));
+    finish_epoch();
+  endtask
+
+  // A fence completes while cmp_ready is held low. The store behind it was retired, so its line
+  // must leave whether or not the fence's completion has transferred.
+  task automatic test_fence_drain();
+    bench_op         older;
+    bench_op         fence;
+    bench_op         younger;
+    longint unsigned line;
+    longint          start;
+    longint          deadline;
+    int              idle;
+    set_stalls(0);
+    rob_given = 1;
+    idle = 3;
+    before_edge(14);
+    push(with_rob(make_config(8'(idle), 1), 8'd2));
+    before_edge(19);
+    older = with_rob(make_store(48'h290_0000, 48'd8, 1, 3, 2, 0, 100), 8'd3);
+    push(older);
+
+    // cmp_ready low from cycle 32
+    before_edge(33);
+    cmp_ready_pct = 0;
+    fence = with_rob(make_fence(), 8'd6);
+    push(fence);
+    before_edge(34);
+    younger = with_rob(make_store(48'h290_0800, 48'd8, 1, 3, 2, 0, 100), 8'd7);
+    push(younger);
+    while (fence.cmp_seen_edge < 0 && edge_count < 300 && !run_done) begin
+      @(negedge clk);
+    end
+
+    // The store's pair is allocated by edge b+3 for its beat at edge b. From cycle s, the later of
+    // that edge and the fence's completion, it drains and is written into its line by edge s+5. The
+    // line runs out of idle time within 1.5 T cycles and then, like a matched line, is accepted by
+    // the L1 within 64 cycles.
+    if (fence.cmp_seen_edge < 0) begin
+      fail($sformatf("no completion (cmp_valid) for fence ROB %0d by cycle %0d", fence.rob, edge_count));
+    end else begin
+      line = longint'(younger.element_pa(0, 0)) & ~64'h3f;
+      start = fence.cmp_seen_edge - 1;
+      if (younger.first_beat_edge + 3 > start) begin
+        start = younger.first_beat_edge + 3;
+      end
+      deadline = start + 5 + (3 * idle + 1) / 2 + 64;
+      while (!line_writes.exists(line) && edge_count < deadline && !run_done) begin
+        @(negedge clk);
+      end
+      if (!line_writes.exists(line)) begin
+        fail($sformatf("no L1 write (l1_valid) of line %h of store ROB %0d by edge %0d, while fence ROB %0d completed in cycle %0d and cmp_ready is low",
+                       38'(line >> 6), younger.rob, deadline, fence.rob, fence.cmp_seen_edge - 1));
+      end else begin
+        $display("fence_drain: fence completion in cycle %0d, store line accepted at edge %0d, bound edge %0d",
+                 fence.cmp_seen_edge - 1, l1_last_edge, deadline);
+      end
+    end
+
+    cmp_ready_pct = 100;
+    wait_idle_within(300);
+    rob_given = 0;
+    finish_epoch();
+  endtask
+
   // stores whose lines the configuration in force governs, one store to a line
   function automatic void follow_lines(bench_op op);
     for (int i = 0; i < op.vl; i++) begin
@@ -3302,6 +3538,8 @@
     retire_at_dispatch = 0;
     retire_after_completion = 0;
     translation_bound = 0;
+    rob_given = 0;
+    exact_completion = 0;
     rt_with_dispatch = 0;
     quiet_valid = 0;
     beat_taken_edge = -1;
@@ -3340,6 +3578,12 @@
   initial begin
     #0.2;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+`ifdef VSQ_RTL
+    // only rtl builds define VSQ_RTL, since a flat gate netlist has no u_seq to write into
+    if (test_name == "misaligned_reset") begin
+      dut.u_seq.cut_misaligned_q = 1'b1;
+    end
+`endif
     cycles(6);
     reset_request = 0;
     wait_ready();
@@ -3356,4 +3600,8 @@
       "invalidate": test_invalidate();
       "wrap":       test_wrap();
+      "inval_hold": test_inval_hold();
+      "clean_misaligned": test_clean_misaligned();
+      "misaligned_reset": test_misaligned_reset();
+      "fence_drain": test_fence_drain();
       "config_reuse": test_config_reuse();
       "inval_flush":  test_inval_flush();
