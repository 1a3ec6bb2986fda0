--- a/rtl/dpd_loader.v
+++ b/rtl/dpd_loader.v
@@ -35,12 +35,19 @@
   // The copy follows the AXI toggle at every edge, in either reset too, so a
   // reset never leaves a request outstanding or makes one appear.
   reg request_seen;
+  reg axi_reset_late_n;   // axi_reset_n one cycle late
 
   always @(posedge clk) begin
     request_seen <= request_toggle;
   end
 
-  wire request_new = request_toggle ^ request_seen;
+  // An AXI reset of one axi_clk edge clears the toggle at the edge at which it
+  // ends, so the first cycle after it would take the cleared toggle for a request.
+  always @(posedge clk) begin
+    axi_reset_late_n <= axi_reset_n;
+  end
+
+  wire request_new = (request_toggle ^ request_seen) & axi_reset_late_n;
   wire execute = request_new & reset_n & axi_reset_n;
   wire swap_busy = armed | window;
 
--- a/rtl/dpd_merge.v
+++ b/rtl/dpd_merge.v
@@ -39,15 +39,20 @@
 
   // CHECKS
   // Armed once the reset has acted; the initial value keeps a random start
-  // state in simulation from arming it, and synthesis drops the register.
+  // state in simulation from arming it, and synthesis drops the registers.
+  // The check runs from the second cycle after a reset, because after a
+  // one-cycle reset from an unknown start the first cycle still samples the
+  // valid bits from before it.
   reg check_armed = 1'b0;
+  reg check_running = 1'b0;
 
   always @(posedge clk) begin
     if (!reset_n) begin
       check_armed <= 1'b1;
     end
+    check_running <= check_armed & reset_n;
   end
 
-  single_result: assert property (@(posedge clk) disable iff (!check_armed || reset_n !== 1'b1) (result_valid & (result_valid - 8'd1)) == 8'd0);
+  single_result: assert property (@(posedge clk) disable iff (!check_running || reset_n !== 1'b1) (result_valid & (result_valid - 8'd1)) == 8'd0);
 
 endmodule
--- a/rtl/dpd_top.v
+++ b/rtl/dpd_top.v
@@ -55,11 +55,21 @@
   );
 
   reg partition_reset_n;
+  reg partition_pin_reset_n;   // as the reset pin register of every partition
 
   always @(posedge clk) begin
     partition_reset_n <= core_reset_n;
   end
 
+  always @(posedge clk) begin
+    partition_pin_reset_n <= partition_reset_n;
+  end
+
+  // A partition sends results until its reset pin register has taken the
+  // reset, two cycles after the core. The result repeaters stay in reset over
+  // that time too, so no result from before a reset of any length reaches dout.
+  wire result_reset_n = core_reset_n & partition_reset_n & partition_pin_reset_n;
+
   // BANK CONTROL
   wire       armed;
   wire       window;
@@ -428,7 +438,7 @@
   end
 
   always @(posedge clk) begin
-    if (!core_reset_n) begin
+    if (!result_reset_n) begin
       result_repeat_valid <= 8'd0;
     end else begin
       result_repeat_valid <= partition_valid;
