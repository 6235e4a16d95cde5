// Four-state reset of the bothwell_md netlist: control outputs known after reset
`timescale 1ns/100fs

module bothwell_md_xprop_tb;

  localparam realtime CLK_HALF = 0.4444;
  localparam realtime RCLK_HALF = 2.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int AFTER_RESET_CYCLES = 200;

  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n;
  logic rrst_n;

  // Idle inputs
  logic         fdi_valid = 1'b0;
  logic [1:0]   fdi_stripe = '0;
  logic [1:0]   fdi_kind = '0;
  logic [8:0]   fdi_addr = '0;
  logic [319:0] fdi_data = '0;
  logic         cand_valid = 1'b0;
  logic [159:0] cand_row = '0;
  logic [5:0]   cand_mode = '0;
  logic [5:0]   cand_mvx = '0;
  logic [4:0]   cand_mvy = '0;
  logic [15:0]  cand_rate = '0;
  logic         cand_last = 1'b0;
  logic         dec_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;

  wire          fdo_valid;
  wire  [1:0]   fdo_stripe;
  wire  [1:0]   fdo_kind;
  wire  [8:0]   fdo_addr;
  wire  [319:0] fdo_data;
  wire          cand_ready;
  wire          dec_valid;
  wire  [5:0]   dec_index;
  wire  [5:0]   dec_mode;
  wire  [5:0]   dec_mvx;
  wire  [4:0]   dec_mvy;
  wire  [41:0]  dec_cost;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [31:0]  scan_out;

  bothwell_md dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .fdi_valid  (fdi_valid),
    .fdi_stripe (fdi_stripe),
    .fdi_kind   (fdi_kind),
    .fdi_addr   (fdi_addr),
    .fdi_data   (fdi_data),
    .fdo_valid  (fdo_valid),
    .fdo_stripe (fdo_stripe),
    .fdo_kind   (fdo_kind),
    .fdo_addr   (fdo_addr),
    .fdo_data   (fdo_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_row   (cand_row),
    .cand_mode  (cand_mode),
    .cand_mvx   (cand_mvx),
    .cand_mvy   (cand_mvy),
    .cand_rate  (cand_rate),
    .cand_last  (cand_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_index  (dec_index),
    .dec_mode   (dec_mode),
    .dec_mvx    (dec_mvx),
    .dec_mvy    (dec_mvy),
    .dec_cost   (dec_cost),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The clocks are offset so that no reset edge below meets a clock edge.
  initial begin
    #0.1;
    forever begin
      #CLK_HALF clk = ~clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #RCLK_HALF rclk = ~rclk;
    end
  end

  // Control outputs, checked at the falling edge of their clock once checking starts
  logic core_checked = 1'b0;
  logic register_checked = 1'b0;
  int   core_samples = 0;
  int   register_samples = 0;
  int   errors = 0;

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if (!known(cand_ready) || !known(dec_valid) || !known(fdo_valid)) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH FAIL xprop: at %t cand_ready %b dec_valid %b fdo_valid %b", $realtime, cand_ready,
                   dec_valid, fdo_valid);
        end
      end
    end
  end

  always @(negedge rclk) begin
    if (register_checked) begin
      register_samples++;
      if (!known(reg_ack)) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH FAIL xprop: at %t reg_ack %b", $realtime, reg_ack);
        end
      end
    end
  end

  task automatic report_data;
    $display("unknown data output bits at %t:", $realtime);
    $display("  fdo_stripe %0d of 2, fdo_kind %0d of 2, fdo_addr %0d of 9, fdo_data %0d of 320",
             unknown_bits(fdo_stripe), unknown_bits(fdo_kind), unknown_bits(fdo_addr), unknown_bits(fdo_data));
    $display("  dec_index %0d of 6, dec_mode %0d of 6, dec_mvx %0d of 6, dec_mvy %0d of 5, dec_cost %0d of 42",
             unknown_bits(dec_index), unknown_bits(dec_mode), unknown_bits(dec_mvx), unknown_bits(dec_mvy),
             unknown_bits(dec_cost));
    $display("  reg_rdata %0d of 32, scan_out %0d of 32", unknown_bits(reg_rdata), unknown_bits(scan_out));
  endtask

  function automatic int unknown_bits(logic [319:0] value);
    int count = 0;
    for (int i = 0; i < 320; i++) begin
      if (!known(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Each reset is held for its minimum number of edges of the clock that it names,
  // then released between edges.
  initial begin
    bit skip_core_reset;
    skip_core_reset = $test$plusargs("skip_core_reset");
    $timeformat(-9, 3, " ns", 0);

    // Both resets together from power-up, 4 rclk cycles. Without a core reset rst_n
    // stays high from the start, since even a pulse of no width clears the synchronizer.
    rst_n = skip_core_reset;
    rrst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge rclk);
    #1;
    rst_n = 1'b1;
    rrst_n = 1'b1;

    // Each domain is in reset until the second edge of its clock after the release.
    fork
      begin
        repeat (2) @(posedge clk);
        #0.2;
        core_checked = 1'b1;
      end
      begin
        repeat (2) @(posedge rclk);
        #1;
        register_checked = 1'b1;
      end
    join
    wait_cycles(IDLE_CYCLES);
    report_data();

    // rst_n alone, 4 clk cycles
    @(negedge clk);
    rst_n = skip_core_reset;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    wait_cycles(AFTER_RESET_CYCLES);

    // rrst_n alone, 4 rclk cycles
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge rclk);
    #1;
    rrst_n = 1'b1;
    wait_cycles(AFTER_RESET_CYCLES);
    report_data();

    $display("%0d clk and %0d rclk samples of the control outputs, %0d unknown", core_samples, register_samples,
             errors);
    if (errors != 0 || core_samples == 0 || register_samples == 0) begin
      $display("BENCH FAIL xprop");
    end else begin
      $display("BENCH PASS xprop");
    end
    $finish;
  end

endmodule
