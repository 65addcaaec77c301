ECO 1: the testbench expects ID version 2

--- a/tb/hollandite_inv_tb.sv
+++ b/tb/hollandite_inv_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [15:0] REG_LOG = 16'h0020;
   localparam logic [15:0] REG_LOG_STATUS = 16'h0021;
 
-  localparam logic [31:0] ID_VALUE = 32'h494e5601;
+  localparam logic [31:0] ID_VALUE = 32'h494e5602;
   localparam int QUIET_AFTER_RESET = 256;
 
   // Core cycles per timebase tick, rounded up
--- a/tb/inv_tb_tests_resets.svh
+++ b/tb/inv_tb_tests_resets.svh
@@ -187,7 +187,7 @@
         @(posedge ring_clk);
       ring_busy = 1'b0;
       if (ring_responses.size() != 1 || !same_frame(ring_responses[0], '{8'hff, 8'h81, 8'h00, 8'h00, 8'h49, 8'h4e,
-                                                                          8'h56, 8'h01}))
+                                                                          8'h56, 8'h02}))
         fail($sformatf("offset %0d: %0d responses to a read during forwarded traffic", offset, ring_responses.size()));
       if (ring_forwarded.size() != 12)
         fail($sformatf("offset %0d: %0d of 12 frames forwarded around a response", offset, ring_forwarded.size()));
