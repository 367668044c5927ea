diff -ruN a/rtl/maritsa_vaf.sv b/rtl/maritsa_vaf.sv
--- a/rtl/maritsa_vaf.sv	2026-12-22 21:23:03.611847177 +0000
+++ b/rtl/maritsa_vaf.sv	2026-12-22 21:23:03.618686859 +0000
@@ -505,6 +505,7 @@
   logic [7:0]   r_id;
   logic [1:0]   r_resp;
   logic         r_last;
+  logic         r_early;
 
   // Tag pipe, miss table, lookup queue and fill
   logic        miss_valid;
@@ -685,6 +686,7 @@
     .r_data       (r_data),
     .r_id         (r_id),
     .r_resp       (r_resp),
+    .r_early      (r_early),
     .rid_entry    (rid_entry),
     .rid_sector   (rid_sector),
     .rid_hit      (rid_hit),
@@ -800,6 +802,7 @@
     .r_id        (r_id),
     .r_resp      (r_resp),
     .r_last      (r_last),
+    .r_early     (r_early),
     .l2_arvalid  (l2_arvalid),
     .l2_arready  (l2_arready),
     .l2_araddr   (l2_araddr),
diff -ruN a/rtl/vaf_fill.sv b/rtl/vaf_fill.sv
--- a/rtl/vaf_fill.sv	2026-12-22 21:23:03.612391556 +0000
+++ b/rtl/vaf_fill.sv	2026-12-22 21:23:03.617643917 +0000
@@ -12,6 +12,7 @@
   input  logic [255:0] r_data,
   input  logic [7:0]   r_id,
   input  logic [1:0]   r_resp,
+  input  logic         r_early,
 
   output logic [5:0]   rid_entry,
   output logic [1:0]   rid_sector,
@@ -58,7 +59,7 @@
   assign take = r_valid && r_ready;
   assign rid_entry = r_id[7:2];
   assign rid_sector = r_id[1:0];
-  assign push = take && rid_hit;
+  assign push = take && rid_hit && !r_early;
   assign rid_retire = push;
   assign write_slot = head ^ (count == 2'd1);
 
@@ -150,7 +151,7 @@
     end else begin
       ev_slverr <= take && (r_resp == 2'd2);
       ev_decerr <= take && (r_resp == 2'd3);
-      ev_bad_rid <= take && !rid_hit;
+      ev_bad_rid <= take && !push;
     end
   end
 
diff -ruN a/rtl/vaf_l2_port.sv b/rtl/vaf_l2_port.sv
--- a/rtl/vaf_l2_port.sv	2026-12-22 21:23:03.612447731 +0000
+++ b/rtl/vaf_l2_port.sv	2026-12-22 21:23:03.618750789 +0000
@@ -23,6 +23,7 @@
   output logic [7:0]   r_id,
   output logic [1:0]   r_resp,
   output logic         r_last,
+  output logic         r_early,
 
   // AR pins
   output logic         l2_arvalid,
@@ -97,6 +98,15 @@
   logic                r_skid_clk;
   logic [R_WIDTH-1:0]  r_out;
 
+  // R beats ahead of their AR
+  logic                ar_sent;
+  logic [7:0]          ar_sent_id;
+  logic [7:0]          r_pin_id;
+  logic                r_pin_unsent;
+  logic                r_pin_early;
+  logic                r_pin_early_q;
+  logic                r_skid_early;
+
   assign function_mode = ~wbr_shift & ~wbr_extest;
 
   // AR buffer write
@@ -163,7 +173,7 @@
   );
 
   // AR output flops
-  // l2_arready reaches only the load enable of these flops and of the read pointer.
+  // l2_arready reaches only ar_sent and the load enable of these flops and of the read pointer.
   assign ar_open = ~l2_arvalid | arready;
   assign ar_show = function_mode & ar_open & ar_next_valid;
 
@@ -316,6 +326,7 @@
 
   always_ff @(posedge r_skid_clk) begin
     r_skid <= r_pin;
+    r_skid_early <= r_pin_early;
   end
 
   // To the fill unit
@@ -326,4 +337,45 @@
   assign r_last = r_out[10];
   assign r_data = r_out[R_WIDTH-1:11];
 
+  // R beats ahead of their AR
+  // A beat counts for a read only if the read's AR transferred at an edge before the
+  // beat's own R transfer. In its first cycle in the pin flops the beat is compared with
+  // the reads still in the miss table's AR register, the AR buffer and the AR output flops,
+  // and with the read that transferred at that edge. The verdict then stays with the beat
+  // while it waits in the pin flops or the skid, because its read can transfer meanwhile.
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
+  // verdict of a kept beat
+  assign r_pin_early = r_pin_early_q | r_pin_unsent;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      r_pin_early_q <= 1'b0;
+    end else begin
+      r_pin_early_q <= r_pin_kept & r_pin_early;
+    end
+  end
+
+  assign r_early = r_skid_valid ? r_skid_early : r_pin_early;
+
 endmodule
