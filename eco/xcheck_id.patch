diff -ruN a/tests/xcheck/vaf_xcheck_tb.sv b/tests/xcheck/vaf_xcheck_tb.sv
--- a/tests/xcheck/vaf_xcheck_tb.sv	2026-12-21 23:37:17.331855735 +0000
+++ b/tests/xcheck/vaf_xcheck_tb.sv	2026-12-21 23:37:17.333204992 +0000
@@ -13,7 +13,7 @@
   localparam logic [11:0] REG_STAGE_FORMAT = 12'h04C;
   localparam logic [11:0] REG_COMMIT = 12'h050;
 
-  localparam logic [31:0] ID_VALUE = 32'h5641_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5641_0101;
   localparam logic [31:0] IDCODE_VALUE = 32'h1564_1001;
 
   localparam int WAIT_LIMIT = 200;
