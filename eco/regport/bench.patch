--- a/tb/bothwell_md_tb.sv
+++ b/tb/bothwell_md_tb.sv
@@ -887,14 +887,15 @@
 
   // Resets inside a register transfer
   //
-  // rst_n alone holds a transfer whose reg_ack is still low when it asserts, even if the core's
-  // acknowledge is already crossing: reg_ack stays low through the reset, and the core performs
-  // the access after it. Once reg_ack has risen the transfer is complete. Both resets abandon the
-  // transfer and leave every register at its reset value.
+  // The front end sees rst_n alone at the first rising rclk edge after the assertion. A transfer
+  // whose reg_ack is high just after that edge, or rose earlier, is complete. Any other is held:
+  // reg_ack stays low while the core is in reset, and the core performs the access after it. Both
+  // resets abandon the transfer and leave every register at its reset value.
   bit ack_forbidden = 0;
   bit case_active = 0;
   bit case_ack_seen = 0;
   bit reset_held = 0;
+  bit reset_seen = 0;
   int cases_held = 0;
   int cases_complete = 0;
   int cases_abandoned = 0;
@@ -914,12 +915,23 @@
     return since < 0.05 || since > rclk_period / 2.0 - 0.05;
   endfunction
 
+  // The outcome is read 10 ps after the edge, so that a rise of reg_ack at the edge itself counts
+  task automatic see_core_reset(input bit both);
+    @(posedge rclk);
+    #0.01;
+    reset_held = reg_ack !== 1'b1 && !case_ack_seen;
+    ack_forbidden = !both && reset_held;
+    reset_seen = 1;
+  endtask
+
   task automatic reset_in_transfer(input bit both, input int falls);
     repeat (falls + 1) @(negedge clk);
     while (near_rclk_edge()) @(negedge clk);
-    reset_held = reg_ack !== 1'b1 && !case_ack_seen;
+    reset_seen = 0;
     host_rst_drive = 0;
-    ack_forbidden = !both && reset_held;
+    fork
+      see_core_reset(both);
+    join_none
     if (both) begin
       host_rrst_drive = 0;
       aborted = 1;
@@ -940,6 +952,7 @@
     host_rst_drive = 1;
     @(posedge clk);
     @(posedge clk);
+    wait (reset_seen);
     ack_forbidden = 0;
     pulse_done = 1;
   endtask
@@ -1349,13 +1362,19 @@
     counted = delivered - count_from_high;
     $display("test %s: rst_n asserted with DECISIONS at %0d and %0d decisions still queued", test_name, counted,
              4 - (delivered - start_count));
+    case_ack_seen = 0;
+    reset_seen = 0;
     host_rst_drive = 0;
-    ack_forbidden = 1;
+    fork
+      see_core_reset(0);
+    join_none
     repeat (4) @(negedge clk);
     host_rst_drive = 1;
     @(posedge clk);
     @(posedge clk);
+    wait (reset_seen);
     ack_forbidden = 0;
+    if (!reset_held) fail("the read of DECISIONS was complete at the first rclk edge after rst_n, not held");
     for (int wait_edges = 0; wait_edges <= 40 && reg_ack !== 1'b1; wait_edges++) @(negedge rclk);
     value = reg_rdata;
     if (reg_ack !== 1'b1) fail("the read held over rst_n never acknowledged");
