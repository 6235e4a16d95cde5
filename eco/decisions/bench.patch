--- a/tb/bothwell_md_tb.sv
+++ b/tb/bothwell_md_tb.sv
@@ -27,6 +27,14 @@
   localparam int FLAG_ALONE_POWER_UP = 64;
   localparam int SHIFT_CYCLES = 96;
   localparam real SHIFT_PERIOD = 10.0;
+  localparam logic [1:0] FEED_MARK = 2'd2;
+  localparam logic [7:0] ADDR_CTRL = 8'h00;
+  localparam logic [7:0] ADDR_STRIPE = 8'h04;
+  localparam logic [7:0] ADDR_DECISIONS = 8'h18;
+
+  // The decisions run replays another run's vectors, then takes the block through steps of its own
+  localparam logic [1:0] DIRECTED_STRIPE = 2'd3;
+  localparam real DIRECTED_NS = 20000.0;
 
   // Power-up resets at their minimum lengths, in clk edges from time 0: 19 edges (16.4 ns) give
   // 4 rclk cycles, and rst_n alone starts once the front end is out of reset
@@ -128,6 +136,7 @@
 
   // Run parameters
   string test_name;
+  string vector_name;
   real clk_period = 0.8888;
   real rclk_period = 4.0;
   int feed_count, data_count, row_count, candidate_count, decision_count;
@@ -175,8 +184,9 @@
     string path;
     logic [383:0] info;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("vectors=%s", vector_name)) vector_name = test_name;
     if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8888;
-    path = {"tests/cases/vectors/md_", test_name, ".hex"};
+    path = {"tests/cases/vectors/md_", vector_name, ".hex"};
     $readmemh(path, vectors);
     info = vectors[0];
     if (info === 'x || info[31:0] === 'x) begin
@@ -290,6 +300,7 @@
     wait (loaded);
     limit = 20000.0 + real'(access_count) * 120.0 + real'(end_cycle - start_cycle + 1000) * functional_period;
     if ((run_flags & FLAG_SHIFT_FIRST) != 0) limit += real'(SHIFT_CYCLES + 4) * SHIFT_PERIOD;
