// Command input (stages C0 and C1 of the command pipeline).
//
// C0: the handshake on cmd_ and the input register, with a skid buffer so
// that cmd_ready comes from a flop. cmd_ready is 0 in reset, while
// cfg_cmd_enable is 0, and while the skid buffer is full.
//
// C1: decode (doc/interface.rst, sections 2, 3.1 and 3.2). The rules are
// checked in the order of the table of section 3.2; the first that applies
// gives the class (legal, null or no-length) and the error code. The range is
// lo = base and hi = base + vl*EB - 1, a 48-bit add whose carry out is code
// 7. The run length is R = ceil((off + min(vl, N_EL)*EB) / 16) (for a null
// command mdaq_range_check replaces it by 0). The C1 result register holds lo
// and hi four times, one copy for each group of eight entries of the range
// table.
//
// The C1 result register is the input of stage C2 (mdaq_range_check), which
// says by c2_adv when the command leaves it.
module mdaq_cmd_in (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_cmd_enable,
  // Command port.
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [127:0]                cmd_data,
  // The command in C2.
  input  logic                        c2_adv,
  output logic                        c2_valid,
  output logic                        c2_legal,
  output logic                        c2_null,
  output logic                        c2_nolen,
  output logic                        c2_store,
  output logic [1:0]                  c2_queue,
  output logic [1:0]                  c2_eew,
  output logic [1:0]                  c2_sew,
  output logic                        c2_sext,
  output logic [8:0]                  c2_vl,
  output logic [mdaq_pkg::RUN_W-1:0]  c2_rows,
  output logic [4*mdaq_pkg::AW-1:0]   c2_lo,
  output logic [4*mdaq_pkg::AW-1:0]   c2_hi,
  // Events for the counters and the error registers.
  output logic                        evt_cmd,
  output logic                        evt_malformed,
  output logic [3:0]                  mal_code,
  output logic [31:0]                 mal_cmd,
  output logic                        busy
);

  localparam int AW = mdaq_pkg::AW;
  localparam int RW = mdaq_pkg::RUN_W;
  localparam int N_EL = mdaq_pkg::N_EL;

  // C0: input register and skid buffer.
  logic         ready_q;
  logic         m_valid;
  logic [127:0] m_data;
  logic         s_valid;
  logic [127:0] s_data;
  logic         take;
  logic         m_free;
  logic         s_valid_next;
  logic         evt_cmd_q;

  // C1 decode of the input register.
  logic         f_kind;
  logic         f_stream;
  logic [1:0]   f_eew;
  logic [1:0]   f_sew;
  logic         f_sext;
  logic [8:0]   f_vl;
  logic [AW-1:0] f_base;
  logic         resv_set;
  logic         vl_zero;
  logic         vl_big;
  logic         st_bad;
  logic         sew_bad;
  logic [2:0]   eb_mask;
  logic         align_bad;
  logic [7:0]   vl_m1;
  logic [10:0]  len_m1;
  logic [AW:0]  end_sum;
  logic         wraps;
  logic [2:0]   code;
  logic         is_legal;
  logic         is_nolen;
  logic [8:0]   cnt0;
  logic [9:0]   bytes0;
  logic [10:0]  row_sum;
  logic [RW-1:0] rows;
  logic [1:0]   sew_dec;
  logic [1:0]   queue;

  // C1 result register.
  logic         c1_valid;
  logic         c1_load;
  logic [2:0]   c1_code;
  logic         c1_legal;
  logic         c1_null;
  logic         c1_nolen;
  logic         c1_kind;
  logic         c1_stream;
  logic [1:0]   c1_queue;
  logic [1:0]   c1_eew;
  logic [1:0]   c1_sew_raw;
  logic [1:0]   c1_sew;
  logic         c1_sext;
  logic [8:0]   c1_vl;
  logic [RW-1:0] c1_rows;
  logic [AW-1:0] c1_lo [4];
  logic [AW-1:0] c1_hi [4];

  // ------------------------------------------------------------------ C0

  assign take = cmd_valid & ready_q;
  assign c1_load = m_valid & (~c1_valid | c2_adv);
  assign m_free = ~m_valid | c1_load;
  assign s_valid_next = s_valid ? ~m_free : (take & ~m_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      m_valid <= 1'b0;
      s_valid <= 1'b0;
      evt_cmd_q <= 1'b0;
    end else begin
      ready_q <= cfg_cmd_enable & ~s_valid_next;
      s_valid <= s_valid_next;
      evt_cmd_q <= take;
      if (m_free) begin
        m_valid <= s_valid | take;
      end
    end
  end

  // Data registers of C0 carry no reset: their valid bits qualify them.
  always_ff @(posedge clk) begin
    if (m_free & s_valid) begin
      m_data <= s_data;
    end else if (m_free & take) begin
      m_data <= cmd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~m_free) begin
      s_data <= cmd_data;
    end
  end

  assign cmd_ready = ready_q;
  assign evt_cmd = evt_cmd_q;

  // ------------------------------------------------------------------ C1

  assign f_kind = m_data[0];
  assign f_stream = m_data[1];
  assign f_eew = m_data[3:2];
  assign f_sew = m_data[5:4];
  assign f_sext = m_data[6];
  assign f_vl = m_data[15:7];
  assign f_base = m_data[63:16];

  assign resv_set = |m_data[127:64];
  assign vl_zero = f_vl == 9'd0;
  assign vl_big = f_vl[8] & (|f_vl[7:0]);
  assign st_bad = f_kind & (f_stream | (|f_sew) | f_sext);
  assign sew_bad = ~f_kind & (f_sew < f_eew);

  // Element size less one, as a mask of the low address bits.
  always_comb begin
    case (f_eew)
      2'd0: eb_mask = 3'b000;
      2'd1: eb_mask = 3'b001;
      2'd2: eb_mask = 3'b011;
      default: eb_mask = 3'b111;
    endcase
  end

  assign align_bad = |(f_base[2:0] & eb_mask);

  // vl*EB - 1 = (vl - 1)*EB + (EB - 1); for vl = 256 the 8-bit vl - 1 is 255.
  assign vl_m1 = f_vl[7:0] - 8'd1;
  assign len_m1 = ({3'b000, vl_m1} << f_eew) | {8'd0, eb_mask};
  assign end_sum = {1'b0, f_base} + {{(AW - 10){1'b0}}, len_m1};
  assign wraps = end_sum[AW];

  // The first rule that applies gives the code (section 3.2).
  always_comb begin
    if (vl_zero) begin
      code = 3'd1;
    end else if (vl_big) begin
      code = 3'd2;
    end else if (resv_set) begin
      code = 3'd3;
    end else if (st_bad) begin
      code = 3'd4;
    end else if (sew_bad) begin
      code = 3'd5;
    end else if (align_bad) begin
      code = 3'd6;
    end else if (wraps) begin
      code = 3'd7;
    end else begin
      code = 3'd0;
    end
  end

  assign is_legal = code == 3'd0;
  assign is_nolen = vl_zero | vl_big;

  // Run length of lane 0: R = ceil((off + min(vl, N_EL)*EB) / 16).
  assign cnt0 = (f_vl > 9'(N_EL)) ? 9'(N_EL) : f_vl;
  assign bytes0 = {1'b0, cnt0} << f_eew;
  assign row_sum = {7'd0, f_base[3:0]} + {1'b0, bytes0} + 11'd15;
  // The run length of a null command is set to 0 by mdaq_range_check, which
  // has its class from a register; here it would wait for the 48-bit add.
  assign rows = RW'(row_sum[10:4]);

  // A null load of code 5 takes sew as eew.
  assign sew_dec = (code == 3'd5) ? f_eew : f_sew;
  assign queue = f_kind ? mdaq_pkg::Q_SDQ : {1'b0, f_stream};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c1_load | (c1_valid & ~c2_adv);
    end
  end

  // C1 result fields carry no reset: c1_valid qualifies them.
  always_ff @(posedge clk) begin
    if (c1_load) begin
      c1_code <= code;
      c1_legal <= is_legal;
      c1_null <= ~is_legal & ~is_nolen;
      c1_nolen <= is_nolen;
      c1_kind <= f_kind;
      c1_stream <= f_stream;
      c1_queue <= queue;
      c1_eew <= f_eew;
      c1_sew_raw <= f_sew;
      c1_sew <= sew_dec;
      c1_sext <= f_sext;
      c1_vl <= f_vl;
      c1_rows <= rows;
    end
  end

  // The range, four copies. Synthesis must keep the copies apart.
  for (genvar g = 0; g < 4; g++) begin : g_copy
    always_ff @(posedge clk) begin
      if (c1_load) begin
        c1_lo[g] <= f_base;
        c1_hi[g] <= end_sum[AW-1:0];
      end
    end
    assign c2_lo[g*AW +: AW] = c1_lo[g];
    assign c2_hi[g*AW +: AW] = c1_hi[g];
  end

  assign c2_valid = c1_valid;
  assign c2_legal = c1_legal;
  assign c2_null = c1_null;
  assign c2_nolen = c1_nolen;
  assign c2_store = c1_kind;
  assign c2_queue = c1_queue;
  assign c2_eew = c1_eew;
  assign c2_sew = c1_sew;
  assign c2_sext = c1_sext;
  assign c2_vl = c1_vl;
  assign c2_rows = c1_rows;

  // A malformed command is reported when it leaves C2, with its code and
  // bits [31:0] of the command, rebuilt from the C1 fields.
  assign evt_malformed = c2_adv & ~c1_legal;
  assign mal_code = {1'b0, c1_code};
  assign mal_cmd = {c1_lo[0][15:0], c1_vl, c1_sext, c1_sew_raw, c1_eew, c1_stream, c1_kind};

  assign busy = m_valid | s_valid | c1_valid;

endmodule
