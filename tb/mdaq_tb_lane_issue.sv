// The top's side of one lane, for the partition's bench mdaq_lane_tb.
// Written from doc/interface.rst, sections 2, 5, 6 and 12.
//
// It does what mdaq_top does for a lane: it takes commands in order, keeps
// the credit pools of the three queues (rows and descriptor entries, from
// the lane's rel_ counters), sends one alc_ descriptor per command with a
// length (a null command's without rows), sends the request words of each
// legal command to the memory model in the cycles after its descriptor, one
// alc_perm per legal store after its request's last word is taken, and the
// return credits of the lane's released rows on rcrd_ (128 per stream in the
// first cycle after rcrd_rst falls). It does no hazard check: the partition's
// bench sends commands whose ranges do not overlap.
//
// Assertions on the lane's outputs:
//   - rel_ counters never count more rows or descriptors than were
//     allocated, and are 0 after reset;
//   - evt_ pulses never count more events than the ports showed (the
//     bench compares the totals at the end).
module mdaq_tb_lane_issue (
  input  logic        clk,
  input  logic        lane_rst_n,
  output logic        alc_valid,
  output logic [1:0]  alc_queue,
  output logic [6:0]  alc_first,
  output logic [5:0]  alc_rows,
  output logic [3:0]  alc_off,
  output logic [1:0]  alc_eew,
  output logic [1:0]  alc_sew,
  output logic        alc_sext,
  output logic [8:0]  alc_vl,
  output logic        alc_null,
  output logic        alc_perm,
  input  logic [7:0]  rel_rows_ldq0,
  input  logic [7:0]  rel_rows_ldq1,
  input  logic [7:0]  rel_rows_sdq,
  input  logic [5:0]  rel_desc_ldq0,
  input  logic [5:0]  rel_desc_ldq1,
  input  logic [5:0]  rel_desc_sdq,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_data,
  output logic        req_last,
  output logic [7:0]  rcrd_cnt0,
  output logic [7:0]  rcrd_cnt1,
  output logic        rcrd_rst
);

  import mdaq_ref_pkg::*;

  bit         active = 1'b0;
  int         idle_pct = 0;
  int         req_delay_max = 3;   // extra cycles between a descriptor and its request
  bit [127:0] q[$];
  int         gap_q[$];
  int         gap_left = -1;
  longint     taken = 0;

  longint     alloc_rows[3];
  longint     alloc_desc[3];
  longint     rel_rows[3];
  longint     rel_desc[3];
  logic [7:0] prev_rows[3];
  logic [5:0] prev_desc[3];
  longint     unused_rows[3];     // rows of runs that this lane does not use

  req_word_t  reqq[$];
  longint     req_at[$];
  int         st_wait = 0;         // legal stores whose request is still to be taken
  int         w0_queue = 0;        // queue field of the last first word taken
  // Return credits: the top grants a row's credit once every lane has
  // released it, and lane 0 uses every row of a run, so no credit comes
  // before the row's request has been taken. This one lane may release a
  // row it does not use as soon as it has the descriptor, so the credit
  // waits for the request as well.
  longint     req_rows[2];
  longint     cred_given[2];
  longint     perm_due[$];
  int         n_perm = 0;

  // Next-cycle values, set at the rising edge and driven at the falling one.
  bit         nx_alc = 1'b0;
  op_t        nx_op;
  int         nx_first = 0;
  logic [7:0] nx_cnt[2];
  bit         in_rst = 1'b1;
  bit         first_after = 1'b0;

  initial begin
    alc_valid = 1'b0;
    alc_queue = '0;
    alc_first = '0;
    alc_rows = '0;
    alc_off = '0;
    alc_eew = '0;
    alc_sew = '0;
    alc_sext = 1'b0;
    alc_vl = '0;
    alc_null = 1'b0;
    alc_perm = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    req_last = 1'b0;
    rcrd_cnt0 = '0;
    rcrd_cnt1 = '0;
    rcrd_rst = 1'b1;
    nx_cnt[0] = '0;
    nx_cnt[1] = '0;
    clear();
  end

  function automatic void clear();
    for (int j = 0; j < 3; j++) begin
      alloc_rows[j] = 0;
      alloc_desc[j] = 0;
      rel_rows[j] = 0;
      rel_desc[j] = 0;
      prev_rows[j] = '0;
      prev_desc[j] = '0;
      unused_rows[j] = 0;
    end
    for (int j = 0; j < 2; j++) begin
      req_rows[j] = 0;
      cred_given[j] = 0;
    end
    reqq.delete();
    req_at.delete();
    perm_due.delete();
    st_wait = 0;
    nx_alc = 1'b0;
  endfunction

  function automatic void push(input bit [127:0] c, input int gap);
    q.push_back(c);
    gap_q.push_back(gap);
  endfunction

  function automatic int size();
    return q.size();
  endfunction

  function automatic logic [7:0] cur_rows(input int j);
    return (j == 0) ? rel_rows_ldq0 : (j == 1) ? rel_rows_ldq1 : rel_rows_sdq;
  endfunction

  function automatic logic [5:0] cur_desc(input int j);
    return (j == 0) ? rel_desc_ldq0 : (j == 1) ? rel_desc_ldq1 : rel_desc_sdq;
  endfunction

  always @(posedge clk) begin
    logic [7:0] dr;
    logic [5:0] dd;
    nx_alc = 1'b0;
    nx_cnt[0] = '0;
    nx_cnt[1] = '0;
    if (!lane_rst_n || !active) begin
      in_rst = 1'b1;
      clear();
    end else begin
      if (in_rst) begin
        in_rst = 1'b0;
        first_after = 1'b1;
      end
      // The lane's counters restart at 0 with its reset: a count that does
      // not start from 0 shows as rows released beyond those allocated.
      for (int j = 0; j < 3; j++) begin
        dr = cur_rows(j) - prev_rows[j];
        dd = cur_desc(j) - prev_desc[j];
        rel_rows[j] += longint'(dr);
        rel_desc[j] += longint'(dd);
        prev_rows[j] = cur_rows(j);
        prev_desc[j] = cur_desc(j);
        if (rel_rows[j] > alloc_rows[j]) begin
          fail($sformatf("rel: queue %0d released %0d rows of %0d allocated", j, rel_rows[j], alloc_rows[j]));
          rel_rows[j] = alloc_rows[j];
        end
        if (rel_desc[j] > alloc_desc[j]) begin
          fail($sformatf("rel: queue %0d completed %0d descriptors of %0d sent", j, rel_desc[j], alloc_desc[j]));
          rel_desc[j] = alloc_desc[j];
        end
      end
      for (int j = 0; j < 2; j++) begin
        longint ok;
        ok = (rel_rows[j] < req_rows[j]) ? rel_rows[j] : req_rows[j];
        if (ok > cred_given[j]) begin
          nx_cnt[j] = 8'(ok - cred_given[j]);
          cred_given[j] = ok;
        end
      end
      if (first_after) begin
        nx_cnt[0] = 8'd128;
        nx_cnt[1] = 8'd128;
        first_after = 1'b0;
      end

      // Request words taken by memory; a legal store's last word earns its
      // drain permission.
      if (req_valid && req_ready) begin
        req_word_t w;
        w = reqq.pop_front();
        void'(req_at.pop_front());
        if (!w.last) begin
          w0_queue = int'(w.data[60:59]);
        end else if (w0_queue == 2) begin
          perm_due.push_back(cyc + longint'(rnd_range(0, 3)));
        end else begin
          req_rows[w0_queue] += longint'(w.data[12:7]);
        end
      end

      // The next descriptor.
      if (q.size() > 0) begin
        if (gap_left < 0) begin
          gap_left = gap_q[0];
        end
        if (gap_left > 0) begin
          gap_left--;
        end else if (!rnd_pct(idle_pct)) begin
          op_t o;
          o = decode(q[0]);
          if (o.nolen) begin
            // No descriptor at all: the top consumes it.
            rm.take_cmd(q[0]);
            void'(q.pop_front());
            void'(gap_q.pop_front());
            gap_left = -1;
            taken++;
          end else if (alloc_rows[o.queue] - rel_rows[o.queue] + longint'(o.rr)
                       <= ((o.queue == 2) ? 128 : mdaq_pkg::LD_ALLOC)
                       && alloc_desc[o.queue] - rel_desc[o.queue] < 16) begin
            int cnt;
            nx_alc = 1'b1;
            nx_op = o;
            nx_first = int'(alloc_rows[o.queue] % 128);
            alloc_rows[o.queue] += longint'(o.rr);
            alloc_desc[o.queue] += 1;
            cnt = lane_cnt(o.vl, rm.lane_lo, NEL);
            unused_rows[o.queue] += longint'(o.rr - lane_rows(o.off, cnt, o.eb));
            rm.take_cmd(q[0]);
            if (o.code == 0) begin
              // The model queued this command's request words last.
              longint at;
              at = cyc + 1 + longint'(rnd_range(0, req_delay_max));
              reqq.push_back(rm.req_q[rm.req_q.size() - 2]);
              req_at.push_back(at);
              reqq.push_back(rm.req_q[rm.req_q.size() - 1]);
              req_at.push_back(at);
            end
            void'(q.pop_front());
            void'(gap_q.pop_front());
            gap_left = -1;
            taken++;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    bit perm;
    perm = 1'b0;
    if (active && lane_rst_n && perm_due.size() > 0 && perm_due[0] <= cyc) begin
      void'(perm_due.pop_front());
      perm = 1'b1;
      n_perm++;
    end
    alc_perm <= perm;
    alc_valid <= nx_alc;
    if (nx_alc) begin
      alc_queue <= nx_op.queue[1:0];
      alc_first <= nx_first[6:0];
      alc_rows <= nx_op.rr[5:0];
      alc_off <= nx_op.off[3:0];
      alc_eew <= nx_op.eew[1:0];
      alc_sew <= nx_op.sew[1:0];
      alc_sext <= nx_op.sext;
      alc_vl <= nx_op.vl[8:0];
      alc_null <= nx_op.nul;
    end
    if (reqq.size() > 0 && req_at[0] <= cyc && active && lane_rst_n) begin
      req_valid <= 1'b1;
      req_data <= reqq[0].data;
      req_last <= reqq[0].last;
    end else begin
      req_valid <= 1'b0;
    end
    rcrd_cnt0 <= nx_cnt[0];
    rcrd_cnt1 <= nx_cnt[1];
    rcrd_rst <= in_rst;
  end

endmodule
