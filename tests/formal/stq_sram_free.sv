// Formal model of the store queue's macro wrapper for the proofs in this
// folder: the ports of rtl/mdaq_sram_128x128.sv, with the read data taken
// from the input sram_rdata of the proofs' core (stq_eew_core.sv), which
// the prover sets freely in every step. In the miter both copies read the
// same value; the core asserts that they drive the read pins alike (the
// write pins are the copies' common inputs), and both macros start with
// the same contents.
module mdaq_sram_128x128 (
  input  logic         clk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [127:0] wdata,
  input  logic [15:0]  wbmask,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [127:0] rdata
);

  assign rdata = stq_eew_core.sram_rdata;

endmodule
