Return registers (``g_ret``): the window between setup at SS and hold at FF
===========================================================================

Settings and scripts: ``TOP_ECO_RET_MARGIN_PS`` and ``TOP_ECO_HOLD_INPUTS``
in ``flow/top/late.tcl``; ``mdaq_top_eco_ret_correlation`` in
``flow/top/eco.tcl``.

Each load-return bit (``ret0_*``, ``ret1_*``, 65% of the period outside)
goes from its port through the input buffer and hold buffers to one flop
of ``g_ret`` in the strip. Its budget counts from the port reference, the
register nearest the mean clock arrival (``at_mean_arrival``). Setup at SS
and hold at FF leave each bit a window of delay.

Report lines (history)
  * Run of 2026-12-24 16:45: the load returns' hold was repaired at the
    clock-tree stage and again at global routing, on estimates; the second
    round stacked 2 to 4 buffers on paths that already held:
    ``ret1_slot[0]`` carried 11 buffers, 41 ps more hold than it needed at
    FF, and missed setup at SS by 49 ps. Since then their hold is repaired
    in the ECO stage only (``TOP_ECO_HOLD_INPUTS``).
  * Run of 2026-12-24 17:30: one round of 15,576 hold buffers mended 2,291
    ends and left setup at -3.6 ps; undone as a whole by the routed repair,
    it left hold at -54 ps at FF. Since then hold is repaired first, alone.
  * The ECO moved the checks at ``g_ret`` by fixed offsets, for sign-off's
    reading: on the top of 17:00 sign-off read these ends 9 ps towards
    setup; on the rebuilt top of 19:50, built for that, 13 ps the other way
    (setup -12.8 ps at SS, hold +14.6 ps at FF); moved 4 ps towards setup
    (20:10), setup held (+2.9 ps) and 24 ends missed hold at FF by up to
    3.2 ps; hold then got 5 ps more (offsets: setup +4 ps, hold +1 ps), and
    a hand edit of one hold buffer on ``g_ret[0].valid0_q`` was added from
    a sign-off run of 17:50.

Diagnosis
  * The window is narrow because the reference register's clock path and
    the capture register's have no common part for the timer: OpenSTA gives
    no reconvergence credit to an input delay's reference pin (0.0 ps in
    sign-off's paths, although both paths share about 190 ps from the port
    to the register tree's root at SS). The 5% derates, early and late,
    therefore take about 10% of the whole latency: about 46 ps of setup at
    SS and 29 ps of hold at FF.
  * The fixed offsets were needed because this flow and sign-off take
    different reference registers. Sign-off times one corner a session and
    takes at each the register nearest that corner's mean. The flow, with
    ss, tt and ff loaded, takes one register for all three, and takes it
    when the ECO session reads the constraints, before the layout is
    extracted. The difference depends on the clock tree, so an offset
    measured on one tree does not hold on the next.

Fix
  The ECO stage computes, on the extracted tree at hand, sign-off's
  reference at SS and at FF (the register nearest that corner's mean) and
  the register that its own constraints took, and sets the difference in
  their late arrival at SS and early arrival at FF as extra setup and hold
  uncertainty at the ``g_ret`` clock pins, plus ``TOP_ECO_RET_MARGIN_PS``
  on each side (``build/top/reports/5_4_eco.correlation``). The fixed
  offsets and the hand edit are removed. A clock branch that would give the
  return registers the reconvergence credit was not built: the timer gives
  none to a reference pin whatever the tree.

Figures
  See the table at the end of this record (sign-off ``--only slack``
  runs; window = the least, over the ``g_ret`` D and ENA ends, of setup
  slack at SS plus three times hold slack at FF, three being the ratio of a
  hold buffer's delay at SS to its delay at FF).

==============================  ==================  ==================  ==================
figure (ps)                     before (4fe2919's   rebuild 1           rebuild 3
                                build)              (002de0f, margin    (ba454d0, margin
                                                    1 ps)               3 ps, new lane)
==============================  ==================  ==================  ==================
flow, ECO stage: setup SS       +1.1                +4.6                +4.0 [1]_
flow, ECO stage: hold FF        -0.1                +2.0                +2.1
flow, final: setup SS           +3.9 (g_ret +5.1)   -0.6 (g_ret)        +3.9 (g_ret)
flow, final: hold FF            -2.1                +2.1                +3.8
sign-off: g_ret setup SS        +2.7                +6.1                +7.2
sign-off: g_ret hold FF         +1.6                +1.3                +2.3
sign-off: g_ret window          17.1                33.8                30.1
sign-off: top setup / hold      +2.7 / +1.6         +6.1 / +1.3         +7.2 / +2.3
==============================  ==================  ==================  ==================

.. [1] The ECO stage's worst setup end of rebuild 3 is ``scan_en`` into SE
   pins at -2.3 ps, a check of the flow's own reading only (scan_en free
   and at the clock edge); its ``g_ret`` ends read with the 3 ps margin.

Flow figures from ``build/top/reports/5_4_eco.summary`` and
``6_final_*_func.summary``/``.paths``; sign-off figures from ``signoff run
signoff/mdaq_top.toml --only slack,electrical,clocks`` (``so_top_0`` on the
signed-off build, ``so_top_1`` and ``so_top_3`` on the rebuilds; slack and
electrical PASS on each, clocks PASS on ``so_top_3`` (39 minutes); the clocks check of ``so_top_0`` and ``so_top_1``
was stopped unfinished). The ECO's computed shifts: rebuild 1, sign-off
reads setup at SS 7.4 ps better and hold at FF 6.8 ps worse than the
session (the fixed offsets were +4 and +1 ps); rebuild 3, 3.8 ps better
and 0.0 ps. Each rebuild was a clean one from synthesis or the clock tree,
with no figure measured between them.
