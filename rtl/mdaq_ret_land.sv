// Load-return landing of one stream (doc/interface.rst, section 6).
//
// The return beat is registered at the north edge. The valid flop is on the
// free-running clock, so a beat is never lost to a closed gate and every
// dropped beat is counted. Slot and data are on the stream's gated clock,
// which is open whenever rows are outstanding (the intake opens it a cycle
// ahead of the first row of a descriptor), and load only with a beat.
//
// In the next cycle the beat is accepted when its slot lies in the window
// of rows that the stream has allocated and not yet read out, from rd_row
// for outstanding rows, and has not landed yet. An accepted beat writes the
// macro and sets its landed flop (in mdaq_ldq). Any other beat is dropped
// and reported on ev_drop. While the gate was closed, no row was
// outstanding, so a beat registered then is dropped whatever its slot.
//
// With more than 128 rows outstanding (a load queue allocates up to
// LD_ALLOC = 224), every row index lies in the window: the row belongs to
// its oldest owner that has not read it out, and memory sends the beat of
// a younger owner only after every lane has released the row.
//
// The window covers the whole run of each operation, including rows
// rows_L..R-1 that this lane does not use. A beat for such a row is taken;
// the queue's head clears its landed flop when it passes the row.
module mdaq_ret_land (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         ret_valid,
  input  logic [6:0]   ret_slot,
  input  logic [127:0] ret_data,
  input  logic [6:0]   rd_row,
  input  logic [7:0]   outstanding,
  input  logic [127:0] landed,
  output logic         land_v,
  output logic         wr_en,
  output logic [6:0]   wr_slot,
  output logic [127:0] wr_data,
  output logic [127:0] land_set,
  output logic         ev_land,
  output logic         ev_drop
);

  logic         v_q;
  logic [6:0]   slot_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_q <= 1'b0;
    end else begin
      v_q <= ret_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (ret_valid) begin
      slot_q <= ret_slot;
      data_q <= ret_data;
    end
  end

  // Window check: distance from the oldest row not yet read out.
  logic [6:0] gap;
  logic       in_window;
  logic       accept;

  assign gap = slot_q - rd_row;
  assign in_window = ({1'b0, gap} < outstanding);
  assign accept = v_q && in_window && !landed[slot_q];

  for (genvar i = 0; i < 128; i++) begin : g_set
    assign land_set[i] = accept && (slot_q == 7'(i));
  end

  assign land_v = v_q;
  assign wr_en = accept;
  assign wr_slot = slot_q;
  assign wr_data = data_q;
  assign ev_land = accept;
  assign ev_drop = v_q && !accept;

endmodule