+    if (test_name == "decisions") limit += DIRECTED_NS;
     #(limit);
     $display("BENCH FAIL %s: watchdog after %0.0f ns at cycle %0d (phase %0d, row %0d of %0d, decision %0d of %0d, access %0d of %0d)",
              test_name, limit, cycle, phase, row_pointer, row_count, decision_pointer, decision_count,
@@ -350,6 +361,62 @@
   logic [64:0] previous_dec_fields = '0;
   bit previous_sample_clean = 0;
 
+  // Decisions delivered, counted at the ports. DECISIONS should read delivered - count_from, with
+  // count_from taken at the last core reset or clear. A clear whose core cycle is not known exactly
+  // leaves count_from somewhere from count_from_low to count_from_high.
+  int clock_count = 0;
+  real last_clk_rise = 0.0;
+  int delivered = 0;
+  int last_delivery = -1;
+  int count_from_low = 0;
+  int count_from_high = 0;
+  bit vectors_done = 0;
+
+  // dec_ready as the decisions run steers it: open, or high in ready_cycle alone
+  bit steer_ready = 0;
+  bit ready_open = 0;
+  int ready_cycle = -1;
+
+  // cand_ready watched for the first low cycle
+  bit watch_ready = 0;
+  int ready_fall = -1;
+
+  // Rows of the decisions run's own blocks, offered from here so that cand_ready is sampled at
+  // the edge that ends its cycle
+  bit own_rows = 0;
+  int rows_left = 0;
+  int rows_waited = 0;
+
+  // Cycle k ends at the rising edge that sees clock_count == k
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      count_from_low = delivered;
+      count_from_high = delivered;
+    end else if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
+      delivered++;
+      last_delivery = clock_count;
+    end
+    if (watch_ready && ready_fall < 0 && cand_ready !== 1'b1) ready_fall = clock_count;
+    if (own_rows && cand_valid === 1'b1) begin
+      if (cand_ready === 1'b1) rows_left--;
+      else rows_waited++;
+    end
+    clock_count++;
+    last_clk_rise = $realtime;
+    if (steer_ready) dec_ready <= ready_open || clock_count == ready_cycle;
+    if (own_rows) begin
+      logic [319:0] junk;
+      junk = noise(clock_count ^ 32'h00DEC000);
+      cand_valid <= rows_left > 0;
+      cand_row <= junk[159:0];
+      cand_mode <= junk[165:160];
+      cand_mvx <= 0;
+      cand_mvy <= 0;
+      cand_rate <= junk[181:166];
+      cand_last <= 1;
+    end
+  end
+
   function automatic bit in_core_reset(input int at);
     return at >= reset_from && at <= reset_to;
   endfunction
@@ -657,11 +724,7 @@
     if (cases_held + cases_complete + cases_abandoned > 0)
       $display("test %s: resets in register transfers: %0d held, %0d complete, %0d abandoned",
                test_name, cases_held, cases_complete, cases_abandoned);
-    $display("test %s: %0d rows, %0d candidates, %0d decisions, %0d register accesses checked, %0d errors",
-             test_name, row_pointer, accepted_candidates, decision_pointer, access_pointer, errors);
-    if (errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
-    $finish;
+    vectors_done = 1;
   endtask
 
   // Register host on rclk, acting at falling edges, away from the front end's sampling edge
@@ -699,6 +762,7 @@
     bit rrst_access;
     bit held;
     bit acked;
+    int requested;
     logic [31:0] data;
     start = record[31:0];
     deadline = record[63:32];
@@ -716,6 +780,7 @@
     reg_addr = record[79:72];
     reg_wdata = record[111:80];
     if (write && record[79:72] == 8'h00 && !record[80]) host_enable = 0;
+    requested = delivered;
     aborted = 0;
     held_resets = core_resets;
     held = running && in_core_reset(cycle);
@@ -758,7 +823,11 @@
       logic [31:0] mask;
       mask = record[175:144];
       data = reg_rdata;
-      if (operation == REG_READ_EITHER) begin
+
+      // 0x18 was unmapped and read as 0 before DECISIONS, so the vectors still say 0
+      if (record[79:72] == ADDR_DECISIONS) begin
+        check_decisions(data, requested, delivered, $sformatf("cycle %0d: read of 0x18", cycle));
+      end else if (operation == REG_READ_EITHER) begin
         if ((data & mask) !== (record[143:112] & mask) && (data & mask) !== (record[207:176] & mask))
           fail($sformatf("cycle %0d: read of 0x%02h gave 0x%08h, reference 0x%08h or 0x%08h", cycle, record[79:72], data,
                          record[143:112] & mask, record[207:176] & mask));
@@ -769,6 +838,7 @@
     end
 
     if (acked && write && record[79:72] == 8'h00 && record[80]) host_enable = 1;
+    if (acked && write && record[79:72] == ADDR_DECISIONS) count_cleared(requested, delivered);
 
     // release
     if (acked) begin
@@ -982,6 +1052,328 @@
       fail($sformatf("%s: finished in cycle %0d, after its window closed in cycle %0d", name, cycle, deadline));
   endtask
 
+  // DECISIONS against the bench's count, from the count when the access was requested to the count
+  // at its acknowledge. The wrap from 0xFFFF to 0 needs 65,536 decisions, far more than a run
+  // delivers, and is covered by a formal proof instead.
+  task automatic check_decisions(input logic [31:0] value, input int requested, input int acknowledged, input string what);
+    int low;
+    int high;
+    logic [15:0] above;
+    low = requested - count_from_high;
+    high = acknowledged - count_from_low;
+    above = value[15:0] - 16'(low);
+    if ($isunknown(value) || value[31:16] != 16'h0 || int'(above) > high - low) begin
+      if (low == high) fail($sformatf("%s: DECISIONS 0x%08h, the bench counts %0d", what, value, low));
+      else fail($sformatf("%s: DECISIONS 0x%08h, the bench counts %0d to %0d", what, value, low, high));
+    end
+  endtask
+
+  task automatic count_cleared(input int requested, input int acknowledged);
+    count_from_low = requested;
+    count_from_high = acknowledged;
+  endtask
+
+  // DECISIONS at the end of every run, then the decisions run's own steps
+  int own_reads = 0;
+  int collisions = 0;
+
+  initial begin
+    logic [31:0] value;
+    wait (vectors_done);
+    if (host_done) begin
+      read_decisions("at the end of the vectors", value);
+      $display("test %s: DECISIONS 0x%08h at the end of the vectors, %0d decisions since the last core reset or clear",
+               test_name, value, delivered - count_from_high);
+    end
+    if (test_name == "decisions" && host_done) decisions_steps();
+    $display("test %s: DECISIONS read %0d times, %0d collisions steered", test_name, own_reads, collisions);
+    $display("test %s: %0d rows, %0d candidates, %0d decisions, %0d register accesses checked, %0d errors",
+             test_name, row_pointer, accepted_candidates, decision_pointer, access_pointer, errors);
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
+    $finish;
+  end
+
+  // The bench's own register accesses, requested at once, so the caller starts at a falling rclk
+  // edge. A timed access waits for an E0 at least 100 ps from a rising clk edge, because the core
+  // cycle that takes it then lies a fixed number of cycles after the one that holds E0. With steer
+  // set, dec_ready is high in that cycle plus steer_offset, and in no other.
+  int access_requested = 0;
+  int access_acked = 0;
+  int access_e0_cycle = 0;
+  int take_latency = -1;
+
+  function automatic bit e0_clear_of_clk();
+    real offset;
+    offset = $realtime + rclk_period / 2.0 - last_clk_rise;
+    offset = offset - clk_period * $floor(offset / clk_period);
+    return offset > 0.1 && offset < clk_period - 0.1;
+  endfunction
+
+  task automatic own_access(input bit write, input logic [7:0] address, input logic [31:0] data, input bit timed,
+                            input bit steer, input int steer_offset, output logic [31:0] value);
+    bit acked;
+    while (timed && !e0_clear_of_clk()) @(negedge rclk);
+    access_requested = delivered;
+    reg_req = 1;
+    reg_we = write;
+    reg_addr = address;
+    reg_wdata = data;
+    @(posedge rclk);
+    access_e0_cycle = clock_count;
+    if (steer) ready_cycle = access_e0_cycle + take_latency + steer_offset;
+
+    acked = 0;
+    for (int wait_edges = 0; wait_edges <= 40 && !acked; wait_edges++) begin
+      @(negedge rclk);
+      if (reg_ack === 1'b1) acked = 1;
+    end
+    access_acked = delivered;
+    value = reg_rdata;
+    reg_req = 0;
+    if (!acked) begin
+      fail($sformatf("%s of 0x%02h never acknowledged", write ? "write" : "read", address));
+      return;
+    end
+    for (int wait_edges = 0; wait_edges <= 12 && reg_ack !== 1'b0; wait_edges++) @(negedge rclk);
+    if (reg_ack !== 1'b0) fail($sformatf("reg_ack of the %s of 0x%02h did not fall", write ? "write" : "read", address));
+  endtask
+
+  task automatic own_write(input logic [7:0] address, input logic [31:0] data);
+    logic [31:0] ignored;
+    @(negedge rclk);
+    own_access(1, address, data, 0, 0, 0, ignored);
+    if (address == ADDR_DECISIONS) count_cleared(access_requested, access_acked);
+  endtask
+
+  task automatic read_decisions(input string what, output logic [31:0] value);
+    @(negedge rclk);
+    own_access(0, ADDR_DECISIONS, 0, 0, 0, 0, value);
+    check_decisions(value, access_requested, access_acked, what);
+    own_reads++;
+  endtask
+
+  // Single-candidate blocks, each queued by a MARK, scored on whatever the tile store holds. Only
+  // their handshakes count here, so the decisions' fields are not checked.
+  int marks_sent = 0;
+
+  task automatic send_marks(input int marks);
+    @(posedge clk);
+    for (int mark = 0; mark < marks; mark++) begin
+      fdi_valid <= 1;
+      fdi_stripe <= DIRECTED_STRIPE;
+      fdi_kind <= FEED_MARK;
+      fdi_addr <= {marks_sent[2:0], marks_sent[2:0], 3'b0};
+      marks_sent++;
+      @(posedge clk);
+      fdi_valid <= 0;
+      repeat (8) @(posedge clk);
+    end
+  endtask
+
+  task automatic score_blocks(input int blocks);
+    int start_count;
+    start_count = delivered;
+    send_marks(blocks);
+    @(negedge clk);
+    rows_waited = 0;
+    rows_left = 32 * blocks;
+    wait (rows_left == 0 || rows_waited > 400);
+    if (rows_left > 0) begin
+      fail($sformatf("%0d of %0d rows never accepted", rows_left, 32 * blocks));
+      @(negedge clk);
+      rows_left = 0;
+    end
+
+    // the last decision is queued 13 cycles after its last row
+    repeat (20) @(negedge clk);
+    if (ready_open && delivered != start_count + blocks)
+      fail($sformatf("%0d of %0d decisions delivered with dec_ready high", delivered - start_count, blocks));
+    if (!ready_open && dec_valid !== 1'b1) fail("no decision waiting after the blocks were scored");
+  endtask
+
+  // The core cycle that takes a register access, seen at the ports. With a descriptor queued and no
+  // row offered, cand_ready stays high until a write that clears ENABLE is taken in some cycle c,
+  // and is low from c+1 on. Every access crosses by the same request, so the latency from the
+  // cycle of E0 holds for DECISIONS too.
+  task automatic measure_latency(output int latency);
+    logic [31:0] ignored;
+    send_marks(1);
+    repeat (4) @(posedge clk);
+    ready_fall = -1;
+    watch_ready = 1;
+    @(negedge rclk);
+    own_access(1, ADDR_CTRL, 0, 1, 0, 0, ignored);
+    watch_ready = 0;
+    latency = ready_fall - 1 - access_e0_cycle;
+    if (ready_fall <= access_e0_cycle)
+      fail($sformatf("cand_ready low in cycle %0d with a descriptor queued, before the write of CTRL in cycle %0d", ready_fall,
+                     access_e0_cycle));
+    else if (latency < 2)
+      fail($sformatf("the write of CTRL was taken %0d cycles after E0, too early to steer a decision", latency));
+    else
+      $display("test %s: a write with E0 in cycle %0d is taken in cycle %0d", test_name, access_e0_cycle, ready_fall - 1);
+  endtask
+
+  task automatic steered(input int start_count, input string what);
+    if (delivered != start_count + 1 || last_delivery != ready_cycle)
+      fail($sformatf("%s: the decision steered into cycle %0d was not delivered there (%0d delivered, the last in cycle %0d)",
+                     what, ready_cycle, delivered - start_count, last_delivery));
+    ready_cycle = -1;
+    collisions++;
+  endtask
+
+  // A clear taken in cycle c, with the decision delivered in c-1, c or c+1. Only the one in c-1
+  // is cleared.
+  task automatic clear_collision(input int offset);
+    logic [31:0] value;
+    int start_count;
+    int counted;
+    string what;
+    start_count = delivered;
+    @(negedge rclk);
+    own_access(1, ADDR_DECISIONS, 0, 1, 1, offset, value);
+    what = $sformatf("clear taken in cycle %0d, decision in cycle %0d", access_e0_cycle + take_latency,
+                     access_e0_cycle + take_latency + offset);
+    steered(start_count, what);
+    counted = offset < 0 ? 0 : 1;
+    count_cleared(delivered - counted, delivered - counted);
+    read_decisions(what, value);
+    $display("test %s: %s, DECISIONS %0d after", test_name, what, value);
+  endtask
+
+  // A read taken in cycle c, with the decision delivered in c-1, c or c+1. Only the one in c-1 is
+  // included.
+  task automatic read_collision(input int offset);
+    logic [31:0] value;
+    int start_count;
+    int expected;
+    string what;
+    start_count = delivered;
+    expected = delivered - count_from_low + (offset < 0 ? 1 : 0);
+    @(negedge rclk);
+    own_access(0, ADDR_DECISIONS, 0, 1, 1, offset, value);
+    what = $sformatf("read taken in cycle %0d, decision in cycle %0d", access_e0_cycle + take_latency,
+                     access_e0_cycle + take_latency + offset);
+    steered(start_count, what);
+    own_reads++;
+    if (value !== 32'(expected[15:0]))
+      fail($sformatf("%s: DECISIONS 0x%08h, expected %0d", what, value, expected));
+    $display("test %s: %s, DECISIONS %0d read", test_name, what, value);
+  endtask
+
+  task automatic decisions_steps();
+    logic [31:0] value;
+    int latency;
+    int start_count;
+    int counted;
+
+    // a fresh start on our own stripe, decisions taken as they come
+    @(negedge clk);
+    fdi_valid = 0;
+    ready_open = 1;
+    steer_ready = 1;
+    own_rows = 1;
+    own_write(ADDR_CTRL, 0);
+    own_write(ADDR_STRIPE, DIRECTED_STRIPE);
+    own_write(ADDR_CTRL, 1);
+
+    // a write of any value clears
+    own_write(ADDR_DECISIONS, 32'hA5C3_5A3C);
+    read_decisions("after a clear", value);
+    score_blocks(3);
+    read_decisions("after three decisions", value);
+
+    // decisions held back, then taken once ENABLE is low; clearing ENABLE also gives the latency
+    ready_open = 0;
+    score_blocks(2);
+    start_count = delivered;
+    measure_latency(take_latency);
+    ready_open = 1;
+    repeat (10) @(negedge clk);
+    if (delivered != start_count + 2) fail($sformatf("%0d of 2 decisions delivered with ENABLE low", delivered - start_count));
+    read_decisions("after two decisions delivered with ENABLE low", value);
+    own_write(ADDR_CTRL, 1);
+    measure_latency(latency);
+    if (latency != take_latency)
+      fail($sformatf("writes of CTRL taken %0d and %0d cycles after the cycle of E0", take_latency, latency));
+    own_write(ADDR_CTRL, 1);
+
+    // collisions, each with a decision steered into the cycle that takes the access or next to it
+    ready_open = 0;
+    score_blocks(4);
+    for (int offset = -1; offset <= 1; offset++) clear_collision(offset);
+    score_blocks(3);
+    for (int offset = -1; offset <= 1; offset++) read_collision(offset);
+
+    // rrst_n alone at its minimum length while decisions are delivered, then a read requested as
+    // it ends: the count is kept and goes on
+    score_blocks(3);
+    start_count = delivered;
+    fork
+      begin
+        @(negedge rclk);
+        host_rrst_drive = 0;
+        #(4.0 * rclk_period);
+        host_rrst_drive = 1;
+      end
+      begin
+        @(negedge rrst_n);
+        repeat (3) @(negedge clk);
+        ready_open = 1;
+        repeat (8) @(negedge clk);
+        if (delivered != start_count + 4 || rrst_n !== 1'b0)
+          fail($sformatf("%0d of 4 decisions delivered in rrst_n", delivered - start_count));
+      end
+    join
+    wait (rrst_n === 1'b1);
+    own_access(0, ADDR_DECISIONS, 0, 0, 0, 0, value);
+    check_decisions(value, access_requested, access_acked, "first read after rrst_n alone");
+    own_reads++;
+
+    // rst_n alone at its minimum length in a train of decisions, with a read of DECISIONS that
+    // the reset holds and the core takes in its first cycle out of reset
+    ready_open = 0;
+    score_blocks(4);
+    start_count = delivered;
+    if (start_count == count_from_low) fail("DECISIONS is 0 ahead of rst_n");
+    @(negedge rclk);
+    reg_req = 1;
+    reg_we = 0;
+    reg_addr = ADDR_DECISIONS;
+    ready_open = 1;
+    repeat (3) @(negedge clk);
+    while (near_rclk_edge()) @(negedge clk);
+    if (delivered == start_count) fail("no decision delivered ahead of rst_n");
+    if (reg_ack !== 1'b0) fail("the read was acknowledged before rst_n");
+    counted = delivered - count_from_high;
+    $display("test %s: rst_n asserted with DECISIONS at %0d and %0d decisions still queued", test_name, counted,
+             4 - (delivered - start_count));
+    host_rst_drive = 0;
+    ack_forbidden = 1;
+    repeat (4) @(negedge clk);
+    host_rst_drive = 1;
+    @(posedge clk);
+    @(posedge clk);
+    ack_forbidden = 0;
+    for (int wait_edges = 0; wait_edges <= 40 && reg_ack !== 1'b1; wait_edges++) @(negedge rclk);
+    value = reg_rdata;
+    if (reg_ack !== 1'b1) fail("the read held over rst_n never acknowledged");
+    else if (value !== 32'h0)
+      fail($sformatf("read held over rst_n alone: DECISIONS 0x%08h, 0 after the reset (%0d before it)", value, counted));
+    own_reads++;
+    reg_req = 0;
+    for (int wait_edges = 0; wait_edges <= 12 && reg_ack !== 1'b0; wait_edges++) @(negedge rclk);
+    if (dec_valid !== 1'b0) fail("dec_valid high after rst_n with no block scored");
+    read_decisions("after rst_n alone", value);
+
+    // counting again from the reset
+    own_write(ADDR_STRIPE, DIRECTED_STRIPE);
+    own_write(ADDR_CTRL, 1);
+    score_blocks(1);
+    read_decisions("after the first decision since rst_n", value);
+  endtask
+
   // Register port protocol, sampled at the front end's own edge
   bit monitor_req = 0;
   bit monitor_ack = 0;
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=rst_reg",
       "+test=rst_both",
       "+test=enable",
-      "+test=shift"
+      "+test=shift",
+      "+test=decisions +vectors=order"
     ],
     "timescale": "1ns/1ps"
   },
