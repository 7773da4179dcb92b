--- a/tb/vsq_tb_pkg.sv
+++ b/tb/vsq_tb_pkg.sv
@@ -64,6 +64,7 @@
   // a branch or fault flush: the doomed micro-ops that follow it in the program are dispatched, then flushed
   class flush_point;
     bench_op after_retire;
+    bench_op after_complete;
     int      doomed_count;
     int      dispatch_limit;
     int      delay;
@@ -73,6 +74,7 @@
 
     function new();
       after_retire = null;
+      after_complete = null;
       doomed_count = 0;
       dispatch_limit = 0;
       delay = 0;
--- a/tb/vsq_tb.sv
+++ b/tb/vsq_tb.sv
@@ -261,6 +261,12 @@
 
   bench_op      open_fences [$];
 
+  // retires at the dispatch edge, and the settings of the configuration retired last
+  bit           rt_with_dispatch;
+  bench_op      slot_last [16];
+  bit [7:0]     cfg_idle_now;
+  bit           cfg_merge_now;
+
   // tlb partner
   typedef struct {
     bit [31:0] ppn;
@@ -271,6 +277,7 @@
   bit           store_pages [bit [35:0]];
   bit           invalidate_block;
   bench_op      invalidate_op;
+  bench_op      translation_watch [$];
 
   // l1 partner
   byte unsigned image [longint unsigned];
@@ -285,6 +292,8 @@
   bit [37:0]    l1_prev_addr;
   bit [63:0]    l1_prev_mask;
   bit [511:0]   l1_prev_data;
+  bench_op      line_store [longint unsigned];
+  bit [63:0]    line_expected [longint unsigned];
 
   // load pipes
   query_t       inflight [2][$];
@@ -319,6 +328,9 @@
   int  query_pct;
   int  query_region;        // 0 near stores, 1 far away
   bit  check_duplicates;
+  bit  retire_at_dispatch;
+  bit  retire_after_completion;
+  int  translation_bound;
   longint progress_edge;
 
   // scenario counters
@@ -333,6 +345,8 @@
   int  count_blocking;
   int  count_faults;
   int  count_queries;
+  int  count_retire_at_dispatch;
+  int  count_config_slot_reuse;
 
   // common tasks
 
@@ -469,6 +483,12 @@
     early_after_flush = 0;
     invalidate_block = 0;
     invalidate_op = null;
+    translation_watch.delete();
+    line_store.delete();
+    line_expected.delete();
+    cfg_idle_now = 8'd64;
+    cfg_merge_now = 1;
+    rt_with_dispatch = 0;
     dp_current = null;
     dp_after_flush = 0;
     sd_current = null;
@@ -788,6 +808,10 @@
       invalidate_block = 0;
       invalidate_op = null;
     end
+    if (op.kind == KIND_CONFIG) begin
+      cfg_idle_now = op.cfg_idle;
+      cfg_merge_now = op.cfg_merge;
+    end
   endfunction
 
   function automatic void free_finished();
@@ -811,6 +835,7 @@
     next_seq++;
     live.push_back(op);
     model.add(op);
+    slot_last[op.tag[3:0]] = op;
     next_tag = op.tag + 5'd1;
     next_rob = op.rob + 8'd1;
     if (flush_state == 1 && op.doomed) begin
@@ -968,6 +993,9 @@
         return 0;
       end
     end
+    if (active_flush.after_complete != null && !active_flush.after_complete.completed) begin
+      return 0;
+    end
     if (k < flush_wait_edge + active_flush.delay) begin
       return 0;
     end
@@ -1014,6 +1042,9 @@
     end
     // a store larger than the queue completes only once it is retired
     if (!op.completed) begin
+      if (retire_after_completion && op.kind == KIND_STORE) begin
+        return;
+      end
       if (op.kind == KIND_INVALIDATE || !(prng.chance(early_retire_pct) || k > op.dispatch_edge + 64)) begin
         return;
       end
@@ -1024,6 +1055,44 @@
     rt_current = op;
   endfunction
 
+  // the micro-op on the dispatch port is retired at its own dispatch edge when nothing older waits
+  function automatic void pair_retire();
+    if (!retire_at_dispatch || drive_rt_valid || !drive_dp_valid || dp_current == null) begin
+      return;
+    end
+    if (dp_current.doomed || dp_current.kind == KIND_INVALIDATE || flush_state != 0) begin
+      return;
+    end
+    if (oldest_unretired() != null || store_retired_incomplete()) begin
+      return;
+    end
+    drive_rt_valid = 1;
+    drive_rt_flush = 0;
+    drive_rt_rob = dp_current.rob;
+    rt_current = dp_current;
+    rt_with_dispatch = 1;
+  endfunction
+
+  // Both readies are registers, so at the falling edge they show whether the next edge takes
+  // both transfers. The retire is withdrawn otherwise, since it must never come before its dispatch.
+  function automatic void withdraw_lone_retire();
+    if (rt_with_dispatch && !(dp_ready && rt_ready)) begin
+      drive_rt_valid = 0;
+      rt_current = null;
+      rt_with_dispatch = 0;
+    end
+  endfunction
+
+  function automatic void note_slot_reuse();
+    bench_op last;
+    count_retire_at_dispatch++;
+    last = slot_last[dp_current.tag[3:0]];
+    if (last != null && last.kind == KIND_CONFIG && dp_current.kind != KIND_CONFIG
+        && (last.cfg_idle != cfg_idle_now || last.cfg_merge != cfg_merge_now)) begin
+      count_config_slot_reuse++;
+    end
+  endfunction
+
   function automatic void decide_cmp_ready(longint k);
     if (active_flush != null && active_flush.hold_completion && flush_state != 0) begin
       drive_cmp_ready = 0;
@@ -1084,8 +1153,73 @@
     drive_tlb_req_ready = prng.chance(tlb_req_ready_pct);
   endfunction
 
+  function automatic bit store_touches(bench_op op, bit [35:0] vpn);
+    for (int f = 0; f < op.nf; f++) begin
+      for (int i = 0; i < op.vl; i++) begin
+        bit [47:0] first;
+        bit [47:0] last;
+        first = op.element_va(f, i);
+        last = first + 48'(op.element_bytes() - 1);
+        if (first[47:12] == vpn || last[47:12] == vpn) begin
+          return 1;
+        end
+      end
+    end
+    return 0;
+  endfunction
+
+  // a watched store, whose pages the table cannot hold, asks for one of them within the bound
+  function automatic void watch_translation(longint k);
+    bench_op waiting [$];
+    foreach (translation_watch[n]) begin
+      bench_op op;
+      op = translation_watch[n];
+      if (op.flushed || (op.dispatched && tlb_req_valid && store_touches(op, tlb_req_vpn))) begin
+        continue;
+      end
+      if (op.dispatched && k - 1 >= op.dispatch_edge + translation_bound) begin
+        fail($sformatf("no TLB request (tlb_req_valid) for store ROB %0d tag %0d from its dispatch at edge %0d through cycle %0d",
+                       op.rob, op.tag, op.dispatch_edge, k - 1));
+      end else begin
+        waiting.push_back(op);
+      end
+    end
+    translation_watch = waiting;
+  endfunction
+
   // l1
 
+  // A followed store's line leaves whole with merging on, and one word a write with merging off.
+  // A partial line waits for its idle time, or for a fence when the idle time is 0.
+  function automatic void check_writeout(longint unsigned line_pa, longint k);
+    bench_op   op;
+    bit [63:0] expected;
+    bit        single;
+    if (!line_store.exists(line_pa)) begin
+      return;
+    end
+    op = line_store[line_pa];
+    expected = line_expected[line_pa];
+    if (!cfg_merge_now) begin
+      single = 0;
+      for (int w = 0; w < 8; w++) begin
+        single |= l1_mask == (64'hff << (w * 8));
+      end
+      if (!single || (l1_mask & ~expected) != 0) begin
+        fail($sformatf("L1 write of line %h has mask %h, expected one word of %h with merge 0 and idle time %0d in force",
+                       l1_addr, l1_mask, expected, cfg_idle_now));
+      end
+    end else if (l1_mask != expected) begin
+      fail($sformatf("L1 write of line %h has mask %h, expected the whole mask %h with merge 1 and idle time %0d in force",
+                     l1_addr, l1_mask, expected, cfg_idle_now));
+    end else if (expected != '1 && cfg_idle_now != 0 && k < op.dispatch_edge + cfg_idle_now) begin
+      fail($sformatf("L1 write of partial line %h %0d cycles after its store's dispatch at edge %0d, with idle time %0d in force",
+                     l1_addr, k - op.dispatch_edge, op.dispatch_edge, cfg_idle_now));
+    end else if (expected != '1 && cfg_idle_now == 0 && open_fences.size() == 0) begin
+      fail($sformatf("L1 write of partial line %h without a fence, with idle time 0 in force", l1_addr));
+    end
+  endfunction
+
   function automatic void l1_edge(longint k, bit judge);
     longint unsigned line_pa;
     if (!(l1_valid && l1_ready)) begin
@@ -1107,6 +1241,7 @@
           break;
         end
       end
+      check_writeout(line_pa, k);
     end
     for (int b = 0; b < 64; b++) begin
       if (l1_mask[b]) begin
@@ -1535,6 +1670,7 @@
     bit     sd_taken;
     bit     rt_taken;
     bit     cmp_taken;
+    bit     paired;
     bit     fresh;
 
     edge_count++;
@@ -1563,6 +1699,8 @@
     rt_taken = drive_rt_valid && rt_ready;
     cmp_taken = cmp_valid && cmp_ready;
     flush_taken = rt_taken && drive_rt_flush;
+    paired = rt_taken && rt_with_dispatch;
+    rt_with_dispatch = 0;
 
     if (cmp_withdraw_ok && (!cmp_valid || cmp_taken)) begin
       cmp_withdraw_ok = 0;
@@ -1596,6 +1734,7 @@
         rt_taken = 0;
         cmp_taken = 0;
         flush_taken = 0;
+        paired = 0;
       end
       if (cmp_valid && !fresh && (!prev_cmp_valid || prev_cmp_ready || prev_cmp_rob != cmp_rob)) begin
         bench_op seen;
@@ -1611,6 +1750,16 @@
         take_completion(k);
         progress_edge = k;
       end
+
+      // a retire at the dispatch edge needs its micro-op dispatched first
+      if (paired) begin
+        if (!dp_taken || dp_current == null) begin
+          fail("bench: a retire at the dispatch edge was taken without its dispatch");
+        end else begin
+          note_slot_reuse();
+          take_dispatch(k);
+        end
+      end
       if (rt_taken) begin
         if (drive_rt_flush) begin
           take_flush(k);
@@ -1619,7 +1768,7 @@
         end
         progress_edge = k;
       end
-      if (dp_taken && dp_current != null) begin
+      if (dp_taken && dp_current != null && !paired) begin
         take_dispatch(k);
       end
       if (sd_taken && sd_current != null) begin
@@ -1635,9 +1784,11 @@
       mark_busy_queries(k);
       free_finished();
       tlb_edge(k);
+      watch_translation(k);
 
       decide_rob(k, rt_taken);
       decide_dispatch(k, dp_taken);
+      pair_retire();
       decide_beat(k, sd_taken);
       decide_cmp_ready(k);
       decide_queries(k);
@@ -1669,6 +1820,7 @@
   end
 
   always @(negedge clk) begin
+    withdraw_lone_retire();
     rst_n <= drive_rst_n;
     dp_valid <= drive_dp_valid;
     dp_kind <= drive_dp_kind;
@@ -1942,6 +2094,33 @@
     end
   endtask
 
+  // a run that waits for a completion that never comes ends here, not at the watchdog
+  task automatic wait_idle_within(int limit);
+    longint start;
+    start = edge_count;
+    while (!unit_idle() && !run_done && edge_count < start + limit) begin
+      @(negedge clk);
+    end
+    if (!unit_idle() && !run_done) begin
+      bench_op waiting;
+      waiting = null;
+      foreach (live[n]) begin
+        if (!live[n].completed && waiting == null) begin
+          waiting = live[n];
+        end
+      end
+      if (waiting != null) begin
+        fail($sformatf("no completion (cmp_valid) for %s ROB %0d tag %0d in the %0d cycles after its dispatch at edge %0d",
+                       waiting.kind.name(), waiting.rob, waiting.tag, edge_count - waiting.dispatch_edge,
+                       waiting.dispatch_edge));
+      end else begin
+        fail($sformatf("unit not idle %0d cycles after edge %0d: %0d micro-ops in flight, %0d waiting, flush state %0d",
+                       limit, start, live.size(), pending.size(), flush_state));
+      end
+      run_done = 1;
+    end
+  endtask
+
   task automatic wait_dispatched();
     while ((pending.size() > 0 || flush_state != 0) && !run_done) begin
       @(negedge clk);
@@ -2881,6 +3060,137 @@
     finish_epoch();
   endtask
 
+  // stores whose lines the configuration in force governs, one store to a line
+  function automatic void follow_lines(bench_op op);
+    for (int i = 0; i < op.vl; i++) begin
+      longint unsigned pa;
+      longint unsigned line;
+      pa = longint'(op.element_pa(0, i));
+      line = pa & ~64'h3f;
+      if (!line_expected.exists(line)) begin
+        line_expected[line] = 0;
+      end
+      line_expected[line] |= ((64'd1 << op.element_bytes()) - 1) << (pa & 64'h3f);
+      line_store[line] = op;
+    end
+  endfunction
+
+  function automatic void check_line_counts();
+    foreach (line_expected[line]) begin
+      int expected;
+      int writes;
+      expected = cfg_merge_now ? 1 : $countones(line_expected[line]) / 8;
+      writes = line_writes.exists(line) ? line_writes[line] : 0;
+      if (writes != expected) begin
+        fail($sformatf("line %h written %0d times, expected %0d with merge %b and idle time %0d in force", line >> 6,
+                       writes, expected, cfg_merge_now, cfg_idle_now));
+      end
+    end
+    line_store.delete();
+    line_expected.delete();
+  endfunction
+
+  // Each round fills fifteen slots with configurations of one setting, then retires one of
+  // another. The stores after it reuse those slots and are retired at their own dispatch edge.
+  task automatic test_config_reuse();
+    bit [7:0] old_idle [4] = '{8, 0, 64, 3};
+    bit       old_merge [4] = '{0, 0, 1, 1};
+    bit [7:0] new_idle [4] = '{64, 0, 0, 0};
+    bit       new_merge [4] = '{1, 1, 0, 1};
+    set_stalls(0);
+    query_pct = 30;
+    query_region = 1;
+    retire_at_dispatch = 1;
+    for (int round = 0; round < 4; round++) begin
+      int reused;
+      reused = count_config_slot_reuse;
+      for (int n = 0; n < MAX_IN_FLIGHT - 1; n++) begin
+        push(make_config(old_idle[round], old_merge[round]));
+      end
+      push(make_config(new_idle[round], new_merge[round]));
+      wait_idle();
+
+      // five whole lines and one partial line, each store alone in the unit
+      for (int n = 0; n < 6; n++) begin
+        bench_op op;
+        op = make_unit_store({region_vpn + 36'(round), 12'(n * 128)}, 1, 3, (n == 5) ? 2 : 8);
+        follow_lines(op);
+        push(op);
+        wait_idle();
+      end
+      cycles(200);
+      push(make_fence());
+      wait_idle();
+      if (run_done) begin
+        return;
+      end
+      check_line_counts();
+      if (count_config_slot_reuse == reused) begin
+        fail($sformatf("round %0d retired nothing at its dispatch edge into a slot of a configuration not in force", round));
+      end
+    end
+    retire_at_dispatch = 0;
+    push(make_config(8'd64, 1));
+    finish_epoch();
+    $display("retired at the dispatch edge %0d, into a slot of a configuration not in force %0d", count_retire_at_dispatch,
+             count_config_slot_reuse);
+  endtask
+
+  // An invalidate that has completed, and so holds translation, is flushed, and the next store goes
+  // with the flush and takes its tag. Stores retire only once complete, so a hold that outlives the
+  // invalidate stops the unit. An idle unit raises tlb_req_valid five edges after a dispatch, and
+  // the bound of 32 cycles leaves room for a busy sequencer.
+  task automatic test_inval_flush();
+    set_stalls(0);
+    query_pct = 40;
+    query_region = 0;
+    retire_after_completion = 1;
+    translation_bound = 32;
+    for (int round = 0; round < 20; round++) begin
+      bench_op    doomed [$];
+      flush_point point;
+      bench_op    first;
+      bench_op    second;
+      bit [35:0]  page;
+      page = region_vpn + 36'(3 * (round % 5));
+
+      // port stalls in half the rounds, with the TLB always ready
+      if (round % 4 >= 2) begin
+        set_stalls(1);
+        retire_pct = 100;
+        tlb_req_ready_pct = 100;
+      end else begin
+        set_stalls(0);
+      end
+
+      // an older store still in flight in odd rounds
+      if (round % 2 == 1) begin
+        push(make_unit_store({page, 12'(round * 64)}, 2, 3, 4));
+      end
+      doomed.push_back(make_invalidate(null));
+      point = new_flush(1, round % 4);
+      point.after_complete = doomed[0];
+      point.dispatch_at_edge = 1;
+      push_flush(point, doomed);
+      first = make_unit_store({page + 36'd1, 12'(round * 64)}, 1, 3, 4);
+      second = make_unit_store({page + 36'd2, 12'(round * 64)}, 2, 2, 6);
+      translation_watch.push_back(first);
+      translation_watch.push_back(second);
+      push(first);
+      push(second);
+      wait_idle_within(400);
+      if (run_done) begin
+        return;
+      end
+    end
+    retire_after_completion = 0;
+    translation_bound = 0;
+    finish_epoch();
+    if (count_dispatch_at_flush < 10) begin
+      fail($sformatf("only %0d of 20 stores dispatched at the edge of the invalidate's flush", count_dispatch_at_flush));
+    end
+  endtask
+
   function automatic void finish_run();
     $display("flushes %0d, faults %0d, queries %0d, stale replays %0d, busy replays %0d, clear checks %0d, blocking checks %0d",
              count_flushes, count_faults, count_queries, count_stale_replayed, count_busy_replays, count_must_clear,
@@ -2989,6 +3299,10 @@
     directed_query = 0;
     retire_hold = 0;
     check_duplicates = 1;
+    retire_at_dispatch = 0;
+    retire_after_completion = 0;
+    translation_bound = 0;
+    rt_with_dispatch = 0;
     quiet_valid = 0;
     beat_taken_edge = -1;
     count_held_beat_withdrawn = 0;
@@ -3001,6 +3315,8 @@
     count_blocking = 0;
     count_faults = 0;
     count_queries = 0;
+    count_retire_at_dispatch = 0;
+    count_config_slot_reuse = 0;
     region_vpn = 36'h1_2340 + 36'(prng.range(0, 255) * 16);
     build_map = new();
     tlb_map = build_map;
@@ -3039,6 +3355,8 @@
       "remask":     test_remask();
       "invalidate": test_invalidate();
       "wrap":       test_wrap();
+      "config_reuse": test_config_reuse();
+      "inval_flush":  test_inval_flush();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
