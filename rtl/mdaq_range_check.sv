// Store-range table and hazard decision (stage C2 of the command pipeline).
//
// The table has 32 entries. Each entry holds the inclusive range [lo, hi] of a
// legal load or store, its kind, its queue and its descriptor sequence number
// (6 bits): the number of descriptors of that queue that were decided before
// it. Commands are issued in order and every decided command except a
// no-length one takes one descriptor, so this number equals the descriptor
// allocation count that mdaq_issue gives the operation.
//
// C2: the command in the C1 result register of mdaq_cmd_in is compared with
// every live entry in one cycle. A load is compared with store entries; a
// store with store and load entries. Two ranges overlap when
// lo <= e.hi and e.lo <= hi. The range arrives in four copies, one for each
// group of eight entries, so that no register drives more than eight
// comparators. The overlap bits are ORed and the decision is registered at
// the end of C2 in the decision register. A legal command takes the lowest
// free entry at the end of its C2, whatever the decision, so a command that
// is checked in the next cycle sees it (doc/interface.rst, section 4).
//
// A held command stays in the decision register (the hold slot) with the
// mask of the entries that it overlapped. Each mask bit clears when its entry
// retires; the command is released when the mask is empty.
//
// Retirement: mdaq_issue gives, per queue, the count of descriptors that have
// completed in every lane (modulo 64). An entry with sequence s of queue q is
// pending while ((s - done_q) mod 64) < 32. The test is registered, so an
// entry is freed, and its bit cleared from a hold mask, in the cycle after
// the cycle whose done_q shows its completion. At most 16 descriptors of one
// queue are outstanding in the lanes and at most 3 more wait between C2 and
// the lanes, so a pending entry is never more than 19 ahead of done_q. done_q
// grows by at most 17 in one cycle, so the first value of done_q that passes
// an entry passes it by at most 17, and that value's test frees the entry;
// the test cannot confuse the two cases.
//
// Stalls: C2 (and through it C1 and C0) waits when the registered table-full
// flag is set, or when the decision register is occupied and does not move
// on in this cycle. Both come from registers: the compare of the current
// cycle never stalls the pipeline. Null and no-length commands never enter
// the table and are never held, but wait like the others so that the order
// of commands is kept. A no-length command is consumed at C2. A null command
// takes no rows: its run length is set to 0 here.
module mdaq_range_check (
  input  logic                        clk,
  input  logic                        rst_n,
  // The command in C2 (the C1 result register of mdaq_cmd_in).
  input  logic                        c2_valid,
  input  logic                        c2_legal,
  input  logic                        c2_null,
  input  logic                        c2_nolen,
  input  logic                        c2_store,
  input  logic [1:0]                  c2_queue,
  input  logic [1:0]                  c2_eew,
  input  logic [1:0]                  c2_sew,
  input  logic                        c2_sext,
  input  logic [8:0]                  c2_vl,
  input  logic [mdaq_pkg::RUN_W-1:0]  c2_rows,
  input  logic [4*mdaq_pkg::AW-1:0]   c2_lo,
  input  logic [4*mdaq_pkg::AW-1:0]   c2_hi,
  output logic                        c2_adv,
  output logic                        c2_stall,
  // Completed descriptors per queue, the minimum over lanes (mdaq_issue).
  input  logic [mdaq_pkg::DCNT_W-1:0] done_ldq0,
  input  logic [mdaq_pkg::DCNT_W-1:0] done_ldq1,
  input  logic [mdaq_pkg::DCNT_W-1:0] done_sdq,
  // The decision register, released commands to mdaq_issue.
  input  logic                        dq_room,
  output logic                        dq_push,
  output logic                        dq_store,
  output logic                        dq_null,
  output logic [1:0]                  dq_queue,
  output logic [1:0]                  dq_eew,
  output logic [1:0]                  dq_sew,
  output logic                        dq_sext,
  output logic [8:0]                  dq_vl,
  output logic [mdaq_pkg::RUN_W-1:0]  dq_rows,
  output logic [mdaq_pkg::AW-1:0]     dq_base,
  // Status.
  output logic                        held,
  output logic                        table_full,
  output logic                        busy
);

  localparam int N = mdaq_pkg::TABLE;
  localparam int AW = mdaq_pkg::AW;
  localparam int DW = mdaq_pkg::DCNT_W;
  localparam int GROUP = 8;
  // The magnitude compare works on address bytes.
  localparam int NB = AW / 8;

  // a <= b for 48-bit addresses: each byte compares alone, then a is greater
  // if some byte is greater and every byte above it is equal. This keeps the
  // compare to a byte compare and a six-input priority term.
  function automatic logic addr_le(input logic [AW-1:0] a, input logic [AW-1:0] b);
    logic [NB-1:0] gt_b;
    logic [NB-1:0] eq_b;
    logic          gt;
    logic          above_eq;
    for (int i = 0; i < NB; i++) begin
      gt_b[i] = a[8*i +: 8] > b[8*i +: 8];
      eq_b[i] = a[8*i +: 8] == b[8*i +: 8];
    end
    gt = 1'b0;
    above_eq = 1'b1;
    for (int i = NB - 1; i >= 0; i--) begin
      gt = gt | (above_eq & gt_b[i]);
      above_eq = above_eq & eq_b[i];
    end
    return ~gt;
  endfunction

  // Table entries.
  logic [N-1:0]    e_valid;
  logic [AW-1:0]   e_lo [N];
  logic [AW-1:0]   e_hi [N];
  logic [N-1:0]    e_store;
  logic [1:0]      e_queue [N];
  logic [DW-1:0]   e_seq [N];

  // Registered table-full flag.
  logic            full_q;

  // Descriptor sequence counters, one per queue.
  logic [DW-1:0]   seq_ldq0;
  logic [DW-1:0]   seq_ldq1;
  logic [DW-1:0]   seq_sdq;
  logic [DW-1:0]   c2_seq;

  // Decision register (hold slot).
  logic            d_valid;
  logic            d_held;
  logic [N-1:0]    d_mask;
  logic            d_store;
  logic            d_null;
  logic [1:0]      d_queue;
  logic [1:0]      d_eew;
  logic [1:0]      d_sew;
  logic            d_sext;
  logic [8:0]      d_vl;
  logic [mdaq_pkg::RUN_W-1:0] d_rows;
  logic [AW-1:0]   d_base;

  // Registered pending test of each entry.
  logic [N-1:0]    pend_q;

  // Combinational signals of this cycle.
  logic [N-1:0]    live;
  logic [N-1:0]    ov;
  logic            ov_any;
  logic [N-1:0]    free_first;
  logic [N-1:0]    ins;
  logic [N-1:0]    valid_next;
  logic [N-1:0]    mask_live;
  logic            d_move;
  logic            c2_load;

  // An entry is live while it is valid and its operation is pending. The
  // pending test is registered: pend_q holds the test of the previous
  // cycle's completed counts, and a newly inserted entry is pending. An entry
  // thus retires one cycle after its operation's completion is seen, and the
  // compare of C2 reads one flop for it.
  for (genvar e = 0; e < N; e++) begin : g_live
    logic [DW-1:0] done_e;
    logic [DW-1:0] ahead;
    always_comb begin
      case (e_queue[e])
        mdaq_pkg::Q_LDQ0: done_e = done_ldq0;
        mdaq_pkg::Q_LDQ1: done_e = done_ldq1;
        default: done_e = done_sdq;
      endcase
    end
    assign ahead = e_seq[e] - done_e;
    // No reset: live reads pend_q only with the entry's valid bit.
    always_ff @(posedge clk) begin
      pend_q[e] <= ins[e] | ~ahead[DW-1];
    end
    assign live[e] = e_valid[e] & pend_q[e];
  end

  // The compare: entry e uses the copy of the range of its group.
  for (genvar e = 0; e < N; e++) begin : g_cmp
    localparam int G = e / GROUP;
    logic [AW-1:0] lo_g;
    logic [AW-1:0] hi_g;
    logic          kinds;
    logic          lo_le_ehi;
    logic          elo_le_hi;
    assign lo_g = c2_lo[G*AW +: AW];
    assign hi_g = c2_hi[G*AW +: AW];
    // Only a legal command is checked; a load meets store entries only.
    assign kinds = c2_legal & (c2_store | e_store[e]);
    assign lo_le_ehi = addr_le(lo_g, e_hi[e]);
    assign elo_le_hi = addr_le(e_lo[e], hi_g);
    assign ov[e] = live[e] & kinds & lo_le_ehi & elo_le_hi;
  end

  assign ov_any = |ov;

  // The decision register moves on when it is released and mdaq_issue has
  // room; it is never released while held.
  assign d_move = d_valid & ~d_held & dq_room;

  // C2 advances from registered conditions only.
  assign c2_stall = full_q | (d_valid & ~d_move);
  assign c2_adv = c2_valid & ~c2_stall;
  assign c2_load = c2_adv & ~c2_nolen;

  // Lowest free entry (one-hot), and the insertion of a legal command.
  assign free_first = ~e_valid & (e_valid + 1'b1);
  assign ins = (c2_adv & c2_legal) ? free_first : '0;
  assign valid_next = (e_valid & live) | ins;

  assign mask_live = d_mask & live;

  always_comb begin
    case (c2_queue)
      mdaq_pkg::Q_LDQ0: c2_seq = seq_ldq0;
      mdaq_pkg::Q_LDQ1: c2_seq = seq_ldq1;
      default: c2_seq = seq_sdq;
    endcase
  end

  // Valid bits and the full flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= '0;
      full_q <= 1'b0;
    end else begin
      e_valid <= valid_next;
      full_q <= &valid_next;
    end
  end

  // Entry contents, loaded only on insertion. They carry no reset: the valid
  // bits qualify them, and leaving 3,400 flops off the synchronous reset
  // keeps the reset net and the clock-gate enables short.
  for (genvar e = 0; e < N; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (ins[e]) begin
        e_lo[e] <= c2_lo[(e / GROUP)*AW +: AW];
        e_hi[e] <= c2_hi[(e / GROUP)*AW +: AW];
        e_store[e] <= c2_store;
        e_queue[e] <= c2_queue;
        e_seq[e] <= c2_seq;
      end
    end
  end

  // Sequence counters: every command that leaves C2, but no-length ones,
  // takes one descriptor of its queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_ldq0 <= '0;
      seq_ldq1 <= '0;
      seq_sdq <= '0;
    end else if (c2_load) begin
      case (c2_queue)
        mdaq_pkg::Q_LDQ0: seq_ldq0 <= seq_ldq0 + 1'b1;
        mdaq_pkg::Q_LDQ1: seq_ldq1 <= seq_ldq1 + 1'b1;
        default: seq_sdq <= seq_sdq + 1'b1;
      endcase
    end
  end

  // Decision register: valid, hold flag and mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_held <= 1'b0;
      d_mask <= '0;
    end else if (c2_load) begin
      d_valid <= 1'b1;
      d_held <= ov_any;
      d_mask <= ov;
    end else if (d_move) begin
      d_valid <= 1'b0;
    end else if (d_held) begin
      d_held <= |mask_live;
      d_mask <= mask_live;
    end
  end

  // Decision register: the command's fields, loaded with the decision. No
  // reset: d_valid qualifies them.
  always_ff @(posedge clk) begin
    if (c2_load) begin
      d_store <= c2_store;
      d_null <= c2_null;
      d_queue <= c2_queue;
      d_eew <= c2_eew;
      d_sew <= c2_sew;
      d_sext <= c2_sext;
      d_vl <= c2_vl;
      d_rows <= c2_null ? '0 : c2_rows;
      d_base <= c2_lo[AW-1:0];
    end
  end

  assign dq_push = d_move;
  assign dq_store = d_store;
  assign dq_null = d_null;
  assign dq_queue = d_queue;
  assign dq_eew = d_eew;
  assign dq_sew = d_sew;
  assign dq_sext = d_sext;
  assign dq_vl = d_vl;
  assign dq_rows = d_rows;
  assign dq_base = d_base;

  assign held = d_held;
  assign table_full = full_q;
  assign busy = d_valid | (|e_valid);

  // A mask bit is set only for a valid entry, and a held command has one.
  a_mask_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (d_mask & ~e_valid) == '0);
  a_held_mask: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    d_held |-> (d_valid && (d_mask != '0)));
  // A legal command never finds the table full when it is inserted.
  a_insert_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (c2_adv && c2_legal) |-> (free_first != '0));

endmodule
