diff -ruN a/rtl/maritsa_vaf.sv b/rtl/maritsa_vaf.sv
--- a/rtl/maritsa_vaf.sv	2026-12-23 02:32:15.033649382 +0000
+++ b/rtl/maritsa_vaf.sv	2026-12-23 02:32:15.040603569 +0000
@@ -505,6 +505,9 @@
   logic [7:0]   r_id;
   logic [1:0]   r_resp;
   logic         r_last;
+  logic         r_expected;
+  logic [7:0]   r_pin_id;
+  logic         r_pin_outstanding;
 
   // Tag pipe, miss table, lookup queue and fill
   logic        miss_valid;
@@ -536,7 +539,6 @@
   logic [3:0]  read_sectors;
   logic [5:0]  rid_entry;
   logic [1:0]  rid_sector;
-  logic        rid_hit;
   logic [5:0]  rid_set;
   logic [1:0]  rid_way;
   logic        rid_retire;
@@ -623,9 +625,11 @@
     .ar_ready     (ar_ready),
     .ar_addr      (ar_addr),
     .ar_id        (ar_id),
+    .beat_entry   (r_pin_id[7:2]),
+    .beat_sector  (r_pin_id[1:0]),
+    .beat_outstanding (r_pin_outstanding),
     .rid_entry    (rid_entry),
     .rid_sector   (rid_sector),
-    .rid_hit      (rid_hit),
     .rid_set      (rid_set),
     .rid_way      (rid_way),
     .rid_retire   (rid_retire)
@@ -685,9 +689,9 @@
     .r_data       (r_data),
     .r_id         (r_id),
     .r_resp       (r_resp),
+    .r_expected   (r_expected),
     .rid_entry    (rid_entry),
     .rid_sector   (rid_sector),
-    .rid_hit      (rid_hit),
     .rid_set      (rid_set),
     .rid_way      (rid_way),
     .rid_retire   (rid_retire),
@@ -800,6 +804,10 @@
     .r_id        (r_id),
     .r_resp      (r_resp),
     .r_last      (r_last),
+    .r_expected  (r_expected),
+    .r_pin_id    (r_pin_id),
+    .r_pin_outstanding (r_pin_outstanding),
+    .rid_retire  (rid_retire),
     .l2_arvalid  (l2_arvalid),
     .l2_arready  (l2_arready),
     .l2_araddr   (l2_araddr),
diff -ruN a/rtl/vaf_fill.sv b/rtl/vaf_fill.sv
--- a/rtl/vaf_fill.sv	2026-12-23 02:32:15.032804210 +0000
+++ b/rtl/vaf_fill.sv	2026-12-23 02:32:15.040541953 +0000
@@ -12,10 +12,10 @@
   input  logic [255:0] r_data,
   input  logic [7:0]   r_id,
   input  logic [1:0]   r_resp,
+  input  logic         r_expected,
 
   output logic [5:0]   rid_entry,
   output logic [1:0]   rid_sector,
-  input  logic         rid_hit,
   input  logic [5:0]   rid_set,
   input  logic [1:0]   rid_way,
   output logic         rid_retire,
@@ -58,7 +58,7 @@
   assign take = r_valid && r_ready;
   assign rid_entry = r_id[7:2];
   assign rid_sector = r_id[1:0];
