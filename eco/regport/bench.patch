--- a/tb/bothwell_md_tb.sv
+++ b/tb/bothwell_md_tb.sv
@@ -36,6 +36,9 @@
   localparam logic [1:0] DIRECTED_STRIPE = 2'd3;
   localparam real DIRECTED_NS = 20000.0;
 
+  // The rst_core run ends with resets placed just before a rising clk edge
+  localparam real EDGE_SERIES_NS = 20000.0;
+
   // Power-up resets at their minimum lengths, in clk edges from time 0: 19 edges (16.4 ns) give
   // 4 rclk cycles, and rst_n alone starts once the front end is out of reset
   localparam int SHORT_POWER_UP_EDGES = 19;
@@ -301,6 +304,7 @@
     limit = 20000.0 + real'(access_count) * 120.0 + real'(end_cycle - start_cycle + 1000) * functional_period;
     if ((run_flags & FLAG_SHIFT_FIRST) != 0) limit += real'(SHIFT_CYCLES + 4) * SHIFT_PERIOD;
     if (test_name == "decisions") limit += DIRECTED_NS;
+    if (test_name == "rst_core") limit += EDGE_SERIES_NS;
     #(limit);
     $display("BENCH FAIL %s: watchdog after %0.0f ns at cycle %0d (phase %0d, row %0d of %0d, decision %0d of %0d, access %0d of %0d)",
              test_name, limit, cycle, phase, row_pointer, row_count, decision_pointer, decision_count,
@@ -887,14 +891,15 @@
 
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
@@ -914,12 +919,23 @@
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
@@ -940,6 +956,7 @@
     host_rst_drive = 1;
     @(posedge clk);
     @(posedge clk);
+    wait (reset_seen);
     ack_forbidden = 0;
     pulse_done = 1;
   endtask
@@ -966,16 +983,12 @@
     int deadline;
     int operation;
     int falls;
-    int wait_edges;
     bit write;
     bit both;
-    bit acked;
     logic [7:0] address;
     logic [31:0] mask;
     logic [31:0] written;
     logic [31:0] previous;
-    logic [31:0] data;
-    logic [31:0] readback;
     string name;
     start = record[31:0];
     deadline = record[63:32];
@@ -1008,7 +1021,24 @@
       reset_in_transfer(both, falls);
     join_none
 
-    // rst_n alone holds the transfer, both resets abandon it
+    judge_reset_case(name, write, both, address, written, previous, mask);
+    if (both) cases_abandoned++;
+    else if (reset_held) cases_held++;
+    else cases_complete++;
+
+    if (running && cycle > deadline && deadline != 0)
+      fail($sformatf("%s: finished in cycle %0d, after its window closed in cycle %0d", name, cycle, deadline));
+  endtask
+
+  // The outcome of a reset in a transfer, from the request on: rst_n alone holds the transfer or
+  // completes it, both resets abandon it
+  task automatic judge_reset_case(input string name, input bit write, input bit both, input logic [7:0] address,
+                                  input logic [31:0] written, input logic [31:0] previous, input logic [31:0] mask);
+    int wait_edges;
+    bit acked;
+    logic [31:0] data;
+    logic [31:0] readback;
+
     acked = 0;
     for (wait_edges = 0; wait_edges <= 60 && !acked && !aborted; wait_edges++) begin
       @(negedge rclk);
@@ -1025,9 +1055,6 @@
     wait (pulse_done);
     wait (rrst_n === 1'b1);
     case_active = 0;
-    if (both) cases_abandoned++;
-    else if (reset_held) cases_held++;
-    else cases_complete++;
 
     // read data of the transfer itself
     if (!both && !write && acked) begin
@@ -1047,9 +1074,127 @@
     end else if (readback !== 0) begin
       fail($sformatf("%s: read-back 0x%08h, the reset value 0", name, readback));
     end
+  endtask
 
-    if (running && cycle > deadline && deadline != 0)
-      fail($sformatf("%s: finished in cycle %0d, after its window closed in cycle %0d", name, cycle, deadline));
+  // Resets just before a rising clk edge
+  //
+  // rst_n alone is asserted a few hundred ps before a rising clk edge, at a set offset into the
+  // rclk cycle that ends at the edge where the front end sees it, and held for exactly its minimum
+  // of 4 clk cycles. When the clk edge after the assertion comes within half a clk period of the
+  // start of the rclk cycle, the reset ends before the request of a transfer completed at the end
+  // of that cycle has fallen through the core's synchronizer, and a core that kept the request
+  // would perform the transfer again. The request is raised 2 or 3 rclk cycles ahead of the edge
+  // where the front end sees the reset, so that both outcomes occur.
+  localparam int EDGE_CASES = 64;
+
+  int edge_held = 0;
+  int edge_complete = 0;
+  real clk_rise_period = 0.0;
+
+  task automatic core_reset_before(input real clk_rise, input real lead);
+    #(clk_rise - lead - $realtime);
+    reset_seen = 0;
+    host_rst_drive = 0;
+    fork
+      see_core_reset(0);
+    join_none
+    #(4.0 * clk_rise_period);
+    host_rst_drive = 1;
+    @(posedge clk);
+    @(posedge clk);
+    wait (reset_seen);
+    ack_forbidden = 0;
+    pulse_done = 1;
+  endtask
+
+  // Case parameters: read or write, seen at E0 + 2 or 3, eight offsets, two leads
+  function automatic int edge_seen(input int index);
+    return 2 + (index / 2) % 2;
+  endfunction
+
+  function automatic real edge_offset(input int index);
+    return 0.1 + 0.5 * real'((index / 4) % 8);
+  endfunction
+
+  function automatic real edge_lead(input int index);
+    return index < EDGE_CASES / 2 ? 0.15 : 0.3;
+  endfunction
+
+  // For a request raised now, the rising clk edge that the case wants, if there is one within 20 ps
+  function automatic bit edge_in_place(input int index, output real clk_rise);
+    real wanted;
+    wanted = $realtime + rclk_period / 2.0 + real'(edge_seen(index) - 1) * rclk_period + edge_offset(index);
+    wanted = wanted + edge_lead(index);
+    clk_rise = last_clk_rise + clk_rise_period * $floor((wanted - last_clk_rise) / clk_rise_period + 0.5);
+    return clk_rise - wanted < 0.02 && wanted - clk_rise < 0.02;
+  endfunction
+
+  task automatic edge_series();
+    logic [7:0] addresses [3] = '{8'h08, 8'h0c, 8'h10};
+    bit done [EDGE_CASES];
+    int chosen;
+    real clk_rise;
+
+    @(negedge clk);
+    fdi_valid = 0;
+    cand_valid = 0;
+    @(posedge clk);
+    clk_rise_period = $realtime;
+    @(posedge clk);
+    clk_rise_period = $realtime - clk_rise_period;
+
+    // At the bench's 1 ps resolution the clocks slip against each other by 8 ps every two rclk
+    // cycles, so any phase comes round within about 450 ns. Cases are taken in the order in which
+    // their phase comes up.
+    for (int count = 0; count < EDGE_CASES; count++) begin
+      logic [7:0] address;
+      logic [31:0] mask;
+      logic [31:0] previous;
+      logic [31:0] written;
+      bit write;
+      string name;
+      address = addresses[count % 3];
+      mask = address == 8'h08 ? 32'h3FF : address == 8'h0c ? 32'hFF : 32'hFFFF;
+      previous = (mix(count ^ 32'h00ED6E00) & mask) | 32'h1;
+      written = (mix(count ^ 32'h00ED6E01) & mask) | 32'h1;
+      own_write(address, previous);
+
+      // the first case still to run whose clk edge is in place
+      @(negedge rclk);
+      chosen = -1;
+      for (int waited = 0; chosen < 0 && waited <= 300; waited++) begin
+        for (int index = 0; index < EDGE_CASES && chosen < 0; index++)
+          if (!done[index] && edge_in_place(index, clk_rise)) chosen = index;
+        if (chosen < 0) @(negedge rclk);
+      end
+      if (chosen < 0) begin
+        fail($sformatf("%0d resets before a clk edge not placed within 300 rclk cycles", EDGE_CASES - count));
+        break;
+      end
+      done[chosen] = 1;
+
+      write = chosen % 2;
+      name = $sformatf("rst_n %0.2f ns before a clk edge, %0.2f ns into the rclk cycle, seen at E0 + %0d, in a ",
+                       edge_lead(chosen), edge_offset(chosen), edge_seen(chosen));
+      if (write) name = {name, $sformatf("write of 0x%02h", address)};
+      else name = {name, $sformatf("read of 0x%02h", address)};
+      reg_req = 1;
+      reg_we = write;
+      reg_addr = address;
+      reg_wdata = written;
+      aborted = 0;
+      pulse_done = 0;
+      case_ack_seen = 0;
+      case_active = 1;
+      fork
+        core_reset_before(clk_rise, edge_lead(chosen));
+      join_none
+      judge_reset_case(name, write, 0, address, written, previous, mask);
+      if (reset_held) edge_held++;
+      else edge_complete++;
+    end
+    $display("test %s: resets just before a clk edge in register transfers: %0d held, %0d complete", test_name, edge_held,
+             edge_complete);
   endtask
 
   // DECISIONS against the bench's count, from the count when the access was requested to the count
@@ -1086,6 +1231,7 @@
                test_name, value, delivered - count_from_high);
     end
     if (test_name == "decisions" && host_done) decisions_steps();
+    if (test_name == "rst_core" && host_done) edge_series();
     $display("test %s: DECISIONS read %0d times, %0d collisions steered", test_name, own_reads, collisions);
     $display("test %s: %0d rows, %0d candidates, %0d decisions, %0d register accesses checked, %0d errors",
              test_name, row_pointer, accepted_candidates, decision_pointer, access_pointer, errors);
@@ -1349,13 +1495,19 @@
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
