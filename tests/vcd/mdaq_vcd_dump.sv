// VCD dump of one bench run, for the memory-enable and power measurements
// (tests/vcd/bench_vcd.sh, mk/bench_vcd.mk). It is bound into a bench by
// tests/vcd/mdaq_vcd_bind_lane.sv or tests/vcd/mdaq_vcd_bind_top.sv, so the
// benches themselves write no file, and the bench builds of
// tests/run_bench.sh and of sign-off do not contain it.
//
// With +vcd=FILE the dump starts at the first rising edge of clk_core after
// rst_n has been low and then high for SETTLE edges in a row
// (+vcd_settle=N, default 16): the random start state and the first reset
// are left out. The module prints the start time as 'VCD: FILE from T ns'.
// Without +vcd it does nothing. Which signals are dumped is set by the
// configuration file (trace.vlt) that tests/vcd/bench_vcd.sh writes: the
// simulator ignores the arguments of $dumpvars.
module mdaq_vcd_dump (
  input logic clk_core,
  input logic rst_n
);

  string file;
  int    settle = 16;
  int    high = 0;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      void'($value$plusargs("vcd_settle=%d", settle));
      wait (rst_n === 1'b0);
      while (high < settle) begin
        @(posedge clk_core);
        if (rst_n === 1'b1) begin
          high++;
        end else begin
          high = 0;
        end
      end
      $dumpfile(file);
      $dumpvars(0);
      $display("VCD: %s from %0.1f ns", file, $realtime);
    end
  end

endmodule
