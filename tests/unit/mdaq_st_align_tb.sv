// Unit bench of mdaq_st_align, the store aligner.
//
// The reference is written from doc/interface.rst, sections 2, 7 and 8, and
// not from the RTL: a store of cnt_L elements of EB bytes at byte offset off
// takes ceil(cnt_L*EB/16) beats; beat b, slot i holds element b*K' + i,
// K' = 16/EB, and mask bit i says whether it is written. The store has
// rows_L = ceil((off + cnt_L*EB)/16) rows; row k holds the 16 bytes at
// (seg_L - off) + 16*k, so segment byte s lies in row (off + s)/16 at byte
// (off + s) mod 16. Each row k < rows_L of a non-null store is written once,
// at row (first + k) mod 128, with the byte mask of the elements written;
// bytes outside the segment have mask 0. A null store takes its beats and
// writes nothing; a descriptor with cnt_L = 0 takes no beats, writes nothing
// and is popped in the cycle it is seen.
//
// Phases:
//   sweep      every eew, every off that is a multiple of EB, cnt_L 1..32
//              and 64, with null stores and cnt_L = 0 descriptors among
//              them; random gaps on in_valid and on the descriptors.
//   rate_al    aligned stores (off = 0) back to back, beats and descriptors
//              always offered: asserts that a beat is taken in every cycle
//              and a row written in every cycle after the first.
//   rate_mis   misaligned stores back to back: asserts that in_ready is 0
//              exactly in the cycle after the last beat of a store with one
//              row more than beats, and 1 in every other cycle.
//   reset      a reset in mid-traffic: during it in_ready, d_ready and
//              wr_valid are 0; after it fresh stores are checked.
// Every write is checked (row, byte mask, and the data of every byte whose
// mask is 1), no write may come that is not expected, every pop must come
// once all the store's beats are taken, every taken beat must belong to the
// descriptor at the head, and in_ready must be 0 without a descriptor. The
// bench ends with BENCH PASS or BENCH FAIL. Time unit: 1 ns (set by
// tests/unit/run_aligners.sh), clock period 1 ns.

