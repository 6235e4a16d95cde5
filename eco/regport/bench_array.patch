--- a/tb/bothwell_array_tb.sv
+++ b/tb/bothwell_array_tb.sv
@@ -549,9 +549,26 @@
     monitor_rdata = reg_rdata;
   end
 
-  // no acknowledge may rise while the core is in reset
+  // No acknowledge may rise while the core is in reset, except at the rclk edge at which the front
+  // end sees the assertion. That is the first rising edge after it, or the second when the first
+  // comes within 50 ps of it, since these resets are not kept clear of rclk edges. An edge at the
+  // very time of the assertion is counted before it.
+  int edges_since_reset = 0;
+  real first_edge_delay = 0.0;
+  real reset_time = 0.0;
+
+  always @(negedge rst_n) begin
+    reset_time = $realtime;
+    edges_since_reset = 0;
+  end
+
+  always @(posedge rclk) begin
+    edges_since_reset++;
+    if (edges_since_reset == 1) first_edge_delay = $realtime - reset_time;
+  end
+
   always @(posedge reg_ack) begin
-    if (running && in_core_reset(cycle))
+    if (running && in_core_reset(cycle) && edges_since_reset != 1 && !(edges_since_reset == 2 && first_edge_delay < 0.05))
       fail($sformatf("cycle %0d: reg_ack rose while the core is in reset", cycle));
   end
 
