// Two-flop synchronizer wrapper. Both stages are reset asynchronously by
// rst_n to RST_VAL; they are the only flops of the design with an
// asynchronous reset, and they stay out of the scan chains.
module mdaq_sync2 #(
  parameter logic RST_VAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RST_VAL;
      q <= RST_VAL;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
