==============================================================
mdaq_top: reset crossing into the clock gates (commit fd39534)
==============================================================

Run
   ``signoff --only crossings`` on the placed top, 2026-12-24 before 07:48.
Report lines
   ``reset/rst_core_n`` failed: ``core_gate_force`` sampled the reset
   synchronizer's output, which falls asynchronously on assertion, and fed
   122 clock-gate test pins.
Fix
   The force rises one edge later, from the reset pipeline's register
   stages (``rtl/mdaq_rst.sv``); ``rcrd_rst`` therefore rises on the third
   edge (commit 2bd6d07).
After
   Crossings 10 of 10 pass on the re-placed top; fabric unit benches 46
   passed. The signed top (4fe2919): crossings 10 of 10.
