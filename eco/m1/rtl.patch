--- a/rtl/vsq_seq.sv
+++ b/rtl/vsq_seq.sv
@@ -655,13 +655,14 @@
   assign push_page0 = miss0 ? victim : index0;
   assign push_page1 = miss1 ? victim : (need1 & same_page & miss0) ? victim : index1;
 
-  // no translation for younger stores until the invalidate retires
+  // no translation for younger stores until the invalidate retires or is flushed. The hold
+  // ends in the flush cycle itself, since a dispatch at that edge can refill the slot.
   always_ff @(posedge clk) begin
     if (rst) begin
       hold_q <= 1'b0;
     end else if (inval_start) begin
       hold_q <= 1'b1;
-    end else if (!unretired[hold_tag_q[3:0]]) begin
+    end else if (!unretired[hold_tag_q[3:0]] | (flush_now & flush_kill[hold_tag_q[3:0]])) begin
       hold_q <= 1'b0;
     end
   end
--- a/rtl/vsq_stores.sv
+++ b/rtl/vsq_stores.sv
@@ -367,7 +367,8 @@
   assign oldest_tag = oldest_q;
   assign unretired = live_q & ~retired_q;
 
-  // configuration takes effect at retire
+  // configuration takes effect at retire. A slot that is written at the retire edge still
+  // holds the kind of its previous micro-op, and only the dispatch port register counts then.
   logic [7:0] cfg_idle_q;
   logic       cfg_merge_q;
 
@@ -378,7 +379,7 @@
     end else if (retire_now & write_hit[retire_q[3:0]] & (dq_kind == KIND_CONFIG)) begin
       cfg_idle_q <= dq_cfg_idle;
       cfg_merge_q <= dq_cfg_merge;
-    end else if (retire_now & (kind_q[retire_q[3:0]] == KIND_CONFIG)) begin
+    end else if (retire_now & !write_hit[retire_q[3:0]] & (kind_q[retire_q[3:0]] == KIND_CONFIG)) begin
       cfg_idle_q <= idle_q[retire_q[3:0]];
       cfg_merge_q <= merge_q[retire_q[3:0]];
     end
