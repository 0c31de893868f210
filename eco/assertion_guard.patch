--- a/rtl/pucch_decision.sv
+++ b/rtl/pucch_decision.sv
@@ -240,13 +240,25 @@
 
   assign report_room = tokens != 2'd0;
 
-  // checks start once a reset has been seen, since from a random start
-  // the state reaches them before the pipelined reset does
-  logic checking = 1'b0;
+  // checks start once reset has been held for four cycles, since from a
+  // random or all-ones start the state reaches them before the pipelined
+  // reset does. such a start can also raise reset for a cycle and set any
+  // one-bit flag, so the count runs up from zero and the mark is a pattern.
+  logic [15:0] reset_cycles;
+  logic [31:0] reset_mark;
+  logic        checking;
 
   always_ff @(posedge clk)
-    if (reset)
-      checking <= 1'b1;
+    if (!reset)
+      reset_cycles <= 16'd0;
+    else if (reset_cycles != 16'd4)
+      reset_cycles <= reset_cycles + 16'd1;
+
+  always_ff @(posedge clk)
+    if (reset && reset_cycles == 16'd3)
+      reset_mark <= 32'h5a3c_96e1;
+
+  assign checking = reset_mark == 32'h5a3c_96e1;
 
   overrun : assert property (@(posedge clk) disable iff (reset || !checking) !(report_done && report_held && !credit));
   double_credit : assert property (@(posedge clk) disable iff (reset || !checking) !(rpt_credit && credit));
--- a/rtl/pucch_grid_buf.sv
+++ b/rtl/pucch_grid_buf.sv
@@ -122,13 +122,25 @@
   assign read_truncated = truncated[read_bank];
   assign read_data = bank_data[read_bank];
 
-  // checks start once a reset has been seen, since from a random start
-  // the state reaches them before the pipelined reset does
-  logic checking = 1'b0;
+  // checks start once reset has been held for four cycles, since from a
+  // random or all-ones start the state reaches them before the pipelined
+  // reset does. such a start can also raise reset for a cycle and set any
+  // one-bit flag, so the count runs up from zero and the mark is a pattern.
+  logic [15:0] reset_cycles;
+  logic [31:0] reset_mark;
+  logic        checking;
 
   always_ff @(posedge clk)
-    if (reset)
-      checking <= 1'b1;
+    if (!reset)
+      reset_cycles <= 16'd0;
+    else if (reset_cycles != 16'd4)
+      reset_cycles <= reset_cycles + 16'd1;
+
+  always_ff @(posedge clk)
+    if (reset && reset_cycles == 16'd3)
+      reset_mark <= 32'h5a3c_96e1;
+
+  assign checking = reset_mark == 32'h5a3c_96e1;
 
   arrival_into_busy : assert property (@(posedge clk) disable iff (reset || !checking) !(desc_accept && busy[write_bank]));
 
