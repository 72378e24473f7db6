// Simulation model of the ASAP7 kit macro fakeregfile_128x64, written for
// this project with the pins of the kit's LEF (the kit's own Verilog model
// has other ports). 1R1W, 128 words of 64 bits, separate read and write
// clocks, a write mask per bit. A write replaces the masked bits. A read
// returns the word in the clock-to-output time after the rising edge of
// rclk; without ren_in the output holds its last value. A read and a write of
// one address at one edge return the old word.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
