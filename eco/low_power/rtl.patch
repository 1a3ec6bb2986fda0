--- a/rtl/dpd_partition.v
+++ b/rtl/dpd_partition.v
@@ -153,6 +153,8 @@
   // WEIGHT BANK
   dpd_weight_bank u_weight_bank (
     .clk           (clk),
+    .rst_n         (rst_n_pin),
+    .scan_en       (scan_en),
     .write_enable  (wgt_we_pin),
     .write_bank    (wgt_bank_pin),
     .write_address (wgt_addr_pin),
--- a/rtl/dpd_weight_bank.v
+++ b/rtl/dpd_weight_bank.v
@@ -1,6 +1,8 @@
 // Two weight SRAM banks with the bank mux and the weight register at their read pins.
 module dpd_weight_bank (
   input  wire         clk,
+  input  wire         rst_n,
+  input  wire         scan_en,
   input  wire         write_enable,
   input  wire         write_bank,
   input  wire [5:0]   write_address,
@@ -20,13 +22,37 @@
   wire         bank1_read  = read_enable & read_bank;
   wire [5:0]   bank0_address = bank0_write ? write_address : read_address;
   wire [5:0]   bank1_address = bank1_write ? write_address : read_address;
+  wire         bank0_access = bank0_write | bank0_read;
+  wire         bank1_access = bank1_write | bank1_read;
   wire [255:0] bank0_data;
   wire [255:0] bank1_data;
 
+  // SRAM CLOCK GATES
+  // The macro draws its clock energy on every edge, enabled or not, so each bank is clocked
+  // only in the cycles that access it. The read data holds while the clock is stopped.
+  wire bank0_clk;
+  wire bank1_clk;
+
+  dpd_clock_gate u_bank0_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (bank0_access),
+    .scan_en   (scan_en),
+    .gated_clk (bank0_clk)
+  );
+
+  dpd_clock_gate u_bank1_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (bank1_access),
+    .scan_en   (scan_en),
+    .gated_clk (bank1_clk)
+  );
+
   // SRAMS
   dpd_sram_64x256 u_sram_bank0 (
-    .clk     (clk),
-    .ce_in   (bank0_write | bank0_read),
+    .clk     (bank0_clk),
+    .ce_in   (bank0_access),
     .we_in   (bank0_write),
     .addr_in (bank0_address),
     .wd_in   (write_data),
@@ -34,8 +60,8 @@
   );
 
   dpd_sram_64x256 u_sram_bank1 (
-    .clk     (clk),
-    .ce_in   (bank1_write | bank1_read),
+    .clk     (bank1_clk),
+    .ce_in   (bank1_access),
     .we_in   (bank1_write),
     .addr_in (bank1_address),
     .wd_in   (write_data),
