// Feed port of one stripe. Every beat passes from fdi_ to fdo_ through an input and an
// output register, and a beat of our stripe, decoded at the pins, is copied into a capture
// register beside the output register, from which its words enter a four-word FIFO for each
// bank. Write cycles are decided two cycles ahead, so that wr_next tells the sequencer one
// cycle ahead, straight from a flop, to keep the banks free of reads. A MARK waits until the
// words staged before it have been written and then enters the block queue.
module md_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // feed in, north
  input  logic         fdi_valid,
  input  logic [1:0]   fdi_stripe,
  input  logic [1:0]   fdi_kind,
  input  logic [8:0]   fdi_addr,
  input  logic [319:0] fdi_data,

  // feed out, south
  output logic         fdo_valid,
  output logic [1:0]   fdo_stripe,
  output logic [1:0]   fdo_kind,
  output logic [8:0]   fdo_addr,
  output logic [319:0] fdo_data,

  // registers
  input  logic         enable,
  input  logic [1:0]   stripe,

  // capture-cycle beat, for the busy check
  output logic         cap_valid,
  output logic [1:0]   cap_kind,
  output logic [2:0]   cap_slice,
  output logic [2:0]   cap_slot,
  input  logic         busy_conflict,

  // block queue
  output logic         mark_valid,
  output logic [2:0]   mark_base,
  output logic [2:0]   mark_slot,
  output logic         mark_drop,
  output logic         mark_wait,
  output logic [2:0]   mark_wait_base,
  output logic [2:0]   mark_wait_slot,
  input  logic         queue_full_after,
  input  logic         flush,

  // write-cycle lookahead
  output logic         wr_next,

  // status events
  output logic         set_overrun,
  output logic         set_queue,

  // tile store write, bit order {PRO, PRE, PSO, PSE, CUR}
  output logic         wr_cycle,
  output logic [4:0]   wr_en,
  output logic [7:0]   wr_addr_cur,
  output logic [7:0]   wr_addr_pse,
  output logic [7:0]   wr_addr_pso,
  output logic [7:0]   wr_addr_pre,
  output logic [7:0]   wr_addr_pro,
  output logic [159:0] wr_data_cur,
  output logic [159:0] wr_data_pse,
  output logic [159:0] wr_data_pso,
  output logic [159:0] wr_data_pre,
  output logic [159:0] wr_data_pro
);

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_CURRENT = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;

  localparam int CUR = 0;
  localparam int PSE = 1;
  localparam int PSO = 2;
  localparam int PRE = 3;
  localparam int PRO = 4;

  // PSE and PRE always take and write their words in the same cycles, and so do PSO and
  // PRO, so each pair of banks shares one count and one read position.
  localparam int G_CUR = 0;
  localparam int G_EVEN = 1;
  localparam int G_ODD = 2;

  // input register
  logic         in_valid;
  logic [1:0]   in_stripe;
  logic [1:0]   in_kind;
  logic [8:0]   in_addr;
  logic [319:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= fdi_valid;
  end

  always_ff @(posedge clk) begin
    in_stripe <= fdi_stripe;
    in_kind <= fdi_kind;
    in_addr <= fdi_addr;
    in_data <= fdi_data;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      fdo_valid <= 1'b0;
    else
      fdo_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    fdo_stripe <= in_stripe;
    fdo_kind <= in_kind;
    fdo_addr <= in_addr;
    fdo_data <= in_data;
  end

  // capture decode beside the input register, two gate levels from the pins
  logic match_q;
  logic even_q;
  logic odd_q;
  logic current_q;
  logic mark_q;

  always_ff @(posedge clk) begin
    match_q <= enable & (fdi_stripe == stripe);
    even_q <= (fdi_kind == KIND_WINDOW) & (fdi_addr[6] ~^ fdi_addr[0]);
    odd_q <= (fdi_kind == KIND_WINDOW) & (fdi_addr[6] ^ fdi_addr[0]);
    current_q <= fdi_kind == KIND_CURRENT;
    mark_q <= fdi_kind == KIND_MARK;
  end

  // beat in the input register, captured in the next cycle unless flushed
  logic       hit_early;
  logic [2:0] offer_early;
  logic       mark_early;

  assign hit_early = in_valid & match_q;
  assign offer_early[G_CUR] = hit_early & current_q;
  assign offer_early[G_EVEN] = hit_early & even_q;
  assign offer_early[G_ODD] = hit_early & odd_q;
  assign mark_early = hit_early & mark_q;

  // Capture register, loaded with our own beats in parallel with the output register. The
  // staging entries load from it rather than from fdo_, which keeps the feed outputs free of
  // extra load.
  logic [2:0]   offer;
  logic         mark_offer;
  logic [8:1]   cap_addr;
  logic [319:0] cap_data;
  logic         cap_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 3'b000;
      mark_offer <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      offer <= offer_early & {3{~flush}};
      mark_offer <= mark_early & ~flush;
      cap_valid <= (|offer_early | mark_early) & ~flush;
    end
  end

  md_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (hit_early),
    .scan_en (scan_en),
    .gclk    (cap_gclk)
  );

  always_ff @(posedge cap_gclk) begin
    cap_kind <= in_kind;
    cap_addr <= in_addr[8:1];
    cap_data <= in_data;
  end

  assign cap_slice = cap_addr[8:6];
  assign cap_slot = cap_addr[8:6];

  // staging counts after this cycle's write, thermometer coded (bit k set for more than k words)
  logic [2:0][3:0] remain;
  logic [2:0]      pop;
  logic [2:0][3:0] grown;
  logic [2:0][3:0] staged;
  logic [2:0][3:0] remain_next;
  logic [2:0]      too_full;
  logic [2:0]      push;
  logic            write_soon;

  assign grown[G_CUR] = {remain[G_CUR][1:0], 2'b11};
  assign grown[G_EVEN] = {remain[G_EVEN][2:0], 1'b1};
  assign grown[G_ODD] = {remain[G_ODD][2:0], 1'b1};

  assign too_full[G_CUR] = remain[G_CUR][2];
  assign too_full[G_EVEN] = remain[G_EVEN][3];
  assign too_full[G_ODD] = remain[G_ODD][3];

  // drop rule
  logic overflow;
  logic data_offer;
  logic data_go;
  logic accept;

  assign overflow = |(offer & too_full);
  assign data_offer = |offer;
  assign data_go = data_offer & ~overflow & ~flush;
  assign accept = data_go & ~busy_conflict;
  assign push = offer & {3{accept}};

  for (genvar g = 0; g < 3; g++) begin : g_count
    assign staged[g] = flush ? 4'b0000 : (push[g] ? grown[g] : remain[g]);
    assign remain_next[g] = write_soon ? {1'b0, staged[g][3:1]} : staged[g];
  end

  assign set_overrun = data_offer & ~flush & (overflow | busy_conflict);

  // MARK wait. We keep only the longest owed count, because every cycle of the wait is a
  // write cycle in which each owed bank writes a word.
  logic [3:0] owed;
  logic [3:0] owed_now;
  logic [3:0] owed_next;
  logic       mark_take;
  logic       mark_ready;

  assign mark_wait = owed[0];
  assign owed_now = remain[G_CUR] | remain[G_EVEN] | remain[G_ODD];
  assign mark_take = mark_offer & ~mark_wait & ~flush;
  assign owed_next = mark_wait ? {1'b0, owed[3:1]} : (owed_now & {4{mark_take}});
  assign mark_ready = mark_wait ? (~owed[1] & ~flush) : (mark_take & ~owed_now[0]);

  assign mark_valid = mark_ready & ~queue_full_after;
  assign mark_drop = (mark_offer & mark_wait & ~flush) | (mark_ready & queue_full_after);
  assign set_queue = mark_drop;

  // Write-cycle lookahead. In cycle u we decide whether u + 2 is a write cycle, from the
  // counts that remain after u + 1 and the beat in the input register, which is captured in
  // u + 1. A beat dropped for a busy block still counts, since its drop is only known then.
  logic       stay_next;
  logic       staged_next;
  logic [2:0] grow_next;
  logic       mark_next;
  logic       write_ahead;

  assign stay_next = (remain_next[G_CUR][0] & remain_next[G_EVEN][0] & remain_next[G_ODD][0])
                   | remain_next[G_CUR][2]
                   | remain_next[G_EVEN][2]
                   | remain_next[G_ODD][2];
  assign staged_next = remain_next[G_CUR][0] | remain_next[G_EVEN][0] | remain_next[G_ODD][0];
  assign grow_next[G_CUR] = ~remain_next[G_CUR][2]
                          & ((remain_next[G_EVEN][0] & remain_next[G_ODD][0])
                             | remain_next[G_CUR][0]
                             | remain_next[G_EVEN][2]
                             | remain_next[G_ODD][2]);
  assign grow_next[G_EVEN] = ~remain_next[G_EVEN][3]
                           & ((remain_next[G_CUR][0] & remain_next[G_ODD][0])
                              | remain_next[G_CUR][2]
                              | remain_next[G_EVEN][1]
                              | remain_next[G_ODD][2]);
  assign grow_next[G_ODD] = ~remain_next[G_ODD][3]
                          & ((remain_next[G_CUR][0] & remain_next[G_EVEN][0])
                             | remain_next[G_CUR][2]
                             | remain_next[G_EVEN][2]
                             | remain_next[G_ODD][1]);

  // a MARK that still waits in u + 2, or one captured in u + 1 behind staged words
  assign mark_next = owed_next[1] | (mark_early & ~owed_next[0] & staged_next);
  assign write_ahead = stay_next | (|(offer_early & grow_next)) | mark_next;

  // wr_next has a flop of its own with the sequencer as its only load, so that it can be
  // placed by cand_ready. It skips the flush mask, so it can still announce a dropped MARK's
  // write in the cycle after ENABLE is cleared, which cand_ready ignores because ENABLE is low.
  logic write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_next <= 1'b0;
      write_soon <= 1'b0;
      write_now <= 1'b0;
      owed <= 4'b0000;
    end else begin
      wr_next <= write_ahead;
      write_soon <= write_ahead & ~flush;
      write_now <= write_soon & ~flush;
      owed <= flush ? 4'b0000 : owed_next;
    end
  end

  // one-hot read position of each group
  logic [2:0][3:0] rd_sel;

  for (genvar g = 0; g < 3; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remain[g] <= 4'b0000;
        pop[g] <= 1'b0;
        rd_sel[g] <= 4'b0001;
      end else begin
        remain[g] <= remain_next[g];
        pop[g] <= write_soon & staged[g][0];
        rd_sel[g] <= flush ? 4'b0001 : (pop[g] ? {rd_sel[g][2:0], rd_sel[g][3]} : rd_sel[g]);
      end
    end
  end

  // write positions, where CUR always fills a pair of words at once
  logic [3:0] wr_sel_even;
  logic [3:0] wr_sel_odd;
  logic       cur_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_sel_even <= 4'b0001;
      wr_sel_odd <= 4'b0001;
      cur_pair <= 1'b0;
    end else begin
      wr_sel_even <= flush ? 4'b0001 : (push[G_EVEN] ? {wr_sel_even[2:0], wr_sel_even[3]} : wr_sel_even);
      wr_sel_odd <= flush ? 4'b0001 : (push[G_ODD] ? {wr_sel_odd[2:0], wr_sel_odd[3]} : wr_sel_odd);
      cur_pair <= flush ? 1'b0 : (cur_pair ^ push[G_CUR]);
    end
  end

  // waiting MARK descriptor
  logic mark_gclk;

  md_clock_gate u_mark_gate (
    .clk     (clk),
    .enable  (mark_take),
    .scan_en (scan_en),
    .gclk    (mark_gclk)
  );

  always_ff @(posedge mark_gclk) begin
    mark_wait_base <= cap_addr[8:6];
    mark_wait_slot <= cap_addr[5:3];
  end

  assign mark_base = mark_wait ? mark_wait_base : cap_addr[8:6];
  assign mark_slot = mark_wait ? mark_wait_slot : cap_addr[5:3];

  // CUR staging, one entry per row pair with data0 (row 2k) in the lower half
  logic [1:0][6:0]   pair_addr;
  logic [1:0][319:0] pair_data;
  logic [3:0][7:0]   cur_word_addr;
  logic [3:0][159:0] cur_word_data;

  for (genvar i = 0; i < 2; i++) begin : g_cur_pair
    logic         load;
    logic         gclk;
    logic [6:0]   addr_q;
    logic [319:0] data_q;

    assign load = push[G_CUR] & (cur_pair == i);

    md_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr_q <= {cap_addr[8:6], cap_addr[4:1]};
      data_q <= cap_data;
    end

    assign pair_addr[i] = addr_q;
    assign pair_data[i] = data_q;
  end

  assign cur_word_addr = {{pair_addr[1], 1'b1}, {pair_addr[1], 1'b0}, {pair_addr[0], 1'b1}, {pair_addr[0], 1'b0}};
  assign cur_word_data = {pair_data[1], pair_data[0]};

  // prior staging, one word per entry
  logic [4:1][3:0][7:0]   prior_word_addr;
  logic [4:1][3:0][159:0] prior_word_data;

  for (genvar b = PSE; b <= PRO; b++) begin : g_prior
    localparam bit EVEN = (b == PSE) || (b == PRE);
    localparam bit SOURCE = (b == PSE) || (b == PSO);

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic         gclk;
      logic [7:0]   addr_q;
      logic [159:0] data_q;

      md_clock_gate u_gate (
        .clk     (clk),
        .enable  (EVEN ? (push[G_EVEN] & wr_sel_even[e]) : (push[G_ODD] & wr_sel_odd[e])),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        addr_q <= cap_addr[8:1];
        data_q <= SOURCE ? cap_data[159:0] : cap_data[319:160];
      end

      assign prior_word_addr[b][e] = addr_q;
      assign prior_word_data[b][e] = data_q;
    end
  end

  // head words, selected by the one-hot read position
  logic [4:0][7:0]   head_addr;
  logic [4:0][159:0] head_data;

  for (genvar b = 0; b < 5; b++) begin : g_head
    localparam int BANK_GROUP = (b == CUR) ? G_CUR : ((b == PSE) || (b == PRE)) ? G_EVEN : G_ODD;

    logic [3:0][7:0]   word_addr;
    logic [3:0][159:0] word_data;
    logic [7:0]        addr_or;
    logic [159:0]      data_or;

    if (b == CUR) begin : g_cur
      assign word_addr = cur_word_addr;
      assign word_data = cur_word_data;
    end else begin : g_prior
      assign word_addr = prior_word_addr[b];
      assign word_data = prior_word_data[b];
    end

    always_comb begin
      addr_or = 8'b0;
      data_or = 160'b0;
      for (int e = 0; e < 4; e++) begin
        addr_or = addr_or | (word_addr[e] & {8{rd_sel[BANK_GROUP][e]}});
        data_or = data_or | (word_data[e] & {160{rd_sel[BANK_GROUP][e]}});
      end
    end

    assign head_addr[b] = addr_or;
    assign head_data[b] = data_or;
  end

  // write port (a flush also cancels the write cycle that was announced for it)
  assign wr_cycle = write_now & ~flush;
  assign wr_en[CUR] = pop[G_CUR] & ~flush;
  assign wr_en[PSE] = pop[G_EVEN] & ~flush;
  assign wr_en[PSO] = pop[G_ODD] & ~flush;
  assign wr_en[PRE] = pop[G_EVEN] & ~flush;
  assign wr_en[PRO] = pop[G_ODD] & ~flush;

  assign wr_addr_cur = head_addr[CUR];
  assign wr_addr_pse = head_addr[PSE];
  assign wr_addr_pso = head_addr[PSO];
  assign wr_addr_pre = head_addr[PRE];
  assign wr_addr_pro = head_addr[PRO];

  assign wr_data_cur = head_data[CUR];
  assign wr_data_pse = head_data[PSE];
  assign wr_data_pso = head_data[PSO];
  assign wr_data_pre = head_data[PRE];
  assign wr_data_pro = head_data[PRO];

endmodule
