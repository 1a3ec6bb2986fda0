--- a/rtl/dpd_axi_slave.v
+++ b/rtl/dpd_axi_slave.v
@@ -2,6 +2,7 @@
 module dpd_axi_slave (
   input  wire         axi_clk,
   input  wire         reset_n,          // AXI reset, synchronized
+  input  wire         port_reset_n,     // AXI reset port at the last edge
   input  wire         core_reset_n,     // core reset, synchronized
   input  wire         scan_en,
 
@@ -13,14 +14,14 @@
   input  wire         s_axi_wvalid,
   output wire         s_axi_wready,
   output wire [1:0]   s_axi_bresp,
-  output reg          s_axi_bvalid,
+  output wire         s_axi_bvalid,
   input  wire         s_axi_bready,
   input  wire [7:0]   s_axi_araddr,
   input  wire         s_axi_arvalid,
   output wire         s_axi_arready,
   output reg  [31:0]  s_axi_rdata,
   output wire [1:0]   s_axi_rresp,
-  output reg          s_axi_rvalid,
+  output wire         s_axi_rvalid,
   input  wire         s_axi_rready,
 
   output reg          request_toggle,
@@ -69,6 +70,18 @@
 
   wire accepting_reset = reset_n & core_reset_seen_n;
 
+  // RESPONSES AT AN AXI RESET
+
+  // The synchronized reset clears the responses two edges after the port is sampled low. They
+  // are hidden from the edge after that sample until then, so a response from before a reset,
+  // or one that the core side gives while the reset is on its way, is never offered after it.
+  reg  write_valid;
+  reg  read_valid;
+  wire responses_shown = port_reset_n & reset_n;
+
+  assign s_axi_bvalid = write_valid & responses_shown;
+  assign s_axi_rvalid = read_valid & responses_shown;
+
   // WRITE ADDRESS AND DATA
   reg        address_held;
   reg [5:0]  write_index;
@@ -77,7 +90,7 @@
   reg [3:0]  write_strobe;
   reg        request_pending;
 
-  wire write_idle = accepting_reset & ~request_pending & ~s_axi_bvalid;
+  wire write_idle = accepting_reset & ~request_pending & ~write_valid;
 
   assign s_axi_awready = write_idle & ~address_held;
   assign s_axi_wready = write_idle & ~data_held;
@@ -158,16 +171,16 @@
 
   always @(posedge axi_clk) begin
     if (!reset_n) begin
-      s_axi_bvalid <= 1'b0;
+      write_valid <= 1'b0;
       write_error <= 1'b0;
     end else if (perform & ~write_request) begin
-      s_axi_bvalid <= 1'b1;
+      write_valid <= 1'b1;
       write_error <= ~write_local;
     end else if (answer) begin
-      s_axi_bvalid <= 1'b1;
+      write_valid <= 1'b1;
       write_error <= acknowledge_error;
     end else if (s_axi_bready) begin
-      s_axi_bvalid <= 1'b0;
+      write_valid <= 1'b0;
     end
   end
 
@@ -239,7 +252,7 @@
   // READ
   reg read_error;
 
-  assign s_axi_arready = accepting_reset & ~s_axi_rvalid;
+  assign s_axi_arready = accepting_reset & ~read_valid;
 
   wire       read_taken = s_axi_arvalid & s_axi_arready;
   wire [5:0] read_index = s_axi_araddr[7:2];
@@ -268,13 +281,13 @@
 
   always @(posedge axi_clk) begin
     if (!reset_n) begin
-      s_axi_rvalid <= 1'b0;
+      read_valid <= 1'b0;
       read_error <= 1'b0;
     end else if (read_taken) begin
-      s_axi_rvalid <= 1'b1;
+      read_valid <= 1'b1;
       read_error <= ~read_listed;
     end else if (s_axi_rready) begin
-      s_axi_rvalid <= 1'b0;
+      read_valid <= 1'b0;
     end
   end
 
--- a/rtl/dpd_reset_sync.v
+++ b/rtl/dpd_reset_sync.v
@@ -2,13 +2,15 @@
 module dpd_reset_sync (
   input  wire clk,
   input  wire reset_in_n,
-  output wire reset_out_n
+  output wire reset_out_n,
+  output wire sampled_n     // reset_in_n at the last edge
 );
 
   dpd_sync u_sync (
-    .clk      (clk),
-    .data_in  (reset_in_n),
-    .data_out (reset_out_n)
+    .clk        (clk),
+    .data_in    (reset_in_n),
+    .data_out   (reset_out_n),
+    .data_first (sampled_n)
   );
 
 endmodule
--- a/rtl/dpd_sync.v
+++ b/rtl/dpd_sync.v
@@ -2,7 +2,8 @@
 module dpd_sync (
   input  wire clk,
   input  wire data_in,
-  output wire data_out
+  output wire data_out,
+  output wire data_first    // the first stage
 );
 
   reg stage_first;
@@ -14,5 +15,6 @@
   end
 
   assign data_out = stage_second;
+  assign data_first = stage_first;
 
 endmodule
--- a/rtl/dpd_top.v
+++ b/rtl/dpd_top.v
@@ -41,17 +41,20 @@
   // RESETS
   wire core_reset_n;
   wire axi_reset_n;
+  wire axi_port_reset_n;    // axi_rst_n at the last axi_clk edge
 
   dpd_reset_sync u_core_reset_sync (
     .clk         (clk),
     .reset_in_n  (rst_n),
-    .reset_out_n (core_reset_n)
+    .reset_out_n (core_reset_n),
+    .sampled_n   ()
   );
 
   dpd_reset_sync u_axi_reset_sync (
     .clk         (axi_clk),
     .reset_in_n  (axi_rst_n),
-    .reset_out_n (axi_reset_n)
+    .reset_out_n (axi_reset_n),
+    .sampled_n   (axi_port_reset_n)
   );
 
   reg partition_reset_n;
@@ -163,6 +166,7 @@
   dpd_axi_slave u_axi_slave (
     .axi_clk            (axi_clk),
     .reset_n            (axi_reset_n),
+    .port_reset_n       (axi_port_reset_n),
     .core_reset_n       (core_reset_n),
     .scan_en            (scan_en),
     .s_axi_awaddr       (s_axi_awaddr),
