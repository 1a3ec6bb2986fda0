--- a/tests/xprop_tb.sv
+++ b/tests/xprop_tb.sv
@@ -2,7 +2,8 @@
 
 module xprop_tb;
 
-  localparam int RESET_CYCLES = 8;      // core cycles with both resets low
+  localparam int RESET_CYCLES = 1;      // core cycles with both resets low
+  localparam int SETTLE_CYCLES = 4;     // two axi_clk edges through the AXI reset synchronizer
   localparam int RUN_CYCLES   = 400;    // idle core cycles after the release
   localparam int REPORT_LIMIT = 10;
 
@@ -85,7 +86,7 @@
 
   // Outputs are sampled at the falling edge, half a cycle after the registers that drive them.
   always @(negedge clk) begin
-    if (rst_n && axi_rst_n) begin
+    if (rst_n && axi_rst_n && cycle >= RESET_CYCLES + SETTLE_CYCLES) begin
       checked = checked + 1;
       if ($isunknown(control)) begin
         unknown = unknown + 1;
@@ -103,7 +104,7 @@
     repeat (RESET_CYCLES) @(negedge clk);
     rst_n = 1'b1;
     axi_rst_n = 1'b1;
-    repeat (RUN_CYCLES) @(negedge clk);
+    repeat (RUN_CYCLES + SETTLE_CYCLES) @(negedge clk);
     #0.1;
     if (unknown > 0 || checked < RUN_CYCLES) begin
       $display("XPROP FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
