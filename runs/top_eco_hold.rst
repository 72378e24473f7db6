=============================================================
mdaq_top: hold repair undone by setup repair (commit bd10444)
=============================================================

Runs
   ``make top`` ECO stage, 2026-12-24 17:20 and 17:30; sign-off timing
   at 17:00.
Report lines
   The routed repair undid its whole first round when mending 2,291 hold
   ends left setup a few ps short, and left hold at -54 ps at FF.
   ``signoff --only slack`` ending 17:10: "hold/func/FF: -0.006088 ns ...
   354 of 22619 endpoints miss", where the flow read +2.0 ps; setup
   +15.5 ps where the flow read +4.8 ps. The run ending 17:52:
   "setup/func/SS: -0.000713 ns ... ret0_valid[0] to
   g_ret[0].valid0_q".
Diagnosis
   Sign-off, with one corner loaded, takes a reference register for the
   port budgets about 9 ps earlier than the flow's three-corner session.
Fix
   Hold repaired alone on the extracted wires, the new buffers routed,
   setup left to the later steps; the return registers' checks get 9 ps
   more hold and 9 ps less setup uncertainty in the flow's session; one
   edit found by sign-off (the hold BUFx4 on ``ret0_valid[0]`` made a
   BUFx2).
After
   Flow's timing: no failing end at SS, TT or FF.
