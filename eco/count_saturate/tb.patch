--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [7:0] ARM_ADDR    = 8'h0C;
   localparam logic [7:0] STATUS_ADDR = 8'h10;
   localparam logic [7:0] STAGE_ADDR  = 8'h20;
-  localparam logic [31:0] ID_VALUE   = 32'h4450_4401;
+  localparam logic [31:0] ID_VALUE   = 32'h4450_4402;   // revision 2
   localparam int          LATENCY    = 30;   // core cycles from din to dout
 
   localparam logic [1:0] OKAY   = 2'd0;
@@ -442,7 +442,9 @@
 
   task automatic load_case(input string name);
     string prefix;
+    string action_file;
     int    line;
+    int    handle;
 
     prefix = {case_dir, "/", name};
     case_length[0] = 32'hFFFF_FFFF;
@@ -459,7 +461,16 @@
       fail($sformatf("%s.len.hex missing or out of range", prefix));
     $readmemh({prefix, ".stim.hex"}, stimulus);
     $readmemh({prefix, ".expect.hex"}, expected);
-    $readmemh({prefix, ".axi.hex"}, actions);
+
+    // Revision 2 changes register reads alone, so a released case keeps its stimulus and outputs
+    // and takes its bus actions from the revision's folder.
+    action_file = {case_dir, "/revision2/", name, ".axi.hex"};
+    handle = $fopen(action_file, "r");
+    if (handle != 0)
+      $fclose(handle);
+    else
+      action_file = {prefix, ".axi.hex"};
+    $readmemh(action_file, actions);
 
     for (line = 0; line < cycles; line++) begin
       if (stimulus[line][39] !== 1'b0)
@@ -476,16 +487,16 @@
         action_count = line;
       else if ((action[127:124] != 4'd1 && action[127:124] != 4'd2) || action[39:0] !== 40'd0 ||
                (action[115:112] != 4'd0 && action[115:112] != 4'd2 && action[115:112] != EITHER))
-        fail($sformatf("%s.axi.hex: line %0d missing or malformed", prefix, line));
+        fail($sformatf("%s: line %0d missing or malformed", action_file, line));
       else if (action[127:124] == 4'd1 && action[122:120] > 3'd2)
-        fail($sformatf("%s.axi.hex: line %0d has write mode %0d", prefix, line, action[123:120]));
+        fail($sformatf("%s: line %0d has write mode %0d", action_file, line, action[123:120]));
       else if (action[127:124] == 4'd1 && action[123] &&
                (line + 1 >= MAX_ACTIONS || actions[line + 1][127:124] != 4'd2))
-        fail($sformatf("%s.axi.hex: line %0d pairs a write with no read", prefix, line));
+        fail($sformatf("%s: line %0d pairs a write with no read", action_file, line));
     end
     if (action_count < 0)
-      fail($sformatf("%s.axi.hex has no end line", prefix));
-    $display("case %s: %0d cycles, %0d AXI actions", name, cycles, action_count);
+      fail($sformatf("%s has no end line", action_file));
+    $display("case %s: %0d cycles, %0d AXI actions from %s", name, cycles, action_count, action_file);
   endtask
 
   task automatic apply_stimulus(input int line);
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=align",
       "+test=protocol",
       "+test=reset_swap",
-      "+test=short_reset"
+      "+test=short_reset",
+      "+test=ignored_count"
     ]
   },
   "spec": "doc/plan.rst",
