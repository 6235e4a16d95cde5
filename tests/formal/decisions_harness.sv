// md_regs in functional mode with every other input free

module decisions_harness (
  input logic        rst_n,
  input logic        req,
  input logic        we,
  input logic [7:0]  addr,
  input logic [15:0] wdata,
  input logic        set_vector,
  input logic        set_count,
  input logic        set_overrun,
  input logic        set_queue,
  input logic        decision
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // Functional mode only, since scan_en opens the count's clock gate every cycle.
  md_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .req         (req),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .ack         (),
    .rdata       (),
    .set_vector  (set_vector),
    .set_count   (set_count),
    .set_overrun (set_overrun),
    .set_queue   (set_queue),
    .decision    (decision),
    .enable      (),
    .stripe      (),
    .thresh      (),
    .weight      (),
    .lambda      ()
  );

endmodule
