// Self-checking testbench of bothwell_md, run from vectors written by tb/gen/make_vectors.py
`timescale 1ns/1ps

module bothwell_md_tb;

  // Vector file layout
  //
  // One file per run, one record per line, 384 bits wide. Line 0 holds the section sizes, and the
  // sections follow in this order: feed, feed data, candidate rows, candidates, decisions,
  // dec_ready low intervals, cand_ready segments, register accesses, events.
  localparam int DEPTH = 1 << 16;
  localparam int REG_WRITE = 1;
  localparam int REG_READ_EITHER = 3;
  localparam int REG_WRITE_RRST = 4;
  localparam int REG_READ_RRST = 5;
  localparam int REG_WRITE_CORE_RESET = 6;
  localparam int REG_READ_CORE_RESET = 7;
  localparam int REG_WRITE_BOTH_RESETS = 8;
  localparam int REG_READ_BOTH_RESETS = 9;
  localparam int EVENT_BOTH_RESETS = 2;
  localparam int FLAG_CHECK_ACCEPT = 1;
  localparam int FLAG_CHECK_DECISION_CYCLE = 2;
  localparam int FLAG_IDLE_NOISE = 4;
  localparam int FLAG_WORKLOAD_FIGURES = 8;
  localparam int FLAG_SHIFT_FIRST = 16;
  localparam int FLAG_SHORT_POWER_UP = 32;
  localparam int FLAG_ALONE_POWER_UP = 64;
  localparam int SHIFT_CYCLES = 96;
  localparam real SHIFT_PERIOD = 10.0;

  // Power-up resets at their minimum lengths, in clk edges from time 0: 19 edges (16.4 ns) give
  // 4 rclk cycles, and rst_n alone starts once the front end is out of reset
  localparam int SHORT_POWER_UP_EDGES = 19;
  localparam int CORE_POWER_UP_EDGE = 30;
  localparam int PIN_HELD = 32'h3FFF_FFFF;

  logic [383:0] vectors [DEPTH];

  // Ports
  logic clk = 0;
  logic rclk = 0;
  logic rst_n;
  logic rrst_n;
  logic fdi_valid = 0;
  logic [1:0] fdi_stripe = 0;
  logic [1:0] fdi_kind = 0;
  logic [8:0] fdi_addr = 0;
  logic [319:0] fdi_data = 0;
  logic fdo_valid;
  logic [1:0] fdo_stripe;
  logic [1:0] fdo_kind;
  logic [8:0] fdo_addr;
  logic [319:0] fdo_data;
  logic cand_valid = 0;
  logic cand_ready;
  logic [159:0] cand_row = 0;
  logic [5:0] cand_mode = 0;
  logic [5:0] cand_mvx = 0;
  logic [4:0] cand_mvy = 0;
  logic [15:0] cand_rate = 0;
  logic cand_last = 0;
  logic dec_valid;
  logic dec_ready = 1;
  logic [5:0] dec_index;
  logic [5:0] dec_mode;
  logic [5:0] dec_mvx;
  logic [4:0] dec_mvy;
  logic [41:0] dec_cost;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [31:0] scan_in = 0;
  logic [31:0] scan_out;

  // Reset drivers: the core process owns one set, the register host the other. The core's pin
  // gets its start value from the run's flags at time 0.
  logic core_rst_drive;
  logic core_rrst_drive = 0;
  logic host_rst_drive = 1;
  logic host_rrst_drive = 1;
  assign rst_n = core_rst_drive & host_rst_drive;
  assign rrst_n = core_rrst_drive & host_rrst_drive;

  bothwell_md dut (
    .clk(clk),
    .rst_n(rst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .fdi_valid(fdi_valid),
    .fdi_stripe(fdi_stripe),
    .fdi_kind(fdi_kind),
    .fdi_addr(fdi_addr),
    .fdi_data(fdi_data),
    .fdo_valid(fdo_valid),
    .fdo_stripe(fdo_stripe),
    .fdo_kind(fdo_kind),
    .fdo_addr(fdo_addr),
    .fdo_data(fdo_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_row(cand_row),
    .cand_mode(cand_mode),
    .cand_mvx(cand_mvx),
    .cand_mvy(cand_mvy),
    .cand_rate(cand_rate),
    .cand_last(cand_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_index(dec_index),
    .dec_mode(dec_mode),
    .dec_mvx(dec_mvx),
    .dec_mvy(dec_mvy),
    .dec_cost(dec_cost),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run parameters
  string test_name;
  real clk_period = 0.8888;
  real rclk_period = 4.0;
  int feed_count, data_count, row_count, candidate_count, decision_count;
  int ready_count, segment_count, access_count, event_count;
  int feed_base, data_base, row_base, candidate_base, decision_base;
  int ready_base, segment_base, access_base, event_base;
  int start_cycle, end_cycle, run_flags;
  real rclk_phase;
  real functional_period;
  bit loaded = 0;
  bit shift_done = 0;

  // Error reporting
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("MISMATCH %s: %s", test_name, message);
    if (errors == 50) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $finish;
    end
  endtask

  // Stimulus noise
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] hash;
    hash = value * 32'h9E3779B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EBCA77;
    hash = hash ^ (hash >> 13);
    return hash;
  endfunction

  function automatic logic [319:0] noise(input int seed);
    logic [319:0] value;
    for (int i = 0; i < 10; i++) value[32*i +: 32] = mix(seed * 16 + i);
    return value;
  endfunction

  // Load
  initial begin
    string path;
    logic [383:0] info;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8888;
    path = {"tests/cases/vectors/md_", test_name, ".hex"};
    $readmemh(path, vectors);
    info = vectors[0];
    if (info === 'x || info[31:0] === 'x) begin
      $display("BENCH FAIL %s: cannot read %s", test_name, path);
      $finish;
    end
    feed_count = info[31:0];
    data_count = info[63:32];
    row_count = info[95:64];
    candidate_count = info[127:96];
    decision_count = info[159:128];
    ready_count = info[191:160];
    segment_count = info[223:192];
    access_count = info[255:224];
    event_count = info[287:256];
    info = vectors[1];
    start_cycle = info[31:0];
    end_cycle = info[63:32];
    run_flags = info[95:64];
    rclk_phase = real'(info[127:96]) / 1000.0;
    functional_period = clk_period;
    core_rst_drive = (run_flags & FLAG_ALONE_POWER_UP) != 0;
    if ((run_flags & FLAG_SHIFT_FIRST) != 0) begin
      clk_period = SHIFT_PERIOD;
      rclk_period = SHIFT_PERIOD;
    end
    feed_base = 2;
    data_base = feed_base + feed_count;
    row_base = data_base + data_count;
    candidate_base = row_base + row_count;
    decision_base = candidate_base + candidate_count;
    ready_base = decision_base + decision_count;
    segment_base = ready_base + ready_count;
    access_base = segment_base + segment_count;
    event_base = access_base + access_count;
    if (event_base + event_count > DEPTH || vectors[event_base + event_count - 1] === 'x) begin
      $display("BENCH FAIL %s: %s is shorter than its header says", test_name, path);
      $finish;
    end
    $display("test %s: cycles %0d to %0d, %0d beats, %0d rows, %0d decisions, %0d register accesses, clk %0.4f ns, rclk phase %0.3f ns",
             test_name, start_cycle, end_cycle, feed_count, row_count, decision_count, access_count, functional_period, rclk_phase);
    loaded = 1;
  end

  // Clocks
  initial begin
    wait (loaded);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(rclk_phase);
        forever #(rclk_period / 2.0) rclk = ~rclk;
      end
    join_none
  end

  // Scan shift ahead of the run: scan_en high, both clocks at 100 MHz, noise on every input and the
  // resets driven straight through, as a tester does. Leaving it takes both resets, which the core
  // process then holds for its usual 40 edges.
  initial begin
    wait (loaded);
    if ((run_flags & FLAG_SHIFT_FIRST) != 0) begin
      scan_en = 1;
      for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
        logic [319:0] junk;
        @(negedge clk);
        junk = noise(shift ^ 32'h005C0000);
        scan_in = junk[31:0];
        fdi_valid = junk[32];
        fdi_stripe = junk[34:33];
        fdi_kind = junk[36:35];
        fdi_addr = junk[45:37];
        fdi_data = noise(shift ^ 32'h00AC0000);
        cand_valid = junk[46];
        cand_row = junk[239:80];
        cand_mode = junk[52:47];
        cand_mvx = junk[58:53];
        cand_mvy = junk[63:59];
        cand_rate = junk[79:64];
        cand_last = junk[240];
        dec_ready = junk[241];
        reg_req = junk[242];
        reg_we = junk[243];
        reg_addr = junk[251:244];
        reg_wdata = junk[283:252];

        // reset pulses in the middle of the shift
        core_rst_drive = shift >= 8 && !(shift >= 40 && shift < 48);
        core_rrst_drive = shift >= 12 && !(shift >= 56 && shift < 60);
      end

      // resets first, then functional inputs idle, scan_en low and the functional clocks
      @(negedge clk);
      core_rst_drive = 0;
      core_rrst_drive = 0;
      @(negedge clk);
      fdi_valid = 0;
      cand_valid = 0;
      dec_ready = 1;
      reg_req = 0;
      scan_en = 0;
      clk_period = functional_period;
      rclk_period = 4.0;
    end
    shift_done = 1;
  end

  // Watchdog
  initial begin
    real limit;
    wait (loaded);
    limit = 20000.0 + real'(access_count) * 120.0 + real'(end_cycle - start_cycle + 1000) * functional_period;
    if ((run_flags & FLAG_SHIFT_FIRST) != 0) limit += real'(SHIFT_CYCLES + 4) * SHIFT_PERIOD;
    #(limit);
    $display("BENCH FAIL %s: watchdog after %0.0f ns at cycle %0d (phase %0d, row %0d of %0d, decision %0d of %0d, access %0d of %0d)",
             test_name, limit, cycle, phase, row_pointer, row_count, decision_pointer, decision_count,
             access_pointer, access_count);
    $finish;
  end

  // Core side state
  int phase = 0;
  int edges = 0;
  int cycle = 0;
  bit config_done = 0;
  bit power_up_done = 0;
  bit running = 0;
  bit host_done = 0;

  int feed_pointer = 0;
  int data_pointer = 0;
  int row_pointer = 0;
  int decision_pointer = 0;
  int ready_pointer = 0;
  int segment_pointer = 0;
  int event_pointer = 0;
  int access_pointer = 0;

  int raise_cycle = 0;
  bit drive_valid = 0;
  bit drive_ready = 1;

  // Core reset window: asserted in reset_from, in reset up to reset_to, released at release_cycle
  int reset_from = -1000;
  int reset_to = -1000;
  int release_cycle = -1000;
  int rrst_release_cycle = -1000;
  int core_resets = 0;

  // ENABLE as the host last wrote it, for the withdrawal rule
  bit host_enable = 0;

  // Feed history for the pass-through check
  logic [333:0] fdi_history [8];
  logic history_valid [8];

  // Figures
  int first_accept = -1;
  int last_accept = -1;
  int accepted_candidates = 0;
  int block_last_accept [$];
  int decision_latency_max = -1;
  int feed_latency_min = 1000;
  int feed_latency_max = -1;
  int feed_latency_checked = 0;

  // Decision state
  bit decision_open = 0;
  bit previous_dec_valid = 0;
  bit previous_dec_ready = 0;
  logic [64:0] previous_dec_fields = '0;
  bit previous_sample_clean = 0;

  function automatic bit in_core_reset(input int at);
    return at >= reset_from && at <= reset_to;
  endfunction

  function automatic int row_field_accept(input int index);
    return vectors[row_base + index][231:200];
  endfunction

  function automatic int row_field_gap(input int index);
    return vectors[row_base + index][199:184];
  endfunction

  function automatic int row_field_flags(input int index);
    return vectors[row_base + index][183:176];
  endfunction

  // Core clock process
  always @(posedge clk) begin
    edges++;
    case (phase)
      0: begin
        if (!shift_done) begin
          edges = 0;
        end else if ((run_flags & FLAG_ALONE_POWER_UP) != 0) begin
          // rrst_n alone, then rst_n alone, each from the state that the run starts in
          if (edges == SHORT_POWER_UP_EDGES) core_rrst_drive <= 1;
          if (edges == CORE_POWER_UP_EDGE) core_rst_drive <= 0;
          if (edges == CORE_POWER_UP_EDGE + 4) core_rst_drive <= 1;
          if (edges == 40) begin
            phase = 1;
            power_up_done = 1;
          end
        end else if (edges == 40 || (edges == SHORT_POWER_UP_EDGES && (run_flags & FLAG_SHORT_POWER_UP) != 0)) begin
          core_rst_drive <= 1;
          core_rrst_drive <= 1;
          phase = 1;
          power_up_done = 1;
        end
      end
      1: begin
        if (config_done) begin
          phase = 2;
          cycle = start_cycle;
          running = 1;
          raise_cycle = (row_count > 0) ? row_field_gap(0) : 0;
          drive_cycle(cycle);
        end
      end
      2: begin
        follow_pin_reset(cycle);
        check_cycle(cycle);
        if (cycle >= end_cycle) begin
          phase = 3;
          finish_run();
        end else begin
          cycle++;
          drive_cycle(cycle);
        end
      end
      default: ;
    endcase
  end

  // The register host asserts rst_n itself in a transfer, at a falling clk edge. The core is in reset
  // from that cycle to the one after the first edge that sees the pin high again.
  task automatic follow_pin_reset(input int at);
    if (rst_n === 1'b0 && !in_core_reset(at)) begin
      reset_from = at;
      reset_to = PIN_HELD;
      core_resets++;
      host_enable = 0;
      decision_open = 0;
    end else if (rst_n === 1'b1 && reset_to == PIN_HELD) begin
      reset_to = at + 1;
    end
  endtask

  // Drive the inputs of one cycle
  task automatic drive_cycle(input int at);
    logic [383:0] record;
    bit noise_on;
    noise_on = (run_flags & FLAG_IDLE_NOISE) != 0;

    // resets
    while (event_pointer < event_count && vectors[event_base + event_pointer][31:0] == at) begin
      record = vectors[event_base + event_pointer];
      core_rst_drive <= 0;
      if (record[39:32] == EVENT_BOTH_RESETS) core_rrst_drive <= 0;
      reset_from = at;
      release_cycle = at + record[71:40];
      reset_to = release_cycle + 1;
      if (record[39:32] == EVENT_BOTH_RESETS) rrst_release_cycle = release_cycle;
      core_resets++;
      event_pointer++;
      host_enable = 0;

      // decisions still queued are lost
      while (decision_pointer < decision_count && vectors[decision_base + decision_pointer][114]) decision_pointer++;
      decision_open = 0;
    end
    if (at == release_cycle) core_rst_drive <= 1;
    if (at == rrst_release_cycle) core_rrst_drive <= 1;

    // feed
    if (feed_pointer < feed_count && vectors[feed_base + feed_pointer][31:0] < at)
      fail($sformatf("feed record %0d is out of order", feed_pointer));
    if (feed_pointer < feed_count && vectors[feed_base + feed_pointer][31:0] == at) begin
      logic [319:0] data;
      record = vectors[feed_base + feed_pointer];
      if (record[46]) begin
        data = vectors[data_base + data_pointer][319:0];
        data_pointer++;
      end else begin
        data = noise(at);
      end
      fdi_valid <= record[45];
      fdi_stripe <= record[44:43];
      fdi_kind <= record[42:41];
      fdi_addr <= record[40:32];
      fdi_data <= data;
      fdi_history[at & 7] = {record[45], record[44:43], record[42:41], record[40:32], data};
      feed_pointer++;
    end else begin
      logic [319:0] data;
      logic [31:0] fields;
      fields = mix(at ^ 32'h5A5A0000);
      data = noise_on ? noise(at) : fdi_data;
      if (!noise_on) fields = {19'b0, fdi_stripe, fdi_kind, fdi_addr};
      fdi_valid <= 0;
      fdi_stripe <= fields[12:11];
      fdi_kind <= fields[10:9];
      fdi_addr <= fields[8:0];
      fdi_data <= data;
      fdi_history[at & 7] = {1'b0, fields[12:11], fields[10:9], fields[8:0], data};
    end
    history_valid[at & 7] = 1;

    // candidate rows
    drive_valid = row_pointer < row_count && at >= raise_cycle;
    cand_valid <= drive_valid;
    if (drive_valid) begin
      record = vectors[row_base + row_pointer];
      cand_row <= record[159:0];
      if (record[176]) begin
        logic [383:0] candidate;
        candidate = vectors[candidate_base + record[175:160]];
        cand_mode <= candidate[5:0];
        cand_mvx <= candidate[11:6];
        cand_mvy <= candidate[16:12];
        cand_rate <= candidate[32:17];
        cand_last <= candidate[33];
      end else if (noise_on) begin
        logic [31:0] fields;
        fields = mix(at ^ 32'hC0DE0000);
        cand_mode <= fields[5:0];
        cand_mvx <= fields[11:6];
        cand_mvy <= fields[16:12];
        cand_rate <= fields[31:16];
        cand_last <= fields[17];
      end
    end else if (noise_on) begin
      logic [319:0] junk;
      junk = noise(at ^ 32'h00777777);
      cand_row <= junk[159:0];
      cand_mode <= junk[165:160];
      cand_mvx <= junk[171:166];
      cand_mvy <= junk[176:172];
      cand_rate <= junk[192:177];
      cand_last <= junk[193];
    end

    // decision backpressure
    while (ready_pointer < ready_count && vectors[ready_base + ready_pointer][63:32] < at) ready_pointer++;
    drive_ready = !(ready_pointer < ready_count && vectors[ready_base + ready_pointer][31:0] <= at);
    dec_ready <= drive_ready;
  endtask

  // Check the outputs of one cycle
  task automatic check_cycle(input int at);
    logic [64:0] fields;
    bit clean;

    // feed pass-through
    if (at - 2 >= start_cycle) begin
      if ((at >= reset_from + 1 && at <= reset_to) || in_core_reset(at - 2)) begin
        if (fdo_valid !== 1'b0) fail($sformatf("cycle %0d: fdo_valid high in or just after a core reset", at));
      end else if (at != reset_from) begin
        logic [333:0] seen;
        seen = {fdo_valid, fdo_stripe, fdo_kind, fdo_addr, fdo_data};
        if (seen !== fdi_history[(at - 2) & 7])
          fail($sformatf("cycle %0d: fdo_ is not the beat presented in cycle %0d", at, at - 2));
        if (fdi_history[(at - 2) & 7][333]) begin
          int latency;
          int found;
          latency = -1;
          found = 0;
          for (int back = 1; back <= 6; back++)
            if (at - back >= start_cycle && history_valid[(at - back) & 7] && seen === fdi_history[(at - back) & 7]) begin
              latency = back;
              found++;
            end
          if (found == 1) begin
            if (latency < feed_latency_min) feed_latency_min = latency;
            if (latency > feed_latency_max) feed_latency_max = latency;
            feed_latency_checked++;
          end
        end
      end
    end

    // cand_ready against the reference
    while (segment_pointer < segment_count && vectors[segment_base + segment_pointer][63:32] < at) segment_pointer++;
    if (segment_pointer < segment_count && vectors[segment_base + segment_pointer][31:0] <= at) begin
      logic [1:0] expected;
      expected = vectors[segment_base + segment_pointer][65:64];
      if (expected != 2 && cand_ready !== expected[0])
        fail($sformatf("cycle %0d: cand_ready %b, reference %0d", at, cand_ready, expected));
    end
    if (at >= reset_from + 1 && at <= reset_to && cand_ready !== 1'b0)
      fail($sformatf("cycle %0d: cand_ready high in core reset", at));

    // candidate acceptance, and rows that the reference host withdraws at a restart
    if (drive_valid && cand_ready === 1'b1) begin
      int flags;
      flags = row_field_flags(row_pointer);
      if ((flags & 2) != 0)
        fail($sformatf("cycle %0d: row %0d accepted, reference withdraws it in cycle %0d", at, row_pointer, row_field_accept(row_pointer)));
      else if ((run_flags & FLAG_CHECK_ACCEPT) != 0 && row_field_accept(row_pointer) != at)
        fail($sformatf("cycle %0d: row %0d accepted, reference cycle %0d", at, row_pointer, row_field_accept(row_pointer)));
      if (first_accept < 0) first_accept = at;
      last_accept = at;
      if ((flags & 1) != 0) accepted_candidates++;
      if ((flags & 4) != 0) block_last_accept.push_back(at);
      row_pointer++;
      if (row_pointer < row_count) raise_cycle = at + 1 + row_field_gap(row_pointer);
    end else if (cand_ready === 1'bx && drive_valid) begin
      fail($sformatf("cycle %0d: cand_ready unknown", at));
    end else if (row_pointer < row_count && (row_field_flags(row_pointer) & 2) != 0 && row_field_accept(row_pointer) == at) begin
      if (drive_valid && host_enable && !in_core_reset(at))
        fail($sformatf("cycle %0d: the stream withdraws row %0d while ENABLE is 1 and the core is out of reset", at, row_pointer));
      row_pointer++;
      if (row_pointer < row_count) raise_cycle = at + 1 + row_field_gap(row_pointer);
    end

    // decisions
    clean = !(at >= reset_from && at <= reset_to + 1);
    fields = {dec_index, dec_mode, dec_mvx, dec_mvy, dec_cost};
    if (at >= reset_from && at <= reset_to) begin
      // the cycle of the assertion itself still shows the registers of the cycle before
      if (at > reset_from && dec_valid !== 1'b0) fail($sformatf("cycle %0d: dec_valid high in core reset", at));
    end else if (dec_valid === 1'b1) begin
      if (decision_pointer >= decision_count) begin
        fail($sformatf("cycle %0d: decision beyond the %0d expected (index %0d cost %0d)", at, decision_count, dec_index, dec_cost));
      end else begin
        logic [383:0] expected;
        expected = vectors[decision_base + decision_pointer];
        if (!decision_open) begin
          decision_open = 1;
          if ((run_flags & FLAG_CHECK_DECISION_CYCLE) != 0 && expected[113] && expected[112:81] != at)
            fail($sformatf("cycle %0d: decision %0d (block %0d) valid, reference cycle %0d", at, decision_pointer, expected[80:65], expected[112:81]));
          if (decision_pointer < block_last_accept.size()) begin
            int latency;
            latency = at - block_last_accept[decision_pointer];
            if (latency > decision_latency_max) decision_latency_max = latency;
          end
        end
        if (fields !== {expected[64:59], expected[58:53], expected[52:47], expected[46:42], expected[41:0]})
          fail($sformatf("cycle %0d: decision %0d (block %0d) index %0d mode %0d mvx %0d mvy %0d cost %0d, reference index %0d mode %0d mvx %0d mvy %0d cost %0d",
                         at, decision_pointer, expected[80:65], dec_index, dec_mode, $signed(dec_mvx), $signed(dec_mvy), dec_cost,
                         expected[64:59], expected[58:53], $signed(expected[52:47]), $signed(expected[46:42]), expected[41:0]));
        if (drive_ready) begin
          decision_pointer++;
          decision_open = 0;
        end
      end
    end else if (dec_valid !== 1'b0 && clean) begin
      fail($sformatf("cycle %0d: dec_valid unknown", at));
    end
    if (clean && previous_sample_clean) begin
      if (previous_dec_valid && !previous_dec_ready && (dec_valid !== 1'b1 || fields !== previous_dec_fields))
        fail($sformatf("cycle %0d: decision withdrawn or changed while dec_ready was low", at));
      if (dec_valid === 1'b0 && fields !== previous_dec_fields)
        fail($sformatf("cycle %0d: dec_ outputs changed while dec_valid was low", at));
    end
    if (!clean) decision_open = 0;
    previous_dec_valid = dec_valid === 1'b1;
    previous_dec_ready = drive_ready;
    previous_dec_fields = fields;
    previous_sample_clean = clean;
  endtask

  task automatic finish_run();
    if (row_pointer != row_count) fail($sformatf("%0d of %0d candidate rows accepted", row_pointer, row_count));
    if (decision_pointer != decision_count) fail($sformatf("%0d of %0d decisions delivered", decision_pointer, decision_count));
    if (feed_pointer != feed_count) fail($sformatf("%0d of %0d beats sent", feed_pointer, feed_count));
    if (!host_done) fail($sformatf("register access %0d of %0d still open at the end", access_pointer, access_count));
    if (feed_latency_checked == 0) fail("no beat seen on fdo_");
    else if (feed_latency_min != feed_latency_max) fail($sformatf("feed latency varies from %0d to %0d", feed_latency_min, feed_latency_max));
    if (feed_latency_max >= 0) $display("FIGURE feed_latency %0d", feed_latency_max);
    if ((run_flags & FLAG_WORKLOAD_FIGURES) != 0) begin
      if (accepted_candidates > 0)
        $display("FIGURE cand_cycles_x1000 %0d", ((longint'(last_accept - first_accept + 1) * 1000) + accepted_candidates / 2) / accepted_candidates);
      if (decision_latency_max >= 0) $display("FIGURE decision_latency %0d", decision_latency_max);
    end
    if (cases_held + cases_complete + cases_abandoned > 0)
      $display("test %s: resets in register transfers: %0d held, %0d complete, %0d abandoned",
               test_name, cases_held, cases_complete, cases_abandoned);
    $display("test %s: %0d rows, %0d candidates, %0d decisions, %0d register accesses checked, %0d errors",
             test_name, row_pointer, accepted_candidates, decision_pointer, access_pointer, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endtask

  // Register host on rclk, acting at falling edges, away from the front end's sampling edge
  bit aborted = 0;
  bit pulse_done = 0;

  initial begin
    wait (loaded);
    wait (shift_done);
    wait (power_up_done);
    wait (rrst_n === 1'b1);
    for (access_pointer = 0; access_pointer < access_count; access_pointer++) begin
      logic [383:0] record;
      record = vectors[access_base + access_pointer];
      if (!config_done && int'(record[31:0]) >= start_cycle) begin
        config_done = 1;
        wait (running);
      end
      if (int'(record[71:64]) >= REG_WRITE_CORE_RESET) run_reset_case(record);
      else run_access(record);
    end
    if (!config_done) begin
      config_done = 1;
    end
    host_done = 1;
  end

  task automatic run_access(input logic [383:0] record);
    int start;
    int deadline;
    int operation;
    int wait_edges;
    int held_resets;
    bit write;
    bit rrst_access;
    bit held;
    bit acked;
    logic [31:0] data;
    start = record[31:0];
    deadline = record[63:32];
    operation = record[71:64];
    write = operation == REG_WRITE || operation == REG_WRITE_RRST;
    rrst_access = operation == REG_WRITE_RRST || operation == REG_READ_RRST;

    // wait for the start cycle
    @(negedge rclk);
    while ((running && cycle < start) || rrst_n !== 1'b1) @(negedge rclk);

    // request, sampled by the front end at the next rising edge (E0)
    reg_req = 1;
    reg_we = write;
    reg_addr = record[79:72];
    reg_wdata = record[111:80];
    if (write && record[79:72] == 8'h00 && !record[80]) host_enable = 0;
    aborted = 0;
    held_resets = core_resets;
    held = running && in_core_reset(cycle);
    if (rrst_access) begin
      int edge_number;
      real delay;
      edge_number = $signed(record[215:208]);
      delay = real'(record[247:216]) / 1000.0 + (edge_number < 0 ? 0.0 : rclk_period / 2.0 + rclk_period * real'(edge_number));
      pulse_done = 0;
      fork
        pulse_rrst(delay);
      join_none
    end

    // acknowledge, at most 8 rclk cycles after E0
    acked = 0;
    wait_edges = 0;
    while (!acked) begin
      @(negedge rclk);
      if (aborted || rrst_n !== 1'b1) break;
      if (reg_ack === 1'b1) begin
        acked = 1;
        if (held && running && in_core_reset(cycle))
          fail($sformatf("access %0d acknowledged while the core is in reset", access_pointer));
        if (wait_edges == 0)
          fail($sformatf("access %0d acknowledged in the cycle of E0", access_pointer));
      end else begin
        if (wait_edges > 8 && core_resets == held_resets && !held)
          fail($sformatf("access %0d to 0x%02h not acknowledged within 8 rclk cycles", access_pointer, record[79:72]));
        if (wait_edges > 400) begin
          fail($sformatf("access %0d to 0x%02h never acknowledged", access_pointer, record[79:72]));
          break;
        end
        wait_edges++;
      end
    end

    // read data
    if (acked && !write) begin
      logic [31:0] mask;
      mask = record[175:144];
      data = reg_rdata;
      if (operation == REG_READ_EITHER) begin
        if ((data & mask) !== (record[143:112] & mask) && (data & mask) !== (record[207:176] & mask))
          fail($sformatf("cycle %0d: read of 0x%02h gave 0x%08h, reference 0x%08h or 0x%08h", cycle, record[79:72], data,
                         record[143:112] & mask, record[207:176] & mask));
      end else if ((data & mask) !== (record[143:112] & mask)) begin
        fail($sformatf("cycle %0d: read of 0x%02h gave 0x%08h, reference 0x%08h (mask 0x%08h)", cycle, record[79:72], data,
                       record[143:112], mask));
      end
    end

    if (acked && write && record[79:72] == 8'h00 && record[80]) host_enable = 1;

    // release
    if (acked) begin
      reg_req = 0;
      wait_edges = 0;
      forever begin
        @(negedge rclk);
        if (aborted || rrst_n !== 1'b1) break;
        if (reg_ack === 1'b0) break;
        if (!write && reg_rdata !== data) fail($sformatf("reg_rdata changed while reg_ack was high, access %0d", access_pointer));
        wait_edges++;
        if (wait_edges > 12) begin
          fail($sformatf("reg_ack of access %0d did not fall", access_pointer));
          break;
        end
      end
    end

    // an abandoned transfer: the host drops its request and waits out the reset
    if (rrst_access) wait (pulse_done);
    if (aborted || rrst_n !== 1'b1) begin
      reg_req = 0;
      wait (rrst_n === 1'b1);
    end else if (running && cycle > deadline && deadline != 0) begin
      fail($sformatf("register access %0d finished in cycle %0d, after its window closed in cycle %0d", access_pointer, cycle, deadline));
    end
  endtask

  task automatic pulse_rrst(input real delay);
    #(delay);
    host_rrst_drive = 0;
    aborted = 1;
    reg_req = 0;
    fork
      begin
        @(posedge rclk);
        @(posedge rclk);
        @(negedge rclk);
        if (reg_ack !== 1'b0) fail("reg_ack still high two rclk cycles into rrst_n");
      end
    join_none
    #(4.0 * rclk_period);
    host_rrst_drive = 1;
    pulse_done = 1;
  endtask

  // Resets inside a register transfer
  //
  // rst_n alone holds a transfer whose reg_ack is still low when it asserts, even if the core's
  // acknowledge is already crossing: reg_ack stays low through the reset, and the core performs
  // the access after it. Once reg_ack has risen the transfer is complete. Both resets abandon the
  // transfer and leave every register at its reset value.
  bit ack_forbidden = 0;
  bit case_active = 0;
  bit case_ack_seen = 0;
  bit reset_held = 0;
  int cases_held = 0;
  int cases_complete = 0;
  int cases_abandoned = 0;

  always @(posedge reg_ack) begin
    if (ack_forbidden)
      fail($sformatf("cycle %0d: reg_ack rose while the core was in reset, for a transfer it held", cycle));
    if (case_active) case_ack_seen = 1;
  end

  // Keep the reset away from rclk edges, where its order against the front end's sampling is not
  // defined
  function automatic bit near_rclk_edge();
    real since;
    since = $realtime - rclk_phase;
    since = since - (rclk_period / 2.0) * $floor(since / (rclk_period / 2.0));
    return since < 0.05 || since > rclk_period / 2.0 - 0.05;
  endfunction

  task automatic reset_in_transfer(input bit both, input int falls);
    repeat (falls + 1) @(negedge clk);
    while (near_rclk_edge()) @(negedge clk);
    reset_held = reg_ack !== 1'b1 && !case_ack_seen;
    host_rst_drive = 0;
    ack_forbidden = !both && reset_held;
    if (both) begin
      host_rrst_drive = 0;
      aborted = 1;
      reg_req = 0;
      fork
        begin
          @(posedge rclk);
          @(posedge rclk);
          @(negedge rclk);
          if (reg_ack !== 1'b0) fail("reg_ack still high two rclk cycles into both resets");
        end
      join_none
      #(4.0 * rclk_period);
      host_rrst_drive = 1;
    end else begin
      repeat (4) @(negedge clk);
    end
    host_rst_drive = 1;
    @(posedge clk);
    @(posedge clk);
    ack_forbidden = 0;
    pulse_done = 1;
  endtask

  task automatic plain_read(input logic [7:0] address, output logic [31:0] value, output bit acked);
    int wait_edges;
    reg_req = 1;
    reg_we = 0;
    reg_addr = address;
    acked = 0;
    for (wait_edges = 0; wait_edges <= 40 && !acked; wait_edges++) begin
      @(negedge rclk);
      if (reg_ack === 1'b1) acked = 1;
    end
    value = reg_rdata;
    reg_req = 0;
    for (wait_edges = 0; wait_edges <= 12 && reg_ack !== 1'b0; wait_edges++) @(negedge rclk);
    if (!acked) fail($sformatf("read of 0x%02h after a reset never acknowledged", address));
    else if (reg_ack !== 1'b0) fail($sformatf("reg_ack of the read of 0x%02h after a reset did not fall", address));
  endtask

  task automatic run_reset_case(input logic [383:0] record);
    int start;
    int deadline;
    int operation;
    int falls;
    int wait_edges;
    bit write;
    bit both;
    bit acked;
    logic [7:0] address;
    logic [31:0] mask;
    logic [31:0] written;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] readback;
    string name;
    start = record[31:0];
    deadline = record[63:32];
    operation = record[71:64];
    address = record[79:72];
    written = record[111:80];
    previous = record[143:112];
    mask = record[175:144];
    falls = record[215:208];
    write = operation == REG_WRITE_CORE_RESET || operation == REG_WRITE_BOTH_RESETS;
    both = operation == REG_WRITE_BOTH_RESETS || operation == REG_READ_BOTH_RESETS;
    if (both) name = $sformatf("both resets at clk fall %0d in a ", falls);
    else name = $sformatf("rst_n at clk fall %0d in a ", falls);
    if (write) name = {name, $sformatf("write of 0x%02h", address)};
    else name = {name, $sformatf("read of 0x%02h", address)};

    @(negedge rclk);
    while ((running && cycle < start) || rrst_n !== 1'b1) @(negedge rclk);

    // request, with the reset on its way
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = written;
    aborted = 0;
    pulse_done = 0;
    case_ack_seen = 0;
    case_active = 1;
    fork
      reset_in_transfer(both, falls);
    join_none

    // rst_n alone holds the transfer, both resets abandon it
    acked = 0;
    for (wait_edges = 0; wait_edges <= 60 && !acked && !aborted; wait_edges++) begin
      @(negedge rclk);
      if (!aborted && reg_ack === 1'b1) acked = 1;
    end
    data = reg_rdata;
    if (!both && !acked) fail($sformatf("%s: never acknowledged", name));
    if (acked) begin
      reg_req = 0;
      for (wait_edges = 0; wait_edges <= 12 && !aborted && reg_ack !== 1'b0; wait_edges++) @(negedge rclk);
      if (!aborted && reg_ack !== 1'b0) fail($sformatf("%s: reg_ack did not fall", name));
    end
    reg_req = 0;
    wait (pulse_done);
    wait (rrst_n === 1'b1);
    case_active = 0;
    if (both) cases_abandoned++;
    else if (reset_held) cases_held++;
    else cases_complete++;

    // read data of the transfer itself
    if (!both && !write && acked) begin
      if (reset_held && (data & mask) !== 0)
        fail($sformatf("%s: 0x%08h, the reset value 0", name, data & mask));
      else if (!reset_held && (data & mask) !== (previous & mask))
        fail($sformatf("%s: 0x%08h, the value before the reset 0x%08h", name, data & mask, previous & mask));
    end

    // read-back in the first rclk cycle after the reset
    @(negedge rclk);
    plain_read(address, readback, acked);
    readback = readback & mask;
    if (!both && write && reset_held) begin
      if (readback !== (written & mask))
        fail($sformatf("%s: read-back 0x%08h, the written 0x%08h", name, readback, written & mask));
    end else if (readback !== 0) begin
      fail($sformatf("%s: read-back 0x%08h, the reset value 0", name, readback));
    end

    if (running && cycle > deadline && deadline != 0)
      fail($sformatf("%s: finished in cycle %0d, after its window closed in cycle %0d", name, cycle, deadline));
  endtask

  // Register port protocol, sampled at the front end's own edge
  bit monitor_req = 0;
  bit monitor_ack = 0;
  logic [31:0] monitor_rdata;
  bit monitor_clean = 0;

  always @(posedge rclk) begin
    if (loaded && power_up_done && rrst_n === 1'b1 && monitor_clean) begin
      if (reg_ack === 1'b1 && !monitor_ack && !monitor_req)
        fail($sformatf("cycle %0d: reg_ack rose without a request", cycle));
      if (reg_ack === 1'b0 && monitor_ack && monitor_req)
        fail($sformatf("cycle %0d: reg_ack fell while reg_req was high", cycle));
      if (reg_ack === 1'b0 && !monitor_ack && reg_rdata !== monitor_rdata)
        fail($sformatf("cycle %0d: reg_rdata changed while reg_ack was low", cycle));
    end
    monitor_clean = loaded && power_up_done && rrst_n === 1'b1 && reg_ack !== 1'bx;
    monitor_req = reg_req;
    monitor_ack = reg_ack === 1'b1;
    monitor_rdata = reg_rdata;
  end

endmodule
