// md_regport between a four-phase host and a model of the core, one rclk cycle at a time

module regport_harness (
  input logic        release_reset,
  input logic        reg_req,
  input logic        reg_we,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        pin_next,
  input logic        late_next,
  input logic        access_next,
  input logic        ack_kept,
  input logic [31:0] changing_data
);

  logic rclk = 1'b0;

  always @($global_clock) rclk <= !rclk;

  // Free inputs are read just before a rising edge of rclk, where the front end samples them.
  // The front end's own reset is low for the first cycles and then high for good, and every
  // check waits for it.
  logic rst_n = 1'b0;
  logic started = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge rclk) begin
    rst_n <= rst_n | release_reset;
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

  // Core. It performs an access in a cycle of its choice while out of reset, with req high and
  // its ack low. Its request synchronizer and ack register drop ack within four clk cycles
  // (3.6 ns) of req falling, so ack is already low at the next rclk edge. For the same reason a
  // repeat that the core starts on its old view of a falling req never shows on ack, and it is
  // left out. After a late assertion the core answers from the second edge on (6 clk cycles).
  logic        req;
  logic        we;
  logic        ack;
  logic [31:0] rdata;
  logic        core_ready;
  logic        access;
  logic        last_ack = 1'b0;
  logic [31:0] data;

  assign core_ready = core_rst_n & !last_reset_late;
  assign access = access_next & core_ready & req & !last_ack;
  assign ack = req & ((core_ready & (last_ack | access)) | (reset_late & last_ack & ack_kept));

  // The front end may take the read data while it changes.
  assign rdata = (access && !we) ? changing_data : data;

  always_ff @(posedge rclk) begin
    last_ack <= ack;
    if (access && !we)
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
  logic        last_req;
  logic        last_reg_ack;
  logic [31:0] last_reg_rdata;
  logic [31:0] last_data;
  logic        unstable = 1'b0;
  logic        accessed = 1'b0;
  logic        last_accessed = 1'b0;
  logic        pending = 1'b0;
  logic        last_pending = 1'b0;
  logic        owed = 1'b0;
  logic        held = 1'b0;
  logic        last_assertion = 1'b0;
  logic        earlier_reset_late = 1'b0;
  logic        rise;

  assign rise = reg_ack & !last_reg_ack;

  always_ff @(posedge rclk) begin
    last_req <= req;
    last_reg_ack <= reg_ack;
    last_reg_rdata <= reg_rdata;
    last_data <= data;
    unstable <= access & !we;
    accessed <= (accessed & req) | access;
    last_accessed <= accessed;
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
        performed: assert (last_accessed && (last_reg_we || reg_rdata == last_data));
        held_over_reset: assert (!last_pending);
        once: assert (owed);
      end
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
      ack_needs_req: assert (!last_ack || (last_req && accessed));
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
    end
  end

endmodule
