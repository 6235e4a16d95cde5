// Configuration and status registers, and the core side of the register port.
// The front end's request arrives through a synchronizer with its payload held stable. We
// perform one access when the synchronized request is high and not yet acknowledged, load read
// data in the same cycle, and hold the acknowledge until the request falls.
module md_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  input  logic        set_vector,
  input  logic        set_count,
  input  logic        set_overrun,
  input  logic        set_queue,

  output logic        enable,
  output logic [1:0]  stripe,
  output logic [9:0]  thresh,
  output logic [7:0]  weight,
  output logic [15:0] lambda
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STRIPE = 8'h04;
  localparam logic [7:0] ADDR_THRESH = 8'h08;
  localparam logic [7:0] ADDR_WEIGHT = 8'h0c;
  localparam logic [7:0] ADDR_LAMBDA = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;

  logic       req_sync;
  logic       access;
  logic       write;
  logic [3:0] status;

  // The request synchronizer keeps running through a core reset, so that a request held over
  // the reset is performed at the end of the first cycle out of it.
  md_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // handshake
  assign access = req_sync & ~ack;
  assign write = access & we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // CTRL and STRIPE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      stripe <= 2'd0;
    end else begin
      if (write && addr == ADDR_CTRL) begin
        enable <= wdata[0];
      end
      if (write && addr == ADDR_STRIPE) begin
        stripe <= wdata[1:0];
      end
    end
  end

  // THRESH, WEIGHT, LAMBDA
  logic thresh_clk;
  logic weight_clk;
  logic lambda_clk;

  md_clock_gate u_thresh_gate (
    .clk     (clk),
    .enable  (~rst_n | (write & (addr == ADDR_THRESH))),
    .scan_en (scan_en),
    .gclk    (thresh_clk)
  );

  md_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (~rst_n | (write & (addr == ADDR_WEIGHT))),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  md_clock_gate u_lambda_gate (
    .clk     (clk),
    .enable  (~rst_n | (write & (addr == ADDR_LAMBDA))),
    .scan_en (scan_en),
    .gclk    (lambda_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (!rst_n) begin
      thresh <= 10'd0;
    end else begin
      thresh <= wdata[9:0];
    end
  end

  always_ff @(posedge weight_clk) begin
    if (!rst_n) begin
      weight <= 8'd0;
    end else begin
      weight <= wdata[7:0];
    end
  end

  always_ff @(posedge lambda_clk) begin
    if (!rst_n) begin
      lambda <= 16'd0;
    end else begin
      lambda <= wdata[15:0];
    end
  end

  // STATUS, a set wins over a clear in the same cycle
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set = {set_queue, set_overrun, set_count, set_vector};
  assign status_clear = (write && addr == ADDR_STATUS) ? wdata[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // read data, stable until the next access
  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    case (addr)
      ADDR_CTRL: read_value = {31'b0, enable};
      ADDR_STRIPE: read_value = {30'b0, stripe};
      ADDR_THRESH: read_value = {22'b0, thresh};
      ADDR_WEIGHT: read_value = {24'b0, weight};
      ADDR_LAMBDA: read_value = {16'b0, lambda};
      ADDR_STATUS: read_value = {28'b0, status};
      default: read_value = 32'b0;
    endcase
  end

  md_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (access & ~we),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= read_value;
  end

endmodule
