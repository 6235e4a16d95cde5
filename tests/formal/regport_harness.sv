// md_regport between a four-phase host and a model of the core, one rclk cycle at a time

module regport_harness #(
  parameter bit STALE_VIEW = 1'b0
) (
  input logic        release_reset,
  input logic        reg_req,
  input logic        reg_we,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        pin_next,
  input logic        late_next,
  input logic        view_late,
  input logic        strike_early,
  input logic        wake,
  input logic [31:0] changing_data
);

  logic rclk = 1'b0;

  always @($global_clock) rclk <= !rclk;

  // Free inputs are read just before a rising edge of rclk, where the front end samples them.
  // The front end's own reset is low for at least the first four cycles, the minimum of rrst_n,
  // and then high for good. Every check waits for it.
  logic       rst_n = 1'b0;
  logic [1:0] reset_count = 2'd0;
  logic       started = 1'b0;
  logic       checking = 1'b0;

  always_ff @(posedge rclk) begin
    if (reset_count != 2'd3)
      reset_count <= reset_count + 2'd1;
    rst_n <= rst_n | (release_reset & (reset_count == 2'd3));
    started <= 1'b1;
    checking <= rst_n;
  end

  // host
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        last_reg_req = 1'b0;
  logic        last_reg_we;
  logic [7:0]  last_reg_addr;
  logic [31:0] last_reg_wdata;

  always_ff @(posedge rclk) begin
    last_reg_req <= reg_req;
    last_reg_we <= reg_we;
    last_reg_addr <= reg_addr;
    last_reg_wdata <= reg_wdata;
  end

  // The host holds its request and payload until it sees reg_ack high, and raises a new
  // request only while reg_ack is low. Like the testbench, it answers within the cycle.
  always_comb begin
    if (last_reg_req && !reg_ack)
      assume (reg_req);
    if (last_reg_req && reg_req)
      assume (reg_we == last_reg_we && reg_addr == last_reg_addr && reg_wdata == last_reg_wdata);
    if (!last_reg_req && reg_req)
      assume (!reg_ack);
  end

  // Core reset pin. It changes just after an rclk edge, and reset_late marks an assertion
  // that came within 1.33 ns before the edge that samples it.
  logic core_rst_n;
  logic last_core_rst_n;
  logic reset_late = 1'b0;
  logic last_reset_late = 1'b0;
  logic assertion;

  always_ff @(posedge rclk) begin
    core_rst_n <= pin_next;
    reset_late <= late_next & core_rst_n & !pin_next;
    last_core_rst_n <= core_rst_n;
    last_reset_late <= reset_late;
  end

  assign assertion = last_core_rst_n & !core_rst_n;

  // Core. Its view of req lags by one or two steps, and it performs an access whenever it sees
  // req high with its ack low while out of reset, so a request that it still sees after a reset
  // is performed again. Its ack follows the view, and a read loads new data.
  logic        req;
  logic        we;
  logic        ack;
  logic [31:0] rdata;
  logic        last_req = 1'b0;
  logic        plain_view;
  logic        seen;
  logic        stale_sample = 1'b0;
  logic        strike;
  logic        in_reset;
  logic        last_in_reset = 1'b1;
  logic        access;
  logic        cut_off;
  logic        reload;
  logic        changing;
  logic        last_ack = 1'b0;
  logic [31:0] data;

  // The reset reaches the core's registers in the step of the assertion, or after a late one in
  // that step or the next. The core leaves it at a free step once the pin is high, but a held
  // access comes 8 clk cycles after the assertion at the earliest, so not in the step after a
  // late one.
  assign strike = (assertion & (!reset_late | strike_early)) | (last_reset_late & !last_in_reset);
  assign in_reset = strike | (last_in_reset & !(core_rst_n & !last_reset_late & wake));

  // The reset clears the request synchronizer, so the first view after it shows req as it was
  // after the assertion's edge (after the next one when late), or low. With STALE_VIEW the core
  // keeps its view over the reset, as release 1.2 did.
  assign plain_view = view_late ? last_req : req;
  assign seen = plain_view & (STALE_VIEW || !view_late || !stale_sample);

  assign access = !in_reset & seen & !last_ack;
  assign ack = !in_reset & seen;

  // An access due in the step that the reset arrives may be performed before it, or cut off at
  // its first clk edge with the read data loaded and no ack. Either way ack is low at the next
  // rclk edge and the read data has changed. A stale view keeps loading the read data for the
  // whole reset.
  assign cut_off = strike & !last_in_reset & plain_view & !last_ack;
  assign reload = !we & (STALE_VIEW ? in_reset & plain_view : cut_off);

  // The front end may take the read data while it changes.
  assign changing = (access & !we) | reload;
  assign rdata = changing ? changing_data : data;

  always_ff @(posedge rclk) begin
    last_req <= req;
    stale_sample <= assertion | last_reset_late;
    last_in_reset <= in_reset;
    last_ack <= ack;
    if (changing)
      data <= data + 32'd1;
  end

  md_regport u_regport (
    .rclk       (rclk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .reset_late (reset_late),
    .scan_en    (1'b0),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req        (req),
    .we         (we),
    .addr       (),
    .wdata      (),
    .ack        (ack),
    .rdata      (rdata)
  );

  // history
  logic        last_reg_ack;
  logic [31:0] last_reg_rdata;
  logic [31:0] last_data;
  logic        unstable = 1'b0;
  logic        accessed = 1'b0;
  logic        reloaded = 1'b0;
  logic        last_reloaded = 1'b0;
  logic        read_cut = 1'b0;
  logic        answered = 1'b0;
  logic        closed;
  logic        repeated = 1'b0;
  logic        last_accessed = 1'b0;
  logic        pending = 1'b0;
  logic        last_pending = 1'b0;
  logic        owed = 1'b0;
  logic        held = 1'b0;
  logic        last_assertion = 1'b0;
  logic        earlier_reset_late = 1'b0;
  logic        rise;

  assign rise = reg_ack & !last_reg_ack;

  // from reg_ack's rise until req rises again
  assign closed = (rise | answered) & !(req & !last_req);

  always_ff @(posedge rclk) begin
    last_reg_ack <= reg_ack;
    last_reg_rdata <= reg_rdata;
    last_data <= data;
    unstable <= changing;
    accessed <= (accessed & req) | access;
    last_accessed <= accessed;
    reloaded <= reload | (reloaded & !access);
    last_reloaded <= reloaded;
    read_cut <= (read_cut | (reload & req)) & !rise;
    answered <= closed;

    // An access that a core reset cuts off may still have been performed, so it counts here.
    repeated <= closed & (access | cut_off);

    last_pending <= pending;
    last_assertion <= assertion;
    earlier_reset_late <= last_reset_late;
    owed <= (owed & !rise) | (reg_req & !last_reg_req);

    // The front end may complete a transfer at the edge that samples the assertion, or at the
    // next one after a late assertion, and from then on only after the core's next access.
    if ((assertion && !reset_late) || last_reset_late)
      pending <= 1'b1;
    else if (access)
      pending <= 1'b0;

    // a transfer still open in the first cycle that it may no longer complete
    if (checking && pending && !last_pending && req)
      held <= 1'b1;
    else if (rise)
      held <= 1'b0;
  end

  // Each condition is on the cycle before an edge and the values after it.
  always_comb begin
    if (checking) begin
      together: assert (rise == (last_req && !req) && (reg_rdata == last_reg_rdata || rise));
      if (rise) begin
        stable: assert (!unstable);
        performed: assert (last_accessed && (last_reg_we || (reg_rdata == last_data && !last_reloaded)));
        held_over_reset: assert (!last_pending);
        once: assert (owed);
      end
      not_repeated: assert (!repeated);
    end
  end

  // Helper invariants for the induction, on the handshake and the model's own history
  always_comb begin
    if (started) begin
      reset_once: assert (!checking || rst_n);
      reset_first: assert (checking || (!reg_ack && !req));
      request_open: assert (!req || (!reg_ack && last_reg_req && owed));
      request_counted: assert (!last_reg_req || last_reg_ack || owed);
      request_answered: assert (!(reg_ack && last_reg_ack && owed));
      host_waits: assert (!owed || last_reg_req);
    end
  end

  // The core model can act on req from before the front end's reset, so these wait for it.
  always_comb begin
    if (checking) begin
      answered_low: assert (!answered || !last_req);
      reload_unanswered: assert (!reloaded || !last_ack);
      ack_needs_access: assert (!(last_ack && last_req) || accessed);
      access_needs_req: assert (!accessed || last_req);
      ack_low_in_reset: assert (!(pending && last_ack));
    end
  end

  always_comb begin
    if (checking) begin
      complete_at_reset: cover (rise && last_assertion);
      held_across_reset: cover (rise && held);
      complete_after_late: cover (rise && earlier_reset_late);
      read_at_reset: cover (rise && last_assertion && !last_reg_we);
      read_cut_off: cover (rise && held && read_cut);
      ack_after_req_fell: cover (last_ack && !last_req);
    end
  end

endmodule
