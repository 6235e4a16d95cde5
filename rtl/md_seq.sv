// Candidate sequencer.
// We hold up to four block descriptors from the fill port and accept candidate rows into the
// input register while a block is active or can start, and drive each row with its block's
// descriptor and configuration to the fetch one cycle later. Slices and slots of every busy
// block are kept as masks so that the fill port can drop a conflicting beat in its capture
// cycle. A block reserves a decision-queue place when it starts, a 64th candidate ends it, and
// clearing ENABLE abandons it.
module md_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enable,
  input  logic [9:0]   thresh,
  input  logic [7:0]   weight,
  input  logic [15:0]  lambda,

  input  logic         cand_valid,
  output logic         cand_ready,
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
  output logic         busy_conflict,
  output logic         queue_full_after,
  output logic         flush,

  output logic         a_valid,
  output logic [4:0]   a_row,
  output logic [159:0] a_rec,
  output logic [5:0]   a_mvx,
  output logic [4:0]   a_mvy,
  output logic [2:0]   a_base,
  output logic [2:0]   a_slot,
  output logic [9:0]   a_thresh,
  output logic [5:0]   a_index,
  output logic [5:0]   a_mode,
  output logic [15:0]  a_rate,
  output logic [15:0]  a_lambda,
  output logic [7:0]   a_weight,
  output logic         a_vector_error,
  output logic         a_block_last,
  output logic         a_abandon,

  input  logic         dec_taken,
  input  logic         abandon_done,

  output logic         set_vector,
  output logic         set_count
);

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_CURRENT = 2'd1;

  // four slices from base, modulo 8
  function automatic logic [7:0] window_mask(input logic [2:0] base);
    return 8'((16'h0f0f << base) >> 8);
  endfunction

  logic [4:0]      row;
  logic            active;
  logic            discard;
  logic            ends_run;
  logic            forced_last;
  logic            ready;
  logic [2:0]      reserved;
  logic [3:0]      queue_valid;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [3:0][2:0] queue_base;
  logic [3:0][2:0] queue_slot;
  logic [7:0]      slice_busy;
  logic [7:0]      slot_busy;

  // row classification
  logic row_first;
  logic row_final;
  logic block_pending;
  logic accept;
  logic block_start;
  logic candidate_end;
  logic index_limit;
  logic mvx_bad;
  logic mvy_bad;
  logic vector_bad;
  logic abandon;

  assign row_first = (row == 5'd0);
  assign row_final = (row == 5'd31);
  assign block_pending = row_first & ~active & ~discard;

  assign cand_ready = rst_n & enable & ready & ~wr_next;
  assign accept = cand_valid & cand_ready;
  assign block_start = accept & block_pending;
  assign candidate_end = accept & row_final;

  assign index_limit = active & (a_index == 6'd62);
  assign mvx_bad = ($signed(cand_mvx) < -6'sd24) | ($signed(cand_mvx) > 6'sd24);
  assign mvy_bad = ($signed(cand_mvy) < -5'sd8) | ($signed(cand_mvy) > 5'sd8);
  assign vector_bad = mvx_bad | mvy_bad;
  assign abandon = ~enable & active;

  // block queue
  logic       dequeue;
  logic       enqueue;
  logic [3:0] queue_valid_next;
  logic [2:0] head_base;
  logic [2:0] head_slot;

  assign dequeue = block_start;
  assign queue_full_after = (&queue_valid) & ~dequeue;
  assign enqueue = mark_valid & enable & ~queue_full_after;
  assign head_base = queue_base[queue_head];
  assign head_slot = queue_slot[queue_head];
  assign flush = ~enable;

  always_comb begin
    queue_valid_next = queue_valid;
    if (dequeue) begin
      queue_valid_next[queue_head] = 1'b0;
    end
    if (enqueue) begin
      queue_valid_next[queue_tail] = 1'b1;
    end
    if (!enable) begin
      queue_valid_next = 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 4'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      queue_valid <= queue_valid_next;
      if (!enable) begin
        queue_head <= 2'd0;
        queue_tail <= 2'd0;
      end else begin
        if (dequeue) begin
          queue_head <= queue_head + 2'd1;
        end
        if (enqueue) begin
          queue_tail <= queue_tail + 2'd1;
        end
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic       entry_clk;
    logic [2:0] base;
    logic [2:0] slot;

    md_clock_gate u_gate (
      .clk     (clk),
      .enable  (enqueue & (queue_tail == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base <= mark_base;
      slot <= mark_slot;
    end

    assign queue_base[e] = base;
    assign queue_slot[e] = slot;
  end

  // row counter and block state
  logic [4:0] row_next;
  logic       active_next;
  logic       discard_next;
  logic [2:0] reserved_next;

  always_comb begin
    row_next = row;
    active_next = active;
    discard_next = discard;
    if (accept) begin
      row_next = row + 5'd1;
    end
    if (block_start) begin
      active_next = 1'b1;
    end
    if (candidate_end & ends_run) begin
      active_next = 1'b0;
      discard_next = forced_last;
    end
    if (!enable) begin
      row_next = 5'd0;
      active_next = 1'b0;
      discard_next = 1'b0;
    end
  end

  // a decision and an abandon token can both leave in one cycle
  assign reserved_next = reserved + {2'b0, block_start} - {2'b0, dec_taken} - {2'b0, abandon_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 5'd0;
      active <= 1'b0;
      discard <= 1'b0;
      reserved <= 3'd0;
      ready <= 1'b0;
    end else begin
      row <= row_next;
      active <= active_next;
      discard <= discard_next;
      reserved <= reserved_next;
      ready <= (row_next != 5'd0) | active_next | discard_next | ((|queue_valid_next) & (reserved_next != 3'd4));
    end
  end

  // Flags of the current candidate, taken with row 0. In a discard run only cand_last counts.
  always_ff @(posedge clk) begin
    if (accept & row_first) begin
      if (discard) begin
        ends_run <= cand_last;
        forced_last <= 1'b0;
      end else begin
        ends_run <= cand_last | index_limit;
        forced_last <= index_limit & ~cand_last;
        a_index <= active ? a_index + 6'd1 : 6'd0;
      end
    end
  end

  assign a_block_last = ends_run;

  // busy slices and slots of queued and active blocks
  logic [7:0] slice_busy_next;
  logic [7:0] slot_busy_next;

  always_comb begin
    logic [2:0] base;
    logic [2:0] slot;
    slice_busy_next = 8'b0;
    slot_busy_next = 8'b0;
    for (int e = 0; e < 4; e++) begin
      base = queue_base[e];
      slot = queue_slot[e];
      if (enqueue && queue_tail == 2'(e)) begin
        base = mark_base;
        slot = mark_slot;
      end
      if (queue_valid_next[e]) begin
        slice_busy_next = slice_busy_next | window_mask(base);
        slot_busy_next[slot] = 1'b1;
      end
    end
    base = block_start ? head_base : a_base;
    slot = block_start ? head_slot : a_slot;
    if (active_next) begin
      slice_busy_next = slice_busy_next | window_mask(base);
      slot_busy_next[slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy <= 8'b0;
      slot_busy <= 8'b0;
    end else begin
      slice_busy <= slice_busy_next;
      slot_busy <= slot_busy_next;
    end
  end

  // capture-cycle conflict, the waiting MARK included
  logic [7:0] wait_window;
  logic       wait_slice_hit;
  logic       wait_slot_hit;
  logic       window_hit;
  logic       current_hit;

  assign wait_window = window_mask(mark_wait_base);
  assign wait_slice_hit = mark_wait & wait_window[cap_slice];
  assign wait_slot_hit = mark_wait & (cap_slot == mark_wait_slot);
  assign window_hit = (cap_kind == KIND_WINDOW) & (slice_busy[cap_slice] | wait_slice_hit);
  assign current_hit = (cap_kind == KIND_CURRENT) & (slot_busy[cap_slot] | wait_slot_hit);
  assign busy_conflict = cap_valid & (window_hit | current_hit);

  // stage I input register
  // The banks load whenever cand_valid is high rather than on the accept, which keeps wr_next
  // off the gate enables. An accepted row is always loaded in its own cycle, and no bank loads
  // again while the fetch still uses what it holds.
  logic row_clk;
  logic side_clk;
  logic block_clk;

  md_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (cand_valid),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  md_clock_gate u_side_gate (
    .clk     (clk),
    .enable  (cand_valid & row_first),
    .scan_en (scan_en),
    .gclk    (side_clk)
  );

  md_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (cand_valid & block_pending),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge row_clk) begin
    a_rec <= cand_row;
  end

  always_ff @(posedge side_clk) begin
    a_mode <= cand_mode;
    a_mvx <= cand_mvx;
    a_mvy <= cand_mvy;
    a_rate <= cand_rate;
    a_vector_error <= vector_bad;
  end

  always_ff @(posedge block_clk) begin
    a_base <= head_base;
    a_slot <= head_slot;
    a_thresh <= thresh;
    a_weight <= weight;
    a_lambda <= lambda;
  end

  always_ff @(posedge clk) begin
    a_row <= row;
  end

  // stage A flags and status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_abandon <= 1'b0;
      set_vector <= 1'b0;
      set_count <= 1'b0;
    end else begin
      a_valid <= accept & ~discard;
      a_abandon <= abandon;
      set_vector <= accept & row_first & ~discard & vector_bad;
      set_count <= accept & row_first & ~discard & index_limit & ~cand_last;
    end
  end

endmodule
