--- a/rtl/dpd_axi_slave.v
+++ b/rtl/dpd_axi_slave.v
@@ -41,7 +41,7 @@
   input  wire [2:0]   active_shift
 );
 
-  localparam [31:0] ID_VALUE = 32'h4450_4401;
+  localparam [31:0] ID_VALUE = 32'h4450_4402;   // revision 2
 
   localparam [5:0] INDEX_ID = 6'd0;
   localparam [5:0] INDEX_CTRL = 6'd1;
--- a/rtl/dpd_bank_ctrl.v
+++ b/rtl/dpd_bank_ctrl.v
@@ -103,12 +103,15 @@
     end
   end
 
+  // The count stops at 255, which reads as 255 or more.
+  wire ignored_full = &ignored_count;
+
   always @(posedge clk) begin
     if (!reset_n) begin
       ignored_count <= 8'd0;
     end else if (clear_ignored) begin
       ignored_count <= {7'd0, strobe_ignored};
-    end else if (strobe_ignored) begin
+    end else if (strobe_ignored & ~ignored_full) begin
       ignored_count <= ignored_count + 8'd1;
     end
   end
