// Scan shift through every chain of the bothwell_md netlist
`timescale 1ns/1ps

module bothwell_md_scan_tb;

  localparam int CHAINS = 32;
  localparam int REGISTER_CHAIN = 31;
  localparam int HISTORY = 4096;
  localparam int EXTRA = 200;

  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rrst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  logic         cand_ready;
  logic         dec_valid;
  logic         reg_ack;
  logic         fdo_valid;
  logic [1:0]   fdo_stripe;
  logic [1:0]   fdo_kind;
  logic [8:0]   fdo_addr;
  logic [319:0] fdo_data;
  logic [5:0]   dec_index;
  logic [5:0]   dec_mode;
  logic [5:0]   dec_mvx;
  logic [4:0]   dec_mvy;
  logic [41:0]  dec_cost;
  logic [31:0]  reg_rdata;

  // Functional inputs are held at 0, since in shift every flop takes its scan input.
  bothwell_md dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .fdi_valid  (1'b0),
    .fdi_stripe (2'b0),
    .fdi_kind   (2'b0),
    .fdi_addr   (9'b0),
    .fdi_data   (320'b0),
    .fdo_valid  (fdo_valid),
    .fdo_stripe (fdo_stripe),
    .fdo_kind   (fdo_kind),
    .fdo_addr   (fdo_addr),
    .fdo_data   (fdo_data),
    .cand_valid (1'b0),
    .cand_ready (cand_ready),
    .cand_row   (160'b0),
    .cand_mode  (6'b0),
    .cand_mvx   (6'b0),
    .cand_mvy   (5'b0),
    .cand_rate  (16'b0),
    .cand_last  (1'b0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b0),
    .dec_index  (dec_index),
    .dec_mode   (dec_mode),
    .dec_mvx    (dec_mvx),
    .dec_mvy    (dec_mvy),
    .dec_cost   (dec_cost),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (8'b0),
    .reg_wdata  (32'b0),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Expected chains: length * 2 + inversion, from the netlist
  logic [15:0] expect_word [CHAINS];
  int          length [CHAINS];
  logic        invert [CHAINS];
  int          longest [2];

  // Every bit shifted into each chain so far
  logic        history [CHAINS][HISTORY];
  int          shifted [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int          errors = 0;
  int          checked = 0;
  int          reported [CHAINS];

  function automatic logic pattern(int chain, int count);
    int position;
    position = count % 256;
    if (position < 64) begin
      return logic'((position + chain) % 2);
    end
    if (position < 128) begin
      return logic'(position - 64 == (chain * 7) % 64);
    end
    if (position < 192) begin
      return logic'(position - 128 != (chain * 11) % 64);
    end
    return lfsr[chain][0];
  endfunction

  task automatic check_outputs(string phase);
    logic expected;
    logic seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen = scan_out[chain];
      // Until a chain has shifted its own length, its output is the unknown start state.
      expected = shifted[chain] >= length[chain] ? history[chain][shifted[chain] - length[chain]] ^ invert[chain] : 1'bx;
      checked++;
      if (seen !== expected) begin
        errors++;
        if (reported[chain] < 4) begin
          reported[chain]++;
          $display("BENCH FAIL scan: %s, chain %0d after %0d shifts: scan_out %b, expected %b", phase, chain,
                   shifted[chain], seen, expected);
        end
      end
    end
  endtask

  // One shift: inputs set while both clocks are low, outputs checked before the edge
  task automatic shift(string phase, logic core, logic register);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, shifted[chain]);
    end
    #4;
    check_outputs(phase);
    #1;
    clk = core;
    rclk = register;
    #5;
    clk = 1'b0;
    rclk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == REGISTER_CHAIN) ? register : core) begin
        if (shifted[chain] >= HISTORY) begin
          $fatal(1, "BENCH FAIL scan: history of %0d shifts exceeded", HISTORY);
        end
        history[chain][shifted[chain]] = scan_in[chain];
        shifted[chain]++;
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
    end
  endtask

  string chains_file;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "BENCH FAIL scan: no +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_word[chain] = 16'hxxxx;
    end
    $readmemh(chains_file, expect_word);
    longest = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expect_word[chain]) || expect_word[chain][15:1] == 0) begin
        $fatal(1, "BENCH FAIL scan: no length for chain %0d in %s", chain, chains_file);
      end
      length[chain] = int'(expect_word[chain][15:1]);
      invert[chain] = expect_word[chain][0];
      shifted[chain] = 0;
      reported[chain] = 0;
      lfsr[chain] = 32'h1 + 32'(chain) * 32'h9e3779b9;
      if (length[chain] > longest[chain == REGISTER_CHAIN]) begin
        longest[chain == REGISTER_CHAIN] = length[chain];
      end
    end

    // The core chains on clk alone, then the register chain on rclk alone, so that a
    // flop on the wrong clock breaks its chain. The chains that are not clocked must hold.
    for (int cycle = 0; cycle < longest[0] + EXTRA; cycle++) begin
      shift("clk alone", 1'b1, 1'b0);
    end
    for (int cycle = 0; cycle < longest[1] + EXTRA; cycle++) begin
      shift("rclk alone", 1'b0, 1'b1);
    end

    // Both clocks with both resets asserted: shift does not depend on the resets
    rst_n = 1'b0;
    rrst_n = 1'b0;
    for (int cycle = 0; cycle < (longest[0] > longest[1] ? longest[0] : longest[1]) + EXTRA; cycle++) begin
      shift("both clocks in reset", 1'b1, 1'b1);
    end
    #4;
    check_outputs("end");

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d shifts", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting", shifted[chain]);
    end
    $display("%0d output samples checked, %0d mismatches", checked, errors);
    if (errors != 0) begin
      $display("BENCH FAIL scan");
    end else begin
      $display("BENCH PASS scan");
    end
    $finish;
  end

endmodule
