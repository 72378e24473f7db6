// Unit bench of mdaq_pkg's element distribution (doc/interface.rst,
// sections 1 and 2).
//
// For LANES = 4, 6 and 8 it calls mdaq_pkg::n_el and checks, against
// figures written here from the specification:
//   - N_EL is 64, 48 and 32;
//   - N_EL is a multiple of 16, so N_EL*EB is a multiple of 16 for every
//     element size and every lane's segment has the same row offset;
//   - the lanes cover all 256 elements, and the last lane holds at least
//     one (16 at 6 lanes);
//   - the largest run R = ceil((15 + N_EL*8) / 16) fits the run length
//     field (RUN_W bits) and N_EL fits the element count field (CNT_W
//     bits).
// It also checks, against the figures of doc/plan.rst, section 2.1, that
// the last lane holds 64, 16 and 32 elements and that the largest run R is
// 33, 25 and 17 rows, and that the build's N_EL equals n_el(LANES).
//
// +fault=1 expects 42 elements at 6 lanes (256 / 6 by integer division,
// the value the plan's first text gave); the run must then fail.
// +fault=2 expects 48 elements in the last of 6 lanes, and +fault=3 a
// largest run of 24 rows at 6 lanes (no row for a base offset); each run
// must then fail.
module mdaq_pkg_tb;

  int errors;
  int fault;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR %s", what);
  endtask

  task automatic check_lanes(input int lanes, input int want, input int want_last, input int want_r);
    int n;
    int last;
    int r_max;
    n = mdaq_pkg::n_el(lanes);
    if (n != want) begin
      fail($sformatf("LANES %0d: n_el %0d, expected %0d", lanes, n, want));
    end
    if ((n % 16) != 0) begin
      fail($sformatf("LANES %0d: n_el %0d is not a multiple of 16", lanes, n));
    end
    if ((lanes * n) < 256) begin
      fail($sformatf("LANES %0d: %0d lanes of %0d elements miss elements", lanes, lanes, n));
    end
    last = 256 - ((lanes - 1) * n);
    if (last < 1) begin
      fail($sformatf("LANES %0d: the last lane holds %0d elements", lanes, last));
    end
    if (last != want_last) begin
      fail($sformatf("LANES %0d: the last lane holds %0d elements, expected %0d", lanes, last, want_last));
    end
    r_max = (15 + (n * 8) + 15) / 16;
    if (r_max != want_r) begin
      fail($sformatf("LANES %0d: largest run %0d rows, expected %0d", lanes, r_max, want_r));
    end
    if (r_max >= (1 << mdaq_pkg::RUN_W)) begin
      fail($sformatf("LANES %0d: run of %0d rows does not fit %0d bits", lanes, r_max, mdaq_pkg::RUN_W));
    end
    if (n >= (1 << mdaq_pkg::CNT_W)) begin
      fail($sformatf("LANES %0d: count %0d does not fit %0d bits", lanes, n, mdaq_pkg::CNT_W));
    end
    $display("LANES %0d: n_el %0d, last lane %0d elements, largest run %0d rows", lanes, n, last, r_max);
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    check_lanes(4, 64, 64, 33);
    if (fault == 1) begin
      check_lanes(6, 42, 16, 25);
    end else if (fault == 2) begin
      check_lanes(6, 48, 48, 25);
    end else if (fault == 3) begin
      check_lanes(6, 48, 16, 24);
    end else begin
      check_lanes(6, 48, 16, 25);
    end
    check_lanes(8, 32, 32, 17);
    if (mdaq_pkg::N_EL != mdaq_pkg::n_el(mdaq_pkg::LANES)) begin
      fail("N_EL differs from n_el(LANES)");
    end
    if (errors == 0) begin
      $display("TEST PASS mdaq_pkg_tb");
    end else begin
      $display("TEST FAIL mdaq_pkg_tb: %0d errors", errors);
      $error("mdaq_pkg_tb failed");
    end
    $finish;
  end

endmodule
