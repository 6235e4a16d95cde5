// Register port front end on rclk.
// A transfer is taken in idle by loading the payload registers and raising the request to the
// core, which answers with an acknowledge through a synchronizer. We then raise reg_ack with the
// read data and return to idle once the host drops reg_req and the core has dropped its
// acknowledge. The payload registers have no reset, so an abandoned write keeps its payload.
module md_regport (
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req,
  output logic        we,
  output logic [7:0]  addr,
  output logic [15:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  logic        ack_sync;
  logic        core_live;
  logic        live;
  logic [15:0] unused_wdata;
  logic        take;
  logic        done;

  md_sync u_ack_sync (
    .clk   (rclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // A core reset can clear an access while its acknowledge is still crossing. This copy of the
  // core reset falls at once and holds the transfer open until the core has answered again,
  // because the core repeats the access for a request that is still high after its reset.
  md_reset_sync u_core_rst (
    .clk        (rclk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (core_live)
  );

  // The start of a transfer is decided from registered values only (live follows rst_n one
  // edge later), so an rrst_n assertion near an edge can never raise the request without
  // also loading its payload. A payload load without a request is harmless.
  always_ff @(posedge rclk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  assign take = live & reg_req & ~req & ~reg_ack & ~ack_sync;
  assign done = req & ack_sync & core_live;

  always_ff @(posedge rclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        req <= 1'b1;
      end else if (done) begin
        req <= 1'b0;
      end
      if (done) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // payload and read data
  logic payload_clk;
  logic read_clk;

  md_clock_gate u_payload_gate (
    .clk     (rclk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (payload_clk)
  );

  // the core's read data only changes on reads, so a write reloads the same value
  md_clock_gate u_read_gate (
    .clk     (rclk),
    .enable  (done),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // no register uses the upper half of the write data
  assign unused_wdata = reg_wdata[31:16];

  always_ff @(posedge payload_clk) begin
    we <= reg_we;
    addr <= reg_addr;
    wdata <= reg_wdata[15:0];
  end

  always_ff @(posedge read_clk) begin
    reg_rdata <= rdata;
  end

endmodule
