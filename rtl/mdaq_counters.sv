// Core-domain register block: CTRL, STATUS, ERR_INFO, ERR_CMD and the event
// counters CNT_CMD to CNT_PROTO (doc/interface.rst, section 9).
//
// Access port (from mdaq_cdc). acc_valid is high for one cycle with the
// access's address, write flag and write data. The answer is registered on
// the next edge: acc_err (1 for an offset not in the core register map) and,
// for a read, acc_rdata. Both hold until the next acc_valid; they have no
// reset, because the fabric side may capture them across a core reset (see
// mdaq_cdc). A write takes effect on the same edge. A write to a read-only
// register is ignored without error.
//
// Counters are 32 bits and wrap. Single-bit events are counted on the edge
// that ends their cycle. Per-lane event vectors are first summed (popcount)
// into a register stage, loaded only in cycles with an event, and added one
// edge later. A read returns each counter as it stands in the cycle of
// acc_valid: it includes the single-bit events of the cycles before that
// one, and the lane events of the cycles before the one before.
//
// cnt_clear (a CTRL write with bit 1 set) sets every counter to 0 on the
// edge of the write and drops the events of that cycle and the vector events
// of the cycle before, which are still in the popcount stage: the counters
// are 0 after the write and count the events of the following cycles.
//
// ERR_INFO. A malformed command sets bit 31 and records its code and its low
// command word (ERR_CMD) when bit 31 is 0, or when a write of 1 to bit 31
// clears it in the same cycle: the clear is taken first, then the event.
//
// Every register is written only in cycles that change it, so synthesis can
// put each one behind a register-bank clock gate.
module mdaq_counters #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  // Access port from mdaq_cdc
  input  logic             acc_valid,
  input  logic [11:0]      acc_addr,
  input  logic             acc_write,
  input  logic [31:0]      acc_wdata,
  output logic [31:0]      acc_rdata,
  output logic             acc_err,
  // Control and status
  output logic             cmd_enable,
  input  logic             st_busy,
  input  logic             st_held,
  input  logic             st_table_full,
  // Events of the top's units, one cycle each
  input  logic             ev_cmd,
  input  logic             ev_load,
  input  logic             ev_store,
  input  logic             ev_malformed,
  input  logic [3:0]       ev_mal_code,
  input  logic [31:0]      ev_mal_cmd,
  input  logic             ev_hold,
  input  logic             ev_req,
  // Events of the lanes, one bit per lane
  input  logic [LANES-1:0] ev_ret0,
  input  logic [LANES-1:0] ev_ret1,
  input  logic [LANES-1:0] ev_exl0,
  input  logic [LANES-1:0] ev_exl1,
  input  logic [LANES-1:0] ev_exs,
  input  logic [LANES-1:0] ev_drn,
  input  logic [LANES-1:0] ev_proto
);

  // Register offsets (doc/interface.rst, section 9).
  localparam logic [11:0] A_CTRL = 12'h100;
  localparam logic [11:0] A_STATUS = 12'h104;
  localparam logic [11:0] A_ERR_INFO = 12'h108;
  localparam logic [11:0] A_ERR_CMD = 12'h10C;
  localparam logic [11:0] A_CNT_CMD = 12'h140;
  localparam logic [11:0] A_CNT_LOAD = 12'h144;
  localparam logic [11:0] A_CNT_STORE = 12'h148;
  localparam logic [11:0] A_CNT_MALFORMED = 12'h14C;
  localparam logic [11:0] A_CNT_HOLD = 12'h150;
  localparam logic [11:0] A_CNT_REQ = 12'h154;
  localparam logic [11:0] A_CNT_RET = 12'h158;
  localparam logic [11:0] A_CNT_EXL = 12'h15C;
  localparam logic [11:0] A_CNT_EXS = 12'h160;
  localparam logic [11:0] A_CNT_DRN = 12'h164;
  localparam logic [11:0] A_CNT_PROTO = 12'h168;

  // Bits needed to hold the numbers 0 to n.
  function automatic int count_width(input int n);
    int w;
    w = 1;
    while ((1 << w) <= n) begin
      w = w + 1;
    end
    return w;
  endfunction

  // Widths of the per-cycle sums: up to 2*LANES (two streams) or LANES.
  localparam int S2W = count_width(2 * LANES);
  localparam int S1W = count_width(LANES);

  // Number of set bits of a lane vector pair.
  function automatic logic [S2W-1:0] ones2(input logic [LANES-1:0] a, input logic [LANES-1:0] b);
    logic [S2W-1:0] n;
    n = '0;
    for (int i = 0; i < LANES; i++) begin
      n = n + S2W'(a[i]) + S2W'(b[i]);
    end
    return n;
  endfunction

  // Number of set bits of a lane vector.
  function automatic logic [S1W-1:0] ones1(input logic [LANES-1:0] a);
    logic [S1W-1:0] n;
    n = '0;
    for (int i = 0; i < LANES; i++) begin
      n = n + S1W'(a[i]);
    end
    return n;
  endfunction

  logic wr;
  logic wr_ctrl;
  logic cnt_clear;
  logic err_clear;
  logic err_flag;
  logic err_flag_kept;
  logic err_record;
  logic [3:0] err_code;
  logic [31:0] err_cmd;

  logic [31:0] cnt_cmd;
  logic [31:0] cnt_load;
  logic [31:0] cnt_store;
  logic [31:0] cnt_malformed;
  logic [31:0] cnt_hold;
  logic [31:0] cnt_req;
  logic [31:0] cnt_ret;
  logic [31:0] cnt_exl;
  logic [31:0] cnt_exs;
  logic [31:0] cnt_drn;
  logic [31:0] cnt_proto;

  // Popcount stage: the sum of one cycle's lane events and a flag that it is
  // not zero.
  logic           any_ret;
  logic           any_exl;
  logic           any_exs;
  logic           any_drn;
  logic           any_proto;
  logic           sum_ret_v;
  logic           sum_exl_v;
  logic           sum_exs_v;
  logic           sum_drn_v;
  logic           sum_proto_v;
  logic [S2W-1:0] sum_ret;
  logic [S2W-1:0] sum_exl;
  logic [S1W-1:0] sum_exs;
  logic [S1W-1:0] sum_drn;
  logic [S1W-1:0] sum_proto;

  logic [31:0] rd_value;
  logic        rd_unmapped;

  // ------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------

  assign wr = acc_valid & acc_write;
  assign wr_ctrl = wr & (acc_addr == A_CTRL);
  assign cnt_clear = wr_ctrl & acc_wdata[1];
  assign err_clear = wr & (acc_addr == A_ERR_INFO) & acc_wdata[31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_enable <= 1'b1;
    end else if (wr_ctrl) begin
      cmd_enable <= acc_wdata[0];
    end
  end

  // ERR_INFO and ERR_CMD: the clear of this cycle is taken before its event.
  assign err_flag_kept = err_flag & ~err_clear;
  assign err_record = ev_malformed & ~err_flag_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_flag <= 1'b0;
    end else if (err_clear | ev_malformed) begin
      err_flag <= err_flag_kept | ev_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_code <= '0;
      err_cmd <= '0;
    end else if (err_record) begin
      err_code <= ev_mal_code;
      err_cmd <= ev_mal_cmd;
    end
  end

  // ------------------------------------------------------------------
  // Popcount stage for the lane events
  // ------------------------------------------------------------------

  assign any_ret = (|ev_ret0) | (|ev_ret1);
  assign any_exl = (|ev_exl0) | (|ev_exl1);
  assign any_exs = |ev_exs;
  assign any_drn = |ev_drn;
  assign any_proto = |ev_proto;

  // The flags are clocked every cycle; a clear drops the cycle's events.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_ret_v <= 1'b0;
      sum_exl_v <= 1'b0;
      sum_exs_v <= 1'b0;
      sum_drn_v <= 1'b0;
      sum_proto_v <= 1'b0;
    end else begin
      sum_ret_v <= any_ret & ~cnt_clear;
      sum_exl_v <= any_exl & ~cnt_clear;
      sum_exs_v <= any_exs & ~cnt_clear;
      sum_drn_v <= any_drn & ~cnt_clear;
      sum_proto_v <= any_proto & ~cnt_clear;
    end
  end

  // The sums are loaded only in cycles with an event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_ret <= '0;
    end else if (any_ret) begin
      sum_ret <= ones2(ev_ret0, ev_ret1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_exl <= '0;
    end else if (any_exl) begin
      sum_exl <= ones2(ev_exl0, ev_exl1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_exs <= '0;
    end else if (any_exs) begin
      sum_exs <= ones1(ev_exs);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_drn <= '0;
    end else if (any_drn) begin
      sum_drn <= ones1(ev_drn);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_proto <= '0;
    end else if (any_proto) begin
      sum_proto <= ones1(ev_proto);
    end
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_cmd <= '0;
    end else if (cnt_clear) begin
      cnt_cmd <= '0;
    end else if (ev_cmd) begin
      cnt_cmd <= cnt_cmd + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_load <= '0;
    end else if (cnt_clear) begin
      cnt_load <= '0;
    end else if (ev_load) begin
      cnt_load <= cnt_load + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_store <= '0;
    end else if (cnt_clear) begin
      cnt_store <= '0;
    end else if (ev_store) begin
      cnt_store <= cnt_store + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_malformed <= '0;
    end else if (cnt_clear) begin
      cnt_malformed <= '0;
    end else if (ev_malformed) begin
      cnt_malformed <= cnt_malformed + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_hold <= '0;
    end else if (cnt_clear) begin
      cnt_hold <= '0;
    end else if (ev_hold) begin
      cnt_hold <= cnt_hold + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_req <= '0;
    end else if (cnt_clear) begin
      cnt_req <= '0;
    end else if (ev_req) begin
      cnt_req <= cnt_req + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_ret <= '0;
    end else if (cnt_clear) begin
      cnt_ret <= '0;
    end else if (sum_ret_v) begin
      cnt_ret <= cnt_ret + 32'(sum_ret);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_exl <= '0;
    end else if (cnt_clear) begin
      cnt_exl <= '0;
    end else if (sum_exl_v) begin
      cnt_exl <= cnt_exl + 32'(sum_exl);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_exs <= '0;
    end else if (cnt_clear) begin
      cnt_exs <= '0;
    end else if (sum_exs_v) begin
      cnt_exs <= cnt_exs + 32'(sum_exs);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_drn <= '0;
    end else if (cnt_clear) begin
      cnt_drn <= '0;
    end else if (sum_drn_v) begin
      cnt_drn <= cnt_drn + 32'(sum_drn);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_proto <= '0;
    end else if (cnt_clear) begin
      cnt_proto <= '0;
    end else if (sum_proto_v) begin
      cnt_proto <= cnt_proto + 32'(sum_proto);
    end
  end

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------

  always_comb begin
    rd_value = '0;
    rd_unmapped = 1'b0;
    case (acc_addr)
      A_CTRL: rd_value = {31'd0, cmd_enable};
      A_STATUS: rd_value = {28'd0, err_flag, st_table_full, st_held, st_busy};
      A_ERR_INFO: rd_value = {err_flag, 27'd0, err_code};
      A_ERR_CMD: rd_value = err_cmd;
      A_CNT_CMD: rd_value = cnt_cmd;
      A_CNT_LOAD: rd_value = cnt_load;
      A_CNT_STORE: rd_value = cnt_store;
      A_CNT_MALFORMED: rd_value = cnt_malformed;
      A_CNT_HOLD: rd_value = cnt_hold;
      A_CNT_REQ: rd_value = cnt_req;
      A_CNT_RET: rd_value = cnt_ret;
      A_CNT_EXL: rd_value = cnt_exl;
      A_CNT_EXS: rd_value = cnt_exs;
      A_CNT_DRN: rd_value = cnt_drn;
      A_CNT_PROTO: rd_value = cnt_proto;
      default: rd_unmapped = 1'b1;
    endcase
  end

  // The answer: no reset (see mdaq_cdc); loaded only by an access.
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_err <= rd_unmapped;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid & ~acc_write) begin
      acc_rdata <= rd_value;
    end
  end

endmodule
