// Load-data queue of one stream (doc/interface.rst, sections 2, 6 and 7).
//
// Storage: one mdaq_sram_128x128 (row = slot) and 128 landed flops. A
// landed flop is set by an accepted return beat (mdaq_ret_land) in the
// cycle that writes the macro, and cleared when the head reads or passes
// its row.
//
// Descriptors wait in a 16-entry FIFO. Up to LD_ALLOC (224) rows are
// allocated and not yet released, so a descriptor may name rows that older
// loads still hold: a row is reused only after the head has read or passed
// it, and its beat never comes before that (memory holds no credit for it
// until every lane has released the row). The head register holds the oldest
// load and steps through it one row a cycle:
//   - data rows k < rows_L: a normal load reads row rd_row once it has
//     landed; a null load sends a row of zeros and reads nothing;
//   - unused rows rows_L..R-1 of the run: released without a read.
// Each read or passed row is released (rel_row); a load completes
// (rel_fin) on its last step. The next descriptor enters the head in the
// same cycle, so loads follow one another without a gap.
//
// The rows of a run are consecutive from the last allocated one, modulo
// 128, so the head needs no first row: rd_row counts on from 0 after reset.
// An assertion checks the first row of every descriptor against it.
//
// Pipeline from the head to mdaq_align:
//   cycle 3: head check and macro read (ren);
//   cycle 4: the macro's read data are written into the read-data FIFO
//            (two entries next to the macro; a null row writes zeros);
//   cycle 5: the FIFO's oldest entry, a fixed register, is the aligner's
//            input.
// A read is issued only when the FIFO has room for it counting the row in
// cycle 4: fewer than two rows in flight, or two with one leaving now.
// mdaq_align's in_ready is a register, so that term is short.
//
// busy keeps the stream's root gate open while rows are outstanding,
// descriptors are held, rows are in the pipeline, or the aligner owes beats
// of a load that has started (counted from the descriptor's beat count).
module mdaq_ldq (
  input  logic                       gclk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic                       push,
  input  logic [6:0]                 a_first,
  input  logic [mdaq_pkg::RUN_W-1:0] a_run,
  input  logic [mdaq_pkg::RUN_W-1:0] a_rows,
  input  logic [mdaq_pkg::RUN_W-1:0] a_skip,
  input  logic [mdaq_pkg::RUN_W-1:0] a_beats,
  input  logic [3:0]                 a_off,
  input  logic [1:0]                 a_eew,
  input  logic [1:0]                 a_sew,
  input  logic                       a_sext,
  input  logic [mdaq_pkg::CNT_W-1:0] a_cnt,
  input  logic                       a_null,
  input  logic                       land_v,
  input  logic                       wr_en,
  input  logic [6:0]                 wr_slot,
  input  logic [127:0]               wr_data,
  input  logic [127:0]               land_set,
  output logic [127:0]               landed,
  output logic [6:0]                 rd_row,
  output logic [7:0]                 outstanding,
  output logic                       al_valid,
  input  logic                       al_ready,
  output logic [127:0]               al_data,
  output logic                       al_first,
  output logic                       al_last,
  output logic [3:0]                 al_off,
  output logic [1:0]                 al_eew,
  output logic [1:0]                 al_sew,
  output logic                       al_sext,
  output logic [6:0]                 al_cnt,
  input  logic                       exl_valid,
  input  logic                       exl_ready,
  output logic                       rel_row,
  output logic                       rel_fin,
  output logic                       busy
);

  localparam int RUN_W = mdaq_pkg::RUN_W;
  localparam int CNT_W = mdaq_pkg::CNT_W;
  // Descriptor entry: rows_L, skip, beats, off, eew, sew, sext, cnt_L, null.
  localparam int DW = 3 * RUN_W + 4 + 2 + 2 + 1 + CNT_W + 1;
  // Row meta toward the aligner: first, last, off, eew, sew, sext, cnt_L.
  localparam int MW = 2 + 4 + 2 + 2 + 1 + CNT_W;
  // Beats that the aligner owes: at most a few loads of N_EL beats.
  localparam int PB_W = 10;

  // Descriptor FIFO.
  logic [DW-1:0] fifo [mdaq_pkg::DESCS];
  logic [4:0]    wp;
  logic [4:0]    rp;
  logic          fifo_ne;
  logic [DW-1:0] fifo_out;

  always_ff @(posedge gclk) begin
    if (push) begin
      fifo[wp[3:0]] <= {a_rows, a_skip, a_beats, a_off, a_eew, a_sew, a_sext, a_cnt, a_null};
    end
  end

  assign fifo_ne = (wp != rp);
  assign fifo_out = fifo[rp[3:0]];

  // Head register.
  logic             h_v;
  logic [RUN_W-1:0] h_data;
  logic [RUN_W-1:0] h_skip;
  logic [RUN_W-1:0] h_beats;
  logic [3:0]       h_off;
  logic [1:0]       h_eew;
  logic [1:0]       h_sew;
  logic             h_sext;
  logic [CNT_W-1:0] h_cnt;
  logic             h_null;
  logic             h_first;

  // Pipeline and read-data FIFO state. The FIFO has two entries: e0 is the
  // oldest and feeds mdaq_align straight from its flops; e1 holds a second
  // row while e0 waits.
  logic [1:0]    occ;
  logic          p_v;
  logic          p_null;
  logic [MW-1:0] p_meta;
  logic          e0_v;
  logic [127:0]  e0_data;
  logic [MW-1:0] e0_meta;
  logic          e1_v;
  logic [127:0]  e1_data;
  logic [MW-1:0] e1_meta;
  logic          pop;
  logic          space;

  assign pop = e0_v && al_ready;
  assign space = (occ < 2'd2) || pop;

  // Head step.
  logic data_row;
  logic landed_h;
  logic step;
  logic rd_en;
  logic issue;
  logic adv;
  logic last;
  logic fin;
  logic load;

  assign data_row = (h_data != '0);
  assign step = h_v && (!data_row || ((h_null || landed_h) && space));
  assign issue = step && data_row;
  assign rd_en = issue && !h_null;
  assign adv = step && (data_row ? !h_null : (h_skip != '0));
  assign last = data_row ? ((h_data == RUN_W'(1)) && (h_skip == '0)) : (h_skip <= RUN_W'(1));
  assign fin = step && last;
  assign load = (!h_v || fin) && fifo_ne;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wp <= '0;
      rp <= '0;
      h_v <= 1'b0;
    end else begin
      if (push) begin
        wp <= wp + 5'd1;
      end
      if (load) begin
        rp <= rp + 5'd1;
      end
      if (load) begin
        h_v <= 1'b1;
      end else if (fin) begin
        h_v <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      {h_data, h_skip, h_beats, h_off, h_eew, h_sew, h_sext, h_cnt, h_null} <= fifo_out;
      h_first <= 1'b1;
    end else if (step) begin
      if (data_row) begin
        h_data <= h_data - RUN_W'(1);
        h_first <= 1'b0;
      end else begin
        h_skip <= h_skip - RUN_W'(1);
      end
    end
  end

  // Read pointer, outstanding rows, landed flops. landed_h is a register
  // copy of landed[rd_row], so the head step starts from flops: it follows
  // a beat that lands on rd_row, and on a step it takes the flop of the
  // next row (rd_row_p1 holds rd_row + 1) or a beat landing there. For these
  // two rows the window check of mdaq_ret_land reduces to outstanding > 0
  // and outstanding > 1, and a beat that is dropped because its row has
  // landed leaves the flag at 1 anyway; so the terms do not wait for the
  // accept decision.
  logic [127:0] clr;
  logic [6:0]   rd_row_p1;
  logic         land_h;
  logic         land_p1;
  logic         landed_h_n;

  assign land_h = land_v && (wr_slot == rd_row) && (outstanding != 8'd0);
  assign land_p1 = land_v && (wr_slot == rd_row_p1) && (outstanding > 8'd1);
  assign landed_h_n = adv ? (landed[rd_row_p1] || land_p1) : (landed_h || land_h);

  // Outstanding rows: both sums are formed before the step decides.
  logic [7:0] out_add;
  logic [7:0] out_add_m1;

  assign out_add = outstanding + (push ? 8'(a_run) : 8'd0);
  assign out_add_m1 = out_add - 8'd1;

  for (genvar i = 0; i < 128; i++) begin : g_clr
    assign clr[i] = adv && (rd_row == 7'(i));
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_row <= '0;
      rd_row_p1 <= 7'd1;
      outstanding <= '0;
      landed <= '0;
      landed_h <= 1'b0;
    end else begin
      if (adv) begin
        rd_row <= rd_row_p1;
        rd_row_p1 <= rd_row_p1 + 7'd1;
      end
      landed_h <= landed_h_n;
      if (push || adv) begin
        outstanding <= adv ? out_add_m1 : out_add;
      end
      landed <= (landed | land_set) & ~clr;
    end
  end

  // Macro. Enables only in cycles that write or read, and never in scan.
  logic [127:0] rdata;

  mdaq_sram_128x128 u_sram (
    .clk    (gclk),
    .wen    (wr_en && !scan_mode),
    .waddr  (wr_slot),
    .wdata  (wr_data),
    .wbmask (16'hFFFF),
    .ren    (rd_en && !scan_mode),
    .raddr  (rd_row),
    .rdata  (rdata)
  );

  // Cycle 4 stage: the row in the macro's read.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p_v <= 1'b0;
    end else begin
      p_v <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      p_null <= h_null;
      p_meta <= {h_first, (h_data == RUN_W'(1)), h_off, h_eew, h_sew, h_sext, h_cnt};
    end
  end

  // Read-data FIFO toward mdaq_align. A row from the macro (or zeros for a
  // null load) enters e0 when e0 is free or leaving and e1 is empty, else
  // e1. At most two rows are in flight from the head check (occ), so e1 is
  // empty whenever a row arrives with e0 kept.
  logic [127:0] row_data;
  logic         e0_free;
  logic         e0_from_e1;
  logic         e0_from_row;
  logic         e1_from_row;

  assign row_data = p_null ? 128'd0 : rdata;
  assign e0_free = !e0_v || pop;
  assign e0_from_e1 = e0_free && e1_v;
  assign e0_from_row = e0_free && !e1_v && p_v;
  assign e1_from_row = p_v && !e0_from_row;

  always_ff @(posedge gclk) begin
    if (e0_from_e1) begin
      e0_data <= e1_data;
      e0_meta <= e1_meta;
    end else if (e0_from_row) begin
      e0_data <= row_data;
      e0_meta <= p_meta;
    end
  end

  always_ff @(posedge gclk) begin
    if (e1_from_row) begin
      e1_data <= row_data;
      e1_meta <= p_meta;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      e0_v <= 1'b0;
      e1_v <= 1'b0;
      occ <= 2'd0;
    end else begin
      e0_v <= e0_from_e1 || e0_from_row || !e0_free;
      e1_v <= e1_from_row || (e1_v && !e0_free);
      if (issue != pop) begin
        occ <= issue ? (occ + 2'd1) : (occ - 2'd1);
      end
    end
  end

  assign al_valid = e0_v;
  assign al_data = e0_data;
  assign {al_first, al_last, al_off, al_eew, al_sew, al_sext, al_cnt} = e0_meta;

  // Beats that the aligner still owes: a load's beat count is added in the
  // cycle after its first row is issued (the row is still counted in occ
  // then, and its first beat is two cycles away), and each beat taken on
  // exl_ takes one.
  logic [PB_W-1:0]  owed;
  logic             add_q;
  logic [RUN_W-1:0] add_beats_q;
  logic             exl_take;

  assign exl_take = exl_valid && exl_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      add_q <= 1'b0;
    end else begin
      add_q <= issue && h_first;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue && h_first) begin
      add_beats_q <= h_beats;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (add_q || exl_take) begin
      owed <= owed + (add_q ? PB_W'(add_beats_q) : '0) - PB_W'(exl_take);
    end
  end

  assign rel_row = adv;
  assign rel_fin = fin;
  assign busy = (outstanding != 8'd0) || fifo_ne || h_v || (occ != 2'd0) || (owed != '0);

  // Protocol assumptions of the lane (doc/interface.rst, section 2): runs
  // follow one another, so a normal load's first row is the row after the
  // last allocated one; the top never holds more than 16 descriptors or
  // LD_ALLOC (224) rows in this queue; the aligner sends the beats that the
  // descriptor counts.
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      if (push && !a_null) begin
        assert (a_first == 7'(rd_row + outstanding[6:0]));
      end
      if (push) begin
        assert (5'(wp - rp) + 5'(h_v) < 5'd16);
        assert (9'(outstanding) + 9'(a_run) <= 9'(mdaq_pkg::LD_ALLOC));
      end
      if (exl_take && !add_q) begin
        assert (owed != '0);
      end
    end
  end

endmodule
