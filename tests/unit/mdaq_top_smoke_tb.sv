// Smoke bench of mdaq_top with its LANES lanes, for the command and issue
// path (the full bench of the project is mdaq_tb). One sequence:
//   1. both resets; rcrd_rst is 1 from the third edge of the reset on;
//      cmd_ready rises; rcrd_rst falls with 128 credits per stream in the
//      first cycle after;
//   2. a load of 4 elements of 64 bits at 0x1000 (stream 0): one request,
//      first 0, R 2;
//   3. a store of 2 elements of 64 bits at 0x2000: one request, first 0, R 1;
//   4. a load of 1 element at 0x2008, which overlaps the store: held, and no
//      request for it while the store has not drained;
//   5. the store's beat on lane 0's exs_ and one drn_credit: lane 0 drains
//      the row, the store completes, the load is released and its request
//      follows (first 2, R 1);
//   6. a command with vl = 0: counted as malformed, no request.
// Load returns are not sent; the loads stay outstanding.
//
// +fault=1 expects R = 3 for the first load; the run must then fail.
module mdaq_top_smoke_tb;

  localparam int LANES = mdaq_pkg::LANES;

  logic                 clk_core;
  logic                 clk_fab;
  logic                 rst_core_n;
  logic                 rst_fab_n;
  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [127:0]         cmd_data;
  logic                 req_valid;
  logic                 req_ready;
  logic [63:0]          req_data;
  logic                 req_last;
  logic [LANES-1:0]     ret0_valid;
  logic [7*LANES-1:0]   ret0_slot;
  logic [128*LANES-1:0] ret0_data;
  logic [LANES-1:0]     ret1_valid;
  logic [7*LANES-1:0]   ret1_slot;
  logic [128*LANES-1:0] ret1_data;
  logic [7:0]           rcrd_cnt0;
  logic [7:0]           rcrd_cnt1;
  logic                 rcrd_rst;
  logic [LANES-1:0]     exl0_valid;
  logic [LANES-1:0]     exl0_ready;
  logic [128*LANES-1:0] exl0_data;
  logic [LANES-1:0]     exl0_last;
  logic [LANES-1:0]     exl1_valid;
  logic [LANES-1:0]     exl1_ready;
  logic [128*LANES-1:0] exl1_data;
  logic [LANES-1:0]     exl1_last;
  logic [LANES-1:0]     exs_valid;
  logic [LANES-1:0]     exs_ready;
  logic [128*LANES-1:0] exs_data;
  logic [16*LANES-1:0]  exs_mask;
  logic [LANES-1:0]     drn_valid;
  logic [7*LANES-1:0]   drn_slot;
  logic [128*LANES-1:0] drn_data;
  logic [16*LANES-1:0]  drn_mask;
  logic [LANES-1:0]     drn_credit;
  logic [LANES-1:0]     drn_rst;
  logic                 ahb_hreadyout;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hresp;
  logic [LANES*8+4:0]   scan_out;

  mdaq_top u_dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .req_last      (req_last),
    .ret0_valid    (ret0_valid),
    .ret0_slot     (ret0_slot),
    .ret0_data     (ret0_data),
    .ret1_valid    (ret1_valid),
    .ret1_slot     (ret1_slot),
    .ret1_data     (ret1_data),
    .rcrd_cnt0     (rcrd_cnt0),
    .rcrd_cnt1     (rcrd_cnt1),
    .rcrd_rst      (rcrd_rst),
    .exl0_valid    (exl0_valid),
    .exl0_ready    (exl0_ready),
    .exl0_data     (exl0_data),
    .exl0_last     (exl0_last),
    .exl1_valid    (exl1_valid),
    .exl1_ready    (exl1_ready),
    .exl1_data     (exl1_data),
    .exl1_last     (exl1_last),
    .exs_valid     (exs_valid),
    .exs_ready     (exs_ready),
    .exs_data      (exs_data),
    .exs_mask      (exs_mask),
    .drn_valid     (drn_valid),
    .drn_slot      (drn_slot),
    .drn_data      (drn_data),
    .drn_mask      (drn_mask),
    .drn_credit    (drn_credit),
    .drn_rst       (drn_rst),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors;
  int cycle;
  int fault;
  int n_cmd_taken;
  int n_exs_taken;
  int credits [2];
  bit saw_128;
  logic [63:0] words [$];
  bit          lasts [$];

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
  endtask

  function automatic logic [127:0] make_cmd(input int kind, input int stream, input int eew,
                                            input int sew, input int vl, input logic [47:0] base);
    logic [127:0] d;
    d = '0;
    d[0] = 1'(kind);
    d[1] = 1'(stream);
    d[3:2] = 2'(eew);
    d[5:4] = 2'(sew);
    d[15:7] = 9'(vl);
    d[63:16] = base;
    return d;
  endfunction

  // Offers a command; the clocked block below ends the offer at the
  // transfer. All handshakes are judged there, on the values sampled at the
  // edge, so that the bench runs alike in every simulator.
  task automatic send(input logic [127:0] d);
    int t;
    int n_before;
    n_before = n_cmd_taken;
    cmd_data <= d;
    cmd_valid <= 1'b1;
    t = 0;
    while ((n_cmd_taken == n_before) && (t < 100)) begin
      @(posedge clk_core);
      t++;
    end
    if (t >= 100) begin
      fail("command not taken");
    end
  endtask

  // Waits for the next request (two words) and checks it.
  task automatic expect_req(input logic [63:0] w0, input logic [63:0] w1, input int limit);
    int t;
    t = 0;
    while ((words.size() < 2) && (t < limit)) begin
      @(posedge clk_core);
      t++;
    end
    if (words.size() < 2) begin
      fail($sformatf("no request within %0d cycles (expected word 0 %h)", limit, w0));
    end else begin
      if ((words[0] !== w0) || (lasts[0] !== 1'b0) || (words[1] !== w1) || (lasts[1] !== 1'b1)) begin
        fail($sformatf("request %h %h, expected %h %h", words[0], words[1], w0, w1));
      end
      void'(words.pop_front());
      void'(words.pop_front());
      void'(lasts.pop_front());
      void'(lasts.pop_front());
    end
  endtask

  always #1 clk_core = ~clk_core;
  always #3 clk_fab = ~clk_fab;

  always @(posedge clk_core) begin
    cycle++;
    if ((rst_core_n === 1'b0) && (cycle >= 4) && (rcrd_rst !== 1'b1)) begin
      fail("rcrd_rst is not 1 from the third edge of the core reset");
    end
    if (cmd_valid && cmd_ready) begin
      n_cmd_taken++;
      cmd_valid <= 1'b0;
    end
    if (exs_valid[0] && exs_ready[0]) begin
      n_exs_taken++;
      exs_valid[0] <= 1'b0;
    end
    if (req_valid && req_ready) begin
      words.push_back(req_data);
      lasts.push_back(req_last);
    end
    if ((rcrd_rst === 1'b0) && (rst_core_n === 1'b1)) begin
      if (!saw_128) begin
        saw_128 = 1'b1;
        if ((rcrd_cnt0 !== 8'd128) || (rcrd_cnt1 !== 8'd128)) begin
          fail($sformatf("first cycle after rcrd_rst: %0d %0d credits", rcrd_cnt0, rcrd_cnt1));
        end
      end
      credits[0] += rcrd_cnt0;
      credits[1] += rcrd_cnt1;
    end
  end

  initial begin
    clk_core = 1'b0;
    clk_fab = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    req_ready = 1'b1;
    ret0_valid = '0;
    ret0_slot = '0;
    ret0_data = '0;
    ret1_valid = '0;
    ret1_slot = '0;
    ret1_data = '0;
    exl0_ready = '1;
    exl1_ready = '1;
    exs_valid = '0;
    exs_data = '0;
    exs_mask = '0;
    drn_credit = '0;
    errors = 0;
    cycle = 0;
    n_cmd_taken = 0;
    n_exs_taken = 0;
    credits[0] = 0;
    credits[1] = 0;
    saw_128 = 1'b0;
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    repeat (40) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_fab_n <= 1'b1;
    repeat (20) @(posedge clk_core);
    if (cmd_ready !== 1'b1) begin
      fail("cmd_ready not 1 after reset");
    end
    if (!saw_128) begin
      fail("rcrd_rst did not fall");
    end

    // 2. A load: R = ceil(32 / 16) = 2, first 0.
    send(make_cmd(0, 0, 3, 3, 4, 48'h1000));
    expect_req({3'b000, 2'd0, 9'd4, 2'd3, 48'h1000}, {51'd0, (fault == 1) ? 6'd3 : 6'd2, 7'd0}, 40);
    // 3. A store: R = 1, first 0 of SDQ.
    send(make_cmd(1, 0, 3, 0, 2, 48'h2000));
    expect_req({3'b000, 2'd2, 9'd2, 2'd3, 48'h2000}, {51'd0, 6'd1, 7'd0}, 40);
    // 4. An overlapping load: held.
    send(make_cmd(0, 0, 3, 3, 1, 48'h2008));
    repeat (40) @(posedge clk_core);
    if (words.size() != 0) begin
      fail("the overlapping load made a request before the store drained");
    end
    if (u_dut.st_held !== 1'b1) begin
      fail("the overlapping load is not held");
    end
    // 5. The store's data on lane 0, then one drain credit.
    exs_valid[0] <= 1'b1;
    exs_data[127:0] <= {64'h2222_2222_2222_2222, 64'h1111_1111_1111_1111};
    exs_mask[15:0] <= 16'h0003;
    while (n_exs_taken == 0) begin
      @(posedge clk_core);
    end
    drn_credit[0] <= 1'b1;
    @(posedge clk_core);
    drn_credit[0] <= 1'b0;
    expect_req({3'b000, 2'd0, 9'd1, 2'd3, 48'h2008}, {51'd0, 6'd1, 7'd2}, 200);
    // 6. A no-length command.
    send(make_cmd(0, 0, 3, 3, 0, 48'h3000));
    repeat (20) @(posedge clk_core);
    if (words.size() != 0) begin
      fail("a request for a malformed command");
    end
    if (u_dut.u_cnt.cnt_malformed !== 32'd1) begin
      fail("CNT_MALFORMED is not 1");
    end
    if (u_dut.u_cnt.cnt_cmd !== 32'd4) begin
      fail($sformatf("CNT_CMD is %0d, not 4", u_dut.u_cnt.cnt_cmd));
    end
    if (u_dut.u_cnt.cnt_req !== 32'd6) begin
      fail($sformatf("CNT_REQ is %0d, not 6", u_dut.u_cnt.cnt_req));
    end
    if ((credits[0] != 128) || (credits[1] != 128)) begin
      fail($sformatf("credits %0d %0d, expected 128 each (no row released)", credits[0], credits[1]));
    end
    if (errors == 0) begin
      $display("TEST PASS mdaq_top_smoke_tb");
    end else begin
      $display("TEST FAIL mdaq_top_smoke_tb: %0d errors", errors);
      $error("mdaq_top_smoke_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL mdaq_top_smoke_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
