// AHB-Lite master for the bench, on clk_fab. Written from doc/interface.rst,
// section 9, and the AHB-Lite protocol (address phase, then data phase;
// hready is the slave's hreadyout, as in a system with one slave).
//
// The bench fills a list of transfers with add() and runs them with run():
// the transfers go out pipelined (the address phase of one during the data
// phase of the one before), and each gets its read data, response and count
// of wait states. read() and write() run one transfer.
//
// Protocol assertions on the slave's outputs:
//   - an ERROR response takes two cycles: hresp = 1 with hreadyout = 0, then
//     hresp = 1 with hreadyout = 1; an OKAY response has hresp = 0 in every
//     wait state;
//   - IDLE, BUSY and unselected transfers get a zero-wait OKAY.
// When rst_n falls, the transfers in flight are abandoned (this master is in
// the clk_fab domain and resets with it); run() returns with abandoned = 1.
module mdaq_tb_ahb (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import mdaq_ref_pkg::*;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit [31:0] addr;
    bit        wr;
    bit [2:0]  size;
    bit [31:0] wdata;
  } xfer_t;

  xfer_t      xq[$];
  bit [31:0]  res_data[$];
  bit         res_resp[$];
  int         res_waits[$];
  bit         abandoned = 1'b0;
  longint     n_xfers = 0;

  assign hready = hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void add(input bit sel, input bit [1:0] trans, input bit [31:0] addr,
                              input bit wr, input bit [2:0] size, input bit [31:0] wdata);
    xfer_t x;
    x.sel = sel;
    x.trans = trans;
    x.addr = addr;
    x.wr = wr;
    x.size = size;
    x.wdata = wdata;
    xq.push_back(x);
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    if (noise) begin
      haddr = rnd();
      hwrite = rnd_pct(50);
    end
  endfunction

  function automatic void drive_addr(input xfer_t x);
    hsel = x.sel;
    htrans = x.trans;
    haddr = x.addr;
    hwrite = x.wr;
    hsize = x.size;
    hburst = 3'd0;
    hprot = 4'b0011;
  endfunction

  // Runs every transfer of xq, pipelined; empties xq.
  task automatic run();
    int n;
    int issued;
    int done;
    int ap;
    int dp;
    bit wait_err;
    bit wait_okay;
    n = xq.size();
    issued = 0;
    done = 0;
    ap = -1;
    dp = -1;
    wait_err = 1'b0;
    wait_okay = 1'b0;
    res_data.delete();
    res_resp.delete();
    res_waits.delete();
    for (int j = 0; j < n; j++) begin
      res_data.push_back(32'h0);
      res_resp.push_back(1'b0);
      res_waits.push_back(0);
    end
    abandoned = 1'b0;
    @(negedge clk);
    if (!rst_n) begin
      abandoned = 1'b1;
    end else if (n > 0) begin
      drive_addr(xq[0]);
      ap = 0;
      issued = 1;
    end
    while (done < n && !abandoned) begin
      @(posedge clk);
      if (!rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (dp >= 0) begin
        if (hreadyout) begin
          res_data[dp] = hrdata;
          res_resp[dp] = hresp;
          if (hresp && !wait_err) begin
            fail($sformatf("ahb: ERROR response to 0x%08h without its first cycle (hresp 1, hreadyout 0)", xq[dp].addr));
          end
          if (!hresp && wait_err) begin
            fail($sformatf("ahb: first ERROR cycle to 0x%08h ended with OKAY", xq[dp].addr));
          end
          if ((!xq[dp].sel || xq[dp].trans == IDLE || xq[dp].trans == BUSY) && (res_waits[dp] != 0 || hresp)) begin
            fail($sformatf("ahb: IDLE, BUSY or unselected transfer got %0d wait states, response %0d",
                           res_waits[dp], hresp));
          end
          done++;
          n_xfers++;
          dp = -1;
          wait_err = 1'b0;
          wait_okay = 1'b0;
        end else begin
          res_waits[dp] = res_waits[dp] + 1;
          if (hresp) begin
            if (wait_err) begin
              fail($sformatf("ahb: ERROR first cycle to 0x%08h repeated", xq[dp].addr));
            end
            wait_err = 1'b1;
          end else if (wait_err) begin
            fail($sformatf("ahb: hresp fell during an ERROR response to 0x%08h", xq[dp].addr));
          end
        end
      end
      if (hreadyout && ap >= 0) begin
        dp = ap;
        ap = -1;
      end
      @(negedge clk);
      if (!rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (ap < 0 && issued < n) begin
        drive_addr(xq[issued]);
        ap = issued;
        issued++;
      end else if (ap < 0) begin
        drive_idle();
      end
      if (dp >= 0) begin
        hwdata = xq[dp].wdata;
      end else if (noise) begin
        hwdata = rnd();
      end
    end
    drive_idle();
    xq.delete();
  endtask

  task automatic read(input bit [31:0] addr, output bit [31:0] data, output bit resp);
    add(1'b1, NONSEQ, addr, 1'b0, 3'd2, 32'h0);
    run();
    data = res_data[0];
    resp = res_resp[0];
  endtask

  task automatic write(input bit [31:0] addr, input bit [31:0] data, output bit resp);
    add(1'b1, NONSEQ, addr, 1'b1, 3'd2, data);
    run();
    resp = res_resp[0];
  endtask

endmodule
