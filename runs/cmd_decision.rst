==========================================
mdaq_top: load command to release decision
==========================================

Target
  Load command to release decision at most 4 cycles (``doc/plan.rst``,
  table of targets). ``doc/interface.rst``, section 4,
  counts 3: taken in C0, decoded in C1, checked in C2, the decision
  registered at the end of C2.

Run
  2026-12-25, on the working tree of e7795aa with the ECO's patches
  applied (``make eco1-src``)::

    make decision BUILD=<build folder>
    make decision-fails BUILD=<build folder>

  ``tests/decision/run_decision.sh`` builds the top's bench (``mdaq_tb``,
  the files of ``designs/mdaq_top_eco1.json``) with
  ``tests/decision/mdaq_decision_watch.sv`` bound into ``mdaq_top``, and
  runs ``+test=workload``, ``+test=random +seed=1`` and ``+test=random
  +seed=2``; each run ended with BENCH PASS. The watch takes a command at
  the edge at which ``cmd_valid`` and ``cmd_ready`` are both 1 and its
  decision at the edge at which it leaves C2 with ``c2_nolen`` at 0, the
  load enable of ``mdaq_range_check``'s decision register (``d_valid``,
  ``d_held`` and the overlap mask). It counts cycles as section 4 does:
  the edges between the two, plus one.

Figures (loads only; 460, 733 and 734 decided loads)
  ::

    run              max   mean  less the stalls of C2 (max)
    workload          48   15.6   3
    random seed 1    849   33.0   3
    random seed 2    822   35.3   3
    all three        849   29.71  3 (mean 2.96)

  ``FIGURE cmd_decision_cycles_max 849``, ``cmd_decision_cycles_mean
  29.71``, ``cmd_decision_unstalled_cycles_max 3``. In the workload 430 of
  460 loads took 16 cycles and 10 took 3.

What the figures say
  Every cycle beyond 3 is a cycle in which C2 held a command and did not
  advance (``c2_valid`` and ``c2_stall``): a held older command, a full
  range table, or a decision register that ``mdaq_issue`` has no room to
  take. The command port stays ready while the skid buffer has room, so
  up to three commands are taken behind a stalled C2 and wait there. The
  pipeline meets the limit (3 cycles, every load); the requirement as
  written, from the taking of a load to its decision, is missed under
  back-pressure: ``make decision`` fails on the 849 cycles. The miss stays
  listed; the design is not changed here.

Check of the check
  ``make decision-fails`` runs the same build with
  ``tests/decision/mdaq_decision_bind_delayed.sv``, a watch that sees each
  departure from C2 two cycles late: the figure without the stalls goes
  to 5 cycles and the check fails on it ("over the limit of 4"), as it
  must. The script also fails when a run does not pass, when the watch
  prints no line, when no load is decided, when a departure from C2 has
  no command taken, when the kinds at the two ends differ, and when a
  command taken is never decided (seen once: before the first reset, the
  design's random start state showed a departure from C2 with no command
  taken; the watch now counts nothing before the first reset).
