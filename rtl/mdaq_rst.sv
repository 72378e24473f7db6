// Reset synchronizers and the pipelined synchronous reset tree of both clock
// domains (doc/interface.rst, section 10).
//
// Core domain. rst_core_n is asserted asynchronously and released through a
// two-flop synchronizer. The synchronized reset then runs through register
// stages: a chain at the west end, and for each group of three lanes a chain
// along the strip with one stage per about 250 um (lanes 0-2 one stage, 3-5
// two, 6-7 three, by lane index). A near group takes its strip chain from
// further down the west chain, so every lane and the top's own core reset
// enter and leave reset on the same clk_core edge: GROUPS edges after the
// synchronizer's output changes (3 edges at LANES = 8).
//
// Release timing at LANES = 8: rst_core_n rises; the synchronizer output
// rises on the second clk_core edge; core_rst_n, every lane_rst_n and the
// fall of mem_rst follow 3 edges later; core_gate_force falls one edge after
// that. On assertion, core_gate_force rises on the second clk_core edge after
// the synchronizer asserts (west_n[1] first, then core_gate_force).
//
// Fabric domain. rst_fab_n is released through a two-flop synchronizer and
// one register stage, fab_rst_n.
//
// core_in_reset_fab carries mem_rst into clk_fab through a two-flop
// synchronizer that has no reset, so that a fabric reset alone never shows
// the core as in reset.
//
// In scan mode the synchronizers are bypassed: the reset ports drive the
// register stages directly.
module mdaq_rst #(
  parameter int LANES = 8
) (
  input  logic             clk_core,
  input  logic             clk_fab,
  input  logic             rst_core_n,
  input  logic             rst_fab_n,
  input  logic             scan_mode,
  output logic             core_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             mem_rst,
  output logic             core_gate_force,
  output logic             fab_rst_n,
  output logic             core_in_reset_fab
);

  // Register stages along the strip for lane l: one per group of three lanes.
  function automatic int lane_stages(input int l);
    return (l / 3) + 1;
  endfunction

  // Stages of the farthest lane: the depth of the whole core reset tree.
  localparam int GROUPS = lane_stages(LANES - 1);

  logic              core_sync_n;
  logic              core_src_n;
  logic [GROUPS:0]   west_n;
  logic [GROUPS:1]   group_n;
  logic [GROUPS:1]   group_all_n;
  logic              tree_done;
  logic              fab_sync_n;
  logic              fab_src_n;

  // Core reset synchronizer: asynchronous assertion, release on the second
  // clk_core edge.
  mdaq_sync2 #(
    .RST_VAL (1'b0)
  ) u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  // Scan mode takes the synchronizer out.
  assign core_src_n = scan_mode ? rst_core_n : core_sync_n;

  // West chain: west_n[k] is the synchronized reset delayed by k edges.
  assign west_n[0] = core_src_n;

  always_ff @(posedge clk_core) begin
    west_n[GROUPS:1] <= west_n[GROUPS-1:0];
  end

  // The top's own core reset leaves from the end of the west chain.
  assign core_rst_n = west_n[GROUPS];

  // One chain along the strip for each group of three lanes. Group g has g
  // stages and starts at west_n[GROUPS-g], so that its output is delayed by
  // GROUPS edges like core_rst_n.
  for (genvar g = 1; g <= GROUPS; g++) begin : g_group
    logic [g:1] strip_n;

    always_ff @(posedge clk_core) begin
      strip_n[1] <= west_n[GROUPS-g];
    end

    for (genvar s = 2; s <= g; s++) begin : g_stage
      always_ff @(posedge clk_core) begin
        strip_n[s] <= strip_n[s-1];
      end
    end

    assign group_n[g] = strip_n[g];
    assign group_all_n[g] = &strip_n;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_rst_n[l] = group_n[lane_stages(l)];
  end

  // 1 once every stage of the tree is out of reset. Only register stages
  // are read here, never the synchronizer's output itself: that output falls
  // asynchronously when rst_core_n asserts, so the first register that
  // samples it (west_n[1]) is the only one allowed to see it, and
  // core_gate_force takes the assertion one edge later from the stages.
  assign tree_done = (&west_n[GROUPS:1]) & (&group_all_n);

  // Clock gates stay forced open from the first edge after the synchronizer
  // asserts until one edge after the last stage has left reset, so that
  // every gated register sees each edge of its reset.
  always_ff @(posedge clk_core) begin
    core_gate_force <= ~tree_done;
  end

  // Reset level of the memory ports: 1 from the second clk_core edge after
  // the synchronizer asserts, 0 from the edge on which core_rst_n and every
  // lane_rst_n rise (west_n[GROUPS-1] is high in the cycle before it).
  always_ff @(posedge clk_core) begin
    mem_rst <= ~(west_n[1] & west_n[GROUPS-1]);
  end

  // Fabric reset synchronizer and its register stage.
  mdaq_sync2 #(
    .RST_VAL (1'b0)
  ) u_fab_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (1'b1),
    .q     (fab_sync_n)
  );

  assign fab_src_n = scan_mode ? rst_fab_n : fab_sync_n;

  always_ff @(posedge clk_fab) begin
    fab_rst_n <= fab_src_n;
  end

  // Core reset state seen from clk_fab. The source, mem_rst, is a clk_core
  // register; it is high from the second edge after the core reset asserts
  // until the core domain has left reset.
  mdaq_sync2 u_core_state_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (mem_rst),
    .q     (core_in_reset_fab)
  );

endmodule
