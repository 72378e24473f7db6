// Load-return credits (rcrd_), one group per load stream.
//
// The lanes' released-row counts of LDQ0 and LDQ1 arrive after one register
// stage over each lane (stage 1 of mdaq_pipe). Memory may be granted a
// credit for a row index once every lane has released it, so the summary is
// the minimum over lanes of the released counts (modulo 256), kept in the
// register B. B is an earlier minimum, so every lane's count lies at or above
// it and at most LD_ALLOC (224, the rows that mdaq_issue allocates ahead of
// the releases) plus a few cycles of releases above it: the count whose
// modulo-256 difference from B is the smallest is the minimum. This is the
// same as the largest outstanding count against the granted total.
//
// The minimum is taken in two register levels: one register for each pair
// of neighbouring lanes, placed between them, then the least of the pairs
// into B at the rcrd_ pins. The first synthesis put the single-level tree at
// the clock limit before the wires from the end lanes (about 325 um) were
// counted. A release reaches rcrd_cntS four edges after the lane's rel_
// flop changes: pipe stage 1, pair register, B, output register.
//
// Credits: G is the total granted (modulo 256), and the target is
// T = B + 128, since the 128 rows of a queue start free. Each cycle the
// output register takes T - G and G takes T, so rcrd_cntS gives the credits
// granted in that cycle from flops; the sum that memory keeps equals G.
//
// Reset (doc/interface.rst, section 6). The memory-reset level here is
// mem_rst | gate_force, both registers of mdaq_rst: gate_force (its
// core_gate_force) and mem_rst both rise on the second clk_core edge after
// rst_core_n falls; gate_force falls one edge after the core domain leaves
// reset, and mem_rst lies within it. rcrd_rst is that level registered once,
// so it is 1 from the third edge after rst_core_n falls, and falls two edges
// after the release. While
// the level is 1, B, G and the outputs are held at 0. In the first cycle in
// which rcrd_rst is 0, rcrd_cnt0 and rcrd_cnt1 are 128: every lane's count
// is then 0, so T - G = 128.
module mdaq_rcrd (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        mem_rst,
  input  logic                                        gate_force,
  input  logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0] rel_rows_ldq0,
  input  logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0] rel_rows_ldq1,
  output logic [7:0]                                  rcrd_cnt0,
  output logic [7:0]                                  rcrd_cnt1,
  output logic                                        rcrd_rst
);

  localparam int LANES = mdaq_pkg::LANES;
  localparam int CW = mdaq_pkg::RCNT_W;
  // Pairs of lanes: LANES is 4, 6 or 8.
  localparam int PAIRS = LANES / 2;

  // Of two lanes, the one that has advanced less over B, with its count; the
  // first wins a tie.
  function automatic logic [2*CW-1:0] least(input logic [2*CW-1:0] a, input logic [2*CW-1:0] b);
    return (a[2*CW-1:CW] <= b[2*CW-1:CW]) ? a : b;
  endfunction

  logic          rst_q;
  logic          mrst;
  logic [CW-1:0] base_q [2];
  logic [CW-1:0] grant_q [2];
  logic [7:0]    cnt_q [2];
  logic [CW-1:0] base_next [2];
  logic [CW-1:0] target [2];

  assign mrst = mem_rst | gate_force;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    // {advance over B, count}; each tree level keeps the least advance and
    // passes the count itself on, so no adder follows it.
    logic [CW-1:0]   pair_q [PAIRS];
    logic [2*CW-1:0] pair_v [4];
    logic [2*CW-1:0] m1 [2];
    logic [2*CW-1:0] amin;

    // Level 1, one register for each pair of lanes (2p, 2p+1), placed
    // between them: the smaller count of the two.
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      logic [CW-1:0]   cnt_a;
      logic [CW-1:0]   cnt_b;
      logic [2*CW-1:0] win;
      if (s == 0) begin : g_s0
        assign cnt_a = rel_rows_ldq0[CW*(2*p) +: CW];
        assign cnt_b = rel_rows_ldq0[CW*(2*p+1) +: CW];
      end else begin : g_s1
        assign cnt_a = rel_rows_ldq1[CW*(2*p) +: CW];
        assign cnt_b = rel_rows_ldq1[CW*(2*p+1) +: CW];
      end
      assign win = least({cnt_a - base_q[s], cnt_a}, {cnt_b - base_q[s], cnt_b});
      always_ff @(posedge clk) begin
        if (!rst_n | mrst) begin
          pair_q[p] <= '0;
        end else begin
          pair_q[p] <= win[CW-1:0];
        end
      end
    end

    // Level 2, at the rcrd_ pins: the least of the pairs becomes B. A slot
    // without a pair of lanes does not limit it.
    for (genvar p = 0; p < 4; p++) begin : g_slot
      if (p < PAIRS) begin : g_used
        assign pair_v[p] = {pair_q[p] - base_q[s], pair_q[p]};
      end else begin : g_none
        assign pair_v[p] = {{CW{1'b1}}, {CW{1'b0}}};
      end
    end
    assign m1[0] = least(pair_v[0], pair_v[1]);
    assign m1[1] = least(pair_v[2], pair_v[3]);
    assign amin = least(m1[0], m1[1]);
    assign base_next[s] = amin[CW-1:0];
    assign target[s] = base_q[s] + CW'(mdaq_pkg::ROWS);

    always_ff @(posedge clk) begin
      if (!rst_n | mrst) begin
        base_q[s] <= '0;
        grant_q[s] <= '0;
        cnt_q[s] <= '0;
      end else begin
        base_q[s] <= base_next[s];
        grant_q[s] <= target[s];
        cnt_q[s] <= target[s] - grant_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_q <= 1'b1;
    end else begin
      rst_q <= mrst;
    end
  end

  assign rcrd_cnt0 = cnt_q[0];
  assign rcrd_cnt1 = cnt_q[1];
  assign rcrd_rst = rst_q;

  // Credits granted never run more than 128 ahead of the rows released.
  a_cnt_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (cnt_q[0] <= 8'd128) && (cnt_q[1] <= 8'd128));

endmodule
