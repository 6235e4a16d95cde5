// DECISIONS register of md_regs, one clk cycle at a time

module md_regs_decisions_props (
  input logic        clk,
  input logic        rst_n,
  input logic        decision,
  input logic        we,
  input logic [7:0]  addr,
  input logic        ack,
  input logic [31:0] rdata,
  input logic [15:0] decisions
);

  localparam logic [7:0] ADDR_DECISIONS = 8'h18;

  // inputs and count as sampled at the last clk edge
  logic        sampled = 1'b0;
  logic        last_rst_n;
  logic        last_decision;
  logic        last_we;
  logic [7:0]  last_addr;
  logic        last_ack;
  logic [15:0] last_count;

  always_ff @(posedge clk) begin
    sampled <= 1'b1;
    last_rst_n <= rst_n;
    last_decision <= decision;
    last_we <= we;
    last_addr <= addr;
    last_ack <= ack;
    last_count <= decisions;
  end

  // An access is performed in the cycle before reg_ack rises on the core side,
  // and never while the core is in reset.
  logic performed;
  logic clearing;
  logic reading;

  assign performed = last_rst_n & ~last_ack & ack;
  assign clearing = performed & last_we & (last_addr == ADDR_DECISIONS);
  assign reading = performed & ~last_we & (last_addr == ADDR_DECISIONS);

  always_comb begin
    if (sampled) begin
      if (!last_rst_n)
        reset_clears: assert (decisions == 16'd0);

      if (last_rst_n && clearing)
        clear_keeps_decision: assert (decisions == {15'd0, last_decision});

      if (last_rst_n && !clearing && last_decision)
        decision_counts: assert (decisions == 16'(last_count + 16'd1));

      if (last_rst_n && !clearing && !last_decision)
        count_held: assert (decisions == last_count);

      if (reading)
        read_before_decision: assert (rdata == {16'd0, last_count});
    end
  end

  // Each case above is reached, the wrap included. Only the cover task reads these.
  always_comb begin
    if (sampled) begin
      wrap: cover (last_rst_n && !clearing && last_decision && last_count == 16'hffff);
      clear_with_decision: cover (clearing && last_decision && last_count != 16'd0);
      clear_alone: cover (clearing && !last_decision && last_count != 16'd0);
      read_with_decision: cover (reading && last_decision && last_count == 16'hffff);
      reset_from_count: cover (!last_rst_n && last_count != 16'd0);
    end
  end

endmodule

bind md_regs md_regs_decisions_props u_decisions_props (.*);
