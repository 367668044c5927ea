diff -ruN a/rtl/maritsa_vaf.sv b/rtl/maritsa_vaf.sv
--- a/rtl/maritsa_vaf.sv	2026-12-21 21:56:38.207002922 +0000
+++ b/rtl/maritsa_vaf.sv	2026-12-21 21:56:41.847313885 +0000
@@ -216,12 +216,14 @@
   logic [11:0] commit_stride;
   logic [11:0] commit_offset;
   logic [2:0]  commit_format;
+  logic        commit_prefetch_off;
   logic        commit_enable;
   logic [2:0]  rb_stream;
   logic [39:0] rb_base;
   logic [11:0] rb_stride;
   logic [11:0] rb_offset;
   logic [2:0]  rb_format;
+  logic        rb_prefetch_off;
   logic        rb_enable;
 
   vaf_apb_slave u_apb_slave (
@@ -247,12 +249,14 @@
     .commit_offset      (commit_offset),
     .commit_format      (commit_format),
     .commit_enable      (commit_enable),
+    .commit_prefetch_off (commit_prefetch_off),
     .rb_stream          (rb_stream),
     .rb_base            (rb_base),
     .rb_stride          (rb_stride),
     .rb_offset          (rb_offset),
     .rb_format          (rb_format),
     .rb_enable          (rb_enable),
+    .rb_prefetch_off    (rb_prefetch_off),
     .ev_hit             (ev_hit),
     .ev_miss            (ev_miss),
     .ev_prefetch        (ev_prefetch),
@@ -303,6 +307,7 @@
   logic         s3_valid;
   logic [2:0]   s3_stream;
   logic [2:0]   s3_format;
+  logic         s3_prefetch_off;
   logic [319:0] s3_addr;
   logic [7:0]   s3_active;
   logic [7:0]   s3_error;
@@ -318,12 +323,14 @@
     .commit_offset  (commit_offset),
     .commit_format  (commit_format),
     .commit_enable  (commit_enable),
+    .commit_prefetch_off (commit_prefetch_off),
     .rb_stream      (rb_stream),
     .rb_base        (rb_base),
     .rb_stride      (rb_stride),
     .rb_offset      (rb_offset),
     .rb_format      (rb_format),
     .rb_enable      (rb_enable),
+    .rb_prefetch_off (rb_prefetch_off),
     .front_advance  (front_advance),
     .hw_valid       (hw_valid),
     .hw_stream      (hw_stream),
@@ -333,7 +340,8 @@
     .s2_enable      (s2_enable),
     .s3_valid       (s3_valid),
     .s3_stream      (s3_stream),
-    .s3_format      (s3_format)
+    .s3_format      (s3_format),
+    .s3_prefetch_off (s3_prefetch_off)
   );
 
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
@@ -381,6 +389,7 @@
     .s3_valid      (s3_valid),
     .s3_stream     (s3_stream),
     .s3_format     (s3_format),
+    .s3_prefetch_off (s3_prefetch_off),
     .s3_addr       (s3_addr),
     .s3_active     (s3_active),
     .s3_error      (s3_error),
diff -ruN a/rtl/vaf_apb_slave.sv b/rtl/vaf_apb_slave.sv
--- a/rtl/vaf_apb_slave.sv	2026-12-21 21:56:38.207178272 +0000
+++ b/rtl/vaf_apb_slave.sv	2026-12-21 21:56:38.405812945 +0000
@@ -30,6 +30,7 @@
   output logic [11:0] commit_offset,
   output logic [2:0]  commit_format,
   output logic        commit_enable,
+  output logic        commit_prefetch_off,
 
   output logic [2:0]  rb_stream,
   input  logic [39:0] rb_base,
@@ -37,6 +38,7 @@
   input  logic [11:0] rb_offset,
   input  logic [2:0]  rb_format,
   input  logic        rb_enable,
+  input  logic        rb_prefetch_off,
 
   input  logic        ev_hit,
   input  logic        ev_miss,
