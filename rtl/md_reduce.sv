// Row reduction and candidate accumulation.
// T1 compresses the 16 error squares and the 16 flicker squares of a row to two rows each in
// three levels of 4:2 compressors, T2 adds each pair, and U sums the rows of a candidate, with
// row 0 restarting the sums. The row flags run alongside the lanes so that the totals leave
// with u_valid in the cycle after row 31 is added.
module md_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         d_valid,
  input  logic [4:0]   d_row,
  input  logic         d_abandon,
  input  logic [319:0] error_square,
  input  logic [351:0] flicker_square,
  output logic         u_valid,
  output logic [28:0]  u_sse,
  output logic [30:0]  u_flicker,
  output logic         u_abandon
);

  // row flags, stages Q1 to U
  logic [4:0] row_valid;
  logic [4:0] row_first;
  logic [4:0] row_last;
  logic [4:0] row_abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 5'b0;
      row_abandon <= 5'b0;
    end else begin
      row_valid <= {row_valid[3:0], d_valid};
      row_abandon <= {row_abandon[3:0], d_abandon};
    end
  end

  always_ff @(posedge clk) begin
    row_first <= {row_first[3:0], d_row == 5'd0};
    row_last <= {row_last[3:0], d_row == 5'd31};
  end

  // Stage T1. Nodes 0 to 15 are the lane squares, and compressor n takes nodes 4n to 4n+3 and
  // writes nodes 16+2n and 17+2n, which leaves the two result rows in nodes 28 and 29.
  logic [23:0] error_node [30];
  logic [25:0] flicker_node [30];

  for (genvar i = 0; i < 16; i++) begin : g_leaf
    assign error_node[i] = {4'b0, error_square[20*i +: 20]};
    assign flicker_node[i] = {4'b0, flicker_square[22*i +: 22]};
  end

  for (genvar n = 0; n < 7; n++) begin : g_compress
    logic [23:0] error_a;
    logic [23:0] error_b;
    logic [23:0] error_c;
    logic [23:0] error_d;
    logic [23:0] error_sum;
    logic [23:0] error_major;
    logic [23:0] error_carry;
    logic [23:0] error_final;
    logic [25:0] flicker_a;
    logic [25:0] flicker_b;
    logic [25:0] flicker_c;
    logic [25:0] flicker_d;
    logic [25:0] flicker_sum;
    logic [25:0] flicker_major;
    logic [25:0] flicker_carry;
    logic [25:0] flicker_final;

    assign error_a = error_node[4*n];
    assign error_b = error_node[4*n+1];
    assign error_c = error_node[4*n+2];
    assign error_d = error_node[4*n+3];
    assign error_sum = error_a ^ error_b ^ error_c;
    assign error_major = (error_a & error_b) | (error_a & error_c) | (error_b & error_c);
    assign error_carry = {error_major[22:0], 1'b0};
    assign error_final = (error_sum & error_carry) | (error_sum & error_d) | (error_carry & error_d);
    assign error_node[16+2*n] = error_sum ^ error_carry ^ error_d;
    assign error_node[17+2*n] = {error_final[22:0], 1'b0};

    assign flicker_a = flicker_node[4*n];
    assign flicker_b = flicker_node[4*n+1];
    assign flicker_c = flicker_node[4*n+2];
    assign flicker_d = flicker_node[4*n+3];
    assign flicker_sum = flicker_a ^ flicker_b ^ flicker_c;
    assign flicker_major = (flicker_a & flicker_b) | (flicker_a & flicker_c) | (flicker_b & flicker_c);
    assign flicker_carry = {flicker_major[24:0], 1'b0};
    assign flicker_final = (flicker_sum & flicker_carry) | (flicker_sum & flicker_d) | (flicker_carry & flicker_d);
    assign flicker_node[16+2*n] = flicker_sum ^ flicker_carry ^ flicker_d;
    assign flicker_node[17+2*n] = {flicker_final[24:0], 1'b0};
  end

  logic [23:0] error_pair [2];
  logic [25:0] flicker_pair [2];

  always_ff @(posedge clk) begin
    error_pair[0] <= error_node[28];
    error_pair[1] <= error_node[29];
    flicker_pair[0] <= flicker_node[28];
    flicker_pair[1] <= flicker_node[29];
  end

  // stage T2
  logic [23:0] error_total;
  logic [25:0] flicker_total;

  always_ff @(posedge clk) begin
    error_total <= error_pair[0] + error_pair[1];
    flicker_total <= flicker_pair[0] + flicker_pair[1];
  end

  // Stage U. A row sum is below 2^24 for the error and 2^26 for the flicker, so the
  // candidate sums stay below 2^29 and 2^31.
  logic sum_clk;

  md_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (row_valid[4]),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (row_first[4]) begin
      u_sse <= {5'b0, error_total};
      u_flicker <= {5'b0, flicker_total};
    end else begin
      u_sse <= u_sse + {5'b0, error_total};
      u_flicker <= u_flicker + {5'b0, flicker_total};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_abandon <= 1'b0;
    end else begin
      u_valid <= row_valid[4] & row_last[4];
      u_abandon <= row_abandon[4];
    end
  end

endmodule
