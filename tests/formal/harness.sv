// md_fill with every input free; the feed data is zero since no property reads it

module staging_harness (
  input logic       rst_n,
  input logic       fdi_valid,
  input logic [1:0] fdi_stripe,
  input logic [1:0] fdi_kind,
  input logic [8:0] fdi_addr,
  input logic       enable,
  input logic [1:0] stripe,
  input logic       busy_conflict,
  input logic       queue_full_after,
  input logic       flush
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  md_fill u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .fdi_valid        (fdi_valid),
    .fdi_stripe       (fdi_stripe),
    .fdi_kind         (fdi_kind),
    .fdi_addr         (fdi_addr),
    .fdi_data         (320'b0),
    .enable           (enable),
    .stripe           (stripe),
    .busy_conflict    (busy_conflict),
    .queue_full_after (queue_full_after),
    .flush            (flush)
  );

endmodule
