// Lagrangian cost, running best and decision queue.
// C1 forms the weighted flicker and adds the SSE and lambda times rate in carry-save form, and
// C2 completes the sum. B keeps the candidate of lowest cost in the block, a strictly lower cost
// replacing it so that ties keep the lower index. The block's last candidate sends the running
// best into a four-entry queue whose head registers are the dec_ outputs.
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

  // Lambda times rate, formed from the held sideband in two stages of its own. It is valid from
  // the third cycle after row 31 passes stage A until the next candidate's row 31 does, so C2
  // reads it in place. The 16 partial products go through three levels of 4:2 compressors.
  logic [31:0] rated_node [30];
  logic [8:0]  rated_low;
  logic [23:0] rated_sum;
  logic [23:0] rated_carry;
  logic        rated_round;
  logic [23:0] rated;

  for (genvar i = 0; i < 16; i++) begin : g_rated_product
    assign rated_node[i] = {16'b0, d_lambda & {16{d_rate[i]}}} << i;
  end

  for (genvar n = 0; n < 7; n++) begin : g_rated_compress
    logic [31:0] sum;
    logic [31:0] major;
    logic [31:0] carry;
    logic [31:0] final_major;

    assign sum = rated_node[4*n] ^ rated_node[4*n+1] ^ rated_node[4*n+2];
    assign major = (rated_node[4*n] & rated_node[4*n+1]) | (rated_node[4*n] & rated_node[4*n+2]) | (rated_node[4*n+1] & rated_node[4*n+2]);
    assign carry = {major[30:0], 1'b0};
    assign final_major = (sum & carry) | (sum & rated_node[4*n+3]) | (carry & rated_node[4*n+3]);
    assign rated_node[16+2*n] = sum ^ carry ^ rated_node[4*n+3];
    assign rated_node[17+2*n] = {final_major[30:0], 1'b0};
  end

  // (a + b) >> 8 as the upper parts plus the carry out of the lower ones
  assign rated_low = {1'b0, rated_node[28][7:0]} + {1'b0, rated_node[29][7:0]};

  always_ff @(posedge clk) begin
    rated_sum <= rated_node[28][31:8];
    rated_carry <= rated_node[29][31:8];
    rated_round <= rated_low[8];
    rated <= rated_sum + rated_carry + {23'b0, rated_round};
  end

  // Stage C1: w * F in carry-save form, then the SSE and lambda times rate join the pair. Only
  // PP0 to PP3 reach the four low bits of w * F, and for them the pair never carries out of bit 3
  // (checked over every w and F[3:0]), so the shift by 4 simply drops those bits.
  logic [38:0] weighted_node [14];
  logic [35:0] cost_a;
  logic [35:0] cost_b;
  logic [35:0] cost_c;
  logic [35:0] cost_d;
  logic [35:0] cost_partial;
  logic [35:0] cost_major;
  logic [35:0] cost_carry;
  logic [35:0] cost_final_major;
  logic        c2_valid;
  logic        c2_abandon;
  logic [35:0] c2_cost_sum;
  logic [35:0] c2_cost_carry;

  for (genvar i = 0; i < 8; i++) begin : g_weighted_product
    assign weighted_node[i] = {8'b0, u_flicker & {31{d_weight[i]}}} << i;
  end

  for (genvar n = 0; n < 3; n++) begin : g_weighted_compress
    logic [38:0] sum;
    logic [38:0] major;
    logic [38:0] carry;
    logic [38:0] final_major;

    assign sum = weighted_node[4*n] ^ weighted_node[4*n+1] ^ weighted_node[4*n+2];
    assign major = (weighted_node[4*n] & weighted_node[4*n+1]) | (weighted_node[4*n] & weighted_node[4*n+2]) | (weighted_node[4*n+1] & weighted_node[4*n+2]);
    assign carry = {major[37:0], 1'b0};
    assign final_major = (sum & carry) | (sum & weighted_node[4*n+3]) | (carry & weighted_node[4*n+3]);
    assign weighted_node[8+2*n] = sum ^ carry ^ weighted_node[4*n+3];
    assign weighted_node[9+2*n] = {final_major[37:0], 1'b0};
  end

  assign cost_a = {1'b0, weighted_node[12][38:4]};
  assign cost_b = {1'b0, weighted_node[13][38:4]};
  assign cost_c = {7'b0, u_sse};
  assign cost_d = {12'b0, rated};
  assign cost_partial = cost_a ^ cost_b ^ cost_c;
  assign cost_major = (cost_a & cost_b) | (cost_a & cost_c) | (cost_b & cost_c);
  assign cost_carry = {cost_major[34:0], 1'b0};
  assign cost_final_major = (cost_partial & cost_carry) | (cost_partial & cost_d) | (cost_carry & cost_d);

  always_ff @(posedge clk) begin
    c2_cost_sum <= cost_partial ^ cost_carry ^ cost_d;
    c2_cost_carry <= {cost_final_major[34:0], 1'b0};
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

  assign cost_sum = c2_cost_sum + c2_cost_carry;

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

  // the running best empties after the block's last candidate and on an abandon token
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
