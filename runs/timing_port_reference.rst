Top port budgets: the reference read before the parasitics
============================================================

Settings and scripts: ``mdaq_top_constrain_extracted`` in
``flow/top/load.tcl``; its calls in ``flow/top/eco.tcl`` and
``flow/top/final_corner.tcl``; the setup uncertainty at the partitions'
clock pins in ``mdaq_top_eco_ret_correlation`` (``flow/top/eco.tcl``).

Report lines
  Top with the pin stage (runs/top_clock_pin_stage.rst), 2026-12-25 05:05:
  the ECO stage read setup at SS +0.9 ps at its worst end, the final
  stage (one corner a session) -2.2 ps, and sign-off
  (``--only timing``)::

    fail setup/func/SS: -0.001007 ns (at least 0), exl0_ready[4] to
    g_lane[4].u_lane/exl0_ready; 2 of 22651 endpoints miss

Diagnosis
  The path's launch is the port reference of the SDC (``at_mean_arrival``:
  the register nearest the mean clock arrival). The two flow sessions took
  different registers for it, 3.0 ps apart in late arrival at SS:
  ``u_iss.alc_first_q[2]`` (465.6 ps) in the ECO's three-corner session,
  ``u_cmd.c1_hi[0][0]`` (468.7 ps) in the final one-corner session. The
  SS mean is 432.4 ps; those registers sit 0.6 and 5.8 ps from it
  (midway between early and late), and ``u_rc.e_hi[12][9]`` sits 0.02 ps
  from it. Both flow sessions read the SDC before the parasitics (ECO:
  ``read_sdc`` then extraction; final: the same), so the reference was
  chosen on arrivals without wires. Sign-off's script reads the SPEF, then
  the SDC, then the SPEF again (``timing/func/SS/sta.tcl`` of a sign-off
  run), and so chooses on the extracted tree.

Fix
  Both stages read the SDC again after extraction, then extract once more
  (a net's delay model, once timed, does not see a later ``set_load``).
  The ECO's own three-corner reference then was ``u_rc.e_hi[30][21]``;
  its prediction of sign-off's at SS and FF moved the checks by 0.6 and
  0.4 ps. Final stage after this alone: -0.2 ps at SS (``exl0_ready[4]``),
  +0.3 ps at ``exl0_ready[5]``.

  The inputs into the partitions count from the same reference as the
  load returns, but only the return registers had the ECO's shift and
  3 ps margin. The partitions' clock pins now get the same setup shift
  and margin in the ECO session (paths from the strip's registers into
  the partitions get it too, which only adds margin).

Figures after (top rebuilt 2026-12-25 05:55, ECO and final stages)
  * Final stage: setup +5.5 ps at SS, hold +24.4 (SS), +13.1 (TT),
    +7.6 ps (FF); shift mode hold the same.
  * Sign-off, ``--only corners,parasitics,slack,clocks,electrical,sdc``
    on that layout: slack 48 of 48 items passed.

Not done
  The lane's stages read their SDC before the parasitics too
  (``flow/lane/eco.tcl``, ``final.tcl``, ``route.tcl``); the lane closes
  with +41.6 ps of setup and +9.3 ps of hold at sign-off, and was not
  rebuilt for this.
