// Command source for the top's bench: the address processor's side of cmd_
// (doc/interface.rst, section 3). The bench queues commands with push(); each
// waits its own number of idle cycles (plus random idle cycles at idle_pct)
// and is then offered on cmd_valid, stable until cmd_ready takes it. At each
// take the reference model gets the command, in program order.
module mdaq_tb_cmd (
  input  logic         clk,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data
);

  import mdaq_ref_pkg::*;

  bit         active = 1'b0;
  int         idle_pct = 0;
  bit [127:0] q[$];
  int         gap_q[$];
  longint     taken = 0;
  longint     last_take = -1;
  bit         offered = 1'b0;
  int         gap_left = -1;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
  end

  function automatic void push(input bit [127:0] c, input int gap);
    q.push_back(c);
    gap_q.push_back(gap);
  endfunction

  function automatic int size();
    return q.size();
  endfunction

  // The bench's core reset does not touch this queue: a command offered
  // stays offered through the reset and is taken in the first cycle that
  // cmd_ready is high again.
  always @(posedge clk) begin
    if (active && offered && cmd_valid && cmd_ready) begin
      if (rm != null) begin
        rm.take_cmd(q[0]);
      end
      void'(q.pop_front());
      void'(gap_q.pop_front());
      offered = 1'b0;
      gap_left = -1;
      taken++;
      last_take = cyc;
    end
  end

  always @(negedge clk) begin
    if (active && !offered && q.size() > 0) begin
      if (gap_left < 0) begin
        gap_left = gap_q[0];
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (!rnd_pct(idle_pct)) begin
        offered = 1'b1;
      end
    end
    cmd_valid <= offered;
    if (offered) begin
      cmd_data <= q[0];
    end else if (noise) begin
      cmd_data <= rnd128();
    end
  end

endmodule
