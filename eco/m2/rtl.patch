--- a/rtl/vsq_seq.sv
+++ b/rtl/vsq_seq.sv
@@ -382,7 +382,8 @@
   assign gen_advance = gen_valid & vq_room_q & !flush_now;
   assign gen_done = gen_advance & gen_store_last;
   assign gen_start = head_valid & !head_inval & !hold_q & !flush_now & (!gen_valid | gen_done);
-  assign inval_start = head_valid & head_inval & !gen_valid & vq_empty & (aq_used == '0) & req_empty & !flush_now;
+  // one hold register follows one invalidate, so the next one starts once the hold has ended
+  assign inval_start = head_valid & head_inval & !hold_q & !gen_valid & vq_empty & (aq_used == '0) & req_empty & !flush_now;
   assign buf_pop = gen_start | inval_start;
   assign vq_push = gen_advance;
 
@@ -949,7 +950,7 @@
     end else begin
       cut_valid = cut_in_valid;
       cut_segment = cut_segment_q;
-      cut_misaligned = cut_misaligned_q;
+      cut_misaligned = cut_in_valid & cut_misaligned_q;
     end
   end
 
--- a/rtl/vsq_stores.sv
+++ b/rtl/vsq_stores.sv
@@ -407,7 +407,7 @@
   assign flush_valid = flush_valid_q;
   assign flush_tag = flush_tag_q;
 
-  // retired, and no live fence older
+  // retired, and no incomplete fence older
   logic [15:0] fence_live;
   logic [15:0] fence_rotated;
   logic [3:0]  fence_distance;
@@ -417,7 +417,7 @@
 
   always_comb begin
     for (int d = 0; d < 16; d++) begin
-      fence_live[d] = live_q[d] & (kind_q[d] == KIND_FENCE);
+      fence_live[d] = live_q[d] & (kind_q[d] == KIND_FENCE) & !complete_q[d];
     end
     for (int d = 0; d < 16; d++) begin
       fence_rotated[d] = fence_live[4'(head + 4'(d))];
