// Candidate sequencer.
// We hold up to four block descriptors from the fill port and accept candidate rows into the
// input register while a block is active or can start, and drive each row with its block's
// descriptor and configuration to the fetch one cycle later. A block reserves a decision-queue
// place when it starts, a 64th candidate ends it, and clearing ENABLE abandons it. Because
// cand_valid arrives late, each next state is formed from registers for a taken row and for
// none, and md_seq_pick selects one with the accept.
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
  logic [3:0][2:0] queue_base;
  logic [3:0][2:0] queue_slot;

  // row classification
  logic row_first;
  logic row_final;
  logic run_end;
  logic block_pending;
  logic index_limit;
  logic mvx_bad;
  logic mvy_bad;
  logic vector_bad;
  logic abandon;

  assign row_first = (row == 5'd0);
  assign row_final = (row == 5'd31);
  assign run_end = row_final & ends_run;
  assign block_pending = row_first & ~active & ~discard;

  assign cand_ready = rst_n & enable & ready & ~wr_next;

  assign index_limit = active & (a_index == 6'd62);
  assign mvx_bad = ($signed(cand_mvx) < -6'sd24) | ($signed(cand_mvx) > 6'sd24);
  assign mvy_bad = ($signed(cand_mvy) < -5'sd8) | ($signed(cand_mvy) > 5'sd8);
  assign vector_bad = mvx_bad | mvy_bad;
  assign abandon = ~enable & active;

  // block queue
  // The valid entries run from the head, so the tail is the head plus their count, modulo 4.
  logic       queue_full;
  logic [1:0] queue_tail;
  logic [3:0] head_select;
  logic [3:0] tail_select;
  logic [2:0] head_base;
  logic [2:0] head_slot;

  assign queue_full = &queue_valid;
  assign queue_tail = queue_head + 2'(queue_valid[0] + queue_valid[1] + queue_valid[2] + queue_valid[3]);
  assign head_select = 4'b0001 << queue_head;
  assign tail_select = 4'b0001 << queue_tail;
  assign head_base = queue_base[queue_head];
  assign head_slot = queue_slot[queue_head];
  assign flush = ~enable;

  // Decision-queue places. dec_taken follows the dec_ready pin, so it is kept to the last
  // select of each place check.
  logic [2:0] reserved_kept;
  logic [2:0] reserved_started;
  logic [2:0] reserved_held;
  logic       place_held;
  logic       place_taken;

  // a decision and an abandon token can both leave in one cycle
  assign reserved_kept = reserved - {2'b0, abandon_done};
  assign reserved_started = reserved_kept + {2'b0, block_pending};
  assign reserved_held = reserved_kept - {2'b0, dec_taken};
  assign place_held = dec_taken ? (reserved_kept != 3'd5) : (reserved_kept != 3'd4);
  assign place_taken = dec_taken ? (reserved_started != 3'd5) : (reserved_started != 3'd4);

  // next state for a taken row, which implies reset released and ENABLE
  logic [4:0] row_taken;
  logic       active_taken;
  logic       discard_taken;
  logic [2:0] reserved_taken;
  logic [1:0] head_taken;
  logic [3:0] queue_taken;
  logic [3:0] entry_taken;
  logic       ready_taken;
  logic       ready_room_taken;
  logic       ends_run_taken;
  logic       forced_last_taken;
  logic [5:0] index_taken;

  assign row_taken = row + 5'd1;
  assign active_taken = block_pending | (active & ~run_end);
  assign discard_taken = run_end ? forced_last : discard;
  assign reserved_taken = reserved_started - {2'b0, dec_taken};
  assign head_taken = block_pending ? queue_head + 2'd1 : queue_head;
  assign queue_taken = block_pending ? queue_valid & ~head_select : queue_valid;
  assign entry_taken = (~queue_full | block_pending) ? tail_select : 4'b0;
  assign ready_taken = ~row_final | active_taken | discard_taken | ((|queue_taken) & place_taken);
  assign ready_room_taken = (|entry_taken) & place_taken;

  // Flags of the candidate, taken with row 0. In a discard run only cand_last counts.
  assign ends_run_taken = row_first ? cand_last | (index_limit & ~discard) : ends_run;
  assign forced_last_taken = row_first ? index_limit & ~discard & ~cand_last : forced_last;
  assign index_taken = (row_first & ~discard) ? (active ? a_index + 6'd1 : 6'd0) : a_index;

  // next state for no row
  logic [4:0] row_held;
  logic       active_held;
  logic       discard_held;
  logic [1:0] head_held;
  logic [3:0] queue_held;
  logic [3:0] entry_held;
  logic       ready_held;
  logic       ready_room_held;

  assign row_held = enable ? row : 5'd0;
  assign active_held = enable & active;
  assign discard_held = enable & discard;
  assign head_held = enable ? queue_head : 2'd0;
  assign queue_held = (rst_n & enable) ? queue_valid : 4'b0;
  assign entry_held = (enable & ~queue_full) ? tail_select : 4'b0;
  assign ready_held = rst_n & enable & ((row != 5'd0) | active | discard | ((|queue_valid) & place_held));
  assign ready_room_held = rst_n & (|entry_held) & place_held;

  // select with the accept
  logic [4:0] row_next;
  logic       active_next;
  logic       discard_next;
  logic [2:0] reserved_next;
  logic [1:0] head_next;
  logic [3:0] queue_next;
  logic [3:0] queue_room;
  logic [3:0] entry_room;
  logic       ready_next;
  logic       ready_room;
  logic       ends_run_next;
  logic       forced_last_next;
  logic [5:0] index_next;

  md_seq_pick #(
    .WIDTH (34)
  ) u_pick (
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .taken      ({row_taken, active_taken, discard_taken, reserved_taken, head_taken, queue_taken,
                  entry_taken, entry_taken, ready_taken, ready_room_taken,
                  ends_run_taken, forced_last_taken, index_taken}),
    .held       ({row_held, active_held, discard_held, reserved_held, head_held, queue_held,
                  entry_held & {4{rst_n}}, entry_held, ready_held, ready_room_held,
                  ends_run, forced_last, a_index}),
    .next       ({row_next, active_next, discard_next, reserved_next, head_next, queue_next,
                  queue_room, entry_room, ready_next, ready_room,
                  ends_run_next, forced_last_next, index_next})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 5'd0;
      active <= 1'b0;
      discard <= 1'b0;
      reserved <= 3'd0;
      queue_head <= 2'd0;
    end else begin
      row <= row_next;
      active <= active_next;
      discard <= discard_next;
      reserved <= reserved_next;
      queue_head <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    ends_run <= ends_run_next;
    forced_last <= forced_last_next;
    a_index <= index_next;
  end

  assign a_block_last = ends_run;

  // New descriptor. mark_valid depends on queue_full_after, so it joins last. The reset of
  // ready and queue_valid is folded into their held state, which leaves one gate between
  // mark_valid and each flop. The entries have no reset and load as before.
  assign queue_full_after = queue_full & ~(cand_valid & cand_ready & block_pending);

  always_ff @(posedge clk) begin
    ready <= ready_next | (mark_valid & ready_room);
    queue_valid <= queue_next | (queue_room & {4{mark_valid}});
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic       entry_clk;
    logic [2:0] base;
    logic [2:0] slot;

    md_clock_gate u_gate (
      .clk     (clk),
      .enable  (mark_valid & entry_room[e]),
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

  // Busy slices and slots of queued and active blocks, decoded from the registered queue and
  // active descriptor. A block's bits fall at the edge after its last row is taken.
  logic [7:0] slice_busy;
  logic [7:0] slot_busy;

  always_comb begin
    slice_busy = active ? window_mask(a_base) : 8'b0;
    slot_busy = active ? 8'b0000_0001 << a_slot : 8'b0;
    for (int e = 0; e < 4; e++) begin
      if (queue_valid[e]) begin
        slice_busy = slice_busy | window_mask(queue_base[e]);
        slot_busy[queue_slot[e]] = 1'b1;
      end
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
  // Row 0 of a scored candidate is a_valid with a_row 0 one cycle later, and its flags are
  // registered by then, so the events are decoded rather than registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_abandon <= 1'b0;
    end else begin
      a_valid <= cand_valid & cand_ready & ~discard;
      a_abandon <= abandon;
    end
  end

  assign set_vector = a_valid & (a_row == 5'd0) & a_vector_error;
  assign set_count = a_valid & (a_row == 5'd0) & forced_last;

endmodule
