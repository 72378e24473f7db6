Flat timing in shift mode: the ends that differ from the top's sign-off
=======================================================================

Data: release 1.0 (commit 454880b). The flat run is ``make measure-flat``
of that build (``build/measure/flat_timing/{SS,FF}_shift.ends.tsv`` and
``.log``, 2026-12-25 02:03 and 02:08); the top's own sign-off is
``build/signoff/mdaq_top/timing/shift/{SS,FF}/sta.tsv`` of the same build.
Scripts: ``scripts/flat_timing.tcl`` (unchanged) and
``scripts/flat_compare.py`` (new: end by end comparison, one class per end
and side, the least of sign-off's slack lines for each end). Shift mode is
``constraints/mdaq_top/shift.sdc``: ``scan_en`` = 1, ``scan_mode`` = 1,
10 ns clocks.

Report lines (before)
  ``flat_timing.txt``: SS shift setup 4.4513 ns, hold 0.0262 ns against the
  top's own 4.4506 and 0.0232; FF shift hold 0.0041 against 0.0040; MET.
  ``flat_compare.py`` on these files, threshold 3 ps, of the 22,691 setup
  and 22,635 hold ends that sign-off times at the top (ports included;
  3,720 of them are partition pins, which the flat run has not: there the
  paths go on to the flops inside):

  ====== ===== ===== ====== ======= =========================================
  corner side  same  differ untimed least slack among the differing ends
  ====== ===== ===== ====== ======= =========================================
  SS     setup   375    309  21,740 4,630.5 ps (sign-off), 4,635.8 ps (flat)
  SS     hold    568    108  21,740 66.9 ps (sign-off), 123.4 ps (flat)
  FF     setup   368    316  21,740 4,775.0 ps, 4,781.1 ps
  FF     hold    361    315  21,740 9.1 ps (sign-off), 4.1 ps (flat)
  ====== ===== ===== ====== ======= =========================================

  370 distinct ends differ at SS and 387 at FF. "Untimed" is INF in the
  flat run: 9,038 SI pins, 8,942 D pins, 329 clock-gate enables and 3,431
  ports, the same at both corners. Of all 151,545 ends of the flat shift
  session, 1,124 are timed (684 of the top, 440 in the eight partitions); in
  func 151,484, of them 22,436 of the top.

Diagnosis
  **A. Clock gates pass no rising edge in the flat session (21,740 ends
  untimed at each corner and side).** ``set_case_analysis 1`` on
  ``scan_mode`` reaches the SE pin of every ICG through buffers
  (``input3609``, ``rebuffer9256``, ... to ``clockgate$_129/SE``); 592 clock
  gates in the top, 5,824 with the partitions. The kit's ICG Liberty has
  three CLK to GCLK arcs: one with no condition (rise and fall), one
  ``when : "!ENA*!SE"`` and one ``combinational_fall`` with
  ``when : "(ENA) + (!ENA * SE)"``. With SE = 1 that last condition is
  constantly true, and sta then disables the arc with no condition; what is
  left passes the falling edge only. ``report_edges`` in the flat SS
  session::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 22.30:24.49
      v -> v 21.36:23.26
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 21.56:23.46
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 21.36:23.26

  Every register behind a clock gate (``u_rc.seq_sdq[5]`` behind
  ``clockgate$_129``, say) then has no rising clock edge:
  ``report_checks -from u_rc.seq_sdq[5]$_SDFFE_PP0P_/CLK -unconstrained``
  gives ``No paths found.``, its D and SI are untimed, and it launches
  nothing, so the ends it alone drives (the 3,431 ports, 3,360 of them
  fed from partition outputs) are untimed too. It is not ``scan_en``: on the
  scan flops SE = 1 disables only the conditional D checks
  (``!SE*SI``, ``!SE*!SI``) and the SE checks; the D check with no condition
  stays enabled (``CLK -> D setup ^ -> ^ 22.86:23.50``). In func SE = 0
  makes neither condition constant and the clock passes, which is why func
  times every end. Sign-off reads its own copy of each SEQ Liberty file
  (``build/signoff/mdaq_top/liberty/...``) in which the ``when`` of that
  ``combinational_fall`` arc is removed (one line for each ICG cell, ten in
  each file); the flat session reads ``build/kit/lib`` as it is.

  **B. Port budgets from another reference register (201 setup ends at
  each corner, 200 hold ends at FF; 5.2 ps at SS, 4.9 to 6.1 ps at FF).**
  ``at_mean_arrival`` ranks the registers that have a rising clock arrival.
  In the flat session the registers behind clock gates have none, so the
  reference moves: ``u_rcrd.base_q[1][3]`` (SS) and ``u_rcrd.grant_q[1][6]``
  (FF) instead of sign-off's ``g_ret[3].g_data[5].d0_q[4]`` and
  ``g_ret[0].g_data[7].d0_q[15]``. Every end whose path starts or ends at a
  port moves by the same amount. ``cmd_ready`` setup at SS: flat 4,761.5 ps
  (``10467.98 ^ u_rcrd.base_q[1][3]$_SDFF_PP0_/CLK``,
  ``-5000.00 5445.98 output external delay``), sign-off 4,766.8 ps.

  **C. The worst path starts behind a clock gate (100 setup and 106 hold
  ends at SS, 91 and 107 at FF; flat better by 4.0 to 4,747.7 ps).**
  Sign-off's worst path to these ends starts at a gated register, which
  launches nothing in the flat session; flat reports the next path.
  ``u_pipe.g_rel[7].r_en[1]`` D hold at FF: sign-off 73.3 ps from
  ``u_pipe.g_rel[7].r_st[17]``, flat 227.0 ps from ``u_rst.west_n[3]``
  (at SS 139.3 ps against 390.5 ps). The largest, ``u_cdc.core_write`` D
  setup: sign-off 4,795.1 ps from ``u_cdc.f_write_q`` (clk_fab, bounded by
  the half-period ``set_max_delay``), flat 9,404.9 ps from a clk_core path.

  **D. Paths that start inside a partition (8 setup and 2 hold ends at SS,
  24 and 8 at FF).** In this run they mix group A (the partitions' gated
  flops launch nothing) with the difference that
  ``timing_flat_reference.rst`` gives for func: sign-off times the path from
  the partition's Liberty view, the flat session through its cells.

Check: the flat session with sign-off's Liberty copies
  Two sta sessions of ``scripts/flat_timing.tcl`` as it is, on the same
  netlists, SPEFs and ``shift.sdc``, with ``FLAT_LIBS`` naming sign-off's
  copies of ``asap7sc7p5t_SEQ_{LVT,SLVT}_CORNER_nldm_220123.lib`` in place
  of the kit's (2026-12-25 05:43, one thread each, 277 s and 283 s, 4.2 GB
  each):

  * SS: setup 4.4506 ns, hold 0.0232 ns; FF: setup 4.6897 ns, hold
    0.0040 ns; equal to the top's own sign-off. References as in sign-off
    (``g_ret[3].g_data[5].d0_q[4]`` at SS).
  * No end that sign-off times is untimed (22,424 top ends and 123,112
    partition ends timed). Groups A, B and C are gone: ``cmd_ready`` 4,766.8
    ps, ``u_pipe.g_rel[7].r_en[1]`` D hold 139.3 ps (SS) and 73.3 ps (FF),
    ``u_rc.seq_sdq[5]`` SI 9,767.0 / 80.0 ps, each equal to sign-off's.
    The worst hold ends, ``u_rq.q_base[2][34]`` SI at SS (23.2 ps) and
    ``g_ret[2].g_data[0].d0_q[7]`` D at FF (4.0 ps), were untimed before.
  * What differs is group D only, and it is the same set, count and range as
    in func on the same build (``flat_compare.py`` on ``SS_func``): at SS
    3,283 ports and 27 pins by +3.0 to +12.3 ps setup, 2,549 ports and 385
    pins by -3.0 to -9.6 ps hold; at FF 102 ports and 2 pins (setup, up to
    +5.1 ps), 35 ports and 4 pins (hold, down to -4.1 ps). All start at a
    partition pin in sign-off (``exs_ready[2]``: flat 4,761.9 ps, sign-off
    4,749.6 ps from ``g_lane[2].u_lane/exs_ready``). The least slack among
    them is 59.2 ps of hold (flat, SS) and 4,719.5 ps of setup (sign-off,
    SS).
  * In the partitions the flat session's least hold is 27.5 ps at SS and
    9.43 ps at FF, as the lane's own shift sign-off (27.0 ps, 9.43 ps). What
    stays untimed there in shift is the macro inputs and the 1,024 D pins of
    ``u_stq.rd_data``, which only the macros drive; the lane's own shift
    sign-off leaves those D pins untimed too.

