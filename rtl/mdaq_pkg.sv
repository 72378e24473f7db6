// Madagascar-DAQ: constants and small functions shared by every unit.
// The figures are those of doc/interface.rst, section 2.
package mdaq_pkg;

  // Number of lane partitions: 4, 6 or 8. mdaq_top's parameter LANES takes
  // this value; the hardened lane derives its element count from it, so a
  // change of LANES is made here and rebuilds the lane.
  localparam int LANES = 8;

  // Rows of one queue in one lane (two 128x64 macros side by side).
  localparam int ROWS = 128;
  localparam int ROW_W = 7;
  // Row counters that the lanes report run modulo 256.
  localparam int RCNT_W = 8;
  // Rows of a load queue that may be allocated and not yet released in
  // some lane: the 128 rows, plus up to 96 rows of operations whose
  // requests wait at memory for their return credits. It stays below 256
  // by more than the few rows that a count can lag, so that the modulo-256
  // differences of the counts order them.
  localparam int LD_ALLOC = 224;
  // Descriptor entries per queue and lane, and their counters (modulo 64).
  localparam int DESCS = 16;
  localparam int DCNT_W = 6;
  // Store-range table entries.
  localparam int TABLE = 32;
  // Address width in bytes.
  localparam int AW = 48;
  // Run length field: up to 33 rows at LANES = 4.
  localparam int RUN_W = 6;
  // Element count field of one lane: up to 64 at LANES = 4.
  localparam int CNT_W = 7;

  // Queue codes on alc_queue and in request word 0.
  localparam logic [1:0] Q_LDQ0 = 2'd0;
  localparam logic [1:0] Q_LDQ1 = 2'd1;
  localparam logic [1:0] Q_SDQ = 2'd2;

  // Elements per lane: 256 / lanes rounded up to a multiple of 16.
  function automatic int n_el(input int lanes);
    int n;
    n = (256 + lanes - 1) / lanes;
    n = ((n + 15) / 16) * 16;
    return n;
  endfunction

  // Elements per lane of this build.
  localparam int N_EL = n_el(LANES);

endpackage
