diff -ruN a/rtl/vaf_tag_pipe.sv b/rtl/vaf_tag_pipe.sv
--- a/rtl/vaf_tag_pipe.sv	2026-12-22 20:53:51.155031571 +0000
+++ b/rtl/vaf_tag_pipe.sv	2026-12-22 20:53:51.176498803 +0000
@@ -190,6 +190,7 @@
   logic [1:0]  victim;
   logic        any_eligible;
 
+  logic [3:0]  way_entry;
   logic [3:0]  hit_blocked;
   logic        miss_blocked;
   logic        hit;
@@ -532,12 +533,17 @@
   // A blocked demand lookup stalls and a blocked probe is dropped. A demand
   // lookup that finds a needed sector in error waits here until every older
   // lookup of the line has retired, then requests it again.
+  // A way with a pending sector holds a miss entry, or gets one in the update
+  // ahead, so a request of that way merges without a free entry. The entry is
+  // freed when the R beat of its last read is taken, before the bank write ends
+  // the pending state, so this holds only while the fill buffer is empty.
   always_comb begin
     for (int w = 0; w < 4; w++) begin
+      way_entry[w] = way_pending[w] && !fill_valid;
       if (cmp_prefetch) begin
-        hit_blocked[w] = way_error[w] || ((|way_request[w]) && !miss_room);
+        hit_blocked[w] = way_error[w] || ((|way_request[w]) && !way_entry[w] && !miss_room);
       end else begin
-        hit_blocked[w] = (need_error[w] && way_live[w]) || ((|way_request[w]) && !miss_room) || queue_full;
+        hit_blocked[w] = (need_error[w] && way_live[w]) || ((|way_request[w]) && !way_entry[w] && !miss_room) || queue_full;
       end
     end
   end
