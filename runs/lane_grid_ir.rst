=========================================================
mdaq_lane: static IR drop over its share (commit 1182bc6)
=========================================================

Run
   ``signoff run signoff/mdaq_lane.toml`` (whole run), 2026-12-24 09:01,
   lane RTL of 477a013; then ``signoff --only power,ir`` at 09:31.
Report lines
   ``ir``: VSS 0.454% (limit 0.4%), 3.18 mV at a BUFx12f clock leaf buffer.
Diagnosis
   With an M5 offset of 0.6 um the nearest VSS/VDD strap pair beside the
   west macro column fell inside the macro halo, where there are no rails;
   the buffer sat at the end of a 2 um rail stub.
Fix
   M5 offset 1.464 um, which puts a strap pair just inside the first row
   beside each macro column; M6 pitch 5.4 to 2.7 um
   (``flow/lane/pdn.tcl``).
Before and after
   0.454% (VSS); the M6 pitch alone gave 0.433%; both changes 0.235%
   (VSS), 0.197% (VDD); power 28.69 mW; routed setup +9.7 ps, hold
   +6.6 ps. The signed lane (fdd5dad): 0.242% (VSS), 0.216% (VDD).
