diff -ruN a/rtl/maritsa_vaf.sv b/rtl/maritsa_vaf.sv
--- a/rtl/maritsa_vaf.sv	2026-12-23 02:32:15.064816290 +0000
+++ b/rtl/maritsa_vaf.sv	2026-12-23 02:32:15.071544564 +0000
@@ -541,7 +541,11 @@
   logic [1:0]  rid_sector;
   logic [5:0]  rid_set;
   logic [1:0]  rid_way;
+  logic        rid_frees;
   logic        rid_retire;
+  logic [1:0]  freed_valid;
+  logic [1:0][5:0] freed_set;
+  logic [1:0][1:0] freed_way;
 
   vaf_tag_pipe u_tag_pipe (
     .clk                (clk_core),
@@ -593,6 +597,9 @@
     .fill_error         (fill_error),
     .fill_write         (fill_write),
     .fill_idle          (fill_idle),
+    .freed_valid        (freed_valid),
+    .freed_set          (freed_set),
+    .freed_way          (freed_way),
     .fill_set           (fill_set),
     .fill_way           (fill_way),
     .fill_sector        (fill_sector),
@@ -632,6 +639,7 @@
     .rid_sector   (rid_sector),
     .rid_set      (rid_set),
     .rid_way      (rid_way),
+    .rid_frees    (rid_frees),
     .rid_retire   (rid_retire)
   );
 
@@ -694,7 +702,14 @@
     .rid_sector   (rid_sector),
     .rid_set      (rid_set),
     .rid_way      (rid_way),
+    .rid_frees    (rid_frees),
     .rid_retire   (rid_retire),
+    .miss_valid   (miss_valid),
+    .miss_set     (miss_set),
+    .miss_way     (miss_way),
+    .freed_valid  (freed_valid),
+    .freed_set    (freed_set),
+    .freed_way    (freed_way),
     .fill_valid   (fill_valid),
     .fill_force   (fill_force),
     .fill_error   (fill_error),
diff -ruN a/rtl/vaf_fill.sv b/rtl/vaf_fill.sv
--- a/rtl/vaf_fill.sv	2026-12-23 02:32:15.064750677 +0000
+++ b/rtl/vaf_fill.sv	2026-12-23 02:32:15.071479863 +0000
@@ -18,8 +18,16 @@
   output logic [1:0]   rid_sector,
   input  logic [5:0]   rid_set,
   input  logic [1:0]   rid_way,
+  input  logic         rid_frees,
   output logic         rid_retire,
 
+  input  logic         miss_valid,
+  input  logic [5:0]   miss_set,
+  input  logic [1:0]   miss_way,
+  output logic [1:0]   freed_valid,
+  output logic [1:0][5:0] freed_set,
+  output logic [1:0][1:0] freed_way,
+
   output logic         fill_valid,
   output logic         fill_force,
   output logic [5:0]   fill_set,
@@ -52,6 +60,8 @@
   logic [1:0][1:0] slot_sector;
   logic [1:0]      slot_error;
   logic [1:0][255:0] slot_data;
