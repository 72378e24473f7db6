====================
Table of layout runs
====================

``runs/runs.csv`` is generated: ``scripts/run_table.py`` writes each row
from the reports of one build folder. It holds the builds whose reports
could be read when the table was written:

* ``mdaq_lane`` of fdd5dad, the signed-off layout (built 2026-12-24 16:35
  to 16:37);
* ``mdaq_top`` of 4fe2919, the signed-off layout (built 20:45 to 20:49);
* ``mdaq_lane`` and ``mdaq_top`` rebuilt on main (4aa67c4; lane 22:26 to
  22:27, top 22:28 to 22:34), with the same figures as the signed-off
  layouts.

* ``mdaq_top`` of release 1.0 (454880b). The script wrote no row for the
  lane of the same run: its routing stage wrote no congestion report (the global router
  writes one only where congestion is left), and ``scripts/run_table.py``
  refuses a missing report rather than read it as zero.

* ``mdaq_top`` rebuilt on main with the pin stage and the constraints
  read on extracted wires (574712a, 2026-12-25 05:50 to 05:55; the date
  column is the script's, from the oldest report it reads).

* ``mdaq_top`` of release 1.1 (bbac704, ``runs/release_1_1.rst``), written
  by the script from the release run's build folder (top built 05:55 to
  05:58).

* ``mdaq_lane`` of releases 1.0 (454880b) and 1.1 (bbac704), typed in, not
  written by the script, which refuses these folders for the reason given
  above for release 1.0. The 1.1 row's figures are read from the release
  run's lane reports (``6_final.summary``, ``6_final.drc.rpt``, empty;
  ``2_floorplan.txt``; final report written 05:54); its routing stage wrote
  no congestion report, hence ``no report`` in ``grt_overflow_edges``. The
  folder of release 1.0 is gone: its row repeats the 1.1 lane's figures,
  because the lane's inputs did not change between the two commits (``git
  diff 454880b bbac704`` on ``rtl/``, ``flow/lane/``, ``flow/common/``,
  ``constraints/mdaq_lane/``, ``tools/``, ``designs/mdaq_lane.json`` and
  ``mk/lane.mk`` is empty) and the figures line of the two lane sign-off
  excerpts (``runs/mdaq_lane.signoff.txt`` at 8caf3cb and at fa90fa1:
  setup +41.6 ps, hold +9.3 ps, wire length 176,560 um, 32,462 timed ends)
  is the same. Its date is the run's start (00:41) plus the lane build's
  86 s (``runs/release_1_0.rst``), to the minute.

* ``mdaq_lane_eco1`` and ``mdaq_top_eco1`` of release 1.2 (5ee0ade,
  ``runs/release_1_2.rst``), typed in: the script reads only a level's
  whole build folder and refuses ``build/lane_eco1`` and
  ``build/top_eco1``, which hold the ECO's stages alone. The lane row is
  the ECO stage's final reading (``eco1.summary``; its rule check,
  ``eco1.drc_check.rpt``, is empty; no global route of the whole layout,
  only the incremental route of 34 nets); the top row is the final stage's
  SS and FF readings (``6_final_SS_func.summary``,
  ``6_final_FF_func.summary``; ``6_final.counts``: 0 router violations);
  the top is not routed again. Dates are those of the reports.

The earlier builds were written over by later ones; their records below
take their figures from the commit messages and the sign-off excerpts.

Commands (the folders are the build copies of each run)::

  python3 scripts/run_table.py LANE_BUILD --level lane --commit fdd5dad \
    --source "signed-off layout (lane sign-off of 2026-12-24 17:04)" --csv runs/runs.csv
  python3 scripts/run_table.py TOP_BUILD --level top --commit 4fe2919 \
    --source "signed-off layout (top sign-off of 2026-12-24 20:40)" --csv runs/runs.csv
  python3 scripts/run_table.py LANE_BUILD --level lane --commit 4aa67c4 \
    --source "rebuild on main (make lane)" --csv runs/runs.csv
  python3 scripts/run_table.py TOP_BUILD --level top --commit 4aa67c4 \
    --source "rebuild on main (make top)" --csv runs/runs.csv
  python3 scripts/run_table.py TOP_BUILD --level top --commit bbac704 \
    --source "release 1.1 (make signoff on a clean checkout)" --csv runs/runs.csv

Columns:

``stage``
   the last stage whose report exists and is not older than the report of
   the stage before it.
``setup_wns_ps``, ``setup_tns_ps``, ``hold_wns_ps``
   the flow's own timing at that stage: the lane's summary (both corners of
   the stage), the top's worst over SS, TT and FF (``func`` summaries at the
   final stage). Sign-off reads the same layouts differently: the top's
   sign-off has +2.7 ps setup and +1.6 ps hold where the flow reads +3.9 ps
   and -2.1 ps (*Madagascar-DAQ: review table*, section 4, P7).
``grt_overflow_edges``
   the gcell edges that the global router's last congestion report lists.
``drc_count``
   markers in the router's DRC report of that stage (an empty report is 0;
   a missing one stops the script).
``die_area_um2``
   from the floorplan's report.

The commit is given on the command line: a build folder does not record
it. Records of the runs that decided something:

* ``lane_first_layout.rst``, ``lane_outline.rst``, ``lane_grid_ir.rst``,
  ``lane_signoff.rst``;
* ``top_first_layout.rst``, ``top_crossings.rst``,
  ``top_return_inputs.rst``, ``top_eco_hold.rst``,
  ``top_signoff_1838.rst``, ``top_eco_offsets.rst``, ``top_signoff.rst``;
* ``first_synthesis.rst``, ``credit_loop.rst``;
* ``release_1_0.rst``, ``release_1_1.rst``, ``top_grt_overflow.rst``,
  ``cmd_decision.rst``.
