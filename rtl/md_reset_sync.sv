// Reset synchronizer: asynchronous assertion, release on the second clock edge
module md_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The only flops with an asynchronous clear in the design.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset pin directly during shift.
  assign rst_sync_n = scan_en ? rst_n : stage2;

endmodule
