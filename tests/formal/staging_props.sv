// Prior staging FIFOs of md_fill: occupancy and write position

module md_fill_staging_props #(
  parameter int LIMIT = 3
) (
  input logic            clk,
  input logic            rst_n,
  input logic [2:0][3:0] remain,
  input logic [2:0]      pop,
  input logic [2:0][3:0] rd_sel,
  input logic [3:0]      wr_sel_even,
  input logic [3:0]      wr_sel_odd
);

  logic started;

  always_ff @(posedge clk) started <= started | ~rst_n;

  for (genvar g = 1; g <= 2; g++) begin : g_group
    logic [3:0] wr_sel;
    logic [2:0] unwritten;
    logic [3:0] expected;
    logic [3:0] kept;

    assign wr_sel = (g == 1) ? wr_sel_even : wr_sel_odd;

    // words staged and not yet written, counting the one leaving at this edge
    assign unwritten = 3'(remain[g][0]) + 3'(remain[g][1]) + 3'(remain[g][2]) + 3'(remain[g][3]) + 3'(pop[g]);

    always_comb begin
      case (unwritten[1:0])
        2'd0: expected = rd_sel[g];
        2'd1: expected = {rd_sel[g][2:0], rd_sel[g][3]};
        2'd2: expected = {rd_sel[g][1:0], rd_sel[g][3:2]};
        default: expected = {rd_sel[g][0], rd_sel[g][3:1]};
      endcase
    end

    // entries whose word is still to be written after this edge
    always_comb begin
      kept = 4'b0;
      for (int k = 0; k < 4; k++)
        if (k < unwritten) kept = kept | 4'((rd_sel[g] << k) | (rd_sel[g] >> (4 - k)));
      if (pop[g]) kept = kept & ~rd_sel[g];
    end

    // A WINDOW beat brings one word to each group and three waiting words force a
    // write cycle, so the write position never comes round to a word still waiting.
    always_comb begin
      if (started & rst_n) begin
        assert (unwritten <= 3'(LIMIT));
        assert (wr_sel == expected);
        assert ((wr_sel & kept) == 4'b0);
      end
    end
  end

endmodule

bind md_fill md_fill_staging_props #(.LIMIT(`STAGING_LIMIT)) u_staging_props (.*);
