--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -246,8 +246,8 @@
           fail("second read accepted before the read data");
       end
 
-      // responses held until accepted
-      if (axi_checks && !axi_in_reset && !previous_axi_in_reset) begin
+      // responses held until accepted or until the AXI reset port is low
+      if (axi_checks && !axi_in_reset && !previous_axi_in_reset && axi_rst_n && !axi_port_low) begin
         if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
           fail($sformatf("write response changed before BREADY (BVALID %b BRESP %0d, was %0d)",
                          s_axi_bvalid, s_axi_bresp, previous_bresp));
@@ -1478,6 +1478,199 @@
     $display("%0d cycles compared, %0d with a valid output, %0d core resets", compared, valid_compared, SHORT_ROUNDS);
   endtask
 
+  // AXI RESET WITH A RESPONSE WAITING
+
+  // Each round has a response waiting or a request on its way when axi_rst_n falls, and keeps the
+  // port low at one to three axi_clk edges. Edges are numbered from A0, the first that samples the
+  // port low.
+  localparam int RESPONSE_WAIT  = 12;     // axi_clk edges after the reset for the new transfers
+
+  // Returns at the drive point after the handshake edge.
+  task automatic send_write(input logic [7:0] address, input logic [31:0] data);
+    bit address_done, data_done;
+
+    address_done = 0;
+    data_done = 0;
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    while (!(address_done && data_done)) begin
+      to_sample_point();
+      address_done |= s_axi_awvalid && s_axi_awready;
+      data_done |= s_axi_wvalid && s_axi_wready;
+      to_drive_point();
+      if (address_done) s_axi_awvalid = 1'b0;
+      if (data_done) s_axi_wvalid = 1'b0;
+    end
+  endtask
+
+  task automatic leave_write_waiting(input logic [7:0] address, input logic [31:0] data);
+    s_axi_bready = 1'b0;
+    send_write(address, data);
+    to_drive_point();
+    to_sample_point();
+    if (!s_axi_bvalid || s_axi_bresp != OKAY)
+      fail($sformatf("write to %h: BVALID %b BRESP %0d at the second edge after its handshake",
+                     address, s_axi_bvalid, s_axi_bresp));
+    to_drive_point();
+  endtask
+
+  task automatic leave_read_waiting(input logic [7:0] address, input logic [31:0] wanted);
+    bit taken;
+
+    s_axi_rready = 1'b0;
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    taken = 0;
+    while (!taken) begin
+      to_sample_point();
+      taken = s_axi_arvalid && s_axi_arready;
+      to_drive_point();
+    end
+    s_axi_arvalid = 1'b0;
+    to_sample_point();
+    if (!s_axi_rvalid || s_axi_rresp != OKAY || s_axi_rdata !== wanted)
+      fail($sformatf("read of %h: RVALID %b RDATA %h RRESP %0d at the edge after its handshake, expected %h",
+                     address, s_axi_rvalid, s_axi_rdata, s_axi_rresp, wanted));
+    to_drive_point();
+  endtask
+
+  // The port falls at this drive point, just after A-1. BREADY and RREADY go high after the given
+  // edge, and a write and a read are raised right after the first edge that samples the port high.
+  // From A1 on a response may be shown only at the edge that the interface gives for the new
+  // transfer.
+  task automatic reset_with_response(input string setup, input int length, input int ready_number = 0);
+    string       round;
+    logic [31:0] data;
+    int          first_low, number, write_number, read_number;
+    bit          address_done, data_done, write_done, read_done;
+
+    round = $sformatf("%0d-edge AXI reset with %s", length, setup);
+    data = $urandom;
+    axi_rst_n = 1'b0;
+    first_low = cycle + 2;
+    write_number = -1;
+    read_number = -1;
+    address_done = 0;
+    data_done = 0;
+    write_done = 0;
+    read_done = 0;
+
+    while (!(write_done && read_done)) begin
+      to_sample_point();
+      number = (cycle + 1 - first_low) / 2;
+
+      // responses
+      if (number >= 1) begin
+        if (s_axi_bvalid !== (write_number >= 0 && number == write_number + 2))
+          fail($sformatf("%s: BVALID %b at edge A%0d, %s", round, s_axi_bvalid, number,
+                         write_number < 0 ? "no write handshaken since the reset" :
+                         $sformatf("write handshaken at A%0d", write_number)));
+        if (s_axi_rvalid !== (read_number >= 0 && number == read_number + 1))
+          fail($sformatf("%s: RVALID %b at edge A%0d, %s", round, s_axi_rvalid, number,
+                         read_number < 0 ? "no read handshaken since the reset" :
+                         $sformatf("read handshaken at A%0d", read_number)));
+        if (s_axi_bvalid) begin
+          if (s_axi_bresp != OKAY)
+            fail($sformatf("%s: BRESP %0d at edge A%0d", round, s_axi_bresp, number));
+          write_done = 1;
+        end
+        if (s_axi_rvalid) begin
+          if (s_axi_rresp != OKAY || s_axi_rdata !== ID_VALUE)
+            fail($sformatf("%s: RDATA %h RRESP %0d at edge A%0d, expected the ID %h",
+                           round, s_axi_rdata, s_axi_rresp, number, ID_VALUE));
+          read_done = 1;
+        end
+      end
+
+      // handshakes of the new transfers
+      address_done |= s_axi_awvalid && s_axi_awready;
+      data_done |= s_axi_wvalid && s_axi_wready;
+      if (address_done && data_done && write_number < 0)
+        write_number = number;
+      if (s_axi_arvalid && s_axi_arready)
+        read_number = number;
+
+      to_drive_point();
+      if (number == ready_number) begin
+        s_axi_bready = 1'b1;
+        s_axi_rready = 1'b1;
+      end
+      if (number == length - 1)
+        axi_rst_n = 1'b1;
+      if (number == length) begin
+        s_axi_awaddr = STAGE_ADDR + 8'd4;
+        s_axi_wdata = data;
+        s_axi_wstrb = 4'hF;
+        s_axi_awvalid = 1'b1;
+        s_axi_wvalid = 1'b1;
+        s_axi_araddr = ID_ADDR;
+        s_axi_arvalid = 1'b1;
+      end
+      if (address_done) s_axi_awvalid = 1'b0;
+      if (data_done) s_axi_wvalid = 1'b0;
+      if (read_number >= 0) s_axi_arvalid = 1'b0;
+      if (number > length + RESPONSE_WAIT)
+        fail($sformatf("%s: no new transfer answered by edge A%0d", round, number));
+    end
+  endtask
+
+  // The rounds follow the directed run, after a reset of both domains that clears STATUS.
+  task automatic run_axi_reset_response();
+    int rounds;
+
+    rounds = 0;
+
+    // RESET
+    to_drive_point();
+    rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    wait_cycles(12);
+    rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    wait_cycles(7);
+    to_drive_point();
+
+    // An ignored strobe sets STATUS to 0x100, so that stale read data stands out.
+    strobe_frame(1);
+    read_check(STATUS_ADDR, 32'h0000_0100);
+
+    // ROUNDS
+    for (int length = 1; length <= 3; length++) begin
+      leave_write_waiting(STAGE_ADDR, $urandom);
+      reset_with_response("a STAGE0 response waiting", length);
+      leave_read_waiting(STATUS_ADDR, 32'h0000_0100);
+      reset_with_response("a STATUS read waiting", length);
+
+      // With the ready low at A1 the old response is still held in the slave at A2.
+      leave_write_waiting(STAGE_ADDR, $urandom);
+      reset_with_response("a STAGE0 response waiting and BREADY low at A1", length, 1);
+      leave_read_waiting(STATUS_ADDR, 32'h0000_0100);
+      reset_with_response("a STATUS read waiting and RREADY low at A1", length, 1);
+
+      // requests answered while the reset is on its way
+      send_write(CTRL_ADDR, 32'h0000_0002);
+      reset_with_response("a CTRL write handshaken at A-1", length);
+      send_write(STAGE_ADDR + 8'd28, $urandom);
+      to_drive_point();
+      reset_with_response("a commit handshaken at A-2", length);
+      send_write(STAGE_ADDR + 8'd28, $urandom);
+      reset_with_response("a commit handshaken at A-1", length);
+      send_write(CTRL_ADDR, 32'h0000_0001);
+      to_drive_point();
+      reset_with_response("a CTRL write handshaken at A-2", length);
+      rounds += 8;
+    end
+
+    // END
+    wait_cycles(8);
+    if (aw_count != b_count || w_count != b_count || ar_count != r_count)
+      fail("a request is still unanswered");
+    $display("cycle %0d: %0d AXI resets with a response waiting or on its way", cycle, rounds);
+  endtask
+
   // MAIN
 
   initial begin
@@ -1497,8 +1690,10 @@
 
     if (test_name == "")
       fail("no +test given");
-    else if (protocol_run)
+    else if (protocol_run) begin
       run_protocol();
+      run_axi_reset_response();
+    end
     else if (test_name == "reset_swap")
       run_reset_swap();
     else if (test_name == "short_reset")