@@ -61,7 +63,7 @@
   localparam logic [7:0] GROUP_COUNT  = 8'h02;
   localparam logic [7:0] GROUP_STAGE  = 8'h04;
   localparam logic [4:0] GROUP_DESC   = 5'h02;
-  localparam logic [31:0] ID_VALUE    = 32'h5641_0100;
+  localparam logic [31:0] ID_VALUE    = 32'h5641_0101;
 
   // pclk side
   logic [9:0]  word;
@@ -84,6 +86,7 @@
   logic [11:0] stage_offset;
   logic [2:0]  stage_format;
   logic        stage_enable;
+  logic        stage_prefetch_off;
 
   logic [9:0]  request_word;
   logic        request_write;
@@ -161,6 +164,7 @@
     if (stage_write && word[1:0] == 2'd3) begin
       stage_format <= apb_pwdata[2:0];
       stage_enable <= apb_pwdata[8];
+      stage_prefetch_off <= apb_pwdata[9];
     end
   end
 
@@ -169,7 +173,7 @@
       2'd0: pclk_read = stage_base[31:0];
       2'd1: pclk_read = {24'd0, stage_base[39:32]};
       2'd2: pclk_read = {4'd0, stage_offset, 4'd0, stage_stride};
-      default: pclk_read = {23'd0, stage_enable, 5'd0, stage_format};
+      default: pclk_read = {22'd0, stage_prefetch_off, stage_enable, 5'd0, stage_format};
     endcase
     if (is_id) begin
       pclk_read = ID_VALUE;
@@ -316,6 +320,7 @@
   assign commit_offset = stage_offset;
   assign commit_format = stage_format;
   assign commit_enable = stage_enable;
+  assign commit_prefetch_off = stage_prefetch_off;
 
   // Event inputs, registered because they arrive late from the cache control
   always_ff @(posedge clk) begin
@@ -377,7 +382,7 @@
       2'd0: desc_read = rb_base[31:0];
       2'd1: desc_read = {24'd0, rb_base[39:32]};
       2'd2: desc_read = {4'd0, rb_offset, 4'd0, rb_stride};
-      default: desc_read = {23'd0, rb_enable, 5'd0, rb_format};
+      default: desc_read = {22'd0, rb_prefetch_off, rb_enable, 5'd0, rb_format};
     endcase
   end
 
diff -ruN a/rtl/vaf_coalescer.sv b/rtl/vaf_coalescer.sv
--- a/rtl/vaf_coalescer.sv	2026-12-21 21:56:38.207346165 +0000
+++ b/rtl/vaf_coalescer.sv	2026-12-21 21:56:38.406468367 +0000
@@ -14,6 +14,7 @@
   input  logic         s3_valid,
   input  logic [2:0]   s3_stream,
   input  logic [2:0]   s3_format,
+  input  logic         s3_prefetch_off,
   input  logic [319:0] s3_addr,
   input  logic [7:0]   s3_active,
   input  logic [7:0]   s3_error,
@@ -74,6 +75,7 @@
   logic [15:0] c4_byte;
   logic [2:0]  c4_stream;
   logic [2:0]  c4_format;
+  logic        c4_prefetch_off;
   logic        c4_clk;
 
   logic [7:0]  pick;
@@ -161,6 +163,7 @@
     c4_byte <= lane_byte;
     c4_stream <= s3_stream;
     c4_format <= s3_format;
+    c4_prefetch_off <= s3_prefetch_off;
   end
 
   always_ff @(posedge clk) begin
@@ -216,7 +219,7 @@
   assign offered.format = {3{c4_valid}} & c4_format;
   assign offered.last = c4_valid & c4_last;
   assign offered.stream = c4_valid ? c4_stream : pf_stream;
-  assign offered_train = beat_go & c4_first & !c4_noline;
+  assign offered_train = beat_go & c4_first & !c4_noline & !c4_prefetch_off;
 
   // Lookup register and its skid register
   assign lookup_free = !lk_valid | lk_ready;
