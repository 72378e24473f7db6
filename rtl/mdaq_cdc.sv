// Four-phase request/acknowledge crossing from clk_fab to clk_core for one
// register access at a time (doc/interface.rst, sections 9 and 10).
//
// Fabric side. fab_start (only while fab_ready) loads the address, the write
// flag and the write data into hold registers and raises the request. The
// access ends with a one-cycle fab_done: when the synchronized acknowledge is
// seen (fab_err then carries the core side's error flag), or when the core
// domain is seen in reset (fab_err = 1; this wins if both come in one cycle).
// The request then falls. A new access can start only once the synchronized
// acknowledge is low.
//
// Core side. The synchronized request, seen while idle, loads the fabric
// hold registers into core registers; core_valid is high for one cycle after
// that; the register block answers in the next cycle (core_rdata, core_err,
// held until its next core_valid), and the acknowledge rises with that
// answer. The acknowledge falls once the synchronized request is low.
//
// Resets. A core reset clears the core side; the fabric side, waiting, ends
// with fab_err once core_in_reset_fab is high. A fabric reset drops the
// request; the core side finishes any access it has begun and returns to
// idle once it sees the request low. The acknowledge synchronizer is not
// reset, so a new access after a fabric reset still waits for the
// acknowledge to be low. doc/interface.rst, section 10, sets both minimum
// reset lengths above these round trips.
//
// Only req_q and ack_q cross, each through mdaq_sync2. The data buses are
// not synchronized: the fabric hold registers change only while the request
// and the synchronized acknowledge are low, and the core side's answer
// registers (in the register block) only while the acknowledge is low, so
// each bus is stable for at least two receiving-clock edges before the
// synchronized handshake qualifies it. The hold registers on both sides have
// no reset, because a reset that changed them could meet the other clock's
// capture: a fabric reset would otherwise change the address under a core
// write in progress.
module mdaq_cdc (
  // Fabric side (clk_fab)
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        core_in_reset_fab,
  input  logic        fab_start,
  input  logic [11:0] fab_addr,
  input  logic        fab_write,
  input  logic [31:0] fab_wdata,
  output logic        fab_ready,
  output logic        fab_done,
  output logic        fab_err,
  output logic [31:0] fab_rdata,
  // Core side (clk_core)
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        core_valid,
  output logic [11:0] core_addr,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  // Fabric side
  logic        req_q;
  logic        ack_s;
  logic [11:0] f_addr_q;
  logic        f_write_q;
  logic [31:0] f_wdata_q;

  // Core side
  logic        req_s;
  logic        ack_q;
  logic        c_take;

  // ------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------

  // No reset: the fabric side must see the true acknowledge across its own
  // reset, so that fab_ready stays low until the core side is idle. A reset
  // here would clear ack_s in the cycle in which fab_rst_n falls, while the
  // fabric registers are still out of reset for one more edge.
  mdaq_sync2 u_ack_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (ack_q),
    .q     (ack_s)
  );

  assign fab_ready = ~req_q & ~ack_s;
  assign fab_done = req_q & (ack_s | core_in_reset_fab);
  assign fab_err = core_in_reset_fab | core_err;
  assign fab_rdata = core_rdata;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      req_q <= 1'b0;
    end else if (fab_start) begin
      req_q <= 1'b1;
    end else if (fab_done) begin
      req_q <= 1'b0;
    end
  end

  // Request hold registers: loaded at the start only, no reset.
  always_ff @(posedge clk_fab) begin
    if (fab_start) begin
      f_addr_q <= fab_addr;
      f_write_q <= fab_write;
      f_wdata_q <= fab_wdata;
    end
  end

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  mdaq_sync2 #(
    .RST_VAL (1'b0)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (req_q),
    .q     (req_s)
  );

  // A new request, seen while idle.
  assign c_take = req_s & ~core_valid & ~ack_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_valid <= 1'b0;
    end else begin
      core_valid <= c_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= core_valid | (ack_q & req_s);
    end
  end

  // The request's fields, taken into the core domain once the synchronized
  // request has qualified them.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_addr <= '0;
      core_write <= 1'b0;
      core_wdata <= '0;
    end else if (c_take) begin
      core_addr <= f_addr_q;
      core_write <= f_write_q;
      core_wdata <= f_wdata_q;
    end
  end

endmodule
