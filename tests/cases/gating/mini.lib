/* A hand-written Liberty file for the tests of scripts/gate_share.py: the
   few groups and attributes that the script reads, in the forms that the
   ASAP7 files use (some simple attributes without a closing semicolon). */
library (mini) {
  time_unit : "1ps";
  cell (DFF) {
    area : 1.0;
    pin (CK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
    ff (IQ, IQN) { clocked_on : "CK"; next_state : "D"; }
  }
  cell (DFFN) {
    area : 1.0
    pin (CKN) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQ, IQN) { clocked_on : "!CKN"; next_state : "D"; }
  }
  cell (ICG) {
    area : 1.5;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (EN) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCK) { direction : output; clock_gate_out_pin : true; state_function : "CK * IQ"; }
    statetable ("CK EN SE", "IQ") { table : "L L L : - : L, L H - : - : H, H - - : - : N"; }
  }
  cell (BUF) {
    area : 0.5;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INV) {
    area : 0.4;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (AND2) {
    area : 0.6;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (LAT) {
    area : 0.8;
    pin (G) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
    latch (IQ, IQN) { enable : "G"; data_in : "D"; }
  }
}
