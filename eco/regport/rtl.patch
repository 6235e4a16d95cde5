--- a/rtl/md_regport.sv
+++ b/rtl/md_regport.sv
@@ -3,6 +3,8 @@
 // core, which answers with an acknowledge through a synchronizer. We then raise reg_ack with the
 // read data and return to idle once the host drops reg_req and the core has dropped its
 // acknowledge. The payload registers have no reset, so an abandoned write keeps its payload.
+// Apart from the front end's own reset, every register and clock gate here is loaded from
+// registered values only.
 module md_regport (
   input  logic        rclk,
   input  logic        rst_n,
@@ -26,6 +28,7 @@
 
   logic        ack_sync;
   logic        core_live;
+  logic        core_seen;
   logic        live;
   logic [15:0] unused_wdata;
   logic        take;
@@ -39,8 +42,9 @@
   );
 
   // A core reset can clear an access while its acknowledge is still crossing. This copy of the
-  // core reset falls at once and holds the transfer open until the core has answered again,
-  // because the core repeats the access for a request that is still high after its reset.
+  // core reset holds the transfer open until the core has answered again, because the core
+  // repeats the access for a request that is still high after its reset. core_live falls at once
+  // when rst_n asserts and rises at the second rclk edge after its release.
   md_reset_sync u_core_rst (
     .clk        (rclk),
     .rst_n      (core_rst_n),
@@ -48,6 +52,14 @@
     .rst_sync_n (core_live)
   );
 
+  // core_live falls at any time, so core_seen alone samples it, and req, reg_ack and the read
+  // data's clock gate all see the assertion at the same edge. One stage only: with two, a
+  // transfer could still complete after the core has left a short reset and loads rdata again
+  // for the held access.
+  always_ff @(posedge rclk) begin
+    core_seen <= core_live;
+  end
+
   // The start of a transfer is decided from registered values only (live follows rst_n one
   // edge later), so an rrst_n assertion near an edge can never raise the request without
   // also loading its payload. A payload load without a request is harmless.
@@ -60,7 +72,7 @@
   end
 
   assign take = live & reg_req & ~req & ~reg_ack & ~ack_sync;
-  assign done = req & ack_sync & core_live;
+  assign done = req & ack_sync & core_seen;
 
   always_ff @(posedge rclk) begin
     if (!rst_n) begin
--- a/rtl/md_regs.sv
+++ b/rtl/md_regs.sv
@@ -40,11 +40,13 @@
   logic       write;
   logic [3:0] status;
 
-  // The request synchronizer keeps running through a core reset, so that a request held over
-  // the reset is performed at the end of the first cycle out of it.
+  // The request synchronizer is cleared in a core reset, so after the reset's first edge the
+  // core takes no access until it has sampled the request afresh. By then the front end has
+  // dropped the request of a transfer that it completed at the edge where it saw the reset, so
+  // that transfer is not performed again.
   md_sync u_req_sync (
     .clk   (clk),
-    .rst_n (1'b1),
+    .rst_n (rst_n),
     .d     (req),
     .q     (req_sync)
   );
