// Request port (req_): request queue, release delay, output registers and
// skid buffer.
//
// mdaq_issue pushes one request for each legal operation from its registers,
// in the cycle after the edge at which it loads the operation's descriptor
// into its alc_ register. The request waits in an eight-entry queue until
// REQ_DELAY clock edges have passed since that load, and then leaves as two
// words (doc/interface.rst, section 5):
//   word 0: [47:0] base, [49:48] eew, [58:50] vl, [60:59] queue, [63:61] 0;
//   word 1: [6:0] first, [12:7] R, [13] count bit 7, [63:14] 0, with
//   req_last = 1; the run's allocation count modulo 256 is {[13], [6:0]},
//   and first is its low 7 bits.
//
// REQ_DELAY = 3, the edges that the descriptor needs to be taken by the
// farthest lane: after the alc_ register of mdaq_issue loads (edge 0), the
// register stages of mdaq_pipe to lanes 6 and 7 load at edges 1 and 2, and
// the lane's intake register and its root gate-enable register load
// together at edge 3 (both from the descriptor at the lane's alc_ port).
// Word 0 is loaded into the output register at edge 3 at the earliest, so
// it is offered from the cycle after that edge: every lane has then taken
// the descriptor, and the stream's gated clock runs from edge 4, at which
// the descriptor enters the lane's queue. Memory takes word 0 at edge 4 and
// word 1 at edge 5 at the earliest, and a return beat sent in the cycle
// after word 1 is taken reaches the land register at edge 6, two edges
// after the lane is ready for it. With fewer lanes the pipe has no more
// stages, so the delay covers them too.
//
// The output register and the skid buffer take req_ready into flops only:
// the queue side sees a registered ready, and a word that it sends while
// memory stops is kept in the skid buffer. req_valid is 0 in reset.
//
// st_perm pulses for one cycle after memory has taken the last word of a
// store's request; mdaq_issue turns it into alc_perm.
module mdaq_req_out (
  input  logic                        clk,
  input  logic                        rst_n,
  // Request from mdaq_issue.
  input  logic                        rq_push,
  input  logic                        rq_store,
  input  logic [1:0]                  rq_queue,
  input  logic [mdaq_pkg::AW-1:0]     rq_base,
  input  logic [1:0]                  rq_eew,
  input  logic [8:0]                  rq_vl,
  input  logic [mdaq_pkg::RCNT_W-1:0] rq_count,
  input  logic [mdaq_pkg::RUN_W-1:0]  rq_rows,
  output logic                        rq_room,
  // Request port.
  output logic                        req_valid,
  input  logic                        req_ready,
  output logic [63:0]                 req_data,
  output logic                        req_last,
  // Events.
  output logic                        st_perm,
  output logic                        evt_req,
  output logic                        busy
);

  localparam int AW = mdaq_pkg::AW;
  localparam int DEPTH = 8;
  localparam int PW = 3;
  localparam int REQ_DELAY = 3;
  // The token line: the push comes one edge after the descriptor's load; the
  // request becomes eligible REQ_DELAY - 2 edges after the push (TOK flops
  // and the eligible count), and word 0 is loaded into the output register
  // at the next edge, the REQ_DELAY-th after the descriptor's load.
  localparam int TOK = REQ_DELAY - 2;

  // Request queue.
  logic          q_store [DEPTH];
  logic [1:0]    q_queue [DEPTH];
  logic [AW-1:0] q_base [DEPTH];
  logic [1:0]    q_eew [DEPTH];
  logic [8:0]    q_vl [DEPTH];
  logic [mdaq_pkg::RCNT_W-1:0] q_count [DEPTH];
  logic [mdaq_pkg::RUN_W-1:0] q_rows [DEPTH];
  logic [PW-1:0] wp;
  logic [PW-1:0] rp;
  logic [PW:0]   count;
  logic [PW:0]   count_next;
  logic          room_q;

  // Release delay: one token a request, and the count of eligible requests.
  logic [TOK-1:0] tok;
  logic [PW:0]   elig;
  logic          phase;

  // Output register and skid buffer.
  logic          o_valid;
  logic [63:0]   o_data;
  logic          o_last;
  logic          o_store;
  logic          k_valid;
  logic [63:0]   k_data;
  logic          k_last;
  logic          k_store;
  logic          up_ready_q;

  logic          send;
  logic          pop;
  logic [63:0]   word;
  logic [63:0]   word0;
  logic [63:0]   word1;
  logic          taken;
  logic          o_free;
  logic          k_valid_next;

  // ---------------------------------------------------------- queue

  for (genvar i = 0; i < DEPTH; i++) begin : g_q
    always_ff @(posedge clk) begin
      if (rq_push & (wp == PW'(i))) begin
        q_store[i] <= rq_store;
        q_queue[i] <= rq_queue;
        q_base[i] <= rq_base;
        q_eew[i] <= rq_eew;
        q_vl[i] <= rq_vl;
        q_count[i] <= rq_count;
        q_rows[i] <= rq_rows;
      end
    end
  end

  // A word goes to the output stage when a request is eligible and the
  // stage's registered ready allows; the request leaves the queue with its
  // second word.
  assign send = up_ready_q & (elig != '0);
  assign pop = send & phase;
  assign count_next = count + PW'(rq_push) - PW'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp <= '0;
      rp <= '0;
      count <= '0;
      room_q <= 1'b0;
      tok <= '0;
      elig <= '0;
      phase <= 1'b0;
    end else begin
      count <= count_next;
      // One entry is kept for the request that mdaq_issue may have issued
      // in this cycle and pushes in the next.
      room_q <= count_next < (PW + 1)'(DEPTH - 1);
      tok <= TOK'({tok, rq_push});
      elig <= elig + (PW + 1)'(tok[TOK-1]) - (PW + 1)'(pop);
      if (rq_push) begin
        wp <= wp + 1'b1;
      end
      if (pop) begin
        rp <= rp + 1'b1;
      end
      if (send) begin
        phase <= ~phase;
      end
    end
  end

  assign rq_room = room_q;

  assign word0 = {3'b000, q_queue[rp], q_vl[rp], q_eew[rp], q_base[rp]};
  assign word1 = {{(63 - mdaq_pkg::RUN_W - mdaq_pkg::ROW_W){1'b0}},
                  q_count[rp][mdaq_pkg::RCNT_W-1],
                  q_rows[rp],
                  q_count[rp][mdaq_pkg::ROW_W-1:0]};
  assign word = phase ? word1 : word0;

  // ---------------------------------------------------------- output stage

  assign taken = o_valid & req_ready;
  assign o_free = ~o_valid | req_ready;
  assign k_valid_next = k_valid ? ~o_free : (send & ~o_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      k_valid <= 1'b0;
      up_ready_q <= 1'b0;
      st_perm <= 1'b0;
      evt_req <= 1'b0;
    end else begin
      k_valid <= k_valid_next;
      up_ready_q <= ~k_valid_next;
      st_perm <= taken & o_last & o_store;
      evt_req <= taken;
      if (o_free) begin
        o_valid <= k_valid | send;
      end
    end
  end

  // Word registers carry no reset: their valid bits qualify them.
  always_ff @(posedge clk) begin
    if (o_free & k_valid) begin
      o_data <= k_data;
      o_last <= k_last;
      o_store <= k_store;
    end else if (o_free & send) begin
      o_data <= word;
      o_last <= phase;
      o_store <= q_store[rp];
    end
  end

  always_ff @(posedge clk) begin
    if (send & ~o_free) begin
      k_data <= word;
      k_last <= phase;
      k_store <= q_store[rp];
    end
  end

  assign req_valid = o_valid;
  assign req_data = o_data;
  assign req_last = o_last;

  assign busy = (count != '0) | o_valid | k_valid | st_perm | evt_req;

  // The queue is never pushed while full, and a word is sent only with a
  // request in the queue.
  a_push_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rq_push |-> (count < (PW + 1)'(DEPTH)));
  a_send_queued: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    send |-> (count != '0));

endmodule
