// Motion-aligned fetch of the prior rows.
// In stage A we turn the row number, vector and base slice into one address for each bank
// parity, since window words k and k+1 of a row always sit in opposite banks, and register
// the word order and shift for stage S. Stage S only puts the two words of each plane in
// order and funnel-shifts them to the start column, so that the logic behind the macros stays
// five mux levels deep. The row's flags, T and the candidate sideband are carried to stage D.
module md_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stage A bus
  input  logic         a_valid,
  input  logic [4:0]   a_row,
  input  logic [159:0] a_rec,
  input  logic [5:0]   a_mvx,
  input  logic [4:0]   a_mvy,
  input  logic [2:0]   a_base,
  input  logic [2:0]   a_slot,
  input  logic [9:0]   a_thresh,
  input  logic [5:0]   a_index,
  input  logic [5:0]   a_mode,
  input  logic [15:0]  a_rate,
  input  logic [15:0]  a_lambda,
  input  logic [7:0]   a_weight,
  input  logic         a_vector_error,
  input  logic         a_block_last,
  input  logic         a_abandon,

  // tile store read, addresses in stage A and data in stage S
  output logic         rd_valid,
  output logic [7:0]   rd_cur_addr,
  output logic [7:0]   rd_even_addr,
  output logic [7:0]   rd_odd_addr,
  input  logic [159:0] rd_cur,
  input  logic [159:0] rd_pse,
  input  logic [159:0] rd_pso,
  input  logic [159:0] rd_pre,
  input  logic [159:0] rd_pro,

  // stage D
  output logic         d_valid,
  output logic [4:0]   d_row,
  output logic [159:0] d_src,
  output logic [159:0] d_rec,
  output logic [159:0] d_ps,
  output logic [159:0] d_pr,
  output logic [9:0]   d_thresh,
  output logic         d_abandon,
  output logic [5:0]   d_index,
  output logic [5:0]   d_mode,
  output logic [5:0]   d_mvx,
  output logic [4:0]   d_mvy,
  output logic [15:0]  d_rate,
  output logic [15:0]  d_lambda,
  output logic [7:0]   d_weight,
  output logic         d_vector_error,
  output logic         d_block_last
);

  // Stage A geometry. Window row and start column wrap in 5 and 6 bits, which keeps a vector
  // outside the range inside the store. Its cost is forced to the maximum later.
  logic       chroma;
  logic [4:0] window_row;
  logic [5:0] column_offset;
  logic [5:0] start_column;
  logic [1:0] word;
  logic [2:0] low_slice;
  logic [2:0] high_slice;
  logic       low_odd;
  logic [7:0] low_addr;
  logic [7:0] high_addr;

  assign chroma = a_row[4];
  assign window_row = 5'd8 + a_mvy + {1'b0, a_row[3:0]};
  assign column_offset = chroma ? {a_mvx[5:1], 1'b0} : a_mvx;
  assign start_column = 6'd24 + column_offset;
  assign word = start_column[5:4];
  assign low_slice = a_base + {1'b0, word};
  assign high_slice = a_base + {1'b0, word} + 3'd1;
  assign low_odd = a_base[0] ^ word[0] ^ window_row[0];
  assign low_addr = {low_slice, chroma, window_row[4:1]};
  assign high_addr = {high_slice, chroma, window_row[4:1]};

  // bank addresses
  assign rd_valid = a_valid;
  assign rd_cur_addr = {a_slot, a_row};
  assign rd_even_addr = low_odd ? high_addr : low_addr;
  assign rd_odd_addr = low_odd ? low_addr : high_addr;

  // Stage S selects, shared by both planes. Each select is registered in both polarities so
  // that every mux level maps to AND-OR gates.
  logic       swap;
  logic       keep;
  logic [3:0] shift;
  logic [3:0] stay;
  logic [4:0] s_row;
  logic [9:0] s_thresh;
  logic [159:0] s_rec;
  logic       s_valid;
  logic       s_abandon;

  always_ff @(posedge clk) begin
    swap <= low_odd;
    keep <= ~low_odd;
    shift <= start_column[3:0];
    stay <= ~start_column[3:0];
    s_row <= a_row;
    s_thresh <= a_thresh;
    s_rec <= a_rec;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_abandon <= 1'b0;
    end else begin
      s_valid <= a_valid;
      s_abandon <= a_abandon;
    end
  end

  // stage S word order, sample 31 of the pair is never selected
  logic [309:0] source_words;
  logic [309:0] recon_words;

  assign source_words = ({310{swap}} & {rd_pse[149:0], rd_pso}) | ({310{keep}} & {rd_pso[149:0], rd_pse});
  assign recon_words = ({310{swap}} & {rd_pre[149:0], rd_pro}) | ({310{keep}} & {rd_pro[149:0], rd_pre});

  // funnel shift by 8, 4, 2 and 1 samples
  logic [229:0] source_by8;
  logic [189:0] source_by4;
  logic [169:0] source_by2;
  logic [159:0] source_aligned;
  logic [229:0] recon_by8;
  logic [189:0] recon_by4;
  logic [169:0] recon_by2;
  logic [159:0] recon_aligned;

  assign source_by8 = ({230{shift[3]}} & source_words[309:80]) | ({230{stay[3]}} & source_words[229:0]);
  assign source_by4 = ({190{shift[2]}} & source_by8[229:40]) | ({190{stay[2]}} & source_by8[189:0]);
  assign source_by2 = ({170{shift[1]}} & source_by4[189:20]) | ({170{stay[1]}} & source_by4[169:0]);
  assign source_aligned = ({160{shift[0]}} & source_by2[169:10]) | ({160{stay[0]}} & source_by2[159:0]);

  assign recon_by8 = ({230{shift[3]}} & recon_words[309:80]) | ({230{stay[3]}} & recon_words[229:0]);
  assign recon_by4 = ({190{shift[2]}} & recon_by8[229:40]) | ({190{stay[2]}} & recon_by8[189:0]);
  assign recon_by2 = ({170{shift[1]}} & recon_by4[189:20]) | ({170{stay[1]}} & recon_by4[169:0]);
  assign recon_aligned = ({160{shift[0]}} & recon_by2[169:10]) | ({160{stay[0]}} & recon_by2[159:0]);

  // stage D registers
  always_ff @(posedge clk) begin
    d_src <= rd_cur;
    d_ps <= source_aligned;
    d_pr <= recon_aligned;
    d_rec <= s_rec;
    d_row <= s_row;
    d_thresh <= s_thresh;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_abandon <= 1'b0;
    end else begin
      d_valid <= s_valid;
      d_abandon <= s_abandon;
    end
  end

  // Candidate sideband, taken with row 31 in stage A. The next candidate's row 31 comes at
  // least 32 cycles later, while this candidate leaves stage O 11 cycles later, so one copy
  // serves every stage up to O.
  logic side_clk;

  md_clock_gate u_side_gate (
    .clk     (clk),
    .enable  (a_valid & (a_row == 5'd31)),
    .scan_en (scan_en),
    .gclk    (side_clk)
  );

  always_ff @(posedge side_clk) begin
    d_index <= a_index;
    d_mode <= a_mode;
    d_mvx <= a_mvx;
    d_mvy <= a_mvy;
    d_rate <= a_rate;
    d_lambda <= a_lambda;
    d_weight <= a_weight;
    d_vector_error <= a_vector_error;
    d_block_last <= a_block_last;
  end

endmodule
