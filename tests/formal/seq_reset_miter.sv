// md_seq against a copy with one reset mutation, behind the real reset synchronizer and CTRL

module seq_reset_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [15:0]  wdata,
  input  logic         set_overrun,
  input  logic         set_queue,

  input  logic         cand_valid,
  input  logic [159:0] cand_row,
  input  logic [5:0]   cand_mode,
  input  logic [5:0]   cand_mvx,
  input  logic [4:0]   cand_mvy,
  input  logic [15:0]  cand_rate,
  input  logic         cand_last,

  input  logic         wr_next,
  input  logic         mark_valid,
  input  logic [2:0]   mark_base,
  input  logic [2:0]   mark_slot,
  input  logic         mark_wait,
  input  logic [2:0]   mark_wait_base,
  input  logic [2:0]   mark_wait_slot,
  input  logic         cap_valid,
  input  logic [1:0]   cap_kind,
  input  logic [2:0]   cap_slice,
  input  logic [2:0]   cap_slot,

  input  logic         dec_taken,
  input  logic         abandon_done
);

  // Functional mode only. Leaving shift takes a reset of both domains, and scan state is
  // not functional state.
  always_comb assume (!scan_en);

  // core reset
  logic core_rst_n;
  logic sync_rst_n;

  md_reset_sync u_clk_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (sync_rst_n)
  );

`ifdef SINGLE_EDGE
  // Bad input: the pin reaches the core directly, so a pulse over one edge resets it once.
  assign core_rst_n = rst_n;
`else
  assign core_rst_n = sync_rst_n;
`endif

  // sequencer outputs, one set for each copy
  typedef struct packed {
    logic         cand_ready;
    logic         busy_conflict;
    logic         queue_full_after;
    logic         flush;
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
    logic         set_vector;
    logic         set_count;
  } seq_outputs_t;

  seq_outputs_t original;
  seq_outputs_t mutant;

  // registers, with the request payload free
  logic        enable;
  logic [1:0]  stripe;
  logic [9:0]  thresh;
  logic [7:0]  weight;
  logic [15:0] lambda;
  logic        ack;
  logic [31:0] rdata;

  md_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req         (req),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .ack         (ack),
    .rdata       (rdata),
    .set_vector  (original.set_vector),
    .set_count   (original.set_count),
    .set_overrun (set_overrun),
    .set_queue   (set_queue),
    .enable      (enable),
    .stripe      (stripe),
    .thresh      (thresh),
    .weight      (weight),
    .lambda      (lambda)
  );

  md_seq u_original (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .thresh           (thresh),
    .weight           (weight),
    .lambda           (lambda),
    .cand_valid       (cand_valid),
    .cand_ready       (original.cand_ready),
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
    .busy_conflict    (original.busy_conflict),
    .queue_full_after (original.queue_full_after),
    .flush            (original.flush),
    .a_valid          (original.a_valid),
    .a_row            (original.a_row),
    .a_rec            (original.a_rec),
    .a_mvx            (original.a_mvx),
    .a_mvy            (original.a_mvy),
    .a_base           (original.a_base),
    .a_slot           (original.a_slot),
    .a_thresh         (original.a_thresh),
    .a_index          (original.a_index),
    .a_mode           (original.a_mode),
    .a_rate           (original.a_rate),
    .a_lambda         (original.a_lambda),
    .a_weight         (original.a_weight),
    .a_vector_error   (original.a_vector_error),
    .a_block_last     (original.a_block_last),
    .a_abandon        (original.a_abandon),
    .dec_taken        (dec_taken),
    .abandon_done     (abandon_done),
    .set_vector       (original.set_vector),
    .set_count        (original.set_count)
  );

  md_seq_mutant u_mutant (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .thresh           (thresh),
    .weight           (weight),
    .lambda           (lambda),
    .cand_valid       (cand_valid),
    .cand_ready       (mutant.cand_ready),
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
    .busy_conflict    (mutant.busy_conflict),
    .queue_full_after (mutant.queue_full_after),
    .flush            (mutant.flush),
    .a_valid          (mutant.a_valid),
    .a_row            (mutant.a_row),
    .a_rec            (mutant.a_rec),
    .a_mvx            (mutant.a_mvx),
    .a_mvy            (mutant.a_mvy),
    .a_base           (mutant.a_base),
    .a_slot           (mutant.a_slot),
    .a_thresh         (mutant.a_thresh),
    .a_index          (mutant.a_index),
    .a_mode           (mutant.a_mode),
    .a_rate           (mutant.a_rate),
    .a_lambda         (mutant.a_lambda),
    .a_weight         (mutant.a_weight),
    .a_vector_error   (mutant.a_vector_error),
    .a_block_last     (mutant.a_block_last),
    .a_abandon        (mutant.a_abandon),
    .dec_taken        (dec_taken),
    .abandon_done     (abandon_done),
    .set_vector       (mutant.set_vector),
    .set_count        (mutant.set_count)
  );

  // state of the two copies
`define SAME(name) (u_original.name == u_mutant.name)

  logic same_control;
  logic same_active;
  logic same_queue;
  logic same_block;

  assign same_control = `SAME(row) && `SAME(discard) && `SAME(reserved) && `SAME(queue_head)
                      && `SAME(ends_run) && `SAME(forced_last) && `SAME(a_index)
                      && `SAME(ready) && `SAME(a_row) && `SAME(a_valid) && `SAME(a_abandon)
                      && `SAME(g_entry[0].base) && `SAME(g_entry[0].slot)
                      && `SAME(g_entry[1].base) && `SAME(g_entry[1].slot)
                      && `SAME(g_entry[2].base) && `SAME(g_entry[2].slot)
                      && `SAME(g_entry[3].base) && `SAME(g_entry[3].slot)
                      && `SAME(a_rec) && `SAME(a_mode) && `SAME(a_mvx) && `SAME(a_mvy)
                      && `SAME(a_rate) && `SAME(a_vector_error);
  assign same_active = `SAME(active);
  assign same_queue = `SAME(queue_valid);
  assign same_block = `SAME(a_base) && `SAME(a_slot) && `SAME(a_thresh) && `SAME(a_weight)
                    && `SAME(a_lambda);

