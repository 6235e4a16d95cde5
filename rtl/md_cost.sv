// Lagrangian cost, running best and decision queue.
// C1 forms the weighted flicker and lambda times rate, C2 adds them to the SSE, and B keeps the
// candidate of lowest cost in the block, a strictly lower cost replacing it so that ties keep the
// lower index. The block's last candidate sends the running best into a four-entry queue whose
// head registers are the dec_ outputs.
module md_cost (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // candidate totals, stage C1
  input  logic        u_valid,
  input  logic [28:0] u_sse,
  input  logic [30:0] u_flicker,
  input  logic        u_abandon,

  // candidate sideband, held from row 31 at stage A
  input  logic [5:0]  d_index,
  input  logic [5:0]  d_mode,
  input  logic [5:0]  d_mvx,
  input  logic [4:0]  d_mvy,
  input  logic [15:0] d_rate,
  input  logic [15:0] d_lambda,
  input  logic [7:0]  d_weight,
  input  logic        d_vector_error,
  input  logic        d_block_last,

  // decisions
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [5:0]  dec_index,
  output logic [5:0]  dec_mode,
  output logic [5:0]  dec_mvx,
  output logic [4:0]  dec_mvy,
  output logic [41:0] dec_cost,

  // to the sequencer
  output logic        dec_taken,
  output logic        abandon_done
);

  // stage C1
  logic [38:0] weighted_full;
  logic [31:0] rated_full;
  logic        c2_valid;
  logic        c2_abandon;
  logic [28:0] c2_sse;
  logic [34:0] c2_weighted;
  logic [23:0] c2_rated;

  assign weighted_full = d_weight * u_flicker;
  assign rated_full = d_lambda * d_rate;

  always_ff @(posedge clk) begin
    c2_sse <= u_sse;
    c2_weighted <= weighted_full[38:4];
    c2_rated <= rated_full[31:8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_abandon <= 1'b0;
    end else begin
      c2_valid <= u_valid;
      c2_abandon <= u_abandon;
    end
  end

  // Stage C2. The sum stays below 2^36, so it never reaches the 42-bit limit and only a vector
  // error gives 2^42 - 1. The cost is kept as that flag above the 36-bit sum.
  logic [35:0] cost_sum;
  logic        b_valid;
  logic        b_abandon;
  logic [36:0] b_cost;

  assign cost_sum = {7'b0, c2_sse} + {1'b0, c2_weighted} + {12'b0, c2_rated};

  always_ff @(posedge clk) begin
    b_cost <= {d_vector_error, cost_sum | {36{d_vector_error}}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_abandon <= 1'b0;
    end else begin
      b_valid <= c2_valid;
      b_abandon <= c2_abandon;
    end
  end

  assign abandon_done = b_abandon;

  // stage B
  logic        best_valid;
  logic        replace;
  logic        best_clk;
  logic [36:0] best_cost;
  logic [5:0]  best_index;
  logic [5:0]  best_mode;
  logic [5:0]  best_mvx;
  logic [4:0]  best_mvy;
  logic        o_push;

  assign replace = b_valid & (~best_valid | (b_cost < best_cost));

  md_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (replace),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost <= b_cost;
    best_index <= d_index;
    best_mode <= d_mode;
    best_mvx <= d_mvx;
    best_mvy <= d_mvy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      o_push <= 1'b0;
    end else begin
      if (b_abandon) begin
        best_valid <= 1'b0;
      end else if (b_valid) begin
        best_valid <= ~d_block_last;
      end
      o_push <= b_valid & d_block_last;
    end
  end

  // stage O: shift queue, entry 0 drives the ports
  logic [59:0] best_entry;
  logic [3:0]  entry_valid;
  logic [4:0]  occupied;
  logic        pop;

  assign best_entry = {best_cost, best_index, best_mode, best_mvx, best_mvy};
  assign occupied = {1'b0, entry_valid};
  assign pop = entry_valid[0] & dec_ready;
  assign dec_taken = pop;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        advance;
    logic        fill;
    logic        entry_clk;
    logic [59:0] value;

    // with a pop the new decision goes into the last occupied entry, else the first free one
    assign advance = pop & occupied[e+1];
    if (e == 0) begin : g_head
      assign fill = o_push & (pop ? ~occupied[1] : ~occupied[0]);
    end else begin : g_tail
      assign fill = o_push & (pop ? occupied[e] & ~occupied[e+1] : occupied[e-1] & ~occupied[e]);
    end

    md_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (advance | fill),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (e == 3) begin : g_last
      always_ff @(posedge entry_clk) begin
        value <= best_entry;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        value <= advance ? g_entry[e+1].value : best_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'b0;
    end else if (pop & ~o_push) begin
      entry_valid <= {1'b0, entry_valid[3:1]};
    end else if (o_push & ~pop) begin
      entry_valid <= {entry_valid[2:0], 1'b1};
    end
  end

  assign dec_valid = entry_valid[0];
  assign dec_cost = {{6{g_entry[0].value[59]}}, g_entry[0].value[58:23]};
  assign dec_index = g_entry[0].value[22:17];
  assign dec_mode = g_entry[0].value[16:11];
  assign dec_mvx = g_entry[0].value[10:5];
  assign dec_mvy = g_entry[0].value[4:0];

endmodule
