Top clock port: the pin stage
=============================

Settings and scripts: ``pin_cell`` and ``build_trunk`` in
``flow/top/clock.tcl``; the limit ``MEASURE_CLOCK_SLEW_PS`` in
``mk/measure.mk``.

Report lines
  Release 1.0 (commit 454880b, ``make measure-clock-slew`` on its sign-off
  run): 3 pins over 60 ps at SS, one at TT and FF::

    SS func  87.488 clk_core_trunk_reg_wire18898/A (buffer, BUFx16f_ASAP7_75t_L)
             73.256 clk_core_trunk_root/A
             73.226 clk_core (port)
    TT func  68.973 clk_core_trunk_reg_wire18898/A
    FF func  60.662 clk_core_trunk_reg_wire18898/A

Diagnosis
  The port ``clk_core`` is driven, in every mode's SDC, by the driving
  cell of every input (``BUFx4_ASAP7_75t_L``). It drove two BUFx16f inputs
  (2.26 fF each): the partition trunk's root next to the pin and the first
  wire stage of the register tree's chain, half a trunk segment (50 um)
  away. A BUFx4 through 50 um of wire gives 73 ps at the port and 87.5 ps
  at the far input at SS. Every other stage of both trees was driven by a
  BUFx16f or BUFx12f and stayed under 57 ps.

Fix
  A pin stage: one BUFx16f next to the pin takes every load of the port;
  the trunk's root and the register tree's chain hang on its output. The
  port then sees one input and a few um of wire. It adds the same delay to
  both trees, so the balance between them does not move. The chain and
  the delay-stage procedures start behind it, and lift its output net's
  dont-touch for their insertions (the first build stopped with RSZ-3017
  on that net).

Figures after (top rebuilt 2026-12-25, the stages from the tree on;
``make measure-clock-slew`` on ``signoff run --only
corners,parasitics,slack,clocks,electrical,sdc`` of that layout)
  * SS: worst 58.0 ps at ``clk_core_trunk_n2_82/A``, 56.7 ps at the wire
    stage's input; the port 16.0 ps (sign-off's path report). TT 53.2 ps,
    FF 51.9 ps. No pin over 60 ps in 72,624 pin measurements.
  * The west half of the trunk arrives 4 to 13 ps after the east half at
    the partitions' pins (211.2 to 225.2 ps at SS, flow extraction), where
    the balance on estimated wires had 0.8 ps; the routed trunk's wires
    differ. It is not mended here; the ECO balances the strip's registers
    against the pins' mean.
