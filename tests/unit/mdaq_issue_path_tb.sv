// Unit bench of the issue side of the top: mdaq_issue, mdaq_req_out,
// mdaq_pipe and mdaq_rcrd, connected as in mdaq_top.
//
// The bench pushes released commands into mdaq_issue (as the decision
// register of mdaq_range_check does), models LANES lanes behind mdaq_pipe and
// memory behind req_ with random back-pressure. Each lane model keeps one
// descriptor queue per queue (LDQ0, LDQ1, SDQ), releases the rows of the
// oldest descriptor after a random delay, completes it, and reports its
// counts on rel_. All lanes stop together in two phases, and single lanes
// (0, 3, 6) stop alone in another, so that one lane holds the most rows. A store's descriptor completes only after the lane has
// received its alc_perm. Checks (doc/interface.rst, sections 2, 5, 6, 12):
//   - every lane receives every descriptor, in issue order, with the fields
//     issued, STAGES(L) cycles after mdaq_issue's alc_ register;
//   - runs are allocated in lockstep: first is the previous first plus the
//     previous R, modulo 128, per queue;
//   - no lane ever holds more than 128 rows of the store queue, LD_ALLOC
//     (224) of a load queue, or 16 descriptors of a queue;
//   - each legal operation sends one request of two words, in issue order,
//     in the format of section 5 (word 1 with the run's allocation count
//     modulo 256 in bits 13 and 6:0); word 0 is offered no earlier than 3 cycles
//     (REQ_DELAY) after the descriptor's alc_valid at mdaq_issue, and only
//     after the cycle in which the descriptor is at the farthest lane's alc_
//     port (the lane's intake and gate-enable registers take it at the end
//     of that cycle);
//   - each lane receives one alc_perm for each legal store, after memory took
//     the store's last request word, and none other;
//   - done_* never runs ahead of the lanes' completed counts, and equals the
//     descriptor count once the lanes are idle;
//   - credits: rcrd_cntS is 0 while rcrd_rst is 1 and 128 in the first cycle
//     after it falls; the total granted never exceeds the lanes' minimum
//     released count plus 128, equals it once idle, and, when a load
//     request's last word is taken, lacks for at most LD_ALLOC - 128 (96) of
//     its rows (the rows that older loads still hold);
//   - each lane's rel_ counts reach mdaq_issue STAGES(L) cycles after the
//     lane drives them, and mdaq_rcrd one cycle after;
//   - evt_ pulses reach mdaq_counters STAGES(L) cycles after the lane's;
//     evt_load and evt_store come with the descriptor of a legal load or
//     store.
//
// +fault=1 checks the request delay against 4 cycles in place of 3; the run
// must then fail.
module mdaq_issue_path_tb;
  // The pipe's stage-1 clock gates are forced open in reset, as mdaq_top
  // does with core_gate_force.

  localparam int LANES = mdaq_pkg::LANES;
  localparam int AW = mdaq_pkg::AW;
  localparam int RW = mdaq_pkg::RUN_W;
  localparam int FW = mdaq_pkg::ROW_W;
  localparam int CW = mdaq_pkg::RCNT_W;
  localparam int DW = mdaq_pkg::DCNT_W;
  localparam int NOPS = 4000;
  // Request delay of mdaq_req_out, in cycles from alc_valid at mdaq_issue.
  localparam int REQ_DELAY = 3;

  // Register stages of mdaq_pipe to lane L: one per 250 um from the place of
  // mdaq_issue, 200 um from the west edge, to the lane's centre.
  function automatic int stages(input int lane);
    int x;
    x = lane * 80 + 40 - 200;
    return 1 + ((x < 0) ? -x : x) / 250;
  endfunction

  logic clk;
  logic rst_n;
  logic mem_rst;

  // Issue inputs. dq_push = want & dq_room, as the decision register of
  // mdaq_range_check drives it.
  logic                want;
  logic                dq_push;
  logic                dq_store;
  logic                dq_null;
  logic [1:0]          dq_queue;
  logic [1:0]          dq_eew;
  logic [1:0]          dq_sew;
  logic                dq_sext;
  logic [8:0]          dq_vl;
  logic [RW-1:0]       dq_rows;
  logic [AW-1:0]       dq_base;
  logic                dq_room;
  logic [DW-1:0]       done_ldq0;
  logic [DW-1:0]       done_ldq1;
  logic [DW-1:0]       done_sdq;

  logic                rq_room;
  logic                rq_push;
  logic                rq_store;
  logic [1:0]          rq_queue;
  logic [AW-1:0]       rq_base;
  logic [1:0]          rq_eew;
  logic [8:0]          rq_vl;
  logic [mdaq_pkg::RCNT_W-1:0] rq_count;
  logic [RW-1:0]       rq_rows;
  logic                st_perm;
  logic                evt_req;
  logic                busy_rq;

  logic                alc_valid;
  logic [1:0]          alc_queue;
  logic [FW-1:0]       alc_first;
  logic [RW-1:0]       alc_rows;
  logic [3:0]          alc_off;
  logic [1:0]          alc_eew;
  logic [1:0]          alc_sew;
  logic                alc_sext;
  logic [8:0]          alc_vl;
  logic                alc_null;
  logic                alc_perm;
  logic                evt_load;
  logic                evt_store;
  logic                busy_iss;

  logic                req_valid;
  logic                req_ready;
  logic [63:0]         req_data;
  logic                req_last;

  logic [LANES-1:0]    p_alc_valid;
  logic [2*LANES-1:0]  p_alc_queue;
  logic [FW*LANES-1:0] p_alc_first;
  logic [RW*LANES-1:0] p_alc_rows;
  logic [4*LANES-1:0]  p_alc_off;
  logic [2*LANES-1:0]  p_alc_eew;
  logic [2*LANES-1:0]  p_alc_sew;
  logic [LANES-1:0]    p_alc_sext;
  logic [9*LANES-1:0]  p_alc_vl;
  logic [LANES-1:0]    p_alc_null;
  logic [LANES-1:0]    p_alc_perm;

  logic [CW*LANES-1:0] l_rows [3];
  logic [DW*LANES-1:0] l_desc [3];
  logic [LANES-1:0]    l_evt [7];
  logic [CW*LANES-1:0] s1_rows0;
  logic [CW*LANES-1:0] s1_rows1;
  logic [CW*LANES-1:0] p_rows [3];
  logic [DW*LANES-1:0] p_desc [3];
  logic [LANES-1:0]    p_evt [7];
  logic [7:0]          rcrd_cnt0;
  logic [7:0]          rcrd_cnt1;
  logic                rcrd_rst;

  mdaq_issue u_iss (
    .clk           (clk),
    .rst_n         (rst_n),
    .dq_push       (dq_push),
    .dq_store      (dq_store),
    .dq_null       (dq_null),
    .dq_queue      (dq_queue),
    .dq_eew        (dq_eew),
    .dq_sew        (dq_sew),
    .dq_sext       (dq_sext),
    .dq_vl         (dq_vl),
    .dq_rows       (dq_rows),
    .dq_base       (dq_base),
    .dq_room       (dq_room),
    .rel_rows_ldq0 (p_rows[0]),
    .rel_rows_ldq1 (p_rows[1]),
    .rel_rows_sdq  (p_rows[2]),
    .rel_desc_ldq0 (p_desc[0]),
    .rel_desc_ldq1 (p_desc[1]),
    .rel_desc_sdq  (p_desc[2]),
    .done_ldq0     (done_ldq0),
    .done_ldq1     (done_ldq1),
    .done_sdq      (done_sdq),
    .rq_room       (rq_room),
    .rq_push       (rq_push),
    .rq_store      (rq_store),
    .rq_queue      (rq_queue),
    .rq_base       (rq_base),
    .rq_eew        (rq_eew),
    .rq_vl         (rq_vl),
    .rq_count      (rq_count),
    .rq_rows       (rq_rows),
    .st_perm       (st_perm),
    .alc_valid     (alc_valid),
    .alc_queue     (alc_queue),
    .alc_first     (alc_first),
    .alc_rows      (alc_rows),
    .alc_off       (alc_off),
    .alc_eew       (alc_eew),
    .alc_sew       (alc_sew),
    .alc_sext      (alc_sext),
    .alc_vl        (alc_vl),
    .alc_null      (alc_null),
    .alc_perm      (alc_perm),
    .evt_load      (evt_load),
    .evt_store     (evt_store),
    .busy          (busy_iss)
  );

  mdaq_req_out u_rq (
    .clk       (clk),
    .rst_n     (rst_n),
    .rq_push   (rq_push),
    .rq_store  (rq_store),
    .rq_queue  (rq_queue),
    .rq_base   (rq_base),
    .rq_eew    (rq_eew),
    .rq_vl     (rq_vl),
    .rq_count  (rq_count),
    .rq_rows   (rq_rows),
    .rq_room   (rq_room),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .req_last  (req_last),
    .st_perm   (st_perm),
    .evt_req   (evt_req),
    .busy      (busy_rq)
  );

  mdaq_pipe u_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_force       (~rst_n),
    .alc_valid_i      (alc_valid),
    .alc_queue_i      (alc_queue),
    .alc_first_i      (alc_first),
    .alc_rows_i       (alc_rows),
    .alc_off_i        (alc_off),
    .alc_eew_i        (alc_eew),
    .alc_sew_i        (alc_sew),
    .alc_sext_i       (alc_sext),
    .alc_vl_i         (alc_vl),
    .alc_null_i       (alc_null),
    .alc_perm_i       (alc_perm),
    .alc_valid_o      (p_alc_valid),
    .alc_queue_o      (p_alc_queue),
    .alc_first_o      (p_alc_first),
    .alc_rows_o       (p_alc_rows),
    .alc_off_o        (p_alc_off),
    .alc_eew_o        (p_alc_eew),
    .alc_sew_o        (p_alc_sew),
    .alc_sext_o       (p_alc_sext),
    .alc_vl_o         (p_alc_vl),
    .alc_null_o       (p_alc_null),
    .alc_perm_o       (p_alc_perm),
    .rel_rows_ldq0_i  (l_rows[0]),
    .rel_rows_ldq1_i  (l_rows[1]),
    .rel_rows_sdq_i   (l_rows[2]),
    .rel_desc_ldq0_i  (l_desc[0]),
    .rel_desc_ldq1_i  (l_desc[1]),
    .rel_desc_sdq_i   (l_desc[2]),
    .evt_ret0_i       (l_evt[0]),
    .evt_ret1_i       (l_evt[1]),
    .evt_exl0_i       (l_evt[2]),
    .evt_exl1_i       (l_evt[3]),
    .evt_exs_i        (l_evt[4]),
    .evt_drn_i        (l_evt[5]),
    .evt_proto_i      (l_evt[6]),
    .rel_rows_ldq0_s1 (s1_rows0),
    .rel_rows_ldq1_s1 (s1_rows1),
    .rel_rows_ldq0_o  (p_rows[0]),
    .rel_rows_ldq1_o  (p_rows[1]),
    .rel_rows_sdq_o   (p_rows[2]),
    .rel_desc_ldq0_o  (p_desc[0]),
    .rel_desc_ldq1_o  (p_desc[1]),
    .rel_desc_sdq_o   (p_desc[2]),
    .evt_ret0_o       (p_evt[0]),
    .evt_ret1_o       (p_evt[1]),
    .evt_exl0_o       (p_evt[2]),
    .evt_exl1_o       (p_evt[3]),
    .evt_exs_o        (p_evt[4]),
    .evt_drn_o        (p_evt[5]),
    .evt_proto_o      (p_evt[6])
  );

  mdaq_rcrd u_rcrd (
    .clk           (clk),
    .rst_n         (rst_n),
    .mem_rst       (mem_rst),
    .gate_force    (1'b0),
    .rel_rows_ldq0 (s1_rows0),
    .rel_rows_ldq1 (s1_rows1),
    .rcrd_cnt0     (rcrd_cnt0),
    .rcrd_cnt1     (rcrd_cnt1),
    .rcrd_rst      (rcrd_rst)
  );

  // ---------------------------------------------------------------- operations

  bit          o_store [NOPS];
  bit          o_null [NOPS];
  bit [1:0]    o_queue [NOPS];
  bit [1:0]    o_eew [NOPS];
  bit [1:0]    o_sew [NOPS];
  bit          o_sext [NOPS];
  bit [8:0]    o_vl [NOPS];
  bit [RW-1:0] o_rows [NOPS];
  bit [AW-1:0] o_base [NOPS];
  // Filled in by the checks.
  int          o_first [NOPS];
  int          o_count [NOPS];
  longint      o_row_end [NOPS];
  int          o_alc_cycle [NOPS];
  int          o_lane_cycle [NOPS];
  int          o_word1_cycle [NOPS];

  int          n_pushed;
  int          n_issued;
  longint      alloc_abs [3];
  int          dalloc_abs [3];
  int          legal_order [$];
  int          store_order [$];

  // Lane models.
  int          ln_q [LANES][3][$];
  int          ln_arrive [LANES][3][$];
  int          ln_delay [LANES][3][$];
  longint      ln_rows_in [LANES][3];
  longint      ln_rows_rel [LANES][3];
  int          ln_desc_in [LANES][3];
  int          ln_desc_done [LANES][3];
  int          ln_next_op [LANES];
  int          ln_perms [LANES];
  int          ln_stores_done [LANES];
  int          ln_rel_left [LANES][3];
  int          ln_last_first [LANES][3];
  bit          ln_started [LANES][3];
  bit [6:0]    ln_evt_hist [LANES][8];
  // rel_ counts driven into the pipe, newest first: rows of LDQ0, LDQ1, SDQ,
  // then descriptors of LDQ0, LDQ1, SDQ.
  bit [3*CW+3*DW-1:0] ln_rel_hist [LANES][8];

  // Memory side.
  int          m_word;
  int          m_next_req;
  int          m_stores_taken;
  longint      granted [2];
  bit          first_after_rst;
  int          perm_wait [$];

  int          cycle;
  int          errors;
  int          fault;
  int          rel_stall;
  // One lane that stops releasing while the others go on (-1: none).
  int          lane_stall;
  int          ready_rate;
  int          push_rate;
  int          cov_delay_min;
  int          cov_rows_full;
  int          cov_desc_full;
  int          cov_perm;
  int          cov_credit_tight;
  int          cov_128;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endtask

  task automatic gen_ops();
    for (int i = 0; i < NOPS; i++) begin
      o_store[i] = $urandom_range(0, 2) == 0;
      o_null[i] = $urandom_range(0, 9) == 0;
      o_queue[i] = o_store[i] ? 2'd2 : 2'($urandom_range(0, 1));
      o_eew[i] = 2'($urandom_range(0, 3));
      o_sew[i] = 2'($urandom_range(0, 3));
      o_sext[i] = 1'($urandom_range(0, 1));
      o_vl[i] = 9'($urandom_range(1, 256));
      o_rows[i] = o_null[i] ? '0 : RW'($urandom_range(1, 17));
      o_base[i] = {16'($urandom), 32'($urandom)};
    end
  endtask

  // Smallest released count of a queue over the lanes.
  function automatic longint min_rel(input int q);
    longint m;
    m = ln_rows_rel[0][q];
    for (int l = 1; l < LANES; l++) begin
      if (ln_rows_rel[l][q] < m) begin
        m = ln_rows_rel[l][q];
      end
    end
    return m;
  endfunction

  function automatic int min_done(input int q);
    int m;
    m = ln_desc_done[0][q];
    for (int l = 1; l < LANES; l++) begin
      if (ln_desc_done[l][q] < m) begin
        m = ln_desc_done[l][q];
      end
    end
    return m;
  endfunction

  // ---------------------------------------------------------------- clock edge

  always #1 clk = ~clk;

  always @(posedge clk) begin
    int id;
    int q;
    logic [63:0] w;
    int lanes_max;
    cycle++;
    if (rst_n) begin
      // ------------------------------------------------ issue output
      if (alc_valid) begin
        id = n_issued;
        n_issued++;
        if ((alc_queue !== o_queue[id]) || (alc_null !== o_null[id]) || (alc_rows !== o_rows[id])
            || (alc_off !== o_base[id][3:0]) || (alc_eew !== o_eew[id]) || (alc_sew !== o_sew[id])
            || (alc_sext !== o_sext[id]) || (alc_vl !== o_vl[id])) begin
          fail($sformatf("descriptor %0d differs from the operation pushed", id));
        end
        q = o_queue[id];
        o_first[id] = int'(alloc_abs[q] % 128);
        o_count[id] = int'(alloc_abs[q] % 256);
        if (alc_first !== FW'(o_first[id])) begin
          fail($sformatf("descriptor %0d: first %0d, expected %0d", id, alc_first, o_first[id]));
        end
        alloc_abs[q] = alloc_abs[q] + o_rows[id];
        o_row_end[id] = alloc_abs[q];
        dalloc_abs[q]++;
        o_alc_cycle[id] = cycle;
        o_lane_cycle[id] = 0;
        if (!o_null[id]) begin
          legal_order.push_back(id);
        end
        if ((evt_load !== (!o_null[id] && !o_store[id])) || (evt_store !== (!o_null[id] && o_store[id]))) begin
          fail($sformatf("evt_load %b evt_store %b with descriptor %0d", evt_load, evt_store, id));
        end
      end else if ((evt_load !== 1'b0) || (evt_store !== 1'b0)) begin
        fail("evt_load or evt_store without a descriptor");
      end
      // ------------------------------------------------ lanes: alc_ intake
      for (int l = 0; l < LANES; l++) begin
        if (p_alc_valid[l]) begin
          id = ln_next_op[l];
          ln_next_op[l]++;
          if (cycle - o_alc_cycle[id] != stages(l)) begin
            fail($sformatf("lane %0d: descriptor %0d arrives %0d cycles after alc_, not %0d", l, id,
                           cycle - o_alc_cycle[id], stages(l)));
          end
          if ((p_alc_queue[2*l +: 2] !== o_queue[id]) || (p_alc_first[FW*l +: FW] !== FW'(o_first[id]))
              || (p_alc_rows[RW*l +: RW] !== o_rows[id]) || (p_alc_vl[9*l +: 9] !== o_vl[id])
              || (p_alc_null[l] !== o_null[id]) || (p_alc_off[4*l +: 4] !== o_base[id][3:0])
              || (p_alc_eew[2*l +: 2] !== o_eew[id]) || (p_alc_sew[2*l +: 2] !== o_sew[id])
              || (p_alc_sext[l] !== o_sext[id])) begin
            fail($sformatf("lane %0d: fields of descriptor %0d differ", l, id));
          end
          q = o_queue[id];
          if (ln_started[l][q] && (o_first[id] != ((ln_last_first[l][q]) % 128))) begin
            fail($sformatf("lane %0d: run of descriptor %0d is not in lockstep", l, id));
          end
          ln_started[l][q] = 1'b1;
          ln_last_first[l][q] = o_first[id] + o_rows[id];
          ln_q[l][q].push_back(id);
          ln_arrive[l][q].push_back(cycle);
          ln_delay[l][q].push_back($urandom_range(1, 25));
          ln_rows_in[l][q] += o_rows[id];
          ln_desc_in[l][q]++;
          if (ln_rows_in[l][q] - ln_rows_rel[l][q] > ((q == 2) ? 128 : mdaq_pkg::LD_ALLOC)) begin
            fail($sformatf("lane %0d queue %0d holds more than %0d rows", l, q,
                           (q == 2) ? 128 : mdaq_pkg::LD_ALLOC));
          end
          if (ln_rows_in[l][q] - ln_rows_rel[l][q] > ((q == 2) ? 120 : mdaq_pkg::LD_ALLOC - 8)) begin
            cov_rows_full++;
          end
          if (ln_desc_in[l][q] - ln_desc_done[l][q] > 16) begin
            fail($sformatf("lane %0d queue %0d holds more than 16 descriptors", l, q));
          end
          if (ln_desc_in[l][q] - ln_desc_done[l][q] == 16) begin
            cov_desc_full++;
          end
          if (o_lane_cycle[id] < cycle) begin
            o_lane_cycle[id] = cycle;
          end
        end
        if (p_alc_perm[l]) begin
          ln_perms[l]++;
          if (ln_perms[l] > m_stores_taken) begin
            fail($sformatf("lane %0d: alc_perm before the store's last word was taken", l));
          end
        end
      end
      // ------------------------------------------------ memory: req_
      if (req_valid) begin
        if (m_next_req >= legal_order.size()) begin
          fail("a request word without a legal operation issued");
        end else begin
          id = legal_order[m_next_req];
          if (m_word == 0) begin
            w = {3'b000, 2'(o_queue[id]), o_vl[id], o_eew[id], o_base[id]};
          end else begin
            w = {50'd0, 1'(o_count[id] / 128), o_rows[id], 7'(o_first[id])};
          end
          if ((req_data !== w) || (req_last !== (m_word == 1))) begin
            fail($sformatf("request word %0d of operation %0d: %h last %b, expected %h", m_word, id,
                           req_data, req_last, w));
          end
          if ((m_word == 0) && !w0_seen) begin
            // First cycle in which word 0 is offered.
            w0_seen = 1'b1;
            if (cycle - o_alc_cycle[id] < ((fault == 1) ? REQ_DELAY + 1 : REQ_DELAY)) begin
              fail($sformatf("word 0 of operation %0d offered %0d cycles after alc_valid", id,
                             cycle - o_alc_cycle[id]));
            end
            if (cycle - o_alc_cycle[id] == REQ_DELAY) begin
              cov_delay_min++;
            end
            if (cycle < o_lane_cycle[id] + 1) begin
              fail($sformatf("word 0 of operation %0d offered before the farthest lane took its descriptor", id));
            end
          end
          if (req_ready) begin
            if ((m_word == 1) && (o_queue[id] != 2)) begin
              if (granted[o_queue[id]] + (mdaq_pkg::LD_ALLOC - 128) < o_row_end[id]) begin
                fail($sformatf("request %0d leaves lacking credits for more than %0d of its rows", id,
                               mdaq_pkg::LD_ALLOC - 128));
              end
              if (granted[o_queue[id]] + (mdaq_pkg::LD_ALLOC - 128) == o_row_end[id]) begin
                cov_credit_tight++;
              end
            end
            if ((m_word == 1) && (o_queue[id] == 2)) begin
              m_stores_taken++;
              store_order.push_back(id);
            end
            if (m_word == 1) begin
              m_next_req++;
            end else begin
              w0_seen = 1'b0;
            end
            m_word = 1 - m_word;
          end
        end
      end
      // ------------------------------------------------ credits
      if (rcrd_rst) begin
        if ((rcrd_cnt0 !== 8'd0) || (rcrd_cnt1 !== 8'd0)) begin
          fail("credits granted while rcrd_rst is 1");
        end
        first_after_rst = 1'b1;
      end else begin
        if (first_after_rst) begin
          if ((rcrd_cnt0 !== 8'd128) || (rcrd_cnt1 !== 8'd128)) begin
            fail("not 128 credits in the first cycle after rcrd_rst");
          end else begin
            cov_128++;
          end
          first_after_rst = 1'b0;
        end
        granted[0] += rcrd_cnt0;
        granted[1] += rcrd_cnt1;
        for (int s = 0; s < 2; s++) begin
          if (granted[s] > min_rel(s) + 128) begin
            fail($sformatf("stream %0d: %0d credits granted, lanes released %0d", s, granted[s], min_rel(s)));
          end
        end
      end
      // ------------------------------------------------ done counts
      for (int qq = 0; qq < 3; qq++) begin
        logic [DW-1:0] dn;
        dn = (qq == 0) ? done_ldq0 : ((qq == 1) ? done_ldq1 : done_sdq);
        if (DW'(min_done(qq) - int'(dn)) > DW'(20)) begin
          fail($sformatf("done of queue %0d is %0d, ahead of the lanes' %0d", qq, dn, min_done(qq)));
        end
      end
      // ------------------------------------------------ evt_ delays
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 7; k++) begin
          if (p_evt[k][l] !== ln_evt_hist[l][stages(l)][k]) begin
            fail($sformatf("lane %0d: evt %0d does not arrive %0d cycles later", l, k, stages(l)));
          end
        end
      end
      // ------------------------------------------------ rel_ delays
      for (int l = 0; l < LANES; l++) begin
        bit [3*CW+3*DW-1:0] seen;
        bit [3*CW+3*DW-1:0] want_v;
        seen = {p_rows[0][CW*l +: CW], p_rows[1][CW*l +: CW], p_rows[2][CW*l +: CW],
                p_desc[0][DW*l +: DW], p_desc[1][DW*l +: DW], p_desc[2][DW*l +: DW]};
        want_v = ln_rel_hist[l][stages(l)];
        if (seen !== want_v) begin
          fail($sformatf("lane %0d: rel_ at mdaq_issue %h, expected %h from %0d cycles before", l, seen,
                         want_v, stages(l)));
        end
        want_v = ln_rel_hist[l][1];
        if ((s1_rows0[CW*l +: CW] !== want_v[3*CW+3*DW-1 -: CW])
            || (s1_rows1[CW*l +: CW] !== want_v[2*CW+3*DW-1 -: CW])) begin
          fail($sformatf("lane %0d: rel_ after stage 1 is not one cycle late", l));
        end
      end
      // ------------------------------------------------ lanes: releases
      for (int l = 0; l < LANES; l++) begin
        for (int qq = 0; qq < 3; qq++) begin
          if ((ln_q[l][qq].size() != 0) && (rel_stall == 0) && (l != lane_stall)
              && (cycle >= ln_arrive[l][qq][0] + ln_delay[l][qq][0])) begin
            id = ln_q[l][qq][0];
            if (ln_rel_left[l][qq] < 0) begin
              ln_rel_left[l][qq] = o_rows[id];
            end
            if (ln_rel_left[l][qq] > 0) begin
              int n;
              n = (ln_rel_left[l][qq] < 2) ? ln_rel_left[l][qq] : $urandom_range(1, 2);
              ln_rel_left[l][qq] -= n;
              ln_rows_rel[l][qq] += n;
            end else if (!o_store[id] || o_null[id] || (ln_perms[l] > ln_stores_done[l])) begin
              if (o_store[id] && !o_null[id]) begin
                ln_stores_done[l]++;
                cov_perm++;
              end
              ln_desc_done[l][qq]++;
              void'(ln_q[l][qq].pop_front());
              void'(ln_arrive[l][qq].pop_front());
              void'(ln_delay[l][qq].pop_front());
              ln_rel_left[l][qq] = -1;
            end
          end
        end
      end
    end

    // ------------------------------------------------ new inputs
    for (int l = 0; l < LANES; l++) begin
      bit [6:0] e;
      for (int k = 7; k > 0; k--) begin
        ln_evt_hist[l][k] = ln_evt_hist[l][k-1];
      end
      // No events while the stages are held in reset.
      e = 7'($urandom) & {7{($urandom_range(0, 3) == 0) && (rst_n === 1'b1)}};
      ln_evt_hist[l][0] = e;
      for (int k = 0; k < 7; k++) begin
        l_evt[k][l] <= e[k];
      end
      for (int qq = 0; qq < 3; qq++) begin
        l_rows[qq][CW*l +: CW] <= CW'(ln_rows_rel[l][qq]);
        l_desc[qq][DW*l +: DW] <= DW'(ln_desc_done[l][qq]);
      end
      for (int k = 7; k > 0; k--) begin
        ln_rel_hist[l][k] = ln_rel_hist[l][k-1];
      end
      ln_rel_hist[l][0] = {CW'(ln_rows_rel[l][0]), CW'(ln_rows_rel[l][1]), CW'(ln_rows_rel[l][2]),
                           DW'(ln_desc_done[l][0]), DW'(ln_desc_done[l][1]), DW'(ln_desc_done[l][2])};
    end
    req_ready <= $urandom_range(0, 99) < ready_rate;
    if (rst_n && dq_push) begin
      n_pushed++;
    end
    if (rst_n && (n_pushed < NOPS) && ($urandom_range(0, 99) < push_rate)) begin
      id = n_pushed;
      want <= 1'b1;
      dq_store <= o_store[id];
      dq_null <= o_null[id];
      dq_queue <= o_queue[id];
      dq_eew <= o_eew[id];
      dq_sew <= o_sew[id];
      dq_sext <= o_sext[id];
      dq_vl <= o_vl[id];
      dq_rows <= o_rows[id];
      dq_base <= o_base[id];
    end else begin
      want <= 1'b0;
    end
  end

  assign dq_push = want & dq_room;

  bit w0_seen;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    mem_rst = 1'b1;
    cycle = 0;
    errors = 0;
    n_pushed = 0;
    n_issued = 0;
    m_word = 0;
    m_next_req = 0;
    m_stores_taken = 0;
    first_after_rst = 1'b0;
    w0_seen = 1'b0;
    rel_stall = 0;
    lane_stall = -1;
    ready_rate = 70;
    push_rate = 90;
    want = 1'b0;
    req_ready = 1'b0;
    for (int q = 0; q < 3; q++) begin
      alloc_abs[q] = 0;
      dalloc_abs[q] = 0;
    end
    granted[0] = 0;
    granted[1] = 0;
    for (int l = 0; l < LANES; l++) begin
      ln_next_op[l] = 0;
      ln_perms[l] = 0;
      ln_stores_done[l] = 0;
      for (int q = 0; q < 3; q++) begin
        ln_rows_in[l][q] = 0;
        ln_rows_rel[l][q] = 0;
        ln_desc_in[l][q] = 0;
        ln_desc_done[l][q] = 0;
        ln_rel_left[l][q] = -1;
        ln_started[l][q] = 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        ln_evt_hist[l][k] = '0;
        ln_rel_hist[l][k] = '0;
      end
      for (int k = 0; k < 7; k++) begin
        l_evt[k][l] = 1'b0;
      end
    end
    for (int q = 0; q < 3; q++) begin
      l_rows[q] = '0;
      l_desc[q] = '0;
    end
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    gen_ops();
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    mem_rst <= 1'b0;
    // Phases: free flow, slow lanes (full pools), slow memory.
    while (n_pushed < NOPS / 4) begin
      @(posedge clk);
    end
    rel_stall = 1;
    repeat (300) @(posedge clk);
    rel_stall = 0;
    while (n_pushed < NOPS / 2) begin
      @(posedge clk);
    end
    ready_rate = 15;
    while (n_pushed < 3 * NOPS / 4) begin
      @(posedge clk);
    end
    ready_rate = 70;
    // One lane of each pair position falls behind the others.
    for (int l = 0; l < LANES; l += 3) begin
      lane_stall = l;
      repeat (250) @(posedge clk);
    end
    lane_stall = -1;
    ready_rate = 100;
    rel_stall = 1;
    repeat (200) @(posedge clk);
    rel_stall = 0;
    while ((n_pushed < NOPS) && (cycle < 400000)) begin
      @(posedge clk);
    end
    // Drain.
    repeat (2000) @(posedge clk);

    // Idle: every count agrees.
    if (n_issued != NOPS) begin
      fail($sformatf("%0d operations issued of %0d", n_issued, NOPS));
    end
    if (m_next_req != legal_order.size()) begin
      fail("requests left unsent");
    end
    for (int q = 0; q < 3; q++) begin
      logic [DW-1:0] dn;
      dn = (q == 0) ? done_ldq0 : ((q == 1) ? done_ldq1 : done_sdq);
      if (dn !== DW'(dalloc_abs[q])) begin
        fail($sformatf("done of queue %0d is %0d when idle, expected %0d", q, dn, DW'(dalloc_abs[q])));
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (granted[s] != min_rel(s) + 128) begin
        fail($sformatf("stream %0d: %0d credits when idle, expected %0d", s, granted[s], min_rel(s) + 128));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (ln_perms[l] != store_order.size()) begin
        fail($sformatf("lane %0d received %0d permissions for %0d stores", l, ln_perms[l], store_order.size()));
      end
    end
    if ((busy_iss !== 1'b0) || (busy_rq !== 1'b0)) begin
      fail("busy when idle");
    end
    $display("issue path: %0d operations, %0d legal, %0d cycles", n_issued, legal_order.size(), cycle);
    $display("covered: delay of exactly %0d %0d, rows near full %0d, descriptors full %0d, permissions %0d",
             REQ_DELAY, cov_delay_min, cov_rows_full, cov_desc_full, cov_perm);
    $display("covered: requests at the credit limit %0d, 128 after reset %0d", cov_credit_tight, cov_128);
    if ((cov_delay_min == 0) || (cov_rows_full == 0) || (cov_desc_full == 0) || (cov_perm == 0)
        || (cov_128 != 1)) begin
      fail("a case counted as covered did not happen");
    end
    if (errors == 0) begin
      $display("TEST PASS mdaq_issue_path_tb");
    end else begin
      $display("TEST FAIL mdaq_issue_path_tb: %0d errors", errors);
      $error("mdaq_issue_path_tb failed");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("TEST FAIL mdaq_issue_path_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
