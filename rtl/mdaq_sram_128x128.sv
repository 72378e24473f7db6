// One queue's storage: two fakeregfile_128x64 macros side by side, low and
// high 64 bits, same addresses. 1R1W: one write and one read per cycle.
// Writes take a byte mask. ren and wen are asserted only in cycles that read
// or write. The macros' rclk and wclk are gated by their own enables (one
// clock gate each, shared by the low and high macro), so a macro sees no
// clock edge in a cycle without an access. Read data appear after the read
// edge (218 ps before derate) and are registered by the caller in the next
// cycle.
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

  logic [127:0] wmask;
  logic         wclk_g;
  logic         rclk_g;

  mdaq_icg u_wgate (
    .clk     (clk),
    .en      (wen),
    .test_en (1'b0),
    .gclk    (wclk_g)
  );

  mdaq_icg u_rgate (
    .clk     (clk),
    .en      (ren),
    .test_en (1'b0),
    .gclk    (rclk_g)
  );

  for (genvar b = 0; b < 16; b++) begin : g_mask
    assign wmask[8*b +: 8] = {8{wbmask[b]}};
  end

  fakeregfile_128x64 u_lo (
    .wclk      (wclk_g),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  (wmask[63:0]),
    .rclk      (rclk_g),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[63:0])
  );

  fakeregfile_128x64 u_hi (
    .wclk      (wclk_g),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[127:64]),
    .wmask_in  (wmask[127:64]),
    .rclk      (rclk_g),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[127:64])
  );

endmodule
