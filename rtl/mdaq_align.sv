// Load element aligner, one per load stream of a lane (doc/interface.rst,
// sections 2 and 7).
//
// The input is the lane's rows of one load after another, in order. Row k
// of a load holds the 16 bytes at (seg_L - off) + 16*k, so the load's
// segment starts at byte off of its first row. The output is the execution
// port: beat b, slot i holds element b*K+i of the lane, K = 16/SB, extended
// from eew to sew bits; slots past cnt_L are 0.
//
// Two register stages from in_ to exl_:
// 1. A window of two rows, lo and hi. The next beat starts at byte p of lo
//    and takes nb = 16 >> (sew - eew) segment bytes. A 16-position byte
//    rotate of the 32-byte window brings them to bytes 0..nb-1, bytes past
//    the end of the load are cleared, and each element is extended to sew
//    bits in its slot.
// 2. The output register, with a skid buffer behind it. A beat fires only
//    while the skid buffer is empty, so exl_ready reaches no logic ahead of
//    the output register.
//
// The window moves by one row when a beat reaches the end of lo, so at most
// one row per beat, and by two rows only on the last beat of a load whose
// last beat spans its last two rows. After such a beat the window is empty;
// if the next load's first beat also spans two rows, one cycle passes
// without a beat while its second row arrives. With sew = eew this costs no
// rate, since such a load has one row more than beats; with sew > eew it is
// one idle cycle at that boundary.
//
// Timing: the load state is kept decoded for the next beat. The rotate
// amount is held as two one-hot groups, the (eew, sew) pair as a one-hot
// mode, the bytes that are still in the load as a mask, and whether the
// beat is the last, spans into hi or ends lo as flags. The next state is
// computed from these registers in parallel with the fire decision, which
// only selects it. in_ready is a register: it holds, one cycle ahead,
// whether the window has room for a row in that cycle. It is 0 in reset
// and in the first cycle after it.
//
// The load state counts the bytes left in the load, not the elements, so
// the rows that the window takes always match the rows of the load. A
// (eew, sew) pair with sew < eew is outside the contract: its beats carry
// zeros, and the window still takes the load's rows.
module mdaq_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [3:0]   in_off,
  input  logic [1:0]   in_eew,
  input  logic [1:0]   in_sew,
  input  logic         in_sext,
  input  logic [6:0]   in_cnt,
  output logic         exl_valid,
  input  logic         exl_ready,
  output logic [127:0] exl_data,
  output logic         exl_last
);

  // Width of the byte count of one load: cnt_L * 8 bytes at most.
  localparam int REM_W = 10;

  // The legal (eew, sew) pairs, sew >= eew, in the order of the mode bits.
  localparam int MODES = 10;

  // State of the load at lo, decoded for its next beat.
  typedef struct packed {
    logic [3:0]       p;      // byte of lo where the beat starts
    logic [3:0]       ph;     // one-hot of p[3:2]
    logic [3:0]       pl;     // one-hot of p[1:0]
    logic [4:1]       nb;     // segment bytes per beat, 16 >> (sew - eew):
                              // 16, 8, 4 or 2, so bit 0 is always 0
    logic [REM_W-1:0] rem;    // bytes left in the load from p, less one
    logic [MODES-1:0] mode;   // one-hot (eew, sew) pair
    logic             sext;   // sign extension
    logic [15:1]      keep;   // rotated bytes that are still in the load;
                              // byte 0 always is
    logic             last;   // the beat is the load's last
    logic             spans;  // the beat has bytes in the row after lo
    logic             ends;   // the beat reaches the end of lo
  } ld_t;

  // Fills the fields that follow from p, nb and rem.
  function automatic ld_t ld_fill(
    input ld_t s
  );
    ld_t r;
    logic [4:0] sum;
    r = s;
    sum = {1'b0, s.p} + {s.nb, 1'b0};
    r.ph = 4'd1 << s.p[3:2];
    r.pl = 4'd1 << s.p[1:0];
    for (int q = 1; q < 16; q++) begin
      r.keep[q] = (s.rem[REM_W-1:4] != '0) || (q[3:0] <= s.rem[3:0]);
    end
    r.last = s.rem < {{(REM_W-5){1'b0}}, s.nb, 1'b0};
    r.spans = sum > 5'd16;
    r.ends = sum[4];
    return r;
  endfunction

  // State of a load at its first row.
  function automatic ld_t ld_start(
    input logic [3:0] off,
    input logic [1:0] eew,
    input logic [1:0] sew,
    input logic       sext,
    input logic [6:0] cnt
  );
    ld_t r;
    logic [1:0] d;
    int m;
    d = sew - eew;
    r = '0;
    r.p = off;
    r.nb = 4'd8 >> d;
    r.rem = ({{(REM_W-7){1'b0}}, cnt} << eew) - 1'b1;
    m = 0;
    for (int e = 0; e < 4; e++) begin
      for (int w = e; w < 4; w++) begin
        r.mode[m] = (eew == e[1:0]) && (sew == w[1:0]);
        m = m + 1;
      end
    end
    r.sext = sext;
    return ld_fill(r);
  endfunction

  // State of a load after a beat that is not its last.
  function automatic ld_t ld_step(
    input ld_t s
  );
    ld_t r;
    r = s;
    r.p = s.p + {s.nb[3:1], 1'b0};
    r.rem = s.rem - {{(REM_W-5){1'b0}}, s.nb, 1'b0};
    return ld_fill(r);
  endfunction

  // Window: lo is the row where the next beat starts, hi the row after it.
  logic         lo_v;
  logic         lo_last;
  logic [127:0] lo_data;
  logic         hi_v;
  logic         hi_first;
  logic         hi_last;
  logic [127:0] hi_data;
  logic [3:0]   hi_off;
  logic [1:0]   hi_eew;
  logic [1:0]   hi_sew;
  logic         hi_sext;
  logic [6:0]   hi_cnt;

  // Load state.
  ld_t          cur;

  // Skid buffer behind the output register.
  logic         skid_v;
  logic [127:0] skid_data;
  logic         skid_last;

  // Registered in_ready.
  logic         in_ready_q;

  // Control of the current beat.
  logic need_hi;
  logic adv;
  logic drop_hi;
  logic fire;
  logic take;

  // The beat's bytes in the row after lo belong to the load only if lo is
  // not its last row.
  assign need_hi = !lo_last && cur.spans;
  // The beat uses up lo.
  assign adv = cur.last || cur.ends;
  // The last beat also uses up hi, the load's last row.
  assign drop_hi = cur.last && need_hi;
  assign fire = lo_v && (!need_hi || hi_v) && !skid_v;
  assign take = in_valid && in_ready_q;
  assign in_ready = in_ready_q;

  // Window moves.
  logic consume;
  logic lo_keep;
  logic hi_to_lo;
  logic occ_lo;
  logic in_to_lo;
  logic in_to_hi;
  logic lo_v_n;
  logic hi_v_n;

  assign consume = fire && adv;
  assign lo_keep = lo_v && !consume;
  assign hi_to_lo = consume && hi_v && !drop_hi;
  assign occ_lo = lo_keep || hi_to_lo;
  assign in_to_lo = take && !occ_lo;
  assign in_to_hi = take && occ_lo;
  assign lo_v_n = occ_lo || take;
  assign hi_v_n = (lo_keep && hi_v) || in_to_hi;

  // Load state: that of a load's first row as it enters lo, else moved on
  // by each beat.
  ld_t  start_hi;
  ld_t  start_in;
  ld_t  step;
  ld_t  cur_n;
  logic cur_en;

  assign start_hi = ld_start(hi_off, hi_eew, hi_sew, hi_sext, hi_cnt);
  assign start_in = ld_start(in_off, in_eew, in_sew, in_sext, in_cnt);
  assign step = ld_step(cur);

  always_comb begin
    if (hi_to_lo && hi_first) begin
      cur_n = start_hi;
    end else if (in_to_lo && in_first) begin
      cur_n = start_in;
    end else if (fire) begin
      cur_n = step;
    end else begin
      cur_n = cur;
    end
  end

  assign cur_en = (hi_to_lo && hi_first) || (in_to_lo && in_first) || fire;

  // Output register and skid buffer.
  logic out_free;
  logic out_en;
  logic skid_en;
  logic exl_valid_n;
  logic skid_v_n;

  assign out_free = !exl_valid || exl_ready;
  assign out_en = out_free && (skid_v || fire);
  assign skid_en = !out_free && fire;
  assign exl_valid_n = !out_free || skid_v || fire;
  assign skid_v_n = !out_free && (skid_v || fire);

  // in_ready of the next cycle: room for a row once that cycle's beat has
  // fired. With hi full, lo is full too and the beat needs nothing more.
  logic in_ready_n;

  assign in_ready_n = !hi_v_n || (!skid_v_n && (cur_n.last || cur_n.ends));

  // Rotate the window by p: first by 4*p[3:2] bytes, then by p[1:0].
  logic [255:0] win;
  logic [159:0] rot4;
  logic [127:0] rot;
  logic [127:0] rb;

  assign win = {hi_data, lo_data};

  always_comb begin
    rot4 = '0;
    for (int k = 0; k < 4; k++) begin
      rot4 = rot4 | (win[32*k +: 160] & {160{cur.ph[k]}});
    end
  end

  always_comb begin
    rot = '0;
    for (int k = 0; k < 4; k++) begin
      rot = rot | (rot4[8*k +: 128] & {128{cur.pl[k]}});
    end
  end

  // Clear the bytes past the end of the load.
  always_comb begin
    rb[7:0] = rot[7:0];
    for (int q = 1; q < 16; q++) begin
      rb[8*q +: 8] = rot[8*q +: 8] & {8{cur.keep[q]}};
    end
  end

  // Extend. For the pair (e, w), byte j of the beat lies in slot j >> w at
  // position j mod 2**w. Positions below 2**e take byte
  // (slot << e) + position of rb; the others repeat the element's sign bit
  // if sext, else are 0.
  logic [127:0] beat_data;

  always_comb begin
    int m;
    beat_data = '0;
    m = 0;
    for (int e = 0; e < 4; e++) begin
      for (int w = e; w < 4; w++) begin
        for (int j = 0; j < 16; j++) begin
          if ((j % (1 << w)) < (1 << e)) begin
            beat_data[8*j +: 8] = beat_data[8*j +: 8] | (rb[8*(((j >> w) << e) + (j % (1 << w))) +: 8] & {8{cur.mode[m]}});
          end else begin
            beat_data[8*j +: 8] = beat_data[8*j +: 8] | {8{cur.mode[m] && cur.sext && rb[8*(((j >> w) << e) + (1 << e) - 1) + 7]}};
          end
        end
        m = m + 1;
      end
    end
  end

  // Control registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_v <= 1'b0;
      hi_v <= 1'b0;
      exl_valid <= 1'b0;
      skid_v <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      lo_v <= lo_v_n;
      hi_v <= hi_v_n;
      exl_valid <= exl_valid_n;
      skid_v <= skid_v_n;
      in_ready_q <= in_ready_n;
    end
  end

  // lo row.
  always_ff @(posedge clk) begin
    if (hi_to_lo) begin
      lo_data <= hi_data;
      lo_last <= hi_last;
    end else if (in_to_lo) begin
      lo_data <= in_data;
      lo_last <= in_last;
    end
  end

  // hi row.
  always_ff @(posedge clk) begin
    if (in_to_hi) begin
      hi_data <= in_data;
      hi_first <= in_first;
      hi_last <= in_last;
      hi_off <= in_off;
      hi_eew <= in_eew;
      hi_sew <= in_sew;
      hi_sext <= in_sext;
      hi_cnt <= in_cnt;
    end
  end

  // Load state.
  always_ff @(posedge clk) begin
    if (cur_en) begin
      cur <= cur_n;
    end
  end

  // Output register.
  always_ff @(posedge clk) begin
    if (out_en) begin
      if (skid_v) begin
        exl_data <= skid_data;
        exl_last <= skid_last;
      end else begin
        exl_data <= beat_data;
        exl_last <= cur.last;
      end
    end
  end

  // Skid buffer.
  always_ff @(posedge clk) begin
    if (skid_en) begin
      skid_data <= beat_data;
      skid_last <= cur.last;
    end
  end

endmodule
