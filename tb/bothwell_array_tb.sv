// Self-checking testbench of bothwell_array, run from vectors written by tb/gen/make_vectors.py
`timescale 1ns/1ps

// One stripe's host: register port, candidate stream, decisions. Its references assume that the
// instance sees the feed exactly as it enters the array, so the host measures the instance's own
// shift from its first accepted row and checks every later cycle at that shift.
module array_stripe_host #(
  parameter int STRIPE = 0
) (
  input  logic         clk,
  input  logic         rclk,
  input  int           cycle,
  input  bit           running,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [159:0] cand_row,
  output logic [5:0]   cand_mode,
  output logic [5:0]   cand_mvx,
  output logic [4:0]   cand_mvy,
  output logic [15:0]  cand_rate,
  output logic         cand_last,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [5:0]   dec_index,
  input  logic [5:0]   dec_mode,
  input  logic [5:0]   dec_mvx,
  input  logic [4:0]   dec_mvy,
  input  logic [41:0]  dec_cost,
  output logic         reg_req,
  input  logic         reg_ack,
  output logic         reg_we,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,
  input  logic         rrst_n,
  input  bit           shift_done
);

  localparam int DEPTH = 1 << 15;
  localparam int REG_WRITE = 1;
  localparam int REG_READ_EITHER = 3;
  localparam int EVENT_REG_RESET = 3;
  logic [383:0] vectors [DEPTH];

  int row_count, candidate_count, decision_count, ready_count, segment_count, access_count, event_count;
  int row_base, candidate_base, decision_base, ready_base, segment_base, access_base, event_base;
  int start_cycle, end_cycle, run_flags;
  bit host_loaded = 0;

  // rclk cycles from E0 to reg_ack, the interface's bound unless +ack_rclk sets another
  int ack_limit = 8;

  int errors = 0;
  string first_error = "";
  bit config_done = 0;
  bit host_done = 0;
  int offset = -1;
  int row_pointer = 0;
  int decision_pointer = 0;
  int access_pointer = 0;
  int ready_pointer = 0;
  int segment_pointer = 0;
  int event_pointer = 0;
  int raise_cycle = 0;
  bit drive_valid = 0;
  bit drive_ready = 1;
  bit decision_open = 0;
  bit previous_dec_valid = 0;
  bit previous_dec_ready = 0;
  bit previous_clean = 0;
  logic [64:0] previous_fields = '0;
  int block_last_accept [$];
  int decision_latency_max = -1;
  int reads_checked = 0;
  int transfers_abandoned = 0;

  // Core reset window in the array's cycles: asserted in reset_from, in reset up to reset_to
  int reset_from = -1000;
  int reset_to = -1000;
  int core_resets = 0;
  int event_seen [$];

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = $sformatf("stripe %0d: %s", STRIPE, message);
    if (errors <= 10) $display("MISMATCH stripe %0d: %s", STRIPE, message);
  endtask

  // Stimulus noise on inputs that the interface ignores
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] hash;
    hash = value * 32'h9E3779B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EBCA77;
    hash = hash ^ (hash >> 13);
    return hash;
  endfunction

  function automatic logic [191:0] noise(input int seed);
    logic [191:0] value;
    for (int i = 0; i < 6; i++) value[32*i +: 32] = mix(seed * 8 + i + STRIPE * 32'h01000193);
    return value;
  endfunction

  function automatic int shift();
    return offset < 0 ? 0 : offset;
  endfunction

  function automatic bit in_core_reset(input int at);
    return at >= reset_from && at <= reset_to;
  endfunction

  // Load
  task automatic load(input string test_name, input string folder);
    string path;
    logic [383:0] info;
    path = $sformatf("%s/array_%s_s%0d.hex", folder, test_name, STRIPE);
    void'($value$plusargs($sformatf("stripe%0d_vectors=%%s", STRIPE), path));
    void'($value$plusargs("ack_rclk=%d", ack_limit));
    $readmemh(path, vectors);
    info = vectors[0];
    if (info === 'x) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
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
    row_base = 2;
    candidate_base = row_base + row_count;
    decision_base = candidate_base + candidate_count;
    ready_base = decision_base + decision_count;
    segment_base = ready_base + ready_count;
    access_base = segment_base + segment_count;
    event_base = access_base + access_count;
    if (event_base + event_count > DEPTH || vectors[event_base + event_count - 1] === 'x) begin
      fail($sformatf("%s is shorter than its header says", path));
      return;
    end
    raise_cycle = row_count > 0 ? row_gap(0) : 0;
    host_loaded = 1;
  endtask

  function automatic int row_accept(input int index);
    return vectors[row_base + index][231:200];
  endfunction

  function automatic int row_gap(input int index);
    return vectors[row_base + index][199:184];
  endfunction

  function automatic int row_flags(input int index);
    return vectors[row_base + index][183:176];
  endfunction

  function automatic int event_cycle(input int index);
    return vectors[event_base + index][31:0];
  endfunction

  function automatic int event_kind(input int index);
    return vectors[event_base + index][39:32];
  endfunction

  function automatic int event_length(input int index);
    return vectors[event_base + index][71:40];
  endfunction

  // The top calls drive and check from its own clock process, so that every host sees one cycle count
  task automatic drive(input int at);
    logic [383:0] record;
    logic [191:0] junk;

    // resets in the reference of this stripe; the top drives the pins
    while (event_pointer < event_count && event_cycle(event_pointer) + shift() <= at) begin
      if (offset < 0) fail($sformatf("cycle %0d: reset %0d before the first accepted row, the stripe's shift is unknown", at, event_pointer));
      if (event_cycle(event_pointer) + shift() != at) fail($sformatf("cycle %0d: reset %0d reached late", at, event_pointer));
      event_seen.push_back(at);
      if (event_kind(event_pointer) != EVENT_REG_RESET) begin
        reset_from = at;
        reset_to = at + event_length(event_pointer) + 1;
        core_resets++;

        // decisions still queued are lost
        while (decision_pointer < decision_count && vectors[decision_base + decision_pointer][114]) decision_pointer++;
        decision_open = 0;
      end
      event_pointer++;
    end

    // candidate rows, with noise on whatever the interface ignores
    junk = noise(at);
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
      end else begin
        {cand_mode, cand_mvx, cand_mvy, cand_rate, cand_last} <= junk[191:158];
      end
    end else begin
      cand_row <= junk[159:0];
      {cand_mode, cand_mvx, cand_mvy, cand_rate, cand_last} <= junk[191:158];
    end

    // decision backpressure
    while (ready_pointer < ready_count && vectors[ready_base + ready_pointer][63:32] + shift() < at)
      ready_pointer++;
    drive_ready = !(ready_pointer < ready_count && vectors[ready_base + ready_pointer][31:0] + shift() <= at);
    dec_ready <= drive_ready;
  endtask

  task automatic check(input int at);
    logic [64:0] fields;
    bit clean;

    // cand_ready against the reference, once the shift is known
    if (offset >= 0) begin
      while (segment_pointer < segment_count && vectors[segment_base + segment_pointer][63:32] + offset < at) segment_pointer++;
      if (segment_pointer < segment_count && vectors[segment_base + segment_pointer][31:0] + offset <= at) begin
        logic [1:0] expected;
        expected = vectors[segment_base + segment_pointer][65:64];
        if (expected != 2 && cand_ready !== expected[0])
          fail($sformatf("cycle %0d: cand_ready %b, reference %0d", at, cand_ready, expected));
      end
    end
    if (at > reset_from && at <= reset_to && cand_ready !== 1'b0)
      fail($sformatf("cycle %0d: cand_ready high in core reset", at));

    // acceptance, and rows that the reference host withdraws at a restart
    if (drive_valid && cand_ready === 1'b1) begin
      if ((row_flags(row_pointer) & 2) != 0)
        fail($sformatf("cycle %0d: row %0d accepted, reference withdraws it in cycle %0d", at, row_pointer, row_accept(row_pointer) + offset));
      if (offset < 0) begin
        offset = at - row_accept(row_pointer);
        $display("stripe %0d: first row accepted in cycle %0d, %0d cycles after its reference at the array's input", STRIPE, at, offset);
      end
      if (row_accept(row_pointer) + offset != at)
        fail($sformatf("cycle %0d: row %0d accepted, reference cycle %0d", at, row_pointer, row_accept(row_pointer) + offset));
      if ((row_flags(row_pointer) & 4) != 0) block_last_accept.push_back(at);
      row_pointer++;
      if (row_pointer < row_count) raise_cycle = at + 1 + row_gap(row_pointer);
    end else if (drive_valid && cand_ready !== 1'b0) begin
      fail($sformatf("cycle %0d: cand_ready unknown", at));
    end else if (offset >= 0 && row_pointer < row_count && (row_flags(row_pointer) & 2) != 0
                 && row_accept(row_pointer) + offset == at) begin
      row_pointer++;
      if (row_pointer < row_count) raise_cycle = at + 1 + row_gap(row_pointer);
    end

    // decisions; the cycle that asserts rst_n still shows the registers of the cycle before
    clean = !(at >= reset_from && at <= reset_to + 1);
    fields = {dec_index, dec_mode, dec_mvx, dec_mvy, dec_cost};
    if (in_core_reset(at)) begin
      if (at > reset_from && dec_valid !== 1'b0) fail($sformatf("cycle %0d: dec_valid high in core reset", at));
    end else if (dec_valid === 1'b1) begin
      if (decision_pointer >= decision_count) begin
        fail($sformatf("cycle %0d: decision beyond the %0d expected (index %0d cost %0d)", at, decision_count, dec_index, dec_cost));
      end else begin
        logic [383:0] expected;
        expected = vectors[decision_base + decision_pointer];
        if (!decision_open) begin
          decision_open = 1;
          if (expected[113] && expected[81 +: 32] + offset != at)
            fail($sformatf("cycle %0d: decision %0d valid, reference cycle %0d", at, decision_pointer, expected[81 +: 32] + offset));
          if (decision_pointer < block_last_accept.size() && at - block_last_accept[decision_pointer] > decision_latency_max)
            decision_latency_max = at - block_last_accept[decision_pointer];
        end
        if (fields !== {expected[64:59], expected[58:53], expected[52:47], expected[46:42], expected[41:0]})
          fail($sformatf("cycle %0d: decision %0d (block %0d) index %0d mode %0d cost %0d, reference index %0d mode %0d cost %0d",
                         at, decision_pointer, expected[80:65], dec_index, dec_mode, dec_cost, expected[64:59], expected[58:53],
                         expected[41:0]));
        if (drive_ready) begin
          decision_pointer++;
          decision_open = 0;
        end
      end
    end else if (dec_valid !== 1'b0 && clean) begin
      fail($sformatf("cycle %0d: dec_valid unknown", at));
    end
    if (clean && previous_clean) begin
      if (previous_dec_valid && !previous_dec_ready && (dec_valid !== 1'b1 || fields !== previous_fields))
        fail($sformatf("cycle %0d: decision withdrawn or changed while dec_ready was low", at));
      if (dec_valid === 1'b0 && fields !== previous_fields)
        fail($sformatf("cycle %0d: dec_ outputs changed while dec_valid was low", at));
    end
    if (!clean) decision_open = 0;
    previous_dec_valid = dec_valid === 1'b1;
    previous_dec_ready = drive_ready;
    previous_fields = fields;
    previous_clean = clean;
  endtask

  // Noise on every output of the host while the array is in scan shift, then idle
  task automatic shift_noise(input logic [319:0] junk);
    cand_valid = junk[0];
    cand_row = junk[160:1];
    cand_mode = junk[166:161];
    cand_mvx = junk[172:167];
    cand_mvy = junk[177:173];
    cand_rate = junk[193:178];
    cand_last = junk[194];
    dec_ready = junk[195];
    reg_req = junk[196];
    reg_we = junk[197];
    reg_addr = junk[205:198];
    reg_wdata = junk[237:206];
  endtask

  task automatic shift_end();
    cand_valid = 0;
    dec_ready = 1;
    reg_req = 0;
  endtask

  function automatic bit finished();
    return row_pointer == row_count && decision_pointer == decision_count && host_done;
  endfunction

  task automatic report();
    if (row_pointer != row_count) fail($sformatf("%0d of %0d rows accepted", row_pointer, row_count));
    if (decision_pointer != decision_count) fail($sformatf("%0d of %0d decisions delivered", decision_pointer, decision_count));
    if (event_pointer != event_count) fail($sformatf("%0d of %0d resets reached", event_pointer, event_count));
    if (!host_done) fail($sformatf("register access %0d of %0d still open", access_pointer, access_count));
  endtask

  // Register host on rclk, acting at falling edges, away from the front end's sampling edge
  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    wait (host_loaded);
    wait (shift_done);
    wait (rrst_n === 1'b1);
    for (access_pointer = 0; access_pointer < access_count; access_pointer++) begin
      logic [383:0] record;
      record = vectors[access_base + access_pointer];
      if (!config_done && int'(record[31:0]) >= start_cycle) begin
        config_done = 1;
        wait (running);
      end
      run_access(record);
    end
    config_done = 1;
    host_done = 1;
  end

  // The host keeps reg_req up for a few rclk cycles after reg_ack on some accesses, which the
  // four-phase handshake allows, so that the front end must not start the transfer again.
  task automatic run_access(input logic [383:0] record);
    int start;
    int deadline;
    int operation;
    int edges;
    int held_resets;
    int hold;
    bit write;
    bit held;
    bit acked;
    bit aborted;
    logic [31:0] data;
    logic [31:0] mask;
    start = record[31:0];
    deadline = record[63:32];
    operation = record[71:64];
    write = operation == REG_WRITE;
    hold = mix(access_pointer * 4 + STRIPE) % 7;

    // wait for the start cycle, with both domains out of reset
    @(negedge rclk);
    while ((running && cycle < start + shift()) || rrst_n !== 1'b1) @(negedge rclk);

    // request, sampled by the front end at the next rising edge (E0)
    reg_req = 1;
    reg_we = write;
    reg_addr = record[79:72];
    reg_wdata = record[111:80];
    held_resets = core_resets;
    held = running && in_core_reset(cycle);

    // acknowledge, at most ack_limit rclk cycles after E0 unless a core reset holds the access
    acked = 0;
    aborted = 0;
    edges = 0;
    while (!acked) begin
      @(negedge rclk);
      edges++;
      if (rrst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (reg_ack === 1'b1) begin
        acked = 1;
        if (edges == 1) fail($sformatf("access %0d acknowledged in the cycle of E0", access_pointer));
      end else if (edges > ack_limit && core_resets == held_resets && !held) begin
        fail($sformatf("cycle %0d: access %0d to 0x%02h not acknowledged within %0d rclk cycles", cycle, access_pointer,
                       record[79:72], ack_limit));
        break;
      end else if (edges > 400) begin
        fail($sformatf("access %0d to 0x%02h never acknowledged", access_pointer, record[79:72]));
        break;
      end
    end

    // read data
    if (acked && !write) begin
      mask = record[175:144];
      data = reg_rdata;
      reads_checked++;
      if (operation == REG_READ_EITHER) begin
        if ((data & mask) !== (record[143:112] & mask) && (data & mask) !== (record[207:176] & mask))
          fail($sformatf("cycle %0d: read of 0x%02h gave 0x%08h, reference 0x%08h or 0x%08h", cycle, record[79:72], data,
                         record[143:112] & mask, record[207:176] & mask));
      end else if ((data & mask) !== (record[143:112] & mask)) begin
        fail($sformatf("cycle %0d: read of 0x%02h gave 0x%08h, reference 0x%08h", cycle, record[79:72], data,
                       record[143:112] & mask));
      end
    end

    // hold, then release
    if (acked) begin
      for (int extra = 0; extra < hold && rrst_n === 1'b1; extra++) begin
        @(negedge rclk);
        if (!write && reg_rdata !== data) fail($sformatf("reg_rdata changed while reg_ack was high, access %0d", access_pointer));
      end
      reg_req = 0;
      edges = 0;
      forever begin
        @(negedge rclk);
        if (rrst_n !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (reg_ack === 1'b0) break;
        if (!write && reg_rdata !== data) fail($sformatf("reg_rdata changed while reg_ack was high, access %0d", access_pointer));
        edges++;
        if (edges > 12) begin
          fail($sformatf("reg_ack of access %0d did not fall", access_pointer));
          break;
        end
      end
    end

    // an abandoned or timed-out transfer: the host drops its request and waits out the reset
    reg_req = 0;
    if (aborted) begin
      transfers_abandoned++;
      wait (rrst_n === 1'b1);
    end
    else if (running && deadline != 0 && cycle > deadline + shift())
      fail($sformatf("register access %0d finished in cycle %0d, after its window closed in cycle %0d", access_pointer, cycle,
                     deadline + shift()));
  endtask

  // Register port protocol, sampled at the front end's own edge
  bit monitor_req = 0;
  bit monitor_ack = 0;
  logic [31:0] monitor_rdata;
  bit monitor_clean = 0;

  always @(posedge rclk) begin
    if (running && rrst_n === 1'b1 && monitor_clean) begin
      if (reg_ack === 1'b1 && !monitor_ack && !monitor_req)
        fail($sformatf("cycle %0d: reg_ack rose without a request", cycle));
      if (reg_ack === 1'b0 && monitor_ack && monitor_req)
        fail($sformatf("cycle %0d: reg_ack fell while reg_req was high", cycle));
      if (reg_ack === 1'b0 && !monitor_ack && reg_rdata !== monitor_rdata)
        fail($sformatf("cycle %0d: reg_rdata changed while reg_ack was low", cycle));
    end
    monitor_clean = running && rrst_n === 1'b1 && reg_ack !== 1'bx;
    monitor_req = reg_req;
    monitor_ack = reg_ack === 1'b1;
    monitor_rdata = reg_rdata;
  end

  // no acknowledge may rise while the core is in reset
  always @(posedge reg_ack) begin
    if (running && in_core_reset(cycle))
      fail($sformatf("cycle %0d: reg_ack rose while the core is in reset", cycle));
  end

  // rrst_n returns the front end to idle: reg_ack low within two rclk cycles
  always @(negedge rrst_n) begin
    if (running) begin
      @(posedge rclk);
      @(posedge rclk);
      @(negedge rclk);
      if (rrst_n === 1'b0 && reg_ack !== 1'b0) fail($sformatf("cycle %0d: reg_ack still high two rclk cycles into rrst_n", cycle));
    end
  end

endmodule


module bothwell_array_tb;

  localparam int DEPTH = 1 << 15;
  localparam int FLAG_WORKLOAD_FIGURES = 8;
  localparam int FLAG_SHIFT_FIRST = 16;
  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_REG_RESET = 3;
  localparam int SHIFT_CYCLES = 96;
  localparam real SHIFT_PERIOD = 10.0;
  logic [383:0] feed [DEPTH];

  logic clk = 0;
  logic rclk = 0;
  logic rst_n = 0;
  logic rrst_n = 0;
  logic scan_en = 0;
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

  // Per-stripe ports
  logic cand_valid [4];
  logic cand_ready [4];
  logic [159:0] cand_row [4];
  logic [5:0] cand_mode [4];
  logic [5:0] cand_mvx [4];
  logic [4:0] cand_mvy [4];
  logic [15:0] cand_rate [4];
  logic cand_last [4];
  logic dec_valid [4];
  logic dec_ready [4];
  logic [5:0] dec_index [4];
  logic [5:0] dec_mode [4];
  logic [5:0] dec_mvx [4];
  logic [4:0] dec_mvy [4];
  logic [41:0] dec_cost [4];
  logic reg_req [4];
  logic reg_ack [4];
  logic reg_we [4];
  logic [7:0] reg_addr [4];
  logic [31:0] reg_wdata [4];
  logic [31:0] reg_rdata [4];
  logic [31:0] scan_in [4] = '{default: '0};
  logic [31:0] scan_out [4];

  bothwell_array dut (
    .clk(clk), .rst_n(rst_n), .rclk(rclk), .rrst_n(rrst_n), .scan_en(scan_en),
    .fdi_valid(fdi_valid), .fdi_stripe(fdi_stripe), .fdi_kind(fdi_kind), .fdi_addr(fdi_addr), .fdi_data(fdi_data),
    .fdo_valid(fdo_valid), .fdo_stripe(fdo_stripe), .fdo_kind(fdo_kind), .fdo_addr(fdo_addr), .fdo_data(fdo_data),
    .s0_cand_valid(cand_valid[0]), .s0_cand_ready(cand_ready[0]), .s0_cand_row(cand_row[0]), .s0_cand_mode(cand_mode[0]),
    .s0_cand_mvx(cand_mvx[0]), .s0_cand_mvy(cand_mvy[0]), .s0_cand_rate(cand_rate[0]), .s0_cand_last(cand_last[0]),
    .s0_dec_valid(dec_valid[0]), .s0_dec_ready(dec_ready[0]), .s0_dec_index(dec_index[0]), .s0_dec_mode(dec_mode[0]),
    .s0_dec_mvx(dec_mvx[0]), .s0_dec_mvy(dec_mvy[0]), .s0_dec_cost(dec_cost[0]),
    .s0_reg_req(reg_req[0]), .s0_reg_ack(reg_ack[0]), .s0_reg_we(reg_we[0]), .s0_reg_addr(reg_addr[0]),
    .s0_reg_wdata(reg_wdata[0]), .s0_reg_rdata(reg_rdata[0]), .s0_scan_in(scan_in[0]), .s0_scan_out(scan_out[0]),
    .s1_cand_valid(cand_valid[1]), .s1_cand_ready(cand_ready[1]), .s1_cand_row(cand_row[1]), .s1_cand_mode(cand_mode[1]),
    .s1_cand_mvx(cand_mvx[1]), .s1_cand_mvy(cand_mvy[1]), .s1_cand_rate(cand_rate[1]), .s1_cand_last(cand_last[1]),
    .s1_dec_valid(dec_valid[1]), .s1_dec_ready(dec_ready[1]), .s1_dec_index(dec_index[1]), .s1_dec_mode(dec_mode[1]),
    .s1_dec_mvx(dec_mvx[1]), .s1_dec_mvy(dec_mvy[1]), .s1_dec_cost(dec_cost[1]),
    .s1_reg_req(reg_req[1]), .s1_reg_ack(reg_ack[1]), .s1_reg_we(reg_we[1]), .s1_reg_addr(reg_addr[1]),
    .s1_reg_wdata(reg_wdata[1]), .s1_reg_rdata(reg_rdata[1]), .s1_scan_in(scan_in[1]), .s1_scan_out(scan_out[1]),
    .s2_cand_valid(cand_valid[2]), .s2_cand_ready(cand_ready[2]), .s2_cand_row(cand_row[2]), .s2_cand_mode(cand_mode[2]),
    .s2_cand_mvx(cand_mvx[2]), .s2_cand_mvy(cand_mvy[2]), .s2_cand_rate(cand_rate[2]), .s2_cand_last(cand_last[2]),
    .s2_dec_valid(dec_valid[2]), .s2_dec_ready(dec_ready[2]), .s2_dec_index(dec_index[2]), .s2_dec_mode(dec_mode[2]),
    .s2_dec_mvx(dec_mvx[2]), .s2_dec_mvy(dec_mvy[2]), .s2_dec_cost(dec_cost[2]),
    .s2_reg_req(reg_req[2]), .s2_reg_ack(reg_ack[2]), .s2_reg_we(reg_we[2]), .s2_reg_addr(reg_addr[2]),
    .s2_reg_wdata(reg_wdata[2]), .s2_reg_rdata(reg_rdata[2]), .s2_scan_in(scan_in[2]), .s2_scan_out(scan_out[2]),
    .s3_cand_valid(cand_valid[3]), .s3_cand_ready(cand_ready[3]), .s3_cand_row(cand_row[3]), .s3_cand_mode(cand_mode[3]),
    .s3_cand_mvx(cand_mvx[3]), .s3_cand_mvy(cand_mvy[3]), .s3_cand_rate(cand_rate[3]), .s3_cand_last(cand_last[3]),
    .s3_dec_valid(dec_valid[3]), .s3_dec_ready(dec_ready[3]), .s3_dec_index(dec_index[3]), .s3_dec_mode(dec_mode[3]),
    .s3_dec_mvx(dec_mvx[3]), .s3_dec_mvy(dec_mvy[3]), .s3_dec_cost(dec_cost[3]),
    .s3_reg_req(reg_req[3]), .s3_reg_ack(reg_ack[3]), .s3_reg_we(reg_we[3]), .s3_reg_addr(reg_addr[3]),
    .s3_reg_wdata(reg_wdata[3]), .s3_reg_rdata(reg_rdata[3]), .s3_scan_in(scan_in[3]), .s3_scan_out(scan_out[3])
  );

  string test_name;
  string folder;
  real clk_period = 0.8888;
  real rclk_period = 4.0;
  real functional_period;
  bit shift_first;
  bit shift_done = 0;
  real rclk_phase;
  int feed_count, start_cycle, end_cycle;
  bit running = 0;
  int cycle = 0;
  int edges = 0;

  for (genvar stripe = 0; stripe < 4; stripe++) begin : g_host
    array_stripe_host #(.STRIPE(stripe)) host (
      .clk(clk), .rclk(rclk), .cycle(cycle), .running(running),
      .cand_valid(cand_valid[stripe]), .cand_ready(cand_ready[stripe]), .cand_row(cand_row[stripe]),
      .cand_mode(cand_mode[stripe]), .cand_mvx(cand_mvx[stripe]), .cand_mvy(cand_mvy[stripe]),
      .cand_rate(cand_rate[stripe]), .cand_last(cand_last[stripe]),
      .dec_valid(dec_valid[stripe]), .dec_ready(dec_ready[stripe]), .dec_index(dec_index[stripe]),
      .dec_mode(dec_mode[stripe]), .dec_mvx(dec_mvx[stripe]), .dec_mvy(dec_mvy[stripe]), .dec_cost(dec_cost[stripe]),
      .reg_req(reg_req[stripe]), .reg_ack(reg_ack[stripe]), .reg_we(reg_we[stripe]), .reg_addr(reg_addr[stripe]),
      .reg_wdata(reg_wdata[stripe]), .reg_rdata(reg_rdata[stripe]), .rrst_n(rrst_n), .shift_done(shift_done)
    );
  end

  // Load, clocks, watchdog
  initial begin
    string path;
    logic [383:0] info;
    if (!$value$plusargs("test=%s", test_name)) test_name = "feed";
    if (!$value$plusargs("vectors=%s", folder)) folder = "tests/cases/vectors";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8888;
    path = {folder, "/array_", test_name, "_feed.hex"};
    $readmemh(path, feed);
    info = feed[0];
    if (info === 'x) begin
      $display("BENCH FAIL %s: cannot read %s", test_name, path);
      $finish;
    end
    feed_count = info[31:0];
    start_cycle = info[63:32];
    end_cycle = info[95:64];
    rclk_phase = real'(info[127:96]) / 1000.0;
    if (feed_count + 1 > DEPTH || feed[feed_count] === 'x) begin
      $display("BENCH FAIL %s: %s is shorter than its header says", test_name, path);
      $finish;
    end
    $display("test %s: cycles %0d to %0d, %0d beats, clk %0.4f ns, rclk phase %0.3f ns", test_name, start_cycle, end_cycle,
             feed_count, clk_period, rclk_phase);
    g_host[0].host.load(test_name, folder);
    g_host[1].host.load(test_name, folder);
    g_host[2].host.load(test_name, folder);
    g_host[3].host.load(test_name, folder);
    if (!(g_host[0].host.host_loaded && g_host[1].host.host_loaded && g_host[2].host.host_loaded && g_host[3].host.host_loaded)) begin
      $display("BENCH FAIL %s: %s%s%s%s", test_name, g_host[0].host.first_error, g_host[1].host.first_error,
               g_host[2].host.first_error, g_host[3].host.first_error);
      $finish;
    end
    functional_period = clk_period;
    shift_first = (g_host[0].host.run_flags & FLAG_SHIFT_FIRST) != 0;
    if (shift_first) begin
      clk_period = SHIFT_PERIOD;
      rclk_period = SHIFT_PERIOD;
    end
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(rclk_phase);
        forever #(rclk_period / 2.0) rclk = ~rclk;
      end
      begin
        #(30000.0 + real'(end_cycle) * functional_period + (shift_first ? real'(SHIFT_CYCLES + 4) * SHIFT_PERIOD : 0.0));
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
        $finish;
      end
    join_none
  end

  // Scan shift ahead of the run: scan_en high, both clocks at 100 MHz, noise on every input and the
  // resets driven straight through, as a tester does. Leaving it takes both resets, which the clock
  // process then holds for its usual 40 edges.
  initial begin
    wait (g_host[0].host.host_loaded);
    if (shift_first) begin
      scan_en = 1;
      for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
        logic [319:0] junk;
        @(negedge clk);
        junk = {10{$urandom()}};
        {fdi_valid, fdi_stripe, fdi_kind, fdi_addr} = junk[13:0];
        fdi_data = {10{$urandom()}};
        scan_in[0] = $urandom();
        scan_in[1] = $urandom();
        scan_in[2] = $urandom();
        scan_in[3] = $urandom();
        g_host[0].host.shift_noise({10{$urandom()}});
        g_host[1].host.shift_noise({10{$urandom()}});
        g_host[2].host.shift_noise({10{$urandom()}});
        g_host[3].host.shift_noise({10{$urandom()}});

        // reset pulses in the middle of the shift
        rst_n = shift >= 8 && !(shift >= 40 && shift < 48);
        rrst_n = shift >= 12 && !(shift >= 56 && shift < 60);
      end

      // resets first, then functional inputs idle, scan_en low and the functional clocks
      @(negedge clk);
      rst_n = 0;
      rrst_n = 0;
      @(negedge clk);
      fdi_valid = 0;
      g_host[0].host.shift_end();
      g_host[1].host.shift_end();
      g_host[2].host.shift_end();
      g_host[3].host.shift_end();
      scan_en = 0;
      clk_period = functional_period;
      rclk_period = 4.0;
    end
    shift_done = 1;
  end

  // Feed and pass-through at the array's edges
  int feed_pointer = 0;
  logic [333:0] history [16];
  int total_latency = -1;
  int fdo_checked = 0;
  int fdo_lost = 0;
  int errors = 0;
  string first_error = "";

  // Resets as stripe 0's reference places them, which is the array's own cycle count
  int event_pointer = 0;
  int core_release = -1000;
  int reg_release = -1000;
  int reset_from [$];
  int reset_to [$];

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 10) $display("MISMATCH %s: %s", test_name, message);
  endtask

  always @(posedge clk) begin
    edges++;
    if (!shift_done) begin
      edges = 0;
    end else if (edges == 40) begin
      rst_n <= 1;
      rrst_n <= 1;
    end
    if (!running && edges > 40 && g_host[0].host.config_done && g_host[1].host.config_done
        && g_host[2].host.config_done && g_host[3].host.config_done) begin
      running = 1;
      cycle = start_cycle;
      drive_cycle(cycle);
    end else if (running) begin
      check_feed(cycle);
      g_host[0].host.check(cycle);
      g_host[1].host.check(cycle);
      g_host[2].host.check(cycle);
      g_host[3].host.check(cycle);
      if (cycle >= end_cycle) finish_run();
      cycle++;
      drive_cycle(cycle);
    end
  end

  task automatic drive_cycle(input int at);
    drive_resets(at);
    drive_feed(at);
    g_host[0].host.drive(at);
    g_host[1].host.drive(at);
    g_host[2].host.drive(at);
    g_host[3].host.drive(at);
  endtask

  task automatic drive_resets(input int at);
    while (event_pointer < g_host[0].host.event_count && g_host[0].host.event_cycle(event_pointer) == at) begin
      int kind;
      int length;
      kind = g_host[0].host.event_kind(event_pointer);
      length = g_host[0].host.event_length(event_pointer);
      if (kind != EVENT_REG_RESET) begin
        rst_n <= 0;
        core_release = at + length;
        reset_from.push_back(at);
        reset_to.push_back(at + length + 1);
      end
      if (kind != EVENT_CORE_RESET) begin
        rrst_n <= 0;
        reg_release = at + length;
      end
      event_pointer++;
    end
    if (at == core_release) rst_n <= 1;
    if (at == reg_release) rrst_n <= 1;
  endtask

  // Idle cycles carry noise with fdi_valid low, which every instance must pass on unchanged
  task automatic drive_feed(input int at);
    logic [333:0] beat;
    logic [31:0] fields;
    logic [191:0] low;
    logic [191:0] high;
    if (feed_pointer < feed_count && feed[1 + feed_pointer][31:0] == at) begin
      logic [383:0] record;
      record = feed[1 + feed_pointer];
      beat = {record[45], record[44:43], record[42:41], record[40:32], record[365:46]};
      feed_pointer++;
    end else begin
      fields = g_host[0].host.mix(at ^ 32'h5A5A0000);
      low = g_host[0].host.noise(at ^ 32'h00AC0000);
      high = g_host[1].host.noise(at ^ 32'h00AC0000);
      beat = {1'b0, fields[12:0], high[159:0], low[159:0]};
    end
    {fdi_valid, fdi_stripe, fdi_kind, fdi_addr, fdi_data} <= beat;
    history[at & 15] = beat;
  endtask

  // Whether a beat presented in cycle u leaves the array: an instance that is in reset while the
  // beat is in its pass-through registers drops it. -1 where the cycle of an assertion makes it open.
  function automatic int beat_survives(input int u, input int stage);
    int result;
    result = 1;
    for (int stripe = 0; stripe < 4; stripe++) begin
      int out;
      out = u + stage * (stripe + 1);
      for (int index = 0; index < reset_from.size(); index++) begin
        if ((out > reset_from[index] && out <= reset_to[index]) || (out - stage >= reset_from[index] && out - stage <= reset_to[index]))
          result = 0;
        else if (out == reset_from[index] && result == 1)
          result = -1;
      end
    end
    return result;
  endfunction

  // The array's total latency is found from the first beat that comes out, then held to every cycle
  task automatic check_feed(input int at);
    logic [333:0] seen;
    seen = {fdo_valid, fdo_stripe, fdo_kind, fdo_addr, fdo_data};
    if (total_latency < 0 && fdo_valid === 1'b1) begin
      for (int back = 1; back < 16 && total_latency < 0; back++)
        if (at - back >= start_cycle && history[(at - back) & 15][333] && seen === history[(at - back) & 15]) total_latency = back;
      if (total_latency < 0) fail($sformatf("cycle %0d: fdo_ shows a beat that was never presented", at));
      else $display("feed: first beat out of the array %0d cycles after it went in", total_latency);
      if (total_latency > 0 && total_latency % 4 != 0) fail($sformatf("feed: total latency %0d is not the same in the four instances", total_latency));
    end else if (total_latency > 0 && at - total_latency >= start_cycle) begin
      int survives;
      survives = beat_survives(at - total_latency, total_latency / 4);
      if (survives == 0) begin
        if (fdo_valid !== 1'b0) fail($sformatf("cycle %0d: fdo_valid high for a beat that a core reset drops", at));
        else if (history[(at - total_latency) & 15][333]) fdo_lost++;
      end else if (survives == 1) begin
        if (seen !== history[(at - total_latency) & 15]) fail($sformatf("cycle %0d: fdo_ is not the beat presented in cycle %0d", at, at - total_latency));
        else if (seen[333]) fdo_checked++;
      end
    end
  endtask

  task automatic finish_run();
    int shift [4];
    int latency [4];
    int decision_latency;
    int reads;
    int abandoned;
    bit figures;
    shift[0] = g_host[0].host.offset;
    shift[1] = g_host[1].host.offset;
    shift[2] = g_host[2].host.offset;
    shift[3] = g_host[3].host.offset;
    g_host[0].host.report();
    g_host[1].host.report();
    g_host[2].host.report();
    g_host[3].host.report();
    figures = (g_host[0].host.run_flags & FLAG_WORKLOAD_FIGURES) != 0;
    decision_latency = g_host[0].host.decision_latency_max;
    if (g_host[1].host.decision_latency_max > decision_latency) decision_latency = g_host[1].host.decision_latency_max;
    if (g_host[2].host.decision_latency_max > decision_latency) decision_latency = g_host[2].host.decision_latency_max;
    if (g_host[3].host.decision_latency_max > decision_latency) decision_latency = g_host[3].host.decision_latency_max;
    reads = g_host[0].host.reads_checked + g_host[1].host.reads_checked + g_host[2].host.reads_checked + g_host[3].host.reads_checked;
    abandoned = g_host[0].host.transfers_abandoned + g_host[1].host.transfers_abandoned + g_host[2].host.transfers_abandoned
                + g_host[3].host.transfers_abandoned;

    // every stripe's reference must place the shared resets where stripe 0's does
    check_events(1, g_host[1].host.event_seen);
    check_events(2, g_host[2].host.event_seen);
    check_events(3, g_host[3].host.event_seen);

    errors += g_host[0].host.errors + g_host[1].host.errors + g_host[2].host.errors + g_host[3].host.errors;
    if (first_error == "") first_error = g_host[0].host.first_error;
    if (first_error == "") first_error = g_host[1].host.first_error;
    if (first_error == "") first_error = g_host[2].host.first_error;
    if (first_error == "") first_error = g_host[3].host.first_error;

    // each instance's latency: the shifts between the stripes, and the array's total after the last
    if (total_latency < 0 || fdo_checked == 0) fail("no beat seen at the array's fdo_");
    if (shift[0] != 0) fail($sformatf("stripe 0 sees the feed %0d cycles after the array's input", shift[0]));
    for (int stripe = 0; stripe < 3; stripe++) latency[stripe] = shift[stripe + 1] - shift[stripe];
    latency[3] = total_latency - shift[3];
    $display("feed: instance shifts %0d %0d %0d %0d, total %0d", shift[0], shift[1], shift[2], shift[3], total_latency);
    for (int stripe = 0; stripe < 4; stripe++)
      if (latency[stripe] != latency[0] || shift[stripe] < 0)
        fail($sformatf("instance %0d passes the feed on in %0d cycles, instance 0 in %0d", stripe, latency[stripe], latency[0]));
    if (errors == 0 || latency[0] == latency[3]) $display("FIGURE feed_latency %0d", latency[3]);
    if (figures && decision_latency >= 0) $display("FIGURE decision_latency %0d", decision_latency);
    $display("test %s: %0d beats out of the array checked, %0d dropped by resets, %0d register reads checked, %0d transfers abandoned, %0d resets, %0d errors",
             test_name, fdo_checked, fdo_lost, reads, abandoned, event_pointer, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endtask

  task automatic check_events(input int stripe, input int seen [$]);
    if (seen.size() != g_host[0].host.event_seen.size()) begin
      fail($sformatf("stripe %0d reached %0d resets, stripe 0 %0d", stripe, seen.size(), g_host[0].host.event_seen.size()));
      return;
    end
    foreach (seen[index])
      if (seen[index] != g_host[0].host.event_seen[index])
        fail($sformatf("reset %0d falls in cycle %0d in stripe %0d's reference, in cycle %0d in stripe 0's", index, seen[index],
                       stripe, g_host[0].host.event_seen[index]));
  endtask

endmodule
