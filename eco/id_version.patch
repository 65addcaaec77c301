ECO 1: the ID register reads version 2

--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -59,7 +59,7 @@
   localparam logic [15:0] ADDR_LOG              = 16'h0020;
   localparam logic [15:0] ADDR_LOG_STATUS       = 16'h0021;
 
-  localparam logic [31:0] BLOCK_ID = 32'h494e5601;
+  localparam logic [31:0] BLOCK_ID = 32'h494e5602;
   localparam int COUNTERS = 10;
   localparam int LOG_DEPTH = 16;
 