Fix (scripts only)
  * ``scripts/flat_timing.py`` and ``scripts/clock_slew.py`` read the
    Liberty files with clock gates as copies that drop the condition
    ``(ENA) + (!ENA * SE)`` from the timing groups of each ICG cell's GCLK
    pin (``measure_common.icg_unconditioned``: ten lines in each SEQ file;
    the pulse-width check on CLK and the power groups keep theirs). A file
    with clock gates and no such condition stops the measurement.
  * ``scripts/flat_timing.py --top-timing`` (``make measure-flat`` passes
    sign-off's ``timing`` folder): every end that the top's sign-off times
    in its ``sta.tsv`` of the same mode and corner must be timed in the
    flat session, or the measurement fails (CANNOT MEASURE).
  * Tests ``flat.signoff_ends_timed``, ``flat.signoff_end_untimed`` (a
    false path on ``r_in/D`` of the test chip: "1 ends that sign-off times
    ... are untimed here"), ``flat.signoff_table_missing``,
    ``flat.icg_condition_dropped`` and ``flat.icg_no_condition`` in
    ``tests/scripts/test_flat_timing.sh``; each passes, the three failing
    cases with their failure.
  * The release run that follows gives the figures with the fix.

Real misses
  None in the layout or the views: no end has negative slack in either
  reading, before or after. The miss is the flat shift measurement of
  454880b: it read the kit's ICG Liberty and printed MET on 1,124 timed
  ends of 151,545 (fixed above).

Open
  * The port ends of group D (lane outputs that cross the top to a port,
    such as ``exs_ready``) also differ in func on this build, by up to
    12.3 ps; ``timing_flat_reference.rst`` counts only the
    ``u_pipe.g_rel`` registers there.
  * The flat session reads the top's ``shift.sdc`` only; its case values
    reach the partitions through their ports. The partition views that the
    top's sign-off reads are written from ``func.sdc`` only
    (``flow/lane/views.tcl``). With the copies above, the top's shift ends
    differ from flat exactly as in func, so at the top this makes no
    difference; paths that only scan mode opens inside a partition (the
    reset bypass) are timed by the lane's own shift sign-off and by the flat
    session, not by the top's.

``flat_compare.py`` stops with exit 2 on a file it cannot read, for example
``CANNOT COMPARE: bad_flat.tsv:2: slack 'abc' is no number`` and, on a
sign-off table cut short, ``no 'end' line, the sign-off session did not
finish writing it``.
