// Mode decision engine for one stripe
module bothwell_md #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  input  logic         fdi_valid,
  input  logic [1:0]   fdi_stripe,
  input  logic [1:0]   fdi_kind,
  input  logic [8:0]   fdi_addr,
  input  logic [319:0] fdi_data,

  output logic         fdo_valid,
  output logic [1:0]   fdo_stripe,
  output logic [1:0]   fdo_kind,
  output logic [8:0]   fdo_addr,
  output logic [319:0] fdo_data,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [159:0] cand_row,
  input  logic [5:0]   cand_mode,
  input  logic [5:0]   cand_mvx,
  input  logic [4:0]   cand_mvy,
  input  logic [15:0]  cand_rate,
  input  logic         cand_last,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [5:0]   dec_index,
  output logic [5:0]   dec_mode,
  output logic [5:0]   dec_mvx,
  output logic [4:0]   dec_mvy,
  output logic [41:0]  dec_cost,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  md_reset_sync u_clk_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (core_rst_n)
  );

  md_reset_sync u_rclk_rst (
    .clk        (rclk),
    .rst_n      (rrst_n),
    .scan_en    (scan_en),
    .rst_sync_n (reg_rst_n)
  );

  // Chains are stitched after synthesis, so the RTL leaves them open.
  logic [31:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 32'b0;

  // registers
  logic        enable;
  logic [1:0]  stripe;
  logic [9:0]  thresh;
  logic [7:0]  weight;
  logic [15:0] lambda;
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        set_vector;
  logic        set_count;
  logic        set_overrun;
  logic        set_queue;

  md_regport u_regport (
    .rclk       (rclk),
    .rst_n      (reg_rst_n),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req        (port_req),
    .we         (port_we),
    .addr       (port_addr),
    .wdata      (port_wdata),
    .ack        (port_ack),
    .rdata      (port_rdata)
  );

  md_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req         (port_req),
    .we          (port_we),
    .addr        (port_addr),
    .wdata       (port_wdata),
    .ack         (port_ack),
    .rdata       (port_rdata),
    .set_vector  (set_vector),
    .set_count   (set_count),
    .set_overrun (set_overrun),
    .set_queue   (set_queue),
    .enable      (enable),
    .stripe      (stripe),
    .thresh      (thresh),
    .weight      (weight),
    .lambda      (lambda)
  );

  // fill port
  logic         cap_valid;
  logic [1:0]   cap_kind;
  logic [2:0]   cap_slice;
  logic [2:0]   cap_slot;
  logic         busy_conflict;
  logic         mark_valid;
  logic [2:0]   mark_base;
  logic [2:0]   mark_slot;
  logic         unused_mark_drop;
  logic         mark_wait;
  logic [2:0]   mark_wait_base;
  logic [2:0]   mark_wait_slot;
  logic         queue_full_after;
  logic         flush;
  logic         wr_next;
  logic         wr_cycle;
  logic [4:0]   wr_en;
  logic [7:0]   wr_addr_cur;
  logic [7:0]   wr_addr_pse;
  logic [7:0]   wr_addr_pso;
  logic [7:0]   wr_addr_pre;
  logic [7:0]   wr_addr_pro;
  logic [159:0] wr_data_cur;
  logic [159:0] wr_data_pse;
  logic [159:0] wr_data_pso;
  logic [159:0] wr_data_pre;
  logic [159:0] wr_data_pro;

  md_fill u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fdi_valid        (fdi_valid),
    .fdi_stripe       (fdi_stripe),
    .fdi_kind         (fdi_kind),
    .fdi_addr         (fdi_addr),
    .fdi_data         (fdi_data),
    .fdo_valid        (fdo_valid),
    .fdo_stripe       (fdo_stripe),
    .fdo_kind         (fdo_kind),
    .fdo_addr         (fdo_addr),
    .fdo_data         (fdo_data),
    .enable           (enable),
    .stripe           (stripe),
    .cap_valid        (cap_valid),
    .cap_kind         (cap_kind),
    .cap_slice        (cap_slice),
    .cap_slot         (cap_slot),
    .busy_conflict    (busy_conflict),
    .mark_valid       (mark_valid),
    .mark_base        (mark_base),
    .mark_slot        (mark_slot),
    .mark_drop        (unused_mark_drop),
    .mark_wait        (mark_wait),
    .mark_wait_base   (mark_wait_base),
    .mark_wait_slot   (mark_wait_slot),
    .queue_full_after (queue_full_after),
    .flush            (flush),
    .wr_next          (wr_next),
    .set_overrun      (set_overrun),
    .set_queue        (set_queue),
    .wr_cycle         (wr_cycle),
    .wr_en            (wr_en),
    .wr_addr_cur      (wr_addr_cur),
    .wr_addr_pse      (wr_addr_pse),
    .wr_addr_pso      (wr_addr_pso),
    .wr_addr_pre      (wr_addr_pre),
    .wr_addr_pro      (wr_addr_pro),
    .wr_data_cur      (wr_data_cur),
    .wr_data_pse      (wr_data_pse),
    .wr_data_pso      (wr_data_pso),
    .wr_data_pre      (wr_data_pre),
    .wr_data_pro      (wr_data_pro)
  );

  // sequencer
  logic         a_valid;
  logic [4:0]   a_row;
  logic [159:0] a_rec;
  logic [5:0]   a_mvx;
  logic [4:0]   a_mvy;
  logic [2:0]   a_base;
  logic [2:0]   a_slot;
  logic [9:0]   a_thresh;
  logic [5:0]   a_index;
  logic [5:0]   a_mode;
  logic [15:0]  a_rate;
  logic [15:0]  a_lambda;
  logic [7:0]   a_weight;
  logic         a_vector_error;
  logic         a_block_last;
  logic         a_abandon;
  logic         dec_taken;
  logic         abandon_done;

  md_seq u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .thresh           (thresh),
    .weight           (weight),
    .lambda           (lambda),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_row         (cand_row),
    .cand_mode        (cand_mode),
    .cand_mvx         (cand_mvx),
    .cand_mvy         (cand_mvy),
    .cand_rate        (cand_rate),
    .cand_last        (cand_last),
    .wr_next          (wr_next),
    .mark_valid       (mark_valid),
    .mark_base        (mark_base),
    .mark_slot        (mark_slot),
    .mark_wait        (mark_wait),
    .mark_wait_base   (mark_wait_base),
    .mark_wait_slot   (mark_wait_slot),
    .cap_valid        (cap_valid),
    .cap_kind         (cap_kind),
    .cap_slice        (cap_slice),
    .cap_slot         (cap_slot),
    .busy_conflict    (busy_conflict),
    .queue_full_after (queue_full_after),
    .flush            (flush),
    .a_valid          (a_valid),
    .a_row            (a_row),
    .a_rec            (a_rec),
    .a_mvx            (a_mvx),
    .a_mvy            (a_mvy),
    .a_base           (a_base),
    .a_slot           (a_slot),
    .a_thresh         (a_thresh),
    .a_index          (a_index),
    .a_mode           (a_mode),
    .a_rate           (a_rate),
    .a_lambda         (a_lambda),
    .a_weight         (a_weight),
    .a_vector_error   (a_vector_error),
    .a_block_last     (a_block_last),
    .a_abandon        (a_abandon),
    .dec_taken        (dec_taken),
    .abandon_done     (abandon_done),
    .set_vector       (set_vector),
    .set_count        (set_count)
  );

  // tile store
  logic         rd_valid;
  logic [7:0]   rd_cur_addr;
  logic [7:0]   rd_even_addr;
  logic [7:0]   rd_odd_addr;
  logic [159:0] rd_cur;
  logic [159:0] rd_pse;
  logic [159:0] rd_pso;
  logic [159:0] rd_pre;
  logic [159:0] rd_pro;

  md_store u_store (
    .clk          (clk),
    .rd_valid     (rd_valid),
    .rd_cur_addr  (rd_cur_addr),
    .rd_even_addr (rd_even_addr),
    .rd_odd_addr  (rd_odd_addr),
    .rd_cur       (rd_cur),
    .rd_pse       (rd_pse),
    .rd_pso       (rd_pso),
    .rd_pre       (rd_pre),
    .rd_pro       (rd_pro),
    .wr_cycle     (wr_cycle),
    .wr_en        (wr_en),
    .wr_addr_cur  (wr_addr_cur),
    .wr_addr_pse  (wr_addr_pse),
    .wr_addr_pso  (wr_addr_pso),
    .wr_addr_pre  (wr_addr_pre),
    .wr_addr_pro  (wr_addr_pro),
    .wr_data_cur  (wr_data_cur),
    .wr_data_pse  (wr_data_pse),
    .wr_data_pso  (wr_data_pso),
    .wr_data_pre  (wr_data_pre),
    .wr_data_pro  (wr_data_pro)
  );

  // fetch
  logic         d_valid;
  logic [4:0]   d_row;
  logic [159:0] d_src;
  logic [159:0] d_rec;
  logic [159:0] d_ps;
  logic [159:0] d_pr;
  logic [9:0]   d_thresh;
  logic         d_abandon;
  logic [5:0]   d_index;
  logic [5:0]   d_mode;
  logic [5:0]   d_mvx;
  logic [4:0]   d_mvy;
  logic [15:0]  d_rate;
  logic [15:0]  d_lambda;
  logic [7:0]   d_weight;
  logic         d_vector_error;
  logic         d_block_last;

  md_fetch u_fetch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .a_valid        (a_valid),
    .a_row          (a_row),
    .a_rec          (a_rec),
    .a_mvx          (a_mvx),
    .a_mvy          (a_mvy),
    .a_base         (a_base),
    .a_slot         (a_slot),
    .a_thresh       (a_thresh),
    .a_index        (a_index),
    .a_mode         (a_mode),
    .a_rate         (a_rate),
    .a_lambda       (a_lambda),
    .a_weight       (a_weight),
    .a_vector_error (a_vector_error),
    .a_block_last   (a_block_last),
    .a_abandon      (a_abandon),
    .rd_valid       (rd_valid),
    .rd_cur_addr    (rd_cur_addr),
    .rd_even_addr   (rd_even_addr),
    .rd_odd_addr    (rd_odd_addr),
    .rd_cur         (rd_cur),
    .rd_pse         (rd_pse),
    .rd_pso         (rd_pso),
    .rd_pre         (rd_pre),
    .rd_pro         (rd_pro),
    .d_valid        (d_valid),
    .d_row          (d_row),
    .d_src          (d_src),
    .d_rec          (d_rec),
    .d_ps           (d_ps),
    .d_pr           (d_pr),
    .d_thresh       (d_thresh),
    .d_abandon      (d_abandon),
    .d_index        (d_index),
    .d_mode         (d_mode),
    .d_mvx          (d_mvx),
    .d_mvy          (d_mvy),
    .d_rate         (d_rate),
    .d_lambda       (d_lambda),
    .d_weight       (d_weight),
    .d_vector_error (d_vector_error),
    .d_block_last   (d_block_last)
  );

  // distortion lanes, sample i in lane i
  logic [LANES*20-1:0] error_square;
  logic [LANES*22-1:0] flicker_square;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    md_lane u_lane (
      .clk            (clk),
      .d_src          (d_src[10*i +: 10]),
      .d_rec          (d_rec[10*i +: 10]),
      .d_ps           (d_ps[10*i +: 10]),
      .d_pr           (d_pr[10*i +: 10]),
      .d_thresh       (d_thresh),
      .error_square   (error_square[20*i +: 20]),
      .flicker_square (flicker_square[22*i +: 22])
    );
  end

  // reduction and cost
  logic        u_valid;
  logic [28:0] u_sse;
  logic [30:0] u_flicker;
  logic        u_abandon;

  md_reduce u_reduce (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .d_valid        (d_valid),
    .d_row          (d_row),
    .d_abandon      (d_abandon),
    .error_square   (error_square),
    .flicker_square (flicker_square),
    .u_valid        (u_valid),
    .u_sse          (u_sse),
    .u_flicker      (u_flicker),
    .u_abandon      (u_abandon)
  );

  md_cost u_cost (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .u_valid        (u_valid),
    .u_sse          (u_sse),
    .u_flicker      (u_flicker),
    .u_abandon      (u_abandon),
    .d_index        (d_index),
    .d_mode         (d_mode),
    .d_mvx          (d_mvx),
    .d_mvy          (d_mvy),
    .d_rate         (d_rate),
    .d_lambda       (d_lambda),
    .d_weight       (d_weight),
    .d_vector_error (d_vector_error),
    .d_block_last   (d_block_last),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_index      (dec_index),
    .dec_mode       (dec_mode),
    .dec_mvx        (dec_mvx),
    .dec_mvy        (dec_mvy),
    .dec_cost       (dec_cost),
    .dec_taken      (dec_taken),
    .abandon_done   (abandon_done)
  );

endmodule