-  assign push = take && rid_hit;
+  assign push = take && r_expected;
   assign rid_retire = push;
   assign write_slot = head ^ (count == 2'd1);
 
@@ -150,7 +150,7 @@
     end else begin
       ev_slverr <= take && (r_resp == 2'd2);
       ev_decerr <= take && (r_resp == 2'd3);
-      ev_bad_rid <= take && !rid_hit;
+      ev_bad_rid <= take && !push;
     end
   end
 
diff -ruN a/rtl/vaf_l2_port.sv b/rtl/vaf_l2_port.sv
--- a/rtl/vaf_l2_port.sv	2026-12-23 02:32:15.032851659 +0000
+++ b/rtl/vaf_l2_port.sv	2026-12-23 02:32:15.039467372 +0000
@@ -23,6 +23,10 @@
   output logic [7:0]   r_id,
   output logic [1:0]   r_resp,
   output logic         r_last,
+  output logic         r_expected,
+  output logic [7:0]   r_pin_id,
+  input  logic         r_pin_outstanding,
+  input  logic         rid_retire,
 
   // AR pins
   output logic         l2_arvalid,
@@ -97,6 +101,16 @@
   logic                r_skid_clk;
   logic [R_WIDTH-1:0]  r_out;
 
+  // R beat verdict
+  logic                ar_sent;
+  logic [7:0]          ar_sent_id;
+  logic                r_pin_unsent;
+  logic                r_pin_waited;
+  logic                r_pin_expected;
+  logic                r_pin_expected_q;
+  logic                r_retired_ahead;
+  logic                r_skid_expected;
+
   assign function_mode = ~wbr_shift & ~wbr_extest;
 
   // AR buffer write
@@ -163,7 +177,7 @@
   );
 
   // AR output flops
-  // l2_arready reaches only the load enable of these flops and of the read pointer.
+  // l2_arready reaches only ar_sent and the load enable of these flops and of the read pointer.
   assign ar_open = ~l2_arvalid | arready;
   assign ar_show = function_mode & ar_open & ar_next_valid;
 
@@ -316,6 +330,7 @@
 
   always_ff @(posedge r_skid_clk) begin
     r_skid <= r_pin;
+    r_skid_expected <= r_pin_expected & ~r_retired_ahead;
   end
 
   // To the fill unit
@@ -326,4 +341,52 @@
   assign r_last = r_out[10];
   assign r_data = r_out[R_WIDTH-1:11];
 
+  // R beat verdict
+  // A beat counts for a read only if the read was outstanding at the beat's own R transfer,
+  // that is, if its AR transferred at an earlier edge. We judge the beat in its first cycle
+  // in the pin flops: the miss table's outstanding bit for its l2_rid, less the reads still
+  // in the miss table's AR register, the AR buffer and the AR output flops, and the read
+  // that transferred at that edge. The verdict then stays with the beat while it waits in
+  // the pin flops or the skid, since its entry's read can be loaded or transfer meanwhile,
+  // and a beat of the same l2_rid taken ahead of it clears it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ar_sent <= 1'b0;
+    end else begin
+      ar_sent <= function_mode & l2_arvalid & arready;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    ar_sent_id <= l2_arid;
+  end
+
+  // While a read waits in the AR buffer, the other slot holds a second waiting read or the
+  // read in the output flops, so both slots are compared.
+  assign r_pin_id = r_pin[7:0];
+
+  assign r_pin_unsent = (ar_valid & (ar_id == r_pin_id))
+                      | (ar_waiting & (ar_slot[0][47:40] == r_pin_id))
+                      | (ar_waiting & (ar_slot[1][47:40] == r_pin_id))
+                      | (l2_arvalid & (l2_arid == r_pin_id))
+                      | (ar_sent & (ar_sent_id == r_pin_id));
+
+  assign r_pin_expected = r_pin_waited ? r_pin_expected_q : (r_pin_outstanding & ~r_pin_unsent);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      r_pin_waited <= 1'b0;
+      r_pin_expected_q <= 1'b0;
+    end else begin
+      r_pin_waited <= r_pin_kept;
+      r_pin_expected_q <= r_pin_expected;
+    end
+  end
+
+  // A kept pin beat sees no take. One that moves into the skid can follow a beat of its
+  // own l2_rid out of the skid.
+  assign r_retired_ahead = rid_retire & (r_id == r_pin_id);
+
+  assign r_expected = r_skid_valid ? r_skid_expected : r_pin_expected;
+
 endmodule
diff -ruN a/rtl/vaf_miss_table.sv b/rtl/vaf_miss_table.sv
--- a/rtl/vaf_miss_table.sv	2026-12-23 02:32:15.033101216 +0000
+++ b/rtl/vaf_miss_table.sv	2026-12-23 02:32:15.039704636 +0000
@@ -23,9 +23,12 @@
   output logic [39:0] ar_addr,
   output logic [7:0]  ar_id,
 
+  input  logic [5:0]  beat_entry,
+  input  logic [1:0]  beat_sector,
+  output logic        beat_outstanding,
+
   input  logic [5:0]  rid_entry,
   input  logic [1:0]  rid_sector,
-  output logic        rid_hit,
   output logic [5:0]  rid_set,
   output logic [1:0]  rid_way,
   input  logic        rid_retire
@@ -204,14 +207,21 @@
     assign entry_tag[e] = tag_q;
   end
 
-  // R beat lookup
+  // R beat lookups
+  always_comb begin
+    beat_outstanding = 1'b0;
+    for (int e = 0; e < N_MSHR; e++) begin
+      if (beat_entry == 6'(e)) begin
+        beat_outstanding = entry_outstanding[e][beat_sector];
+      end
+    end
+  end
+
   always_comb begin
-    rid_hit = 1'b0;
     rid_set = 6'd0;
     rid_way = 2'd0;
     for (int e = 0; e < N_MSHR; e++) begin
       if (rid_entry == 6'(e)) begin
-        rid_hit = entry_outstanding[e][rid_sector];
         rid_set = entry_set[e];
         rid_way = entry_way[e];
       end