module mdaq_st_align_tb;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_mask;
  logic         d_valid;
  logic         d_ready;
  logic [6:0]   d_first;
  logic [5:0]   d_rows;
  logic [3:0]   d_off;
  logic [1:0]   d_eew;
  logic [6:0]   d_cnt;
  logic         d_null;
  logic         wr_valid;
  logic [6:0]   wr_row;
  logic [127:0] wr_data;
  logic [15:0]  wr_bmask;

  mdaq_st_align dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_mask  (in_mask),
    .d_valid  (d_valid),
    .d_ready  (d_ready),
    .d_first  (d_first),
    .d_rows   (d_rows),
    .d_off    (d_off),
    .d_eew    (d_eew),
    .d_cnt    (d_cnt),
    .d_null   (d_null),
    .wr_valid (wr_valid),
    .wr_row   (wr_row),
    .wr_data  (wr_data),
    .wr_bmask (wr_bmask)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // A store descriptor, with the bench's own figures.
  typedef struct {
    int         id;
    logic [6:0] first;
    int         rows;
    int         off;
    int         eew;
    int         cnt;
    bit         nul;
    int         nbeats;
  } desc_t;

  // A beat offered at in_.
  typedef struct {
    logic [127:0] data;
    logic [15:0]  mask;
    int           id;
    bit           last;
  } beat_t;

  // An expected row write.
  typedef struct {
    logic [6:0]   row;
    logic [127:0] data;
    logic [15:0]  bmask;
    int           id;
  } wr_t;

  desc_t descs[$];
  beat_t beats[$];
  wr_t   writes[$];

  int errors;
  int stores_made;
  int writes_seen;
  int beats_taken;
  int pops;
  longint cycle;

  // Stimulus policy, set by each phase.
  int p_valid;       // percent of cycles in which a new beat is offered
  int p_desc;        // percent of cycles in which a waiting descriptor shows
  bit check_full;    // assert a beat taken in every cycle
  bit check_tail;    // assert in_ready = 0 exactly in the tail cycles

  // Counts an error; prints the first 20.
  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endtask

  // Builds the descriptor, the beats and the expected writes of one store.
  task automatic add_store(
    input int eew,
    input int off,
    input int cnt,
    input bit nul
  );
    desc_t d;
    int eb;
    int kk;
    int nbytes;
    logic [127:0] bdata[];
    logic [15:0]  bmask[];
    eb = 1 << eew;
    kk = 16 / eb;
    nbytes = cnt * eb;
    d.id = stores_made;
    d.first = 7'($urandom);
    d.rows = (cnt == 0) ? 0 : (off + nbytes + 15) / 16;
    d.off = off;
    d.eew = eew;
    d.cnt = cnt;
    d.nul = nul;
    d.nbeats = (nbytes + 15) / 16;
    descs.push_back(d);
    bdata = new[d.nbeats];
    bmask = new[d.nbeats];
    for (int b = 0; b < d.nbeats; b++) begin
      beat_t bt;
      bdata[b] = {$urandom, $urandom, $urandom, $urandom};
      // Mostly all elements written, sometimes a random mask.
      bmask[b] = (($urandom % 3) == 0) ? 16'($urandom) : 16'hffff;
      bt.data = bdata[b];
      bt.mask = bmask[b];
      bt.id = d.id;
      bt.last = (b == d.nbeats - 1);
      beats.push_back(bt);
    end
    if (!nul) begin
      for (int k = 0; k < d.rows; k++) begin
        wr_t w;
        w.row = 7'((int'(d.first) + k) % 128);
        w.data = '0;
        w.bmask = '0;
        w.id = d.id;
        for (int m = 0; m < 16; m++) begin
          int sg;
          sg = 16 * k + m - off;
          if (sg >= 0 && sg < nbytes) begin
            int b;
            int j;
            b = sg / 16;
            j = sg % 16;
            w.data[8*m +: 8] = bdata[b][8*j +: 8];
            w.bmask[m] = bmask[b][j / eb];
          end
        end
        writes.push_back(w);
      end
    end
    stores_made++;
  endtask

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
  int  head_beats;     // beats taken for the descriptor at the head
  bit  expect_tail;    // this cycle must be a tail cycle
  int  rst_edges;
  longint last_take;
  longint full_takes;
  longint full_first;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // From the second edge in reset on, nothing is accepted or written.
      if (rst_edges > 0 && (in_ready || wr_valid)) begin
        fail("in_ready or wr_valid is 1 in reset");
      end
      rst_edges <= rst_edges + 1;
      in_valid <= 1'b0;
      d_valid <= 1'b0;
      expect_tail <= 1'b0;
      head_beats <= 0;
    end else begin
      bit taken;
      bit popped;
      bit next_tail;
      rst_edges <= 0;
      taken = in_valid && in_ready;
      popped = d_valid && d_ready;
      next_tail = 1'b0;

      // Writes.
      if (wr_valid) begin
        if (writes.size() == 0) begin
          fail("a write that no store explains");
        end else begin
          wr_t w;
          w = writes.pop_front();
          if (wr_row !== w.row) begin
            fail($sformatf("store %0d: wr_row %0d, expected %0d", w.id, wr_row, w.row));
          end
          if (wr_bmask !== w.bmask) begin
            fail($sformatf("store %0d row %0d: wr_bmask %h, expected %h", w.id, w.row, wr_bmask, w.bmask));
          end
          for (int m = 0; m < 16; m++) begin
            if (w.bmask[m] && wr_data[8*m +: 8] !== w.data[8*m +: 8]) begin
              fail($sformatf("store %0d row %0d byte %0d: %h, expected %h", w.id, w.row, m, wr_data[8*m +: 8], w.data[8*m +: 8]));
            end
          end
          writes_seen++;
        end
      end

      // Handshakes.
      if (!d_valid && in_ready) begin
        fail("in_ready is 1 without a descriptor");
      end
      if (d_ready && !d_valid) begin
        fail("d_ready is 1 without a descriptor");
      end
      if (d_valid && descs[0].cnt == 0) begin
        if (!d_ready) begin
          fail($sformatf("store %0d: cnt_L = 0 descriptor not popped in the cycle it is seen", descs[0].id));
        end
        if (in_ready) begin
          fail($sformatf("store %0d: cnt_L = 0 descriptor takes a beat", descs[0].id));
        end
      end
      if (expect_tail) begin
        if (in_ready) begin
          fail("in_ready is 1 in the cycle of a carry-only write");
        end
        if (!popped) begin
          fail("the descriptor is not popped in the cycle of its carry-only write");
        end
      end else if (check_tail && d_valid && descs[0].cnt != 0 && in_valid && !in_ready) begin
        fail("in_ready is 0 outside a carry-only write");
      end
      if (check_full && in_valid && !taken) begin
        fail("no beat taken in a cycle of the aligned flow");
      end
      if (taken) begin
        if (!d_valid || beats[0].id != descs[0].id) begin
          fail($sformatf("beat of store %0d taken under another descriptor", beats[0].id));
        end
        if (beats[0].last && descs[0].rows > descs[0].nbeats && !descs[0].nul) begin
          next_tail = 1'b1;
        end
        void'(beats.pop_front());
        beats_taken++;
        if (check_full) begin
          if (full_takes == 0) begin
            full_first = cycle;
          end
          full_takes++;
        end
        last_take = cycle;
      end
      if (popped) begin
        int nb;
        nb = head_beats + (taken ? 1 : 0);
        if (nb != descs[0].nbeats) begin
          fail($sformatf("store %0d popped after %0d of %0d beats", descs[0].id, nb, descs[0].nbeats));
        end
        if (taken && next_tail) begin
          fail($sformatf("store %0d popped before its carry-only write", descs[0].id));
        end
        void'(descs.pop_front());
        head_beats <= 0;
        pops++;
      end else if (taken) begin
        head_beats <= head_beats + 1;
      end
      expect_tail <= next_tail;

      // Next descriptor: once shown it stays until popped.
      if (descs.size() > 0 && (d_valid && !popped || ($urandom % 100) < p_desc)) begin
        d_valid <= 1'b1;
        d_first <= descs[0].first;
        d_rows <= 6'(descs[0].rows);
        d_off <= 4'(descs[0].off);
        d_eew <= 2'(descs[0].eew);
        d_cnt <= 7'(descs[0].cnt);
        d_null <= descs[0].nul;
      end else begin
        d_valid <= 1'b0;
        d_first <= 7'($urandom);
        d_rows <= 6'($urandom);
        d_off <= 4'($urandom);
        d_eew <= 2'($urandom);
        d_cnt <= 7'($urandom);
        d_null <= 1'($urandom);
      end

      // Next beat: once offered it stays until taken.
      if (beats.size() > 0 && (in_valid && !taken || ($urandom % 100) < p_valid)) begin
        in_valid <= 1'b1;
        in_data <= beats[0].data;
        in_mask <= beats[0].mask;
      end else begin
        in_valid <= 1'b0;
        in_data <= {$urandom, $urandom, $urandom, $urandom};
        in_mask <= 16'($urandom);
      end
    end
  end

  // Runs the bench until every descriptor is popped and every write seen.
  task automatic drain(input string name, input int limit);
    int n;
    n = 0;
    while ((descs.size() > 0 || beats.size() > 0 || writes.size() > 0) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (descs.size() > 0 || beats.size() > 0 || writes.size() > 0) begin
      fail($sformatf("%s: %0d descriptors, %0d beats and %0d writes left after %0d cycles", name, descs.size(), beats.size(), writes.size(), limit));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic set_policy(
    input int pv,
    input int pd,
    input bit cf,
    input bit ct
  );
    @(negedge clk);
    p_valid = pv;
    p_desc = pd;
    check_full = cf;
    check_tail = ct;
    full_takes = 0;
  endtask

  typedef struct {
    int eew;
    int off;
    int cnt;
  } case_t;

  // The sweep: all cases in a random order, one in 12 of them null, and a
  // cnt_L = 0 descriptor after one in 10.
  task automatic sweep();
    case_t cases[$];
    int n;
    for (int e = 0; e < 4; e++) begin
      for (int o = 0; o < 16; o += (1 << e)) begin
        for (int c = 1; c <= 33; c++) begin
          case_t cs;
          cs.eew = e;
          cs.off = o;
          cs.cnt = (c == 33) ? 64 : c;
          cases.push_back(cs);
        end
      end
    end
    // Each case twice, for the random masks and null choices.
    n = cases.size();
    for (int i = 0; i < n; i++) begin
      cases.push_back(cases[i]);
    end
    cases.shuffle();
    foreach (cases[i]) begin
      add_store(cases[i].eew, cases[i].off, cases[i].cnt, ($urandom % 12) == 0);
      if (($urandom % 10) == 0) begin
        add_store($urandom % 4, $urandom % 16, 0, ($urandom % 2) == 0);
      end
    end
    $display("sweep: %0d stores, %0d beats, %0d writes", descs.size(), beats.size(), writes.size());
  endtask

  int seed;

  initial begin
    errors = 0;
    stores_made = 0;
    writes_seen = 0;
    beats_taken = 0;
    pops = 0;
    cycle = 0;
    rst_edges = 0;
    head_beats = 0;
    expect_tail = 1'b0;
    full_takes = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    in_valid = 1'b0;
    in_data = '0;
    in_mask = '0;
    d_valid = 1'b0;
    d_first = '0;
    d_rows = '0;
    d_off = '0;
    d_eew = '0;
    d_cnt = '0;
    d_null = 1'b0;
    p_valid = 0;
    p_desc = 0;
    check_full = 1'b0;
    check_tail = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // sweep
    set_policy(70, 60, 1'b0, 1'b0);
    sweep();
    drain("sweep", 200000);

    // rate_al: aligned stores back to back, no cnt_L = 0 descriptors
    set_policy(100, 100, 1'b1, 1'b1);
    for (int i = 0; i < 300; i++) begin
      add_store($urandom % 4, 0, rand_cnt(), ($urandom % 10) == 0);
    end
    drain("rate_al", 50000);
    $display("FIGURE st_aligned_beats %0d", full_takes);
    $display("FIGURE st_aligned_span_cycles %0d", last_take - full_first + 1);
    if (full_takes == 0 || last_take - full_first + 1 != full_takes) begin
      fail("rate_al: the beats were not taken one per cycle");
    end

    // rate_mis: misaligned stores back to back
    set_policy(100, 100, 1'b0, 1'b1);
    for (int i = 0; i < 300; i++) begin
      int e;
      e = $urandom % 4;
      add_store(e, rand_off(e, 1'b1), rand_cnt(), ($urandom % 10) == 0);
    end
    drain("rate_mis", 50000);

    // reset in mid-traffic
    set_policy(70, 60, 1'b0, 1'b0);
    for (int i = 0; i < 100; i++) begin
      int e;
      e = $urandom % 4;
      add_store(e, rand_off(e, 1'b0), rand_cnt(), 1'b0);
    end
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    if (in_ready || wr_valid || d_ready) begin
      fail("reset: in_ready, d_ready or wr_valid is 1 in reset");
    end
    @(negedge clk);
    descs.delete();
    beats.delete();
    writes.delete();
    rst_n = 1'b1;
    for (int i = 0; i < 100; i++) begin
      int e;
      e = $urandom % 4;
      add_store(e, rand_off(e, 1'b0), rand_cnt(), ($urandom % 10) == 0);
    end
    drain("reset", 50000);

    $display("stores %0d, beats taken %0d, writes checked %0d, pops %0d, cycles %0d, errors %0d", stores_made, beats_taken, writes_seen, pops, cycle, errors);
    if (errors == 0 && writes_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("mdaq_st_align_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog.
  initial begin
    #2000000;
    $display("BENCH FAIL");
    $error("mdaq_st_align_tb: watchdog");
    $finish;
  end

endmodule
