Partition: buffers left with no load by the scan stitch
=======================================================

Scripts: ``flow/lane/scan.tcl`` (``drop_constant``) and the check in
``flow/lane/eco.tcl`` (``eco_unloaded_cells``).

Report lines (before)
  The lane's final netlist (4fe2919's build) held 8 ``HB1xp67_ASAP7_75t_L``
  cells whose output is on no net, all fed by the ``TIELO`` cell that also
  drives the flops' SE pins: ``_33537_`` to ``_33544_`` in
  ``build/lane/6_final.v``. They are in the synthesized netlist already,
  each driving ``scan_out[0]`` to ``scan_out[7]`` (the RTL ties those ports
  low).

Diagnosis
  The scan stitch, in the placement stage, moves each ``scan_out`` port to
  the last flop of its chain. It removed the port's old net, but only a tie
  cell was removed with it: the buffer between the tie cell and the port
  stayed, its output on no net. The ECO stage did not add them; it kept
  them, as every later stage did. The top's stitch (``flow/top/scan.tcl``)
  already removes such a buffer.

Fix
  The lane's stitch removes a buffer fed by a constant whose port has left
  it, then the tie cell if it drives nothing else. The ECO stage fails when
  a cell's outputs all drive nothing (none on a net with a load or a port),
  before its database is written, and reports the count
  (``cells_without_load`` in ``build/lane/reports/5_eco.summary``).

Figures (after)
  ``make lane`` on the fixed scripts (2026-12-24): no ``HB1xp67`` cell with
  an open output in ``build/lane/6_final.v``; ``cells_without_load 0``. The
  rebuilt lane's ECO ends at setup +33.1 ps at SS and hold +10.0 ps at FF
  (the flow's own reading). The rebuilt lane first failed sign-off's
  electrical check on one slew (``hold4178/Y``, 323 ps against 320 at
  SS), left by the hold buffers after the limits' repair; the ECO now
  repairs the limits with 10% in hand and again after its hold buffers,
  then hold again, and fails on a limit left broken. Lane sign-off
  (``--only slack,electrical,clocks``, ba454d0's lane): all PASS, setup
  +41.6 ps at SS, hold +9.3 ps at FF.
