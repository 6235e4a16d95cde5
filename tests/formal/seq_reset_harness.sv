// Clock for the sequencer miter, every other input free

module seq_reset_harness (
  input logic         rst_n,
  input logic         scan_en,
  input logic         req,
  input logic         we,
  input logic [7:0]   addr,
  input logic [15:0]  wdata,
  input logic         set_overrun,
  input logic         set_queue,
  input logic         cand_valid,
  input logic [159:0] cand_row,
  input logic [5:0]   cand_mode,
  input logic [5:0]   cand_mvx,
  input logic [4:0]   cand_mvy,
  input logic [15:0]  cand_rate,
  input logic         cand_last,
  input logic         wr_next,
  input logic         mark_valid,
  input logic [2:0]   mark_base,
  input logic [2:0]   mark_slot,
  input logic         mark_wait,
  input logic [2:0]   mark_wait_base,
  input logic [2:0]   mark_wait_slot,
  input logic         cap_valid,
  input logic [1:0]   cap_kind,
  input logic [2:0]   cap_slice,
  input logic [2:0]   cap_slot,
  input logic         dec_taken,
  input logic         abandon_done
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  seq_reset_miter u_miter (.*);

endmodule
