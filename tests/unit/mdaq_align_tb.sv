// Unit bench of mdaq_align, the load element aligner.
//
// The reference is written from doc/interface.rst, sections 2 and 7, and
// not from the RTL: a load of cnt_L elements of EB bytes at byte offset off
// has rows_L = ceil((off + cnt_L*EB)/16) rows; row k holds the 16 bytes at
// (seg_L - off) + 16*k. The lane sends ceil(cnt_L/K) beats, K = 16/SB;
// beat b, slot i holds element b*K + i extended from eew to sew bits (sign
// extension if sext); slots past cnt_L are 0; exl_last marks the last beat.
// A null load's rows carry zeros.
//
// Phases:
//   sweep      every (eew, sew >= eew, sext), every off that is a multiple
//              of EB, cnt_L 1..32 and 64, with null loads among them; random
//              gaps on in_valid and random exl_ready.
//   stalls     random loads under long runs of exl_ready = 0 and in_valid = 0.
//   rate_al    aligned loads (off = 0) with sew = eew, rows always offered,
//              exl_ready = 1: asserts one beat in every cycle from the first
//              beat to the last, across loads, and in_ready = 1 throughout.
//   rate_mis   misaligned loads with sew = eew: asserts in_ready = 1 in every
//              cycle (one row per cycle), the beats of each load in
//              consecutive cycles, and no more cycles from the first beat
//              to the last than rows.
//   rate_ext   loads with sew > eew: asserts the beats of each load in
//              consecutive cycles. Between two loads one cycle can pass
//              without a beat (the figures count them).
//   reset      a reset in mid-traffic: during it in_ready and exl_valid are
//              0; after it fresh loads are checked.
// Every beat is checked (data and exl_last), exl_valid, exl_data and exl_last
// are checked stable while not taken, and no beat may come that is not
// expected. The bench ends with BENCH PASS or BENCH FAIL. Time unit: 1 ns
// (set by tests/unit/run_aligners.sh), clock period 1 ns.
module mdaq_align_tb;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [3:0]   in_off;
  logic [1:0]   in_eew;
  logic [1:0]   in_sew;
  logic         in_sext;
  logic [6:0]   in_cnt;
  logic         exl_valid;
  logic         exl_ready;
  logic [127:0] exl_data;
  logic         exl_last;

  mdaq_align dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_off    (in_off),
    .in_eew    (in_eew),
    .in_sew    (in_sew),
    .in_sext   (in_sext),
    .in_cnt    (in_cnt),
    .exl_valid (exl_valid),
    .exl_ready (exl_ready),
    .exl_data  (exl_data),
    .exl_last  (exl_last)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // A row offered at in_.
  typedef struct {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [3:0]   off;
    logic [1:0]   eew;
    logic [1:0]   sew;
    logic         sext;
    logic [6:0]   cnt;
  } row_t;

  // An expected beat.
  typedef struct {
    logic [127:0] data;
    logic         last;
    int           load;
  } beat_t;

  row_t  rows[$];
  beat_t beats[$];

  int errors;
  int loads_made;
  int beats_seen;
  longint cycle;

  // Stimulus policy, set by each phase.
  int  p_valid;     // percent of cycles in which a new row is offered
  int  p_ready;     // percent of cycles with exl_ready = 1
  bit  stall_runs;  // long runs of exl_ready = 0 and in_valid = 0
  bit  check_rows;  // assert in_ready = 1 whenever a row is offered
  bit  check_cont;  // assert beats of one load in consecutive cycles
  bit  check_flow;  // assert one beat in every cycle, first to last

  int  stall_left;
  int  hold_left;

  // Counts an error; prints the first 20.
  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endtask

  // Builds the rows and the expected beats of one load.
  task automatic add_load(
    input int eew,
    input int sew,
    input int sext,
    input int off,
    input int cnt,
    input bit nul
  );
    int eb;
    int sb;
    int k;
    int nbytes;
    int nrows;
    int nbeats;
    byte unsigned img[];
    eb = 1 << eew;
    sb = 1 << sew;
    k = 16 / sb;
    nbytes = cnt * eb;
    nrows = (off + nbytes + 15) / 16;
    nbeats = (cnt + k - 1) / k;
    img = new[nrows * 16];
    foreach (img[i]) begin
      img[i] = nul ? 8'd0 : 8'($urandom);
    end
    for (int r = 0; r < nrows; r++) begin
      row_t row;
      for (int j = 0; j < 16; j++) begin
        row.data[8*j +: 8] = img[16*r + j];
      end
      row.first = (r == 0);
      row.last = (r == nrows - 1);
      row.off = 4'(off);
      row.eew = 2'(eew);
      row.sew = 2'(sew);
      row.sext = 1'(sext);
      row.cnt = 7'(cnt);
      rows.push_back(row);
    end
    for (int b = 0; b < nbeats; b++) begin
      beat_t bt;
      bt.data = '0;
      for (int i = 0; i < k; i++) begin
        int e;
        logic [63:0] val;
        logic sign;
        e = b * k + i;
        val = '0;
        if (e < cnt) begin
          for (int t = 0; t < eb; t++) begin
            val[8*t +: 8] = img[off + e * eb + t];
          end
          sign = val[8*eb - 1];
          for (int x = 8 * eb; x < 8 * sb; x++) begin
            val[x] = (sext != 0) && sign;
          end
        end
        for (int x = 0; x < 8 * sb; x++) begin
          bt.data[i * 8 * sb + x] = val[x];
        end
      end
      bt.last = (b == nbeats - 1);
      bt.load = loads_made;
      beats.push_back(bt);
    end
    loads_made++;
  endtask

  // A random legal off for eew.
  function automatic int rand_off(input int eew, input bit misaligned);
    int n;
    int o;
    n = 16 >> eew;
    do begin
      o = ($urandom % n) << eew;
    end while (misaligned && (o == 0));
    return o;
  endfunction

  function automatic int rand_cnt();
    int c;
    c = 1 + ($urandom % 33);
    if (c == 33) begin
      c = 64;
    end
    return c;
  endfunction

  // Drive and check, one clock edge at a time. The bench reads the DUT's
  // outputs as they were before the edge and drives with nonblocking
  // assignments.
  logic         prev_stall;
  logic [127:0] prev_data;
  logic         prev_last;
  int           prev_load;
  longint       prev_beat_cycle;
  longint       first_beat_cycle;
  longint       flow_beats;
  int           rst_edges;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // From the second edge in reset on, nothing is accepted or offered.
      if (rst_edges > 0 && in_ready) begin
        fail("in_ready is 1 in reset");
      end
      if (rst_edges > 0 && exl_valid) begin
        fail("exl_valid is 1 in reset");
      end
      rst_edges <= rst_edges + 1;
      in_valid <= 1'b0;
      exl_ready <= 1'b0;
      prev_stall <= 1'b0;
    end else begin
      rst_edges <= 0;
      // Output side.
      if (prev_stall) begin
        if (!exl_valid) begin
          fail("exl_valid fell before the beat was taken");
        end else if (exl_data !== prev_data || exl_last !== prev_last) begin
          fail("exl_data or exl_last changed before the beat was taken");
        end
      end
      if (exl_valid && exl_ready) begin
        if (beats.size() == 0) begin
          fail("a beat that no load explains");
        end else begin
          beat_t bt;
          bt = beats.pop_front();
          if (exl_data !== bt.data) begin
            fail($sformatf("load %0d beat data %h, expected %h", bt.load, exl_data, bt.data));
          end
          if (exl_last !== bt.last) begin
            fail($sformatf("load %0d exl_last %b, expected %b", bt.load, exl_last, bt.last));
          end
          if (check_cont && bt.load == prev_load && prev_beat_cycle != cycle - 1) begin
            fail($sformatf("load %0d: a gap of %0d cycles between beats", bt.load, cycle - prev_beat_cycle - 1));
          end
          if (flow_beats == 0) begin
            first_beat_cycle = cycle;
          end else if (check_flow && prev_beat_cycle != cycle - 1) begin
            fail($sformatf("aligned flow: no beat in %0d cycles", cycle - prev_beat_cycle - 1));
          end
          flow_beats++;
          prev_load = bt.load;
          prev_beat_cycle = cycle;
          beats_seen++;
        end
      end
      prev_stall <= exl_valid && !exl_ready;
      prev_data <= exl_data;
      prev_last <= exl_last;

      // Input side.
      if (check_rows && in_valid && !in_ready) begin
        fail("in_ready is 0 while a row is offered in a rate phase");
      end
      begin
        bit taken;
        bit offer;
        taken = in_valid && in_ready;
        if (taken) begin
          void'(rows.pop_front());
        end
        offer = in_valid && !taken;
        if (!offer && rows.size() > 0) begin
          if (stall_runs && hold_left > 0) begin
            hold_left--;
          end else if (($urandom % 100) < p_valid) begin
            offer = 1'b1;
          end else if (stall_runs && ($urandom % 40) == 0) begin
            hold_left = $urandom % 24;
          end
        end
        if (offer) begin
          in_valid <= 1'b1;
          in_data <= rows[0].data;
          in_first <= rows[0].first;
          in_last <= rows[0].last;
          in_off <= rows[0].off;
          in_eew <= rows[0].eew;
          in_sew <= rows[0].sew;
          in_sext <= rows[0].sext;
          in_cnt <= rows[0].cnt;
        end else begin
          in_valid <= 1'b0;
          in_data <= {4{$urandom}};
          in_first <= 1'($urandom);
          in_last <= 1'($urandom);
        end
      end
      begin
        bit rdy;
        if (stall_runs && stall_left > 0) begin
          stall_left--;
          rdy = 1'b0;
        end else if (stall_runs && ($urandom % 30) == 0) begin
          stall_left = $urandom % 32;
          rdy = 1'b0;
        end else begin
          rdy = ($urandom % 100) < p_ready;
        end
        exl_ready <= rdy;
      end
    end
  end

  // Runs the bench until every row is taken and every beat seen.
  task automatic drain(input string name, input int limit);
    int n;
    n = 0;
    while ((rows.size() > 0 || beats.size() > 0) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (rows.size() > 0 || beats.size() > 0) begin
      fail($sformatf("%s: %0d rows and %0d beats left after %0d cycles", name, rows.size(), beats.size(), limit));
    end
    repeat (4) @(posedge clk);
    if (exl_valid) begin
      fail($sformatf("%s: exl_valid with nothing left to send", name));
    end
  endtask

  task automatic set_policy(
    input int pv,
    input int pr,
    input bit sr,
    input bit cr,
    input bit cc,
    input bit cf
  );
    @(negedge clk);
    p_valid = pv;
    p_ready = pr;
    stall_runs = sr;
    check_rows = cr;
    check_cont = cc;
    check_flow = cf;
    stall_left = 0;
    hold_left = 0;
    prev_load = -1;
    flow_beats = 0;
  endtask

  // The sweep: all cases in a random order, one in 16 of them null.
  typedef struct {
    int eew;
    int sew;
    int sext;
    int off;
    int cnt;
  } case_t;

  task automatic sweep();
    case_t cases[$];
    int n;
    for (int e = 0; e < 4; e++) begin
      for (int w = e; w < 4; w++) begin
        for (int x = 0; x < 2; x++) begin
          for (int o = 0; o < 16; o += (1 << e)) begin
            for (int c = 1; c <= 33; c++) begin
              case_t cs;
              cs.eew = e;
              cs.sew = w;
              cs.sext = x;
              cs.off = o;
              cs.cnt = (c == 33) ? 64 : c;
              cases.push_back(cs);
            end
          end
        end
      end
    end
    cases.shuffle();
    n = 0;
    foreach (cases[i]) begin
      add_load(cases[i].eew, cases[i].sew, cases[i].sext, cases[i].off, cases[i].cnt, ($urandom % 16) == 0);
      n++;
    end
    $display("sweep: %0d loads, %0d rows, %0d beats", n, rows.size(), beats.size());
  endtask

  int seed;

  initial begin
    errors = 0;
    loads_made = 0;
    beats_seen = 0;
    cycle = 0;
    rst_edges = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    in_valid = 1'b0;
    exl_ready = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_off = '0;
    in_eew = '0;
    in_sew = '0;
    in_sext = 1'b0;
    in_cnt = '0;
    p_valid = 0;
    p_ready = 0;
    stall_runs = 1'b0;
    check_rows = 1'b0;
    check_cont = 1'b0;
    check_flow = 1'b0;
    prev_load = -1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // sweep
    set_policy(75, 60, 1'b0, 1'b0, 1'b0, 1'b0);
    sweep();
    drain("sweep", 400000);

    // stalls
    set_policy(60, 70, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 600; i++) begin
      int e;
      int w;
      e = $urandom % 4;
      w = e + ($urandom % (4 - e));
      add_load(e, w, $urandom % 2, rand_off(e, 1'b0), rand_cnt(), ($urandom % 10) == 0);
    end
    drain("stalls", 200000);

    // rate_al: aligned, sew = eew, back to back
    set_policy(100, 100, 1'b0, 1'b1, 1'b1, 1'b1);
    for (int i = 0; i < 300; i++) begin
      int e;
      e = $urandom % 4;
      add_load(e, e, $urandom % 2, 0, rand_cnt(), ($urandom % 10) == 0);
    end
    drain("rate_al", 100000);
    $display("FIGURE align_aligned_beats %0d", flow_beats);
    $display("FIGURE align_aligned_span_cycles %0d", prev_beat_cycle - first_beat_cycle + 1);
    if (flow_beats == 0 || prev_beat_cycle - first_beat_cycle + 1 != flow_beats) begin
      fail("rate_al: the beats did not come one per cycle");
    end

    // rate_mis: misaligned, sew = eew, back to back
    set_policy(100, 100, 1'b0, 1'b1, 1'b1, 1'b0);
    begin
      longint nrows;
      int b0;
      b0 = beats_seen;
      for (int i = 0; i < 300; i++) begin
        int e;
        e = $urandom % 4;
        add_load(e, e, $urandom % 2, rand_off(e, 1'b1), rand_cnt(), ($urandom % 10) == 0);
      end
      nrows = longint'(rows.size());
      drain("rate_mis", 100000);
      $display("FIGURE align_misaligned_rows %0d", nrows);
      $display("FIGURE align_misaligned_beats %0d", beats_seen - b0);
      $display("FIGURE align_misaligned_span_cycles %0d", prev_beat_cycle - first_beat_cycle + 1);
      if (prev_beat_cycle - first_beat_cycle + 1 > nrows) begin
        fail("rate_mis: the beats took more cycles than the rows");
      end
    end

    // rate_ext: sew > eew. The beats outnumber the rows; the figures give
    // the beats and the cycles from the first beat to the last.
    set_policy(100, 100, 1'b0, 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 300; i++) begin
      int e;
      int w;
      e = $urandom % 3;
      w = e + 1 + ($urandom % (3 - e));
      add_load(e, w, $urandom % 2, rand_off(e, 1'b0), rand_cnt(), ($urandom % 10) == 0);
    end
    drain("rate_ext", 100000);
    $display("FIGURE align_widening_beats %0d", flow_beats);
    $display("FIGURE align_widening_span_cycles %0d", prev_beat_cycle - first_beat_cycle + 1);

    // reset in mid-traffic
    set_policy(70, 60, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 100; i++) begin
      int e;
      int w;
      e = $urandom % 4;
      w = e + ($urandom % (4 - e));
      add_load(e, w, $urandom % 2, rand_off(e, 1'b0), rand_cnt(), 1'b0);
    end
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    if (in_ready || exl_valid) begin
      fail("reset: in_ready or exl_valid is 1 in reset");
    end
    @(negedge clk);
    rows.delete();
    beats.delete();
    prev_load = -1;
    rst_n = 1'b1;
    for (int i = 0; i < 100; i++) begin
      int e;
      int w;
      e = $urandom % 4;
      w = e + ($urandom % (4 - e));
      add_load(e, w, $urandom % 2, rand_off(e, 1'b0), rand_cnt(), ($urandom % 10) == 0);
    end
    drain("reset", 50000);

    $display("loads %0d, beats checked %0d, cycles %0d, errors %0d", loads_made, beats_seen, cycle, errors);
    if (errors == 0 && beats_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("mdaq_align_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog.
  initial begin
    #5000000;
    $display("BENCH FAIL");
    $error("mdaq_align_tb: watchdog");
    $finish;
  end

endmodule