diff -ruN a/rtl/vaf_desc_table.sv b/rtl/vaf_desc_table.sv
--- a/rtl/vaf_desc_table.sv	2026-12-21 21:56:38.207479539 +0000
+++ b/rtl/vaf_desc_table.sv	2026-12-21 21:56:38.406221273 +0000
@@ -16,6 +16,7 @@
   input  logic [11:0] commit_offset,
   input  logic [2:0]  commit_format,
   input  logic        commit_enable,
+  input  logic        commit_prefetch_off,
 
   input  logic [2:0]  rb_stream,
   output logic [39:0] rb_base,
@@ -23,6 +24,7 @@
   output logic [11:0] rb_offset,
   output logic [2:0]  rb_format,
   output logic        rb_enable,
+  output logic        rb_prefetch_off,
 
   input  logic        front_advance,
   input  logic        hw_valid,
@@ -34,7 +36,8 @@
   output logic        s2_enable,
   output logic        s3_valid,
   output logic [2:0]  s3_stream,
-  output logic [2:0]  s3_format
+  output logic [2:0]  s3_format,
+  output logic        s3_prefetch_off
 );
 
   logic [39:0] desc_base   [8];
@@ -42,6 +45,7 @@
   logic [11:0] desc_offset [8];
   logic [2:0]  desc_format [8];
   logic        desc_enable [8];
+  logic        desc_prefetch_off [8];
 
   logic        s1_valid;
   logic [2:0]  s1_stream;
@@ -49,8 +53,10 @@
   logic [11:0] s1_offset;
   logic [2:0]  s1_format;
   logic        s1_enable;
+  logic        s1_prefetch_off;
   logic        s2_valid;
   logic [2:0]  s2_stream;
+  logic        s2_prefetch_off;
   logic        s1_clk;
   logic        s2_clk;
 
@@ -63,6 +69,7 @@
     logic [11:0] offset;
     logic [2:0]  format;
     logic        enable;
+    logic        prefetch_off;
 
     vaf_clock_gate u_write_gate (
       .clk         (clk),
@@ -78,12 +85,14 @@
         offset <= '0;
         format <= '0;
         enable <= 1'b0;
+        prefetch_off <= 1'b0;
       end else begin
         base <= commit_base;
         stride <= commit_stride;
         offset <= commit_offset;
         format <= commit_format;
         enable <= commit_enable;
+        prefetch_off <= commit_prefetch_off;
       end
     end
 
@@ -92,6 +101,7 @@
     assign desc_offset[s] = offset;
     assign desc_format[s] = format;
     assign desc_enable[s] = enable;
+    assign desc_prefetch_off[s] = prefetch_off;
   end
 
   // Readback
@@ -100,6 +110,7 @@
   assign rb_offset = desc_offset[rb_stream];
   assign rb_format = desc_format[rb_stream];
   assign rb_enable = desc_enable[rb_stream];
+  assign rb_prefetch_off = desc_prefetch_off[rb_stream];
 
   // Stage 1: descriptor read
   // Every lane keeps its own copy of the stride, which limits the fanout of each stride bit
@@ -119,6 +130,7 @@
     s1_offset <= desc_offset[hw_stream];
     s1_format <= desc_format[hw_stream];
     s1_enable <= desc_enable[hw_stream];
+    s1_prefetch_off <= desc_prefetch_off[hw_stream];
   end
 
   // Stage 2: base plus offset
@@ -134,6 +146,7 @@
     s2_base_offset <= s1_base + {28'd0, s1_offset};
     s2_format <= s1_format;
     s2_enable <= s1_enable;
+    s2_prefetch_off <= s1_prefetch_off;
   end
 
   // Stage 3
@@ -141,6 +154,7 @@
     if (front_advance && s2_valid) begin
       s3_stream <= s2_stream;
       s3_format <= s2_format;
+      s3_prefetch_off <= s2_prefetch_off;
     end
   end
 
