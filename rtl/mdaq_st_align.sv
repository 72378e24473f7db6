// Store aligner of a lane (doc/interface.rst, sections 2, 7 and 8).
//
// Beat b of a store holds segment bytes [16b, 16b+16). Rotated left by off
// bytes, its low 16-off bytes land at bytes off..15 of row b, and its other
// bytes spill into row b+1 at bytes 0..off-1, where they wait in a carry
// register. Row k is written as the carry of beat k-1 (bytes 0..off-1) and
// beat k (bytes off..15), in the cycle after beat k is taken.
//
// The byte mask of a write is the element mask expanded to bytes. Bytes
// before the segment (row 0, bytes 0..off-1) and past cnt_L have mask 0.
// Bytes with mask 0 carry unspecified data.
//
// When rows_L exceeds the beat count, one more write, the carry alone, ends
// the store: in_ready is 0 in the cycle that registers it. A descriptor with
// cnt_L = 0 is popped in the cycle it is seen and takes no beats. A null
// store takes its beats and writes nothing. d_ready pops the descriptor in
// the cycle that takes its last beat or registers its last write.
//
// One register stage: the wr_ outputs. The element mask of the beat and the
// bytes of the last beat that lie in the segment are rotated with the beat.
// Their product is the byte mask; its bytes 0..off-1 wait in the carry
// register beside the data.
module mdaq_st_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_mask,
  input  logic         d_valid,
  output logic         d_ready,
  input  logic [6:0]   d_first,
  input  logic [5:0]   d_rows,
  input  logic [3:0]   d_off,
  input  logic [1:0]   d_eew,
  input  logic [6:0]   d_cnt,
  input  logic         d_null,
  output logic         wr_valid,
  output logic [6:0]   wr_row,
  output logic [127:0] wr_data,
  output logic [15:0]  wr_bmask
);

  // Beats taken of the current store, the row of the next write, and k+1.
  logic [5:0]   k;
  logic [6:0]   k1;
  // From the second beat on: beats of the store still to be taken.
  logic [6:0]   nleft;
  // This cycle registers the carry-only write that ends the store.
  logic         tail;
  // Bytes 0..14 of the last beat taken, rotated, and their byte mask.
  logic [119:0] carry;
  logic [14:0]  cmask;

  // Beat control.
  logic [3:0]  nbytes;
  logic [6:0]  nleft_n;
  logic        first;
  logic        one_beat;
  logic        last;
  logic        cnt_zero;
  logic        take;
  logic        extra;
  logic        tail_n;
  logic        wr_en;

  // Segment bytes of the store in this lane, modulo 16.
  assign nbytes = d_cnt[3:0] << d_eew;

  // The beat being taken is the last. The first beat is the last if the
  // store has at most 16 bytes, cnt_L <= 16/EB; a later one if it is the
  // only beat left.
  assign first = (k == 6'd0);
  assign one_beat = (d_cnt <= (7'd16 >> d_eew));
  assign last = first ? one_beat : (nleft == 7'd1);

  // Beats left after the one being taken: ceil(cnt_L*EB/16) - 1 after the
  // first.
  assign nleft_n = first ? 7'((({3'd0, d_cnt} << d_eew) - 10'd1) >> 4) : nleft - 7'd1;
  assign cnt_zero = (d_cnt == 7'd0);
  assign in_ready = d_valid && !cnt_zero && !tail;
  assign take = in_valid && in_ready;
  // After the last beat a row is still to be written.
  assign extra = !d_null && ({1'b0, d_rows} > k1);
  assign tail_n = take && last && extra;
  assign d_ready = d_valid && (cnt_zero || tail || (take && last && !extra));
  assign wr_en = (take && !d_null) || tail;

  // Element mask of each byte of the beat, and the bytes of a last beat
  // that lie in the segment.
  logic [15:0] emask;
  logic [15:0] inseg;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      emask[j] = in_mask[j[3:0] >> d_eew];
      inseg[j] = (nbytes == 4'd0) || (j[3:0] < nbytes);
    end
  end

  // Rotate left by off bytes, byte j to byte (j + off) mod 16: first by
  // 4*off[3:2] over 19 bytes, then by off[1:0].
  logic [3:0]   oh_l;
  logic [3:0]   oh_h;
  logic [255:0] dd;
  logic [151:0] dd1;
  logic [127:0] rot;
  logic [31:0]  mm;
  logic [18:0]  mm1;
  logic [15:0]  rotm;
  logic [31:0]  ss;
  logic [18:0]  ss1;
  logic [15:0]  rots;

  assign oh_l = 4'd1 << d_off[1:0];
  assign oh_h = 4'd1 << d_off[3:2];
  assign dd = {in_data, in_data};
  assign mm = {emask, emask};
  assign ss = {inseg, inseg};

  always_comb begin
    dd1 = '0;
    mm1 = '0;
    ss1 = '0;
    for (int t = 0; t < 4; t++) begin
      dd1 = dd1 | (dd[8*(13-4*t) +: 152] & {152{oh_h[t]}});
      mm1 = mm1 | (mm[13-4*t +: 19] & {19{oh_h[t]}});
      ss1 = ss1 | (ss[13-4*t +: 19] & {19{oh_h[t]}});
    end
  end

  always_comb begin
    rot = '0;
    rotm = '0;
    rots = '0;
    for (int t = 0; t < 4; t++) begin
      rot = rot | (dd1[8*(3-t) +: 128] & {128{oh_l[t]}});
      rotm = rotm | (mm1[3-t +: 16] & {16{oh_l[t]}});
      rots = rots | (ss1[3-t +: 16] & {16{oh_l[t]}});
    end
  end

  // Byte mask of the beat, rotated: the element mask, and in the last beat
  // only the bytes that lie in the segment.
  logic [15:0] rotb;

  assign rotb = rotm & (rots | {16{!last}});

  // Row write: bytes below off from the carry, the rest from the beat.
  // Byte 15 is never below off.
  logic [127:0] wr_data_n;
  logic [15:0]  wr_bmask_n;

  always_comb begin
    for (int m = 0; m < 15; m++) begin
      if (m[3:0] < d_off) begin
        wr_data_n[8*m +: 8] = carry[8*m +: 8];
        wr_bmask_n[m] = (k != 6'd0) && cmask[m];
      end else begin
        wr_data_n[8*m +: 8] = rot[8*m +: 8];
        wr_bmask_n[m] = !tail && rotb[m];
      end
    end
    wr_data_n[127:120] = rot[127:120];
    wr_bmask_n[15] = !tail && rotb[15];
  end

  // Control registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k <= 6'd0;
      k1 <= 7'd1;
      tail <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      if (d_ready) begin
        k <= 6'd0;
        k1 <= 7'd1;
      end else if (take) begin
        k <= k1[5:0];
        k1 <= k1 + 7'd1;
      end
      tail <= tail_n;
      wr_valid <= wr_en;
    end
  end

  // Beats left.
  always_ff @(posedge clk) begin
    if (take) begin
      nleft <= nleft_n;
    end
  end

  // Carry of the beat taken.
  always_ff @(posedge clk) begin
    if (take && !d_null) begin
      carry <= rot[119:0];
      cmask <= rotb[14:0];
    end
  end

  // Row write register.
  always_ff @(posedge clk) begin
    if (wr_en) begin
      wr_row <= d_first + {1'b0, k};
      wr_data <= wr_data_n;
      wr_bmask <= wr_bmask_n;
    end
  end

endmodule
