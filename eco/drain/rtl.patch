--- a/rtl/mus_drain.sv
+++ b/rtl/mus_drain.sv
@@ -245,6 +245,7 @@
   logic [NUM_BANKS-1:0][1:0] way_ready;
   logic [NUM_BANKS-1:0][1:0] way_skip;
   logic [NUM_BANKS-1:0][1:0] way_candidate;
+  logic [NUM_BANKS-1:0][1:0] way_partner_merges;
   logic [NUM_BANKS-1:0][1:0] entry_open;
   logic [NUM_BANKS-1:0][1:0] entry_hit;
   logic [NUM_BANKS-1:0][1:0] entry_absent;
@@ -267,8 +268,13 @@
         way_slot[b][w] = set_slot_q[b][w];
         way_low[b][w] = set_index_q[b] ^ tag_fold(set_tag_q[b][w]);
         way_ready[b][w] = way_open[b][w] && set_hit_q[b][w] && !op_valid_q[set_macro_q[b][w]];
-        way_skip[b][w] = way_open[b][w] && way_moving[b][w] && way_may_skip[b][w];
-        way_candidate[b][w] = way_open[b][w] && way_absent[b][w] && !set_parked_q[b][w];
+        way_partner_merges[b][w] = set_way_valid_q[b][!w] && ((set_equal_q[b][!w] & slot_present) != '0 || set_merged_q[b][!w]);
+
+        // a waiting set releases its other ways once one has merged, and asks for no load
+        // while a way can merge without one, because its wait holds every bank's host stream
+        way_skip[b][w] = way_open[b][w] && way_may_skip[b][w] && (way_moving[b][w] || (set_wait_q[b] && !way_hit[b][w]));
+        way_candidate[b][w] = way_open[b][w] && way_absent[b][w] && !set_parked_q[b][w]
+                           && !(set_wait_q[b] && way_partner_merges[b][w]);
       end
       merge_request[b] = way_ready[b] != 2'b00;
       for (int e = 0; e < 2; e++) begin
