--- a/rtl/bothwell_md.sv
+++ b/rtl/bothwell_md.sv
@@ -88,6 +88,7 @@
   logic        set_count;
   logic        set_overrun;
   logic        set_queue;
+  logic        dec_taken;
 
   md_regport u_regport (
     .rclk       (rclk),
@@ -122,6 +123,7 @@
     .set_count   (set_count),
     .set_overrun (set_overrun),
     .set_queue   (set_queue),
+    .decision    (dec_taken),
     .enable      (enable),
     .stripe      (stripe),
     .thresh      (thresh),
@@ -222,7 +224,6 @@
   logic         a_vector_error;
   logic         a_block_last;
   logic         a_abandon;
-  logic         dec_taken;
   logic         abandon_done;
 
   md_seq u_seq (
--- a/rtl/md_regs.sv
+++ b/rtl/md_regs.sv
@@ -18,6 +18,7 @@
   input  logic        set_count,
   input  logic        set_overrun,
   input  logic        set_queue,
+  input  logic        decision,
 
   output logic        enable,
   output logic [1:0]  stripe,
@@ -32,6 +33,7 @@
   localparam logic [7:0] ADDR_WEIGHT = 8'h0c;
   localparam logic [7:0] ADDR_LAMBDA = 8'h10;
   localparam logic [7:0] ADDR_STATUS = 8'h14;
+  localparam logic [7:0] ADDR_DECISIONS = 8'h18;
 
   logic       req_sync;
   logic       access;
@@ -141,6 +143,31 @@
     end
   end
 
+  // DECISIONS. A clearing write in the cycle of a decision leaves that
+  // decision counted, so the register reads 1 after it.
+  logic        decisions_clear;
+  logic        decisions_clk;
+  logic [15:0] decisions;
+
+  assign decisions_clear = write & (addr == ADDR_DECISIONS);
+
+  md_clock_gate u_decisions_gate (
+    .clk     (clk),
+    .enable  (~rst_n | decisions_clear | decision),
+    .scan_en (scan_en),
+    .gclk    (decisions_clk)
+  );
+
+  always_ff @(posedge decisions_clk) begin
+    if (!rst_n) begin
+      decisions <= 16'd0;
+    end else if (decisions_clear) begin
+      decisions <= {15'd0, decision};
+    end else begin
+      decisions <= decisions + 16'd1;
+    end
+  end
+
   // read data, stable until the next access
   logic        read_clk;
   logic [31:0] read_value;
@@ -153,6 +180,7 @@
       ADDR_WEIGHT: read_value = {24'b0, weight};
       ADDR_LAMBDA: read_value = {16'b0, lambda};
       ADDR_STATUS: read_value = {28'b0, status};
+      ADDR_DECISIONS: read_value = {16'b0, decisions};
       default: read_value = 32'b0;
     endcase
   end
