--- a/rtl/mdaq_cmd_in.sv
+++ b/rtl/mdaq_cmd_in.sv
@@ -1,20 +1,6 @@
-// Command input (stages C0 and C1 of the command pipeline).
-//
-// C0: the handshake on cmd_ and the input register, with a skid buffer so
-// that cmd_ready comes from a flop. cmd_ready is 0 in reset, while
-// cfg_cmd_enable is 0, and while the skid buffer is full.
-//
-// C1: decode (doc/interface.rst, sections 2, 3.1 and 3.2). The rules are
-// checked in the order of the table of section 3.2; the first that applies
-// gives the class (legal, null or no-length) and the error code. The range is
-// lo = base and hi = base + vl*EB - 1, a 48-bit add whose carry out is code
-// 7. The run length is R = ceil((off + min(vl, N_EL)*EB) / 16) (for a null
-// command mdaq_range_check replaces it by 0). The C1 result register holds lo
-// and hi four times, one copy for each group of eight entries of the range
-// table.
-//
-// The C1 result register is the input of stage C2 (mdaq_range_check), which
-// says by c2_adv when the command leaves it.
+// ============================================================================
+// mdaq_cmd_in.sv: command port, input register and decode
+// ============================================================================
 module mdaq_cmd_in (
   input  logic                        clk,
   input  logic                        rst_n,
@@ -23,8 +9,12 @@
   input  logic                        cmd_valid,
   output logic                        cmd_ready,
   input  logic [127:0]                cmd_data,
+  // Room in mdaq_range_check's decision queue and table.
+  input  logic [2:0]                  dq_used,
+  input  logic                        dq_pop,
+  input  logic [4:0]                  table_room,
+  input  logic                        table_ins,
   // The command in C2.
-  input  logic                        c2_adv,
   output logic                        c2_valid,
   output logic                        c2_legal,
   output logic                        c2_null,
@@ -49,17 +39,22 @@
   localparam int AW = mdaq_pkg::AW;
   localparam int RW = mdaq_pkg::RUN_W;
   localparam int N_EL = mdaq_pkg::N_EL;
+  // Places for decided commands in mdaq_range_check: the five entries of
+  // its decision queue, which the command in its decision register is
+  // counted against too.
+  localparam int DQ = 5;
 
-  // C0: input register and skid buffer.
+  // C0: input register.
   logic         ready_q;
   logic         m_valid;
   logic [127:0] m_data;
-  logic         s_valid;
-  logic [127:0] s_data;
   logic         take;
-  logic         m_free;
-  logic         s_valid_next;
   logic         evt_cmd_q;
+  logic [2:0]   ahead;
+  logic [2:0]   ahead_table;
+  logic [3:0]   dq_after;
+  logic         room_dq;
+  logic         room_table;
 
   // C1 decode of the input register.
   logic         f_kind;
@@ -111,42 +106,44 @@
 
   // ------------------------------------------------------------------ C0
 
+  // C1 and C2 never wait: the input register moves on every cycle.
   assign take = cmd_valid & ready_q;
-  assign c1_load = m_valid & (~c1_valid | c2_adv);
-  assign m_free = ~m_valid | c1_load;
-  assign s_valid_next = s_valid ? ~m_free : (take & ~m_free);
+  assign c1_load = m_valid;
+
+  // cmd_ready for the next cycle. The commands that can still reach C2
+  // before the one that it admits: the one in C1 (m_valid) and the one that
+  // may be taken in this cycle (counted as taken while ready_q is 1). The
+  // queue's count after this edge (dq_used, less one if its head leaves,
+  // dq_pop, which comes last) already holds the one now in C2. The table's
+  // free count (table_room, a thermometer code: bit k-1 for k or more) is
+  // of two cycles before: the legal command then in C2 (table_ins) and the
+  // legal one now in C2 have taken an entry since. Places freed on the way
+  // only add room.
+  assign ahead = {2'd0, m_valid} + {2'd0, ready_q};
+  assign ahead_table = ahead + {2'd0, table_ins} + {2'd0, c1_valid & c1_legal};
+  assign dq_after = {1'b0, dq_used} + {1'b0, ahead};
+  assign room_dq = dq_pop ? (dq_after < 4'(DQ + 1)) : (dq_after < 4'(DQ));
+  assign room_table = table_room[ahead_table];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ready_q <= 1'b0;
       m_valid <= 1'b0;
-      s_valid <= 1'b0;
       evt_cmd_q <= 1'b0;
     end else begin
-      ready_q <= cfg_cmd_enable & ~s_valid_next;
-      s_valid <= s_valid_next;
+      ready_q <= cfg_cmd_enable & room_dq & room_table;
+      m_valid <= take;
       evt_cmd_q <= take;
-      if (m_free) begin
-        m_valid <= s_valid | take;
-      end
     end
   end
 
-  // Data registers of C0 carry no reset: their valid bits qualify them.
+  // Data register of C0 carries no reset: m_valid qualifies it.
   always_ff @(posedge clk) begin
-    if (m_free & s_valid) begin
-      m_data <= s_data;
-    end else if (m_free & take) begin
+    if (take) begin
       m_data <= cmd_data;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (take & ~m_free) begin
-      s_data <= cmd_data;
-    end
-  end
-
   assign cmd_ready = ready_q;
   assign evt_cmd = evt_cmd_q;
 
@@ -224,7 +221,7 @@
     if (!rst_n) begin
       c1_valid <= 1'b0;
     end else begin
-      c1_valid <= c1_load | (c1_valid & ~c2_adv);
+      c1_valid <= c1_load;
     end
   end
 
@@ -273,10 +270,10 @@
 
   // A malformed command is reported when it leaves C2, with its code and
   // bits [31:0] of the command, rebuilt from the C1 fields.
-  assign evt_malformed = c2_adv & ~c1_legal;
+  assign evt_malformed = c1_valid & ~c1_legal;
   assign mal_code = {1'b0, c1_code};
   assign mal_cmd = {c1_lo[0][15:0], c1_vl, c1_sext, c1_sew_raw, c1_eew, c1_stream, c1_kind};
 
-  assign busy = m_valid | s_valid | c1_valid;
+  assign busy = m_valid | c1_valid;
 
 endmodule
--- a/rtl/mdaq_range_check.sv
+++ b/rtl/mdaq_range_check.sv
@@ -1,44 +1,6 @@
-// Store-range table and hazard decision (stage C2 of the command pipeline).
-//
-// The table has 32 entries. Each entry holds the inclusive range [lo, hi] of a
-// legal load or store, its kind, its queue and its descriptor sequence number
-// (6 bits): the number of descriptors of that queue that were decided before
-// it. Commands are issued in order and every decided command except a
-// no-length one takes one descriptor, so this number equals the descriptor
-// allocation count that mdaq_issue gives the operation.
-//
-// C2: the command in the C1 result register of mdaq_cmd_in is compared with
-// every live entry in one cycle. A load is compared with store entries; a
-// store with store and load entries. Two ranges overlap when
-// lo <= e.hi and e.lo <= hi. The range arrives in four copies, one for each
-// group of eight entries, so that no register drives more than eight
-// comparators. The overlap bits are ORed and the decision is registered at
-// the end of C2 in the decision register. A legal command takes the lowest
-// free entry at the end of its C2, whatever the decision, so a command that
-// is checked in the next cycle sees it (doc/interface.rst, section 4).
-//
-// A held command stays in the decision register (the hold slot) with the
-// mask of the entries that it overlapped. Each mask bit clears when its entry
-// retires; the command is released when the mask is empty.
-//
-// Retirement: mdaq_issue gives, per queue, the count of descriptors that have
-// completed in every lane (modulo 64). An entry with sequence s of queue q is
-// pending while ((s - done_q) mod 64) < 32. The test is registered, so an
-// entry is freed, and its bit cleared from a hold mask, in the cycle after
-// the cycle whose done_q shows its completion. At most 16 descriptors of one
-// queue are outstanding in the lanes and at most 3 more wait between C2 and
-// the lanes, so a pending entry is never more than 19 ahead of done_q. done_q
-// grows by at most 17 in one cycle, so the first value of done_q that passes
-// an entry passes it by at most 17, and that value's test frees the entry;
-// the test cannot confuse the two cases.
-//
-// Stalls: C2 (and through it C1 and C0) waits when the registered table-full
-// flag is set, or when the decision register is occupied and does not move
-// on in this cycle. Both come from registers: the compare of the current
-// cycle never stalls the pipeline. Null and no-length commands never enter
-// the table and are never held, but wait like the others so that the order
-// of commands is kept. A no-length command is consumed at C2. A null command
-// takes no rows: its run length is set to 0 here.
+// ============================================================================
+// mdaq_range_check.sv: store-range table, hazard check and decision queue
+// ============================================================================
 module mdaq_range_check (
   input  logic                        clk,
   input  logic                        rst_n,
@@ -56,13 +18,16 @@
   input  logic [mdaq_pkg::RUN_W-1:0]  c2_rows,
   input  logic [4*mdaq_pkg::AW-1:0]   c2_lo,
   input  logic [4*mdaq_pkg::AW-1:0]   c2_hi,
-  output logic                        c2_adv,
-  output logic                        c2_stall,
   // Completed descriptors per queue, the minimum over lanes (mdaq_issue).
   input  logic [mdaq_pkg::DCNT_W-1:0] done_ldq0,
   input  logic [mdaq_pkg::DCNT_W-1:0] done_ldq1,
   input  logic [mdaq_pkg::DCNT_W-1:0] done_sdq,
-  // The decision register, released commands to mdaq_issue.
+  // Room for the commands between C0 and C2 (to mdaq_cmd_in's cmd_ready).
+  output logic [2:0]                  dq_used,
+  output logic                        dq_pop,
+  output logic [4:0]                  table_room,
+  output logic                        table_ins,
+  // The decision queue's head, released commands to mdaq_issue.
   input  logic                        dq_room,
   output logic                        dq_push,
   output logic                        dq_store,
@@ -84,6 +49,10 @@
   localparam int AW = mdaq_pkg::AW;
   localparam int DW = mdaq_pkg::DCNT_W;
   localparam int GROUP = 8;
+  // Decision queue entries; mdaq_cmd_in's cmd_ready counts against this.
+  localparam int DQ = 5;
+  localparam int PW = 3;
+  localparam int RW = mdaq_pkg::RUN_W;
   // The magnitude compare works on address bytes.
   localparam int NB = AW / 8;
 
@@ -108,6 +77,35 @@
     return ~gt;
   endfunction
 
+  // Thermometer code of the ones among four bits: bit k-1 set when at least
+  // k of them are 1 (k = 1 to 4; bit 4 is 0).
+  function automatic logic [4:0] free_therm4(input logic [3:0] f);
+    logic [4:0] t;
+    t[0] = |f;
+    t[1] = (f[0] & f[1]) | (f[0] & f[2]) | (f[0] & f[3]) | (f[1] & f[2]) | (f[1] & f[3]) | (f[2] & f[3]);
+    t[2] = (f[0] & f[1] & f[2]) | (f[0] & f[1] & f[3]) | (f[0] & f[2] & f[3]) | (f[1] & f[2] & f[3]);
+    t[3] = &f;
+    t[4] = 1'b0;
+    return t;
+  endfunction
+
+  // The sum of two thermometer codes, saturated at 5: at least k when at
+  // least i in a and k - i in b for some i.
+  function automatic logic [4:0] therm_add(input logic [4:0] a, input logic [4:0] b);
+    logic [5:0] ax;
+    logic [5:0] bx;
+    logic [4:0] t;
+    ax = {a, 1'b1};
+    bx = {b, 1'b1};
+    for (int k = 1; k <= 5; k++) begin
+      t[k-1] = 1'b0;
+      for (int i = 0; i <= k; i++) begin
+        t[k-1] = t[k-1] | (ax[i] & bx[k-i]);
+      end
+    end
+    return t;
+  endfunction
+
   // Table entries.
   logic [N-1:0]    e_valid;
   logic [AW-1:0]   e_lo [N];
@@ -117,7 +115,6 @@
   logic [DW-1:0]   e_seq [N];
 
   // Registered table-full flag.
-  logic            full_q;
 
   // Descriptor sequence counters, one per queue.
   logic [DW-1:0]   seq_ldq0;
@@ -125,9 +122,9 @@
   logic [DW-1:0]   seq_sdq;
   logic [DW-1:0]   c2_seq;
 
-  // Decision register (hold slot).
+  // Decision register: the decision of the command that left C2 (its
+  // overlap mask) and its fields; it moves into the queue at the next edge.
   logic            d_valid;
-  logic            d_held;
   logic [N-1:0]    d_mask;
   logic            d_store;
   logic            d_null;
@@ -136,22 +133,51 @@
   logic [1:0]      d_sew;
   logic            d_sext;
   logic [8:0]      d_vl;
-  logic [mdaq_pkg::RUN_W-1:0] d_rows;
+  logic [RW-1:0]   d_rows;
   logic [AW-1:0]   d_base;
 
+  // Decision queue: DQ entries in order, each with its mask, hold flag and
+  // the command's fields.
+  logic [DQ-1:0]   q_valid;
+  logic [N-1:0]    q_mask [DQ];
+  logic            q_store [DQ];
+  logic            q_null [DQ];
+  logic [1:0]      q_queue [DQ];
+  logic [1:0]      q_eew [DQ];
+  logic [1:0]      q_sew [DQ];
+  logic            q_sext [DQ];
+  logic [8:0]      q_vl [DQ];
+  logic [RW-1:0]   q_rows [DQ];
+  logic [AW-1:0]   q_base [DQ];
+  logic [DQ-1:0]   q_held;
+  logic [PW-1:0]   q_wp;
+  logic [PW-1:0]   q_rp;
+  logic [2:0]      q_cnt;
+
   // Registered pending test of each entry.
   logic [N-1:0]    pend_q;
 
   // Combinational signals of this cycle.
   logic [N-1:0]    live;
   logic [N-1:0]    ov;
-  logic            ov_any;
   logic [N-1:0]    free_first;
+  logic [N/GROUP-1:0] group_full;
   logic [N-1:0]    ins;
   logic [N-1:0]    valid_next;
-  logic [N-1:0]    mask_live;
-  logic            d_move;
   logic            c2_load;
+  logic            q_pop;
+  logic            head_held;
+  logic            head_valid;
+  logic [DQ-1:0]   held_now;
+  logic [N-1:0]    d_live;
+  logic [DQ-1:0]   q_write;
+  logic [2:0]      q_cnt_next;
+  logic [4:0]      room_grp [N / 4];
+  logic [4:0]      room_half [N / 8];
+  logic [4:0]      room_quarter [N / 16];
+  logic [4:0]      room_all;
+  logic [4:0]      room_q;
+  logic            ins_q;
 
   // An entry is live while it is valid and its operation is pending. The
   // pending test is registered: pend_q holds the test of the previous
@@ -193,23 +219,121 @@
     assign ov[e] = live[e] & kinds & lo_le_ehi & elo_le_hi;
   end
 
-  assign ov_any = |ov;
+  // C2 never waits: cmd_ready admits a command only when every command
+  // between C0 and C2 has a place in the decision register and queue and in
+  // the table. A command that is not no-length enters the decision register
+  // at the end of its C2, and the queue at the next edge.
+  assign c2_load = c2_valid & ~c2_nolen;
+
+  // A command is held while its mask names a live table entry: the mask,
+  // registered at the end of C2, is the decision, and it loses each bit
+  // whose table entry retires. The queue's hold flag (q_held) registers
+  // this test, so that the head's test reads one flop.
+  assign d_live = d_mask & live;
+
+  for (genvar i = 0; i < DQ; i++) begin : g_held
+    assign held_now[i] = |(q_mask[i] & live);
+  end
+
+  // The head leaves for mdaq_issue when it is not held and mdaq_issue has
+  // room; the entries behind it wait (in-order issue).
+  // The head's flags and fields, selected by the read pointer (0 to DQ-1;
+  // the selection names each entry, so no read falls past the queue).
+  always_comb begin
+    head_held = 1'b0;
+    head_valid = 1'b0;
+    dq_store = 1'b0;
+    dq_null = 1'b0;
+    dq_queue = '0;
+    dq_eew = '0;
+    dq_sew = '0;
+    dq_sext = 1'b0;
+    dq_vl = '0;
+    dq_rows = '0;
+    dq_base = '0;
+    for (int i = 0; i < DQ; i++) begin
+      if (q_rp == PW'(i)) begin
+        head_held = q_held[i];
+        head_valid = q_valid[i];
+        dq_store = q_store[i];
+        dq_null = q_null[i];
+        dq_queue = q_queue[i];
+        dq_eew = q_eew[i];
+        dq_sew = q_sew[i];
+        dq_sext = q_sext[i];
+        dq_vl = q_vl[i];
+        dq_rows = q_rows[i];
+        dq_base = q_base[i];
+      end
+    end
+  end
+
+  assign q_pop = head_valid & ~head_held & dq_room;
+
+  for (genvar i = 0; i < DQ; i++) begin : g_write
+    assign q_write[i] = d_valid & (q_wp == PW'(i));
+  end
+
+  assign q_cnt_next = q_cnt + {2'd0, d_valid} - {2'd0, q_pop};
 
-  // The decision register moves on when it is released and mdaq_issue has
-  // room; it is never released while held.
-  assign d_move = d_valid & ~d_held & dq_room;
-
-  // C2 advances from registered conditions only.
-  assign c2_stall = full_q | (d_valid & ~d_move);
-  assign c2_adv = c2_valid & ~c2_stall;
-  assign c2_load = c2_adv & ~c2_nolen;
-
-  // Lowest free entry (one-hot), and the insertion of a legal command.
-  assign free_first = ~e_valid & (e_valid + 1'b1);
-  assign ins = (c2_adv & c2_legal) ? free_first : '0;
+  // Lowest free entry (one-hot), and the insertion of a legal command. The
+  // entry is free, every entry below it in its group of eight is taken, and
+  // so is every lower group: two short AND terms in place of a carry chain,
+  // since the insertion enables the entries' clock gates, which sample
+  // their enable early.
+  for (genvar g = 0; g < N / GROUP; g++) begin : g_full8
+    assign group_full[g] = &e_valid[GROUP*g +: GROUP];
+  end
+  for (genvar e = 0; e < N; e++) begin : g_first
+    localparam int G = e / GROUP;
+    localparam int B = e % GROUP;
+    logic below_taken;
+    logic groups_taken;
+    if (B == 0) begin : g_b0
+      assign below_taken = 1'b1;
+    end else begin : g_bn
+      assign below_taken = &e_valid[GROUP*G +: B];
+    end
+    if (G == 0) begin : g_g0
+      assign groups_taken = 1'b1;
+    end else begin : g_gn
+      assign groups_taken = &group_full[G-1:0];
+    end
+    assign free_first[e] = ~e_valid[e] & below_taken & groups_taken;
+  end
+  assign ins = (c2_valid & c2_legal) ? free_first : '0;
   assign valid_next = (e_valid & live) | ins;
 
-  assign mask_live = d_mask & live;
+  // Free table entries as a thermometer code saturated at 5, the most that
+  // cmd_ready asks for: bit k-1 is set when at least k entries are free.
+  // Groups of four, then pairs joined in three levels, and registered, so
+  // that cmd_ready reads the count of two cycles before, with the flag of
+  // the insertion at that cycle's end (ins_q).
+  for (genvar g = 0; g < N / 4; g++) begin : g_room4
+    assign room_grp[g] = free_therm4(~e_valid[4*g +: 4]);
+  end
+  for (genvar g = 0; g < N / 8; g++) begin : g_room8
+    assign room_half[g] = therm_add(room_grp[2*g], room_grp[2*g+1]);
+  end
+  for (genvar g = 0; g < N / 16; g++) begin : g_room16
+    assign room_quarter[g] = therm_add(room_half[2*g], room_half[2*g+1]);
+  end
+  assign room_all = therm_add(room_quarter[0], room_quarter[1]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      room_q <= '1;
+      ins_q <= 1'b0;
+    end else begin
+      room_q <= room_all;
+      ins_q <= c2_valid & c2_legal;
+    end
+  end
+
+  assign table_room = room_q;
+  assign table_ins = ins_q;
+  assign dq_used = q_cnt + {2'd0, d_valid} + {2'd0, c2_load};
+  assign dq_pop = q_pop;
 
   always_comb begin
     case (c2_queue)
@@ -219,14 +343,12 @@
     endcase
   end
 
-  // Valid bits and the full flag.
+  // Valid bits.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       e_valid <= '0;
-      full_q <= 1'b0;
     end else begin
       e_valid <= valid_next;
-      full_q <= &valid_next;
     end
   end
 
@@ -261,21 +383,18 @@
     end
   end
 
-  // Decision register: valid, hold flag and mask.
+  // Decision register: valid and mask. The mask of a command that waits
+  // here one cycle loses the bits of entries that retire in it when it
+  // moves into the queue.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       d_valid <= 1'b0;
-      d_held <= 1'b0;
       d_mask <= '0;
-    end else if (c2_load) begin
-      d_valid <= 1'b1;
-      d_held <= ov_any;
-      d_mask <= ov;
-    end else if (d_move) begin
-      d_valid <= 1'b0;
-    end else if (d_held) begin
-      d_held <= |mask_live;
-      d_mask <= mask_live;
+    end else begin
+      d_valid <= c2_load;
+      if (c2_load) begin
+        d_mask <= ov;
+      end
     end
   end
 
@@ -295,28 +414,105 @@
     end
   end
 
-  assign dq_push = d_move;
-  assign dq_store = d_store;
-  assign dq_null = d_null;
-  assign dq_queue = d_queue;
-  assign dq_eew = d_eew;
-  assign dq_sew = d_sew;
-  assign dq_sext = d_sext;
-  assign dq_vl = d_vl;
-  assign dq_rows = d_rows;
-  assign dq_base = d_base;
-
-  assign held = d_held;
-  assign table_full = full_q;
-  assign busy = d_valid | (|e_valid);
-
-  // A mask bit is set only for a valid entry, and a held command has one.
-  a_mask_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    (d_mask & ~e_valid) == '0);
-  a_held_mask: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    d_held |-> (d_valid && (d_mask != '0)));
+  // Queue pointers and count.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      q_wp <= '0;
+      q_rp <= '0;
+      q_cnt <= '0;
+    end else begin
+      q_cnt <= q_cnt_next;
+      if (d_valid) begin
+        q_wp <= (q_wp == PW'(DQ - 1)) ? '0 : q_wp + 1'b1;
+      end
+      if (q_pop) begin
+        q_rp <= (q_rp == PW'(DQ - 1)) ? '0 : q_rp + 1'b1;
+      end
+    end
+  end
+
+  // Each entry: valid, hold flag and mask, written from the decision
+  // register; the mask then loses each bit whose table entry retires, in
+  // the cycle in which the entry is freed, so that a bit never names a
+  // later owner.
+  for (genvar i = 0; i < DQ; i++) begin : g_entry_state
+    logic pop_i;
+    assign pop_i = q_pop & (q_rp == PW'(i));
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        q_valid[i] <= 1'b0;
+      end else if (q_write[i]) begin
+        q_valid[i] <= 1'b1;
+      end else if (pop_i) begin
+        q_valid[i] <= 1'b0;
+      end
+    end
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        q_held[i] <= 1'b0;
+      end else if (q_write[i]) begin
+        q_held[i] <= |d_live;
+      end else begin
+        q_held[i] <= held_now[i];
+      end
+    end
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        q_mask[i] <= '0;
+      end else if (q_write[i]) begin
+        q_mask[i] <= d_live;
+      end else begin
+        q_mask[i] <= q_mask[i] & live;
+      end
+    end
+  end
+
+  // Each entry's command fields, from the decision register. No reset:
+  // the entry's valid bit qualifies them.
+  for (genvar i = 0; i < DQ; i++) begin : g_entry_fields
+    always_ff @(posedge clk) begin
+      if (q_write[i]) begin
+        q_store[i] <= d_store;
+        q_null[i] <= d_null;
+        q_queue[i] <= d_queue;
+        q_eew[i] <= d_eew;
+        q_sew[i] <= d_sew;
+        q_sext[i] <= d_sext;
+        q_vl[i] <= d_vl;
+        q_rows[i] <= d_rows;
+        q_base[i] <= d_base;
+      end
+    end
+  end
+
+  assign dq_push = q_pop;
+
+  // A command waits on a hazard: the hold flag of a queue entry is set (a
+  // register, as the release's hold flag was; a command that the decision
+  // register holds shows from the next cycle, in the queue).
+  assign held = |q_held;
+  // All 32 entries in use.
+  assign table_full = &e_valid;
+  assign busy = d_valid | (|q_valid) | (|e_valid);
+
+  // A mask bit is set only for a valid table entry, and a held entry is
+  // valid.
+  a_d_mask_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    d_valid |-> ((d_mask & ~e_valid) == '0));
+  for (genvar i = 0; i < DQ; i++) begin : g_entry_checks
+    a_mask_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      (q_mask[i] & ~e_valid) == '0);
+    a_held_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      held_now[i] |-> q_valid[i]);
+  end
+  // The count matches the valid bits.
+  a_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    q_cnt == 3'($countones(q_valid)));
+  // A command that enters the queue finds a place: cmd_ready counted it.
+  a_push_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    d_valid |-> (q_cnt < 3'(DQ)));
   // A legal command never finds the table full when it is inserted.
   a_insert_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    (c2_adv && c2_legal) |-> (free_first != '0));
+    (c2_valid && c2_legal) |-> (free_first != '0));
 
 endmodule
--- a/rtl/mdaq_top.sv
+++ b/rtl/mdaq_top.sv
@@ -1,46 +1,6 @@
-// Madagascar-DAQ top: the command and issue path, the register stages along
-// the strip, the credits, the register block and LANES hardened lanes.
-// Ports as doc/interface.rst, sections 3 and 5 to 11.
-//
-// Command path (doc/interface.rst, section 4): mdaq_cmd_in (C0 input
-// register and skid buffer, C1 decode), mdaq_range_check (C2 compare with
-// the 32-entry range table, decision register and hold slot), mdaq_issue
-// (credit pools, in-order issue, alc_ descriptors) and mdaq_req_out (request
-// delay and the req_ port). mdaq_pipe carries alc_ to the lanes and rel_
-// and evt_ back; mdaq_rcrd grants the load-return credits.
-//
-// Clocks. mdaq_range_check, mdaq_issue and mdaq_req_out run on a gated copy
-// of clk_core. Its gate is enabled from a register next to it, which is 1
-// while any unit of the command path holds work: a command in C0 or C1, a
-// table entry or decision, a queued operation, an outstanding descriptor, a
-// request word or an event pulse. A command needs two edges from the
-// handshake to C2, and the enable register opens the gate one edge after
-// the command is in C0, so C2 always finds the clock running. The gate is
-// forced open in reset (core_gate_force of mdaq_rst) and by scan_mode.
-// mdaq_cmd_in (cmd_valid arrives unannounced) and mdaq_rcrd stay on
-// clk_core; mdaq_cmd_in's registers carry enables for register-bank gates.
-// mdaq_pipe gates stage 1 of each lane's rel_ and evt_ path with a gate of
-// its own, opened by a change at its input; it is forced open like the
-// root gate.
-//
-// Load returns. ret0_ and ret1_ of each lane are registered in the strip,
-// next to the north ports, before they go to the lane (g_ret): the memory
-// crossbar leaves 35% of the period to the DAQ (65% outside), and a port
-// wired straight to the partition had to share that 35% with the
-// partition's own input path, under the 5% derates of two clock paths with
-// no common part (the top's reference register and the partition's flops).
-// In the sign-off timing of the routed top of 2026-12-24 (11:56) that
-// window was closed: 2,094 return inputs missed setup at SS by up to
-// 20.1 ps while their hold at FF was met by only -1.1 to 0 ps. The stage
-// costs one cycle from the return port to the execution port (7 cycles,
-// limit 8). The valid flop is reset with the lane; the slot and data flops
-// load only with a valid beat, through clock gates opened by it, and need
-// no reset.
-//
-// Scan. Bits [8*L +: 8] of scan_in and scan_out are lane L's chains and go
-// straight to its ports. The top's own chains, bits [LANES*8 +: 5], are
-// stitched by the flow after the floorplan; in this RTL their outputs are
-// tied to 0 and their inputs and scan_en are read only by the lanes.
+// ============================================================================
+// mdaq_top.sv: Madagascar-DAQ top, command path and lane strip
+// ============================================================================
 module mdaq_top #(
   parameter int LANES = mdaq_pkg::LANES
 ) (
@@ -218,8 +178,10 @@
   logic              iss_en_q;
   logic              busy_all;
 
-  logic              c2_adv;
-  logic              c2_stall;
+  logic [2:0]        dq_used;
+  logic              dq_pop;
+  logic [4:0]        table_room;
+  logic              table_ins;
   logic              c2_valid;
   logic              c2_legal;
   logic              c2_null;
@@ -292,7 +254,10 @@
     .cmd_valid      (cmd_valid),
     .cmd_ready      (cmd_ready),
     .cmd_data       (cmd_data),
-    .c2_adv         (c2_adv),
+    .dq_used        (dq_used),
+    .dq_pop         (dq_pop),
+    .table_room     (table_room),
+    .table_ins      (table_ins),
     .c2_valid       (c2_valid),
     .c2_legal       (c2_legal),
     .c2_null        (c2_null),
@@ -348,8 +313,10 @@
     .c2_rows    (c2_rows),
     .c2_lo      (c2_lo),
     .c2_hi      (c2_hi),
-    .c2_adv     (c2_adv),
-    .c2_stall   (c2_stall),
+    .dq_used    (dq_used),
+    .dq_pop     (dq_pop),
+    .table_room (table_room),
+    .table_ins  (table_ins),
     .done_ldq0  (done_ldq0),
     .done_ldq1  (done_ldq1),
     .done_sdq   (done_sdq),
@@ -736,14 +703,13 @@
   // stitched by the flow; until then their outputs are 0.
   assign scan_out[LANES*8 +: 5] = 5'd0;
 
-  // A command taken in cycle t with no stall of C2 in cycles t, t+1 and t+2
-  // has its decision registered at the end of cycle t+2: 3 cycles, within
-  // the limit of 4 (doc/interface.rst, section 4). A stall comes only from a
-  // held command, a full table or a decision register that cannot move on.
-  // The handshake is read through ev_cmd, its register in mdaq_cmd_in (high
-  // in cycle t+1), so that the property reads registers only.
+  // Every command taken in cycle t has its decision registered at the end of
+  // cycle t+2: 3 cycles, within the limit of 4 (doc/interface.rst, section
+  // 4), whatever waits behind it. The handshake is read through ev_cmd, its
+  // register in mdaq_cmd_in (high in cycle t+1); in cycle t+2 the command
+  // is in C2, which never waits, and leaves it at the end of the cycle.
+  // No cycle is left out of the count.
   a_decision_latency: assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
-    ($past(ev_cmd, 1) && !$past(c2_stall, 2) && !$past(c2_stall, 1) && !c2_stall)
-    |-> c2_adv);
+    $past(ev_cmd, 1) |-> c2_valid);
 
 endmodule
