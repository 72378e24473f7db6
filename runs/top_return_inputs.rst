=======================================================================
mdaq_top: load-return inputs short of setup (first routed top; fdd5dad)
=======================================================================

Run
   Sign-off timing of the first routed top, 2026-12-24 11:56, netlist of
   the RTL of 477a013.
Report lines
   Setup at SS missed by up to 20.1 ps on 2,094 load-return inputs; their
   hold at FF met by -1.1 to 0 ps. The range check's worst path
   (``u_cmd.c1_hi[2][46]`` to ``u_rc.d_held``) had +40.5 ps; every
   ``scan_out`` in ``func`` at least +116.5 ps.
Diagnosis
   The ports were wired straight to the partitions: the 35% that memory
   leaves was shared between the top (10%) and the partition's input path,
   and the 5% derates on two clock paths with no common part took more
   than the top's 10%.
Fix
   A register stage for each lane's ``retS_`` in the strip (``g_ret`` in
   ``rtl/mdaq_top.sv``), fenced in an 8 um band over its lane; the
   partition's return budget 30% from the top's registers; the register
   tree balanced at SS and FF together; return latency 6 to 7 cycles
   (limit 8).
After
   ``make top``: setup +3.6 ps at SS, hold +2.0 ps at FF (flow's timing);
   ``make lane``: setup +36.4 ps, hold +10.1 ps.
