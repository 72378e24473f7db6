// AHB-Lite slave on clk_fab: the fabric registers and the access to the core
// registers through mdaq_cdc (doc/interface.rst, section 9).
//
// Transfers. An address phase is taken on an edge with ahb_hsel, ahb_hready
// and a NONSEQ or SEQ ahb_htrans. IDLE and BUSY get a zero-wait OKAY. A
// transfer gets the two-cycle ERROR response (hresp 1 with hreadyout 0, then
// 1 with 1) for a size other than a word, for an offset outside the fabric
// registers and the core window 0x100 to 0x1FF, and for the core window while
// core_in_reset is 1 at the address phase, or turns 1 before the access has
// been handed to mdaq_cdc. A core-window offset that the register block does
// not map gets ERROR from the block, after the crossing.
//
// Fabric registers (ID, CONFIG, SCRATCH, FAB_STATUS) answer with no wait
// state: read data are registered at the address phase; a SCRATCH write is
// done at the end of its data phase, and a SCRATCH read in the address phase
// right after it returns the new value.
//
// Core registers: hreadyout is 0 from the address phase; in the data phase,
// once mdaq_cdc is ready, the access is handed over with ahb_hwdata, and the
// transfer ends when mdaq_cdc reports it done.
//
// Only ahb_haddr[11:0] is decoded (bits [31:12] are ignored); ahb_hburst
// and ahb_hprot are not used and are not ports of this module.
//
// The outputs come from registers. In reset hreadyout is 1 and hresp 0.
module mdaq_ahb_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  // Core domain state, synchronized to clk_fab
  input  logic        core_in_reset,
  // Access to the core registers (fabric side of mdaq_cdc)
  output logic        cdc_start,
  output logic [11:0] cdc_addr,
  output logic        cdc_write,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_ready,
  input  logic        cdc_done,
  input  logic        cdc_err,
  input  logic [31:0] cdc_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_4151;
  localparam logic [31:0] CONFIG_VALUE = {8'(mdaq_pkg::TABLE), 8'(mdaq_pkg::DESCS), 8'(mdaq_pkg::ROWS), 4'd0, 4'(LANES)};

  // Word index of a fabric register: ahb_haddr[3:2].
  localparam logic [1:0] W_ID = 2'd0;
  localparam logic [1:0] W_CONFIG = 2'd1;
  localparam logic [1:0] W_SCRATCH = 2'd2;
  localparam logic [1:0] W_FAB_STATUS = 2'd3;

  logic        ap_take;
  logic        ap_word;
  logic        ap_fab;
  logic        ap_core;
  logic        ap_err;
  logic        ap_scratch_wr;
  logic        core_wait;
  logic        err_first;
  logic        core_started;
  logic        scratch_wr;
  logic [31:0] scratch;
  logic [31:0] scratch_now;
  logic [31:0] fab_value;
  logic        cdc_fail;
  logic        cdc_ok;

  // ------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------

  assign ap_take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign ap_word = ahb_hsize == 3'b010;
  assign ap_fab = (ahb_haddr[11:4] == 8'h00) & (ahb_haddr[1:0] == 2'b00);
  assign ap_core = ahb_haddr[11:8] == 4'h1;
  assign ap_err = ~ap_word | ~(ap_fab | ap_core) | (ap_core & core_in_reset);
  assign ap_scratch_wr = ahb_hwrite & (ahb_haddr[3:2] == W_SCRATCH);

  // Data phase states, from the output registers:
  //   hreadyout 1, hresp 0: idle, or the last cycle of an OKAY transfer;
  //   hreadyout 0, hresp 0: a core access waits;
  //   hreadyout 0, hresp 1: first ERROR cycle;
  //   hreadyout 1, hresp 1: second ERROR cycle.
  assign core_wait = ~ahb_hreadyout & ~ahb_hresp;
  assign err_first = ~ahb_hreadyout & ahb_hresp;

  // ------------------------------------------------------------------
  // Core access
  // ------------------------------------------------------------------

  assign cdc_start = core_wait & ~core_started & cdc_ready & ~core_in_reset;
  assign cdc_wdata = ahb_hwdata;

  // The core access ends with ERROR: core reset before the hand-over, or an
  // error reported by mdaq_cdc.
  assign cdc_fail = core_wait & ((~core_started & core_in_reset) | (core_started & cdc_done & cdc_err));
  assign cdc_ok = core_wait & core_started & cdc_done & ~cdc_err;

  // Address and direction of the core access, from its address phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cdc_addr <= '0;
      cdc_write <= 1'b0;
    end else if (ap_take & ap_core & ~ap_err) begin
      cdc_addr <= ahb_haddr;
      cdc_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_started <= 1'b0;
    end else if (cdc_start) begin
      core_started <= 1'b1;
    end else if (cdc_fail | cdc_ok) begin
      core_started <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Fabric registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_wr <= 1'b0;
    end else begin
      scratch_wr <= ap_take & ap_fab & ~ap_err & ap_scratch_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (scratch_wr) begin
      scratch <= ahb_hwdata;
    end
  end

  // SCRATCH as it stands after this edge.
  assign scratch_now = scratch_wr ? ahb_hwdata : scratch;

  always_comb begin
    case (ahb_haddr[3:2])
      W_ID: fab_value = ID_VALUE;
      W_CONFIG: fab_value = CONFIG_VALUE;
      W_SCRATCH: fab_value = scratch_now;
      W_FAB_STATUS: fab_value = {31'd0, core_in_reset};
    endcase
  end

  // ------------------------------------------------------------------
  // Response registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (err_first) begin
      ahb_hreadyout <= 1'b1;
    end else if (core_wait) begin
      ahb_hreadyout <= cdc_ok;
      ahb_hresp <= cdc_fail;
    end else if (ap_take) begin
      ahb_hreadyout <= ~ap_err & ap_fab;
      ahb_hresp <= ap_err;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (cdc_ok & ~cdc_write) begin
      ahb_hrdata <= cdc_rdata;
    end else if (ap_take & ap_fab & ~ap_err & ~ahb_hwrite) begin
      ahb_hrdata <= fab_value;
    end
  end

endmodule