+  logic [1:0]      slot_valid;
+  logic [1:0]      slot_freed;
 
   // R beat intake
   assign r_ready = (count != 2'd2);
@@ -89,6 +99,22 @@
       data_q <= r_data;
     end
 
+    // A slot whose beat freed its miss entry, until a request of the same way gets a new one
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        slot_freed[k] <= 1'b0;
+      end else if (slot_load) begin
+        slot_freed[k] <= push && rid_frees;
+      end else if (miss_valid && (miss_set == set_q) && (miss_way == way_q)) begin
+        slot_freed[k] <= 1'b0;
+      end
+    end
+
+    assign slot_valid[k] = (count == 2'd2) || ((count == 2'd1) && (head == 1'(k)));
+    assign freed_valid[k] = slot_valid[k] && slot_freed[k];
+    assign freed_set[k] = set_q;
+    assign freed_way[k] = way_q;
+
     assign slot_set[k] = set_q;
     assign slot_way[k] = way_q;
     assign slot_sector[k] = sector_q;
diff -ruN a/rtl/vaf_miss_table.sv b/rtl/vaf_miss_table.sv
--- a/rtl/vaf_miss_table.sv	2026-12-23 02:32:15.064007245 +0000
+++ b/rtl/vaf_miss_table.sv	2026-12-23 02:32:15.070834094 +0000
@@ -31,6 +31,7 @@
   input  logic [1:0]  rid_sector,
   output logic [5:0]  rid_set,
   output logic [1:0]  rid_way,
+  output logic        rid_frees,
   input  logic        rid_retire
 );
 
@@ -217,13 +218,18 @@
     end
   end
 
+  // A beat frees its entry when it is the entry's last read and no request merges into
+  // the entry in the same cycle.
   always_comb begin
     rid_set = 6'd0;
     rid_way = 2'd0;
+    rid_frees = 1'b0;
     for (int e = 0; e < N_MSHR; e++) begin
       if (rid_entry == 6'(e)) begin
         rid_set = entry_set[e];
         rid_way = entry_way[e];
+        rid_frees = !(|entry_request[e]) && !(|(entry_outstanding[e] & ~(4'd1 << rid_sector)))
+                  && !(miss_valid && cam_hit[e]);
       end
     end
   end
diff -ruN a/rtl/vaf_tag_pipe.sv b/rtl/vaf_tag_pipe.sv
--- a/rtl/vaf_tag_pipe.sv	2026-12-23 02:32:15.064454012 +0000
+++ b/rtl/vaf_tag_pipe.sv	2026-12-23 02:32:15.069962182 +0000
@@ -63,6 +63,9 @@
   input  logic        fill_error,
   input  logic        fill_write,
   input  logic        fill_idle,
+  input  logic [1:0]  freed_valid,
+  input  logic [1:0][5:0] freed_set,
+  input  logic [1:0][1:0] freed_way,
 
   input  logic        bist_sel,
   input  logic        bist_ce,
@@ -190,6 +193,8 @@
   logic [1:0]  victim;
   logic        any_eligible;
 
+  logic [3:0]  way_entry;
+  logic [3:0]  way_freed;
   logic [3:0]  hit_blocked;
   logic        miss_blocked;
   logic        hit;
@@ -532,12 +537,22 @@
   // A blocked demand lookup stalls and a blocked probe is dropped. A demand
   // lookup that finds a needed sector in error waits here until every older
   // lookup of the line has retired, then requests it again.
+  // A way with a pending sector holds a miss entry, or gets one in the update
+  // ahead, so a request of that way merges without a free entry. The one exception
+  // is a way whose last read's R beat sits in the fill buffer, since the entry is
+  // freed when that beat is taken, before the bank write ends the pending state. A
+  // beat taken in this cycle leaves its freed entry for the merge.
   always_comb begin
     for (int w = 0; w < 4; w++) begin
+      way_freed[w] = 1'b0;
+      for (int k = 0; k < 2; k++) begin
+        way_freed[w] = way_freed[w] || (freed_valid[k] && (freed_set[k] == cmp_set) && (freed_way[k] == 2'(w)));
+      end
+      way_entry[w] = way_pending[w] && !(way_freed[w] && !(miss_valid && (miss_set == cmp_set) && (miss_way == 2'(w))));
       if (cmp_prefetch) begin
-        hit_blocked[w] = way_error[w] || ((|way_request[w]) && !miss_room);
+        hit_blocked[w] = way_error[w] || ((|way_request[w]) && !way_entry[w] && !miss_room);
       end else begin
-        hit_blocked[w] = (need_error[w] && way_live[w]) || ((|way_request[w]) && !miss_room) || queue_full;
+        hit_blocked[w] = (need_error[w] && way_live[w]) || ((|way_request[w]) && !way_entry[w] && !miss_room) || queue_full;
       end
     end
   end