`undef SAME

  // The first reset starts at power-up, so both copies enter it in the same state. The
  // clock-gate latches are open while the clock starts low, so they need no assumption.
  logic power_up = 1'b1;

  always_ff @(posedge clk) power_up <= 1'b0;

  always_comb begin
    if (power_up) begin
      assume (!rst_n);
      assume (same_control && same_active && same_queue && same_block);
    end
  end

`ifndef SINGLE_EDGE
  // Invariants for the induction. A reset edge with ENABLE high can leave active or
  // queue_valid of one copy uncleared, but ENABLE is then low and the synchronizer still
  // holds the core in reset for the next edge, which clears both. That next edge can load
  // the block descriptor in the original only, which stays unused until the next block
  // start loads it again.
  always_comb begin
    assert (same_control);
    assert (same_active || (!enable && !sync_rst_n && !u_original.active));
    assert (same_queue || (!enable && !sync_rst_n && u_original.queue_valid == 4'b0));
    assert (same_block || (!u_original.active && !u_mutant.active && !u_original.a_valid
                           && (u_original.row == 5'd0 || u_original.discard)));
  end

  // rows are counted only within an active or discarded candidate run
  always_comb begin
    if (!power_up) begin
      assert (u_original.row == 5'd0 || u_original.active || u_original.discard);
    end
  end
`endif

  // outputs read on every cycle
  always_comb begin
    assert (original.cand_ready == mutant.cand_ready);
    assert (original.flush == mutant.flush);
    assert (original.a_valid == mutant.a_valid);
    assert (original.a_row == mutant.a_row);
    assert (original.a_rec == mutant.a_rec);
    assert (original.a_mvx == mutant.a_mvx);
    assert (original.a_mvy == mutant.a_mvy);
    assert (original.a_index == mutant.a_index);
    assert (original.a_mode == mutant.a_mode);
    assert (original.a_rate == mutant.a_rate);
    assert (original.a_vector_error == mutant.a_vector_error);
    assert (original.a_block_last == mutant.a_block_last);
    assert (original.a_abandon == mutant.a_abandon);
    assert (original.set_vector == mutant.set_vector);
    assert (original.set_count == mutant.set_count);
  end

  // md_fill uses these two only together with a low flush, in its accept, overrun, MARK
  // valid and MARK drop terms.
  always_comb begin
    if (!original.flush) begin
      assert (original.busy_conflict == mutant.busy_conflict);
      assert (original.queue_full_after == mutant.queue_full_after);
    end
  end

  // The block's descriptor and configuration are loaded at every block start, and md_fetch
  // takes them only beside a row in stage A, so they are compared with a_valid.
  always_comb begin
    if (original.a_valid) begin
      assert (original.a_base == mutant.a_base);
      assert (original.a_slot == mutant.a_slot);
      assert (original.a_thresh == mutant.a_thresh);
      assert (original.a_weight == mutant.a_weight);
      assert (original.a_lambda == mutant.a_lambda);
    end
  end

endmodule
