--- a/tb/bothwell_array_tb.sv
+++ b/tb/bothwell_array_tb.sv
@@ -33,6 +33,7 @@
   output logic [31:0]  reg_wdata,
   input  logic [31:0]  reg_rdata,
   input  logic         rrst_n,
+  input  logic         rst_n,
   input  bit           shift_done
 );
 
@@ -40,6 +41,7 @@
   localparam int REG_WRITE = 1;
   localparam int REG_READ_EITHER = 3;
   localparam int EVENT_REG_RESET = 3;
+  localparam logic [7:0] ADDR_DECISIONS = 8'h18;
   logic [383:0] vectors [DEPTH];
 
   int row_count, candidate_count, decision_count, ready_count, segment_count, access_count, event_count;
@@ -80,6 +82,17 @@
   int core_resets = 0;
   int event_seen [$];
 
+  // Decisions delivered at this stripe's ports. DECISIONS should read delivered - count_from, with
+  // count_from taken at the last core reset; no run here writes DECISIONS.
+  int delivered = 0;
+  int count_from = 0;
+  int final_read = 0;
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) count_from = delivered;
+    else if (dec_valid === 1'b1 && dec_ready === 1'b1) delivered++;
+  end
+
   task automatic fail(input string message);
     errors++;
     if (first_error == "") first_error = $sformatf("stripe %0d: %s", STRIPE, message);
@@ -374,6 +387,7 @@
     bit held;
     bit acked;
     bit aborted;
+    int requested;
     logic [31:0] data;
     logic [31:0] mask;
     start = record[31:0];
@@ -391,6 +405,7 @@
     reg_we = write;
     reg_addr = record[79:72];
     reg_wdata = record[111:80];
+    requested = delivered;
     held_resets = core_resets;
     held = running && in_core_reset(cycle);
 
@@ -423,7 +438,11 @@
       mask = record[175:144];
       data = reg_rdata;
       reads_checked++;
-      if (operation == REG_READ_EITHER) begin
+
+      // 0x18 was unmapped and read as 0 before DECISIONS, so the vectors still say 0
+      if (record[79:72] == ADDR_DECISIONS) begin
+        check_decisions(data, requested, delivered, $sformatf("cycle %0d: read of 0x18", cycle));
+      end else if (operation == REG_READ_EITHER) begin
         if ((data & mask) !== (record[143:112] & mask) && (data & mask) !== (record[207:176] & mask))
           fail($sformatf("cycle %0d: read of 0x%02h gave 0x%08h, reference 0x%08h or 0x%08h", cycle, record[79:72], data,
                          record[143:112] & mask, record[207:176] & mask));
@@ -468,6 +487,47 @@
                      deadline + shift()));
   endtask
 
+  // DECISIONS against the count, from the request to the acknowledge. The wrap from 0xFFFF to 0
+  // is beyond any run here and is covered by a formal proof instead.
+  task automatic check_decisions(input logic [31:0] value, input int requested, input int acknowledged, input string what);
+    int low;
+    logic [15:0] above;
+    low = requested - count_from;
+    above = value[15:0] - 16'(low);
+    if ($isunknown(value) || value[31:16] != 16'h0 || int'(above) > acknowledged - requested) begin
+      if (acknowledged == requested) fail($sformatf("%s: DECISIONS 0x%08h, the bench counts %0d", what, value, low));
+      else fail($sformatf("%s: DECISIONS 0x%08h, the bench counts %0d to %0d", what, value, low,
+                          acknowledged - count_from));
+    end
+  endtask
+
+  // DECISIONS once the run's last cycle is checked
+  task automatic read_final_count();
+    int requested;
+    bit acked;
+    logic [31:0] value;
+    @(negedge rclk);
+    requested = delivered;
+    reg_req = 1;
+    reg_we = 0;
+    reg_addr = ADDR_DECISIONS;
+    acked = 0;
+    for (int edges = 0; edges <= 40 && !acked; edges++) begin
+      @(negedge rclk);
+      if (reg_ack === 1'b1) acked = 1;
+    end
+    value = reg_rdata;
+    reg_req = 0;
+    if (!acked) begin
+      fail("read of DECISIONS at the end never acknowledged");
+      return;
+    end
+    check_decisions(value, requested, delivered, "at the end of the run");
+    final_read = 1;
+    for (int edges = 0; edges <= 12 && reg_ack !== 1'b0; edges++) @(negedge rclk);
+    if (reg_ack !== 1'b0) fail("reg_ack of the read of DECISIONS at the end did not fall");
+  endtask
+
   // Register port protocol, sampled at the front end's own edge
   bit monitor_req = 0;
   bit monitor_ack = 0;
@@ -612,7 +672,7 @@
       .dec_valid(dec_valid[stripe]), .dec_ready(dec_ready[stripe]), .dec_index(dec_index[stripe]),
       .dec_mode(dec_mode[stripe]), .dec_mvx(dec_mvx[stripe]), .dec_mvy(dec_mvy[stripe]), .dec_cost(dec_cost[stripe]),
       .reg_req(reg_req[stripe]), .reg_ack(reg_ack[stripe]), .reg_we(reg_we[stripe]), .reg_addr(reg_addr[stripe]),
-      .reg_wdata(reg_wdata[stripe]), .reg_rdata(reg_rdata[stripe]), .rrst_n(rrst_n), .shift_done(shift_done)
+      .reg_wdata(reg_wdata[stripe]), .reg_rdata(reg_rdata[stripe]), .rrst_n(rrst_n), .rst_n(rst_n), .shift_done(shift_done)
     );
   end
 
@@ -860,6 +920,18 @@
     int reads;
     int abandoned;
     bit figures;
+
+    // every stripe's DECISIONS against its own count, read side by side
+    fork
+      if (g_host[0].host.host_done) g_host[0].host.read_final_count();
+      if (g_host[1].host.host_done) g_host[1].host.read_final_count();
+      if (g_host[2].host.host_done) g_host[2].host.read_final_count();
+      if (g_host[3].host.host_done) g_host[3].host.read_final_count();
+    join
+    $display("test %s: DECISIONS read at the end in %0d stripes, counts %0d %0d %0d %0d", test_name,
+             g_host[0].host.final_read + g_host[1].host.final_read + g_host[2].host.final_read + g_host[3].host.final_read,
+             g_host[0].host.delivered - g_host[0].host.count_from, g_host[1].host.delivered - g_host[1].host.count_from,
+             g_host[2].host.delivered - g_host[2].host.count_from, g_host[3].host.delivered - g_host[3].host.count_from);
     shift[0] = g_host[0].host.offset;
     shift[1] = g_host[1].host.offset;
     shift[2] = g_host[2].host.offset;
