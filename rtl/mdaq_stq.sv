// Store-data queue of a lane (doc/interface.rst, sections 2, 7 and 8).
//
// Store beats: exs_ is registered into a two-entry buffer next to the south
// edge (the input register and its skid entry); its oldest entry feeds
// mdaq_st_align. exs_ready is a flop: 1 when the buffer will have room in
// the next cycle and the held store descriptors still need beats. The beats
// still needed are counted: a descriptor adds its beat count, a beat taken
// on exs_ takes one.
//
// Descriptors wait in a 16-entry FIFO with two read pointers: the write
// side (ap) feeds mdaq_st_align from a register copy of its entry, and
// mdaq_st_align pops a store when it has taken its beats (at once for
// cnt_L = 0); the drain side (dp) loads a next-store register, from which
// the drain head loads.
//
// Storage: one mdaq_sram_128x128 written by mdaq_st_align (one row a cycle,
// with its byte mask), 16 byte-mask flops and one complete flop per row.
// A write sets the row's complete flop and stores its byte mask.
//
// Drain, in order, one row a cycle at most. The head holds the oldest
// store. A normal store first takes a drain permission (alc_perm, counted);
// a null store needs none. Row k < rows_L leaves when it is complete and a
// drain credit is held; it is read from the macro (cycle 4), registered
// next to the macro with its byte mask (cycle 5) and registered at the
// north edge (cycle 6), from where drn_ shows it. Bytes outside the mask
// are sent as 0. A store completes once its rows are sent and the write
// side has popped it: a null store when its last beat is taken, a store
// with cnt_L = 0 as soon as it is the oldest and has its permission. On
// completion the unused rows rows_L..R-1 of its run are released with its
// last row.
//
// The drain credit count is on the free-running clock, since drn_credit
// arrives unannounced: 0 after reset, +1 a credit, -1 a row sent.
module mdaq_stq (
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic                       push,
  input  logic [6:0]                 a_first,
  input  logic [mdaq_pkg::RUN_W-1:0] a_rows,
  input  logic [mdaq_pkg::RUN_W-1:0] a_skip,
  input  logic [mdaq_pkg::RUN_W-1:0] a_beats,
  input  logic [3:0]                 a_off,
  input  logic [1:0]                 a_eew,
  input  logic [mdaq_pkg::CNT_W-1:0] a_cnt,
  input  logic                       a_null,
  input  logic                       perm,
  input  logic                       exs_valid,
  output logic                       exs_ready,
  input  logic [127:0]               exs_data,
  input  logic [15:0]                exs_mask,
  output logic                       sa_in_valid,
  input  logic                       sa_in_ready,
  output logic [127:0]               sa_in_data,
  output logic [15:0]                sa_in_mask,
  output logic                       sa_d_valid,
  input  logic                       sa_d_ready,
  output logic [6:0]                 sa_d_first,
  output logic [5:0]                 sa_d_rows,
  output logic [3:0]                 sa_d_off,
  output logic [1:0]                 sa_d_eew,
  output logic [6:0]                 sa_d_cnt,
  output logic                       sa_d_null,
  input  logic                       sa_wr_valid,
  input  logic [6:0]                 sa_wr_row,
  input  logic [127:0]               sa_wr_data,
  input  logic [15:0]                sa_wr_bmask,
  output logic                       drn_valid,
  output logic [6:0]                 drn_slot,
  output logic [127:0]               drn_data,
  output logic [15:0]                drn_mask,
  input  logic                       drn_credit,
  output logic                       drn_rst,
  output logic [mdaq_pkg::RUN_W-1:0] rel_amt,
  output logic                       rel_fin,
  output logic                       ev_exs,
  output logic                       ev_drn,
  output logic                       busy
);

  localparam int RUN_W = mdaq_pkg::RUN_W;
  localparam int CNT_W = mdaq_pkg::CNT_W;
  // Beats still needed: up to 16 stores of N_EL*8/16 beats.
  localparam int OW_W = 10;

  // ---------------------------------------------------------------------
  // Beat input buffer and exs_ready.
  logic            a_v;
  logic            b_v;
  logic [127:0]    a_data;
  logic [15:0]     a_mask;
  logic [127:0]    b_data;
  logic [15:0]     b_mask;
  logic [OW_W-1:0] owed;
  logic            beat_in;
  logic            beat_out;
  logic            a_from_b;
  logic            a_from_in;
  logic            b_from_in;
  logic            a_v_n;
  logic            b_v_n;
  logic [OW_W-1:0] owed_n;
  logic            ready_n;
  logic            push_q;
  logic [mdaq_pkg::RUN_W-1:0] beats_q;

  // A descriptor's beat count joins the count one cycle after its push.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      beats_q <= a_beats;
    end
  end

  assign beat_in = exs_valid && exs_ready;
  assign beat_out = a_v && sa_in_ready;
  assign a_from_b = b_v && beat_out;
  assign a_from_in = beat_in && !b_v && (!a_v || beat_out);
  assign b_from_in = beat_in && a_v && !beat_out;
  assign a_v_n = a_from_b || a_from_in || (a_v && !beat_out);
  assign b_v_n = b_from_in || (b_v && !beat_out);
  assign owed_n = owed + (push_q ? OW_W'(beats_q) : '0) - OW_W'(beat_in);
  assign ready_n = (owed_n != '0) && !(a_v_n && b_v_n);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      a_v <= 1'b0;
      b_v <= 1'b0;
      owed <= '0;
      exs_ready <= 1'b0;
    end else begin
      a_v <= a_v_n;
      b_v <= b_v_n;
      owed <= owed_n;
      exs_ready <= ready_n;
    end
  end

  always_ff @(posedge gclk) begin
    if (a_from_b) begin
      a_data <= b_data;
      a_mask <= b_mask;
    end else if (a_from_in) begin
      a_data <= exs_data;
      a_mask <= exs_mask;
    end
  end

  always_ff @(posedge gclk) begin
    if (b_from_in) begin
      b_data <= exs_data;
      b_mask <= exs_mask;
    end
  end

  assign sa_in_valid = a_v;
  assign sa_in_data = a_data;
  assign sa_in_mask = a_mask;
  assign ev_exs = beat_in;

  // ---------------------------------------------------------------------
  // Descriptor FIFO: write pointer, write side (ap), drain side (dp). One
  // array per field, so each side reads only the fields it uses.
  logic [6:0]       f_first [mdaq_pkg::DESCS];
  logic [RUN_W-1:0] f_rows [mdaq_pkg::DESCS];
  logic [RUN_W-1:0] f_skip [mdaq_pkg::DESCS];
  logic [3:0]       f_off [mdaq_pkg::DESCS];
  logic [1:0]       f_eew [mdaq_pkg::DESCS];
  logic [CNT_W-1:0] f_cnt [mdaq_pkg::DESCS];
  logic             f_null [mdaq_pkg::DESCS];
  logic [4:0]       wp;
  logic [4:0]       ap;
  logic [4:0]       dp;

  always_ff @(posedge gclk) begin
    if (push) begin
      f_first[wp[3:0]] <= a_first;
      f_rows[wp[3:0]] <= a_rows;
      f_skip[wp[3:0]] <= a_skip;
      f_off[wp[3:0]] <= a_off;
      f_eew[wp[3:0]] <= a_eew;
      f_cnt[wp[3:0]] <= a_cnt;
      f_null[wp[3:0]] <= a_null;
    end
  end

  // The write side's descriptor is a register copy of entry ap, so that
  // mdaq_st_align starts from flops. It is loaded from entry ap+1 when the
  // store aligner pops, and from the intake when that entry is being
  // pushed in the same cycle.
  logic       sa_pop;
  logic [4:0] ap_n;
  logic       c_en;
  logic       c_bypass;

  assign sa_d_valid = (ap != wp);
  assign sa_pop = sa_d_valid && sa_d_ready;
  assign ap_n = ap + 5'(sa_pop);
  assign c_en = sa_pop || push;
  assign c_bypass = push && (ap_n == wp);

  always_ff @(posedge gclk) begin
    if (c_en) begin
      if (c_bypass) begin
        sa_d_first <= a_first;
        sa_d_rows <= a_rows;
        sa_d_off <= a_off;
        sa_d_eew <= a_eew;
        sa_d_cnt <= a_cnt;
        sa_d_null <= a_null;
      end else begin
        sa_d_first <= f_first[ap_n[3:0]];
        sa_d_rows <= f_rows[ap_n[3:0]];
        sa_d_off <= f_off[ap_n[3:0]];
        sa_d_eew <= f_eew[ap_n[3:0]];
        sa_d_cnt <= f_cnt[ap_n[3:0]];
        sa_d_null <= f_null[ap_n[3:0]];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Drain head.
  logic             h_v;
  logic             h_null;
  logic [RUN_W-1:0] h_data;
  logic [RUN_W-1:0] h_skip;
  logic [RUN_W-1:0] h_skip_p1;
  logic [6:0]       h_row;
  logic [6:0]       h_row_p1;
  logic             h_comp;
  logic             h_perm;
  logic [4:0]       h_ptr;
  logic [4:0]       perms;
  logic [7:0]       credits;
  logic [127:0]     complete;
  logic [15:0]      bmask [128];

  // Next store for the drain head: a register stage between the FIFO and
  // the head, so that the head's complete flag is loaded from a register
  // index (n_first) through one 128:1 multiplexer.
  logic             n_v;
  logic [6:0]       n_first;
  logic [RUN_W-1:0] n_rows;
  logic [RUN_W-1:0] n_skip;
  logic             n_null;
  logic [4:0]       n_ptr;
  logic             n_load;

  logic [4:0] gap;
  logic       passed;
  logic       take_perm;
  logic       perm_ok;
  logic       data_row;
  logic       send;
  logic       fin;
  logic       load;

  // The write side has popped the head's store.
  assign gap = ap - h_ptr;
  assign passed = (gap != 5'd0) && (gap <= 5'd16);
  assign take_perm = h_v && !h_null && !h_perm && (perms != 5'd0);
  assign perm_ok = h_perm || take_perm;
  assign data_row = (h_data != '0);
  assign send = h_v && !h_null && perm_ok && data_row && h_comp && (credits != 8'd0);
  assign fin = h_v && passed && (h_null || (perm_ok && (!data_row || (send && (h_data == RUN_W'(1))))));
  assign load = (!h_v || fin) && n_v;
  assign n_load = (!n_v || load) && (dp != wp);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wp <= '0;
      ap <= '0;
      dp <= '0;
      n_v <= 1'b0;
      h_v <= 1'b0;
      perms <= '0;
    end else begin
      if (push) begin
        wp <= wp + 5'd1;
      end
      if (sa_pop) begin
        ap <= ap_n;
      end
      if (n_load) begin
        dp <= dp + 5'd1;
      end
      if (n_load) begin
        n_v <= 1'b1;
      end else if (load) begin
        n_v <= 1'b0;
      end
      if (load) begin
        h_v <= 1'b1;
      end else if (fin) begin
        h_v <= 1'b0;
      end
      if (perm != take_perm) begin
        perms <= perm ? (perms + 5'd1) : (perms - 5'd1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (n_load) begin
      n_first <= f_first[dp[3:0]];
      n_rows <= f_rows[dp[3:0]];
      n_skip <= f_skip[dp[3:0]];
      n_null <= f_null[dp[3:0]];
      n_ptr <= dp;
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      h_null <= n_null;
      h_data <= n_rows;
      h_skip <= n_skip;
      h_skip_p1 <= n_skip + RUN_W'(1);
      h_row <= n_first;
      h_row_p1 <= n_first + 7'd1;
      h_ptr <= n_ptr;
      h_perm <= 1'b0;
    end else begin
      if (take_perm) begin
        h_perm <= 1'b1;
      end
      if (send) begin
        h_data <= h_data - RUN_W'(1);
        h_row <= h_row_p1;
        h_row_p1 <= h_row_p1 + 7'd1;
      end
    end
  end

  // h_comp is a register copy of complete[h_row], so the drain step starts
  // from flops: it follows a write of h_row, and when the head moves it
  // takes the flop of the new row (the next row, or the first row of the
  // next store) or a write landing there.
  logic h_comp_n;

  always_comb begin
    if (load) begin
      h_comp_n = complete[n_first] || (sa_wr_valid && (sa_wr_row == n_first));
    end else if (send) begin
      h_comp_n = complete[h_row_p1] || (sa_wr_valid && (sa_wr_row == h_row_p1));
    end else begin
      h_comp_n = h_comp || (sa_wr_valid && (sa_wr_row == h_row));
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      h_comp <= 1'b0;
    end else begin
      h_comp <= h_comp_n;
    end
  end

  // Rows released this cycle: the row sent, and on completion the unused
  // rows of the run (h_skip_p1 holds h_skip + 1).
  assign rel_amt = fin ? (send ? h_skip_p1 : h_skip) : RUN_W'(send);
  assign rel_fin = fin;

  // Drain credits, on the free-running clock.
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      drn_rst <= 1'b1;
    end else begin
      credit_q <= drn_credit;
      drn_rst <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (credit_q != send) begin
      credits <= credit_q ? (credits + 8'd1) : (credits - 8'd1);
    end
  end

  // ---------------------------------------------------------------------
  // Complete flops and byte masks.
  logic [127:0] set;
  logic [127:0] clr;

  for (genvar i = 0; i < 128; i++) begin : g_row
    assign set[i] = sa_wr_valid && (sa_wr_row == 7'(i));
    assign clr[i] = send && (h_row == 7'(i));

    always_ff @(posedge gclk) begin
      if (set[i]) begin
        bmask[i] <= sa_wr_bmask;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      complete <= (complete | set) & ~clr;
    end
  end

  // Macro. Enables only in cycles that write or read, and never in scan.
  logic [127:0] rdata;

  mdaq_sram_128x128 u_sram (
    .clk    (gclk),
    .wen    (sa_wr_valid && !scan_mode),
    .waddr  (sa_wr_row),
    .wdata  (sa_wr_data),
    .wbmask (sa_wr_bmask),
    .ren    (send && !scan_mode),
    .raddr  (h_row),
    .rdata  (rdata)
  );

  // ---------------------------------------------------------------------
  // Drain pipeline: macro read (cycle 4), read register (cycle 5), drn_
  // register (cycle 6).
  logic         v4;
  logic [6:0]   slot4;
  logic         v5;
  logic [6:0]   slot5;
  logic [127:0] rd_data;
  logic [15:0]  rd_mask;
  logic [127:0] byte_keep;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      v4 <= 1'b0;
      v5 <= 1'b0;
      drn_valid <= 1'b0;
    end else begin
      v4 <= send;
      v5 <= v4;
      drn_valid <= v5;
    end
  end

  always_ff @(posedge gclk) begin
    if (send) begin
      slot4 <= h_row;
    end
  end

  always_ff @(posedge gclk) begin
    if (v4) begin
      slot5 <= slot4;
      rd_data <= rdata;
      rd_mask <= bmask[slot4];
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_keep
    assign byte_keep[8*b +: 8] = {8{rd_mask[b]}};
  end

  always_ff @(posedge gclk) begin
    if (v5) begin
      drn_slot <= slot5;
      drn_data <= rd_data & byte_keep;
      drn_mask <= rd_mask;
    end
  end

  assign ev_drn = v5;

  assign busy = push_q || (wp != ap) || (wp != dp) || n_v || h_v || v4 || v5 || drn_valid || a_v || b_v || exs_ready || (owed != '0);

  // Protocol assumptions of the lane (doc/interface.rst, sections 2 and 8):
  // the top never holds more than 16 descriptors in this queue; memory never
  // grants more than 255 drain credits ahead; every permission has a store.
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      if (push) begin
        assert (5'(wp - dp) + 5'(n_v) + 5'(h_v) < 5'd16);
      end
      if (perm) begin
        assert (perms != 5'd31);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (credit_q && !send) begin
        assert (credits != 8'hFF);
      end
    end
  end

endmodule
