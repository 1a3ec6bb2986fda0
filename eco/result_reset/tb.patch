--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -734,6 +734,17 @@
                      accept_edge, last_blocked_edge + 2));
   endtask
 
+  task automatic write_at_edge(input logic [7:0] address, input logic [31:0] data, input int first_edge);
+    logic [1:0] response;
+    int         accept_edge, response_edge;
+    bit         lost;
+
+    axi_write(address, data, 4'hF, 0, 0, 0, response, accept_edge, response_edge, lost);
+    if (lost || response != OKAY || accept_edge != first_edge)
+      fail($sformatf("write to %h accepted at edge %0d with response %0d, expected OKAY at edge %0d",
+                     address, accept_edge, response, first_edge));
+  endtask
+
   task automatic write_after_reset(input logic [7:0] address, input logic [31:0] data);
     logic [1:0] response;
     int         accept_edge, response_edge;
@@ -1002,6 +1013,7 @@
   localparam int ROUNDS       = 14;
 
   bit reset_low     [0:MAX_CYCLES-1];
+  bit axi_reset_low [0:MAX_CYCLES-1];
   bit swap_high     [0:MAX_CYCLES-1];
   bit blind_cycle   [0:MAX_CYCLES-1];
   bit loaded_sample [0:MAX_CYCLES-1];   // sample taken with the loaded flag set
@@ -1017,7 +1029,7 @@
   task automatic apply_replay(input int line);
     apply_stimulus(line);
     rst_n = !reset_low[line];
-    axi_rst_n = 1'b1;
+    axi_rst_n = !axi_reset_low[line];
     frame_swap = swap_high[line];
   endtask
 
@@ -1073,27 +1085,35 @@
   // strobe a given number of cycles after that handshake. The request is sent two cycles after the
   // handshake and executed within two more, so a strobe up to the sending edge must be ignored and
   // one after the latest execution must swap.
-  task automatic reset_round(input int reset_start, input int next_reset, input int loaded_end,
+  task automatic reset_round(input int reset_start, input int length, input int next_reset, input int loaded_end,
                              input int offset, output bit swapped, output int timing [4]);
-    int          release_edge, handshake_edge, strobe_edge, accept_edge, response_edge;
+    int          release_edge, handshake_edge, strobe_edge, accept_edge, response_edge, first_edge;
     logic [31:0] data, wanted;
     logic [1:0]  response;
     bit          lost;
 
     wait_until(reset_start - 8);
-    for (int line = reset_start; line < reset_start + RESET_CYCLES; line++)
+    for (int line = reset_start; line < reset_start + length; line++)
       reset_low[line] = 1'b1;
     for (int line = reset_start; line < reset_start + 3; line++)
       blind_cycle[line] = 1'b1;
-    release_edge = reset_start + RESET_CYCLES;
-    watch_from = release_edge;
+    release_edge = reset_start + length;
+    watch_from = reset_start + 3;
     first_valid_seen = -1;
 
     // ARM while the AXI side still holds off
+    // A one-cycle core reset between axi_clk edges never stalls the slave. The write is then
+    // presented for the first axi_clk edge after the core side has left reset.
     to_drive_point();
-    while (!core_lag) to_drive_point();
+    while (!core_lag && cycle + 2 <= release_edge + 1) to_drive_point();
+    first_edge = cycle + 2;
     fork
-      write_after_reset(ARM_ADDR, 32'd1);
+      if (core_lag) begin
+        write_after_reset(ARM_ADDR, 32'd1);
+      end else begin
+        $display("cycle %0d: core reset at edge %0d not seen by the AXI side", cycle, reset_start);
+        write_at_edge(ARM_ADDR, 32'd1, first_edge);
+      end
       begin
         watch_write_handshake(handshake_edge);
         strobe_edge = handshake_edge + offset;
@@ -1196,7 +1216,7 @@
         for (int round = 0; round < ROUNDS; round++) begin
           offset = round < SWEEP_ROUNDS ? round + 1 : earliest;
           next_reset = round_start(first_reset, round + 1);
-          reset_round(round_start(first_reset, round), next_reset,
+          reset_round(round_start(first_reset, round), RESET_CYCLES, next_reset,
                       round == ROUNDS - 1 ? total : next_reset - LATENCY, offset, swapped, timing);
           if (round < SWEEP_ROUNDS && swapped && earliest < 0)
             earliest = offset;
@@ -1238,6 +1258,138 @@
              fastest[0], slowest[0], fastest[1], slowest[1], fastest[2], slowest[2], fastest[3], slowest[3]);
   endtask
 
+  // SHORT CORE AND AXI RESETS
+
+  // Core resets of one and two cycles alternate, and the growing distance between rounds puts
+  // each length at both axi_clk phases. Then two loads into the shadow bank are cut by AXI resets
+  // low across one axi_clk edge, while the samples flow on.
+  localparam int SHORT_ROUNDS = 8;
+  localparam int LOAD_CYCLES  = 800;   // core cycles for both cut loads
+  localparam int CUT_ADDRESS  = 40;
+
+  // The cut write has its data two axi_clk cycles behind its address, and the AXI reset port is
+  // low from just before the axi_clk edge in between for the given number of core cycles.
+  task automatic load_with_axi_reset(input int words, input int staged, input int low_cycles);
+    logic [1:0]  response;
+    int          accept_edge, response_edge, start;
+    bit          lost;
+
+    write_check(ADDR_ADDR, CUT_ADDRESS, 4'hF, OKAY);
+    for (int word = 0; word < words; word++)
+      for (int index = 0; index < 8; index++)
+        write_check(STAGE_ADDR + 8'(4 * index), {16'hA5C3, 8'(word), 8'(index)}, 4'hF, OKAY);
+    for (int index = 0; index < staged; index++)
+      write_check(STAGE_ADDR + 8'(4 * index), {16'h3C5A, 8'(words), 8'(index)}, 4'hF, OKAY);
+    read_check(ADDR_ADDR, CUT_ADDRESS + words);
+
+    // CUT
+    to_drive_point();
+    start = cycle;
+    for (int line = start + 4; line < start + 4 + low_cycles; line++)
+      axi_reset_low[line] = 1'b1;
+    axi_write(STAGE_ADDR + 8'(4 * staged), 32'h0F0F_0F0F, 4'hF, 1, 0, 0,
+              response, accept_edge, response_edge, lost);
+    if (!lost)
+      fail($sformatf("write cut by the AXI reset at edge %0d was answered with %0d", start + 4, response));
+
+    // FIRST ACCESS AND STATE AFTER THE RESET
+    for (int index = 0; index < 8; index++) stage[index] = 32'd0;
+    word_address = 6'd0;
+    fork
+      write_after_reset(STAGE_ADDR, 32'h0000_002A);
+      read_after_reset(ADDR_ADDR, 32'd0);
+    join
+    stage[0] = 32'h0000_002A;
+    check_staging();
+    read_check(CTRL_ADDR, 32'd0);
+    read_check(STATUS_ADDR, 32'h0000_000C);
+    $display("cycle %0d: AXI reset at edge %0d cut a load after %0d words and %0d staged",
+             cycle, start + 4, words, staged);
+  endtask
+
+  task automatic run_short_reset();
+    int line, last_deadline, replay_from, first_reset, load_start, total;
+    int timing [4];
+    bit swapped;
+
+    load_case("workload");
+    last_deadline = 0;
+    for (int index = 0; index < action_count; index++)
+      if (int'(actions[index][159:128]) > last_deadline) last_deadline = int'(actions[index][159:128]);
+    replay_from = last_deadline + 8;
+    first_reset = replay_from + FIRST_RESET;
+    load_start = round_start(first_reset, SHORT_ROUNDS);
+    total = load_start + LOAD_CYCLES + LATENCY + 8;
+    if (total > cycles)
+      fail($sformatf("short resets need %0d lines, the workload case has %0d", total, cycles));
+    watchdog_cycles = total + 100;
+
+    for (line = 0; line < MAX_CYCLES; line++) begin
+      reset_low[line] = 1'b0;
+      axi_reset_low[line] = 1'b0;
+      swap_high[line] = 1'b0;
+      blind_cycle[line] = 1'b0;
+      loaded_sample[line] = 1'b0;
+    end
+    watch_from = MAX_CYCLES;
+    rounds_finished = 0;
+    mismatches = 0;
+    compared = 0;
+    valid_compared = 0;
+    actions_finished = 0;
+    actions_done = 0;
+
+    // WORKLOAD UP TO ITS LAST ACTION
+    apply_stimulus(0);
+    fork
+      play_actions();
+    join_none
+    for (line = 0; line < replay_from; line++) begin
+      @(negedge clk);
+      if (cycle != line)
+        fail("player out of step with the clock");
+      check_output(line);
+      apply_stimulus(line + 1);
+    end
+    if (!actions_finished)
+      fail($sformatf("%0d of %0d AXI actions done before the reset rounds", actions_done, action_count));
+
+    // RESET ROUNDS AND CUT LOADS
+    fork
+      begin
+        for (int round = 0; round < SHORT_ROUNDS; round++)
+          reset_round(round_start(first_reset, round), 1 + round % 2, round_start(first_reset, round + 1),
+                      round == SHORT_ROUNDS - 1 ? total : round_start(first_reset, round + 1) - LATENCY,
+                      4 + round % 3, swapped, timing);
+        if (!swapped)
+          fail("no swap in the last round, so no output during the loads");
+        load_with_axi_reset(2, 3, 1);
+        load_with_axi_reset(1, 4, 2);
+        $display("cycle %0d: loads done, %0d cycles left", cycle, total - LATENCY - cycle);
+        rounds_finished = 1;
+      end
+    join_none
+
+    for (line = replay_from; line < total; line++) begin
+      @(negedge clk);
+      if (cycle != line)
+        fail("player out of step with the clock");
+      if (line < first_reset)
+        check_output(line);
+      else
+        check_replay(line);
+      apply_replay(line + 1);
+    end
+
+    if (!rounds_finished)
+      fail("reset rounds still running when the replay ended");
+    if (aw_count != b_count || w_count != b_count || ar_count != r_count)
+      fail("a request is still unanswered");
+    if (mismatches > 0)
+      fail($sformatf("%0d output mismatches", mismatches));
+    $display("%0d cycles compared, %0d with a valid output, %0d core resets", compared, valid_compared, SHORT_ROUNDS);
+  endtask
+
   // MAIN
 
   initial begin
@@ -1261,6 +1413,8 @@
       run_protocol();
     else if (test_name == "reset_swap")
       run_reset_swap();
+    else if (test_name == "short_reset")
+      run_short_reset();
     else
       run_case();
 
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=extremes",
       "+test=align",
       "+test=protocol",
-      "+test=reset_swap"
+      "+test=reset_swap",
+      "+test=short_reset"
     ]
   },
   "spec": "doc/plan.rst",
