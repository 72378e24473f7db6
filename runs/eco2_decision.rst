===============================================================
eco2_decision.rst: command to release decision, release 1.3
===============================================================

Date
  2026-12-25, working tree of 03abd84 with the uncommitted ECO 2 files
  (``eco/eco2/rtl.patch`` of 18:53, SHA-256 e45d97f3..., the decision
  register followed by a 5-entry queue; ``eco/eco2/bench.patch``,
  ``mk/eco2.mk``, ``designs/mdaq_top_eco2.json``). Build folder outside
  the repository; Verilator 5.046, signoff 1.6d. Earlier drafts of
  ``rtl.patch`` (a 4-entry queue written at C2) gave the same decision
  figures (3 cycles in every run); only the figures of the 18:53 patch are
  given below, unless marked.

Target
  Load command to release decision at most 4 cycles (requirements,
  section 3, Latency; ``doc/plan.rst``, table of targets), counted from
  the edge at which ``cmd_`` takes the command to the edge that registers
  its decision, stalls included.

What was run
  ``make decision`` (release 1.3: ECO 1's patches, ``eco/eco2/rtl.patch``
  and ``eco/eco2/bench.patch``). ``tests/decision/run_decision.sh`` builds
  the top's bench with ``tests/decision/mdaq_decision_watch.sv`` bound into
  ``mdaq_top`` (``tests/decision/mdaq_decision_bind_top.sv``) and runs 12
  runs: the 12 of ``designs/mdaq_top_eco2.json`` less ``idle`` (no
  command: nothing to measure), plus ``+test=backpressure``, which is not
  among the design file's runs (sign-off allows 12). The watch takes a
  command at the ``cmd_`` handshake and its decision at the edge at which
  it leaves C2 (``c2_valid``, not no-length): in release 1.3 C2 never
  waits, so no cycle is left out. Each cycle in which the oldest
  undecided command would be decided later than 4 cycles after its take
  is counted (``late_cycles``); a run fails when that count is not 0 or
  its maximum is over 4.

  ``make decision-r12-fails`` runs release 1.2's RTL (ECO 1's patches)
  with the release 1.3 bench, the release 1.2 bind
  (``tests/decision/mdaq_decision_bind_r12.sv``: decision at ``c2_adv``)
  and the runs ``workload``, ``random`` seeds 1 and 2 and
  ``backpressure``. It passes only when ``make decision-r12`` fails, and on
  the figure alone (``tests/decision/figure_failed.sh``). ``make
  decision-fails`` builds the release 1.3 watch two cycles late
  (``+define+DECISION_DELAY=2``) and passes only when the check fails on
  the figure alone.

Results
  ::

    make decision             PASS  FIGURE cmd_decision_cycles_max 3
                                    (mean 3.00, 3,632 loads, 12 runs)
    make decision-fails       PASS  the check fails on 5 cycles, every run
    make decision-r12-fails   PASS  the check fails on 849 cycles
                                    (mean 26.38, 2,460 loads)

  Per run, release 1.2 (``make decision-r12-fails``): workload 48,
  random seed 1 849, random seed 2 822, backpressure 580 cycles. Release
  1.3: 3 cycles in every run, ``late_cycles`` 0 in every run.

  ``figure_failed.sh`` was seen to fail on two bad inputs: the passing
  output of ``make decision`` ("did not fail on the figure") and an output
  with one run that had no BENCH PASS ("failed on something other than
  the figure").

Command rate (FIGURE lines ``cmd_rate_*``: commands taken per cycle after reset, and per cycle in which ``cmd_valid`` was 1)
  ::

    run                    1.2 taken/cycle  1.2 /offered  1.3 taken/cycle  1.3 /offered
    workload               .161              .192          .162             .192
    random seed 1          .061              .083          .059             .082
    random seed 2          .064              .088          .062             .083
    backpressure           .120              .163          .119             .161
    four runs together     .078              .105          .077             .102

  The four-run sums of release 1.3 are taken from the runs' DECISION_PORT
  lines of ``make decision`` (3,504 commands in 45,741 cycles, 34,240
  offered); 1.2 from ``make decision-r12-fails`` (3,504 in 44,615, 33,092
  offered). ``make decision`` prints ``FIGURE cmd_rate .048`` and
  ``cmd_rate_offered .124`` over its own 12 runs. The random runs take
  3.1% (seed 1, 18,805 against 18,234 cycles) and 3.2% (seed 2, 17,957
  against 17,403) more cycles on release 1.3: it refuses a command that
  release 1.2 took into its skid buffer and C2 while an older one waited.

Back-pressure causes (``DECISION_CAUSE`` lines, cycles in which the cause held before a refused offer)
  Release 1.3 (``make decision``): a held queue head in ``hazard`` (2,296),
  ``random`` and ``backpressure`` (576); ``mdaq_issue`` without room in
  ``random`` seed 1 (1,251), ``credit`` (144) and ``backpressure`` (320);
  a full range table in ``random`` seed 1 (355) and ``backpressure``
  (672); ``cmd_enable`` at 0 in ``ahb`` (212) and ``backpressure`` (243).
  ``ahb`` writes ``cmd_enable`` 0 with no command in flight;
  ``backpressure`` case B4 writes it while commands are taken back to
  back.

Directed run ``+test=backpressure`` (``eco/eco2/bench.patch``)
  B1: a load held behind a store whose data execution withholds, with 300
  loads offered behind it, one a cycle, for about 550 cycles; STATUS reads held;
  over 500 cycles no command is taken and ``cmd_ready`` is low in each
  cycle with a command offered. B2: 24 stores with store data withheld
  (16 store descriptors in every lane, ``mdaq_issue`` without room). B3:
  16 loads on each stream with execution taking no element (32 table
  entries), STATUS reads ``table_full``, then 8 stores offered. B4:
  ``CTRL.cmd_enable`` written 0 while 200 loads are offered. Each case
  checks 0 commands taken over its window and ``cmd_ready`` low; all
  traffic is then checked to the last element. Release 1.2 passes the
  bench's own checks (its skid buffer also fills) and fails the watch:
  580 cycles, 3,145 cycles with a command undecided past 4.

Resets with decisions waiting (``eco/eco2/bench.patch``, ``run_reset``)
  Four more resets in each of ``reset_core``, ``reset_fab`` and
  ``reset_both``, at the minimum lengths, each during a core register
  transfer (``reset_in_transfer``, k = 0 to 3), with an access in the
  first cycle after the reset. Before each, a load held behind a store
  and four loads behind it; the bench fails unless STATUS reads busy and
  held and ``cmd_ready`` is 0. After a fabric reset alone the held
  traffic is released and checked to the last element. The watch counts
  decision register and queue at each core reset: ``reset_core`` 5 of 41
  core resets found them holding entries (up to 5), ``reset_both`` 6 of 21
  (with the release 1.2 bench on the first draft of the release 1.3
  RTL: 3 of 37 and 0 of 17); ``make decision`` fails a run
  of these two where none does (seen failing on ``reset_both`` before
  the change).

Sign-off function checks on release 1.3 (``signoff run CONFIG --only design,bench,coverage,mutants -j 5``, a configuration outside the repository that includes ``signoff/mdaq_top_eco2.limits.toml``, ``mdaq_top.bumps.toml`` and ``mdaq_top.impl.toml``)
  ::

                                 lines            branches        mutants   control
    release 1.2 (recorded)       1,221 of 1,221   512 of 515      30 of 30  18 of 20
    first draft, 1.2's bench     1,230 of 1,230   513 of 516      30 of 30  18 of 20
    first draft, bench.patch     1,230 of 1,230   513 of 516      30 of 30  18 of 20
    18:53 patch, bench.patch     1,276 of 1,276   530 of 533      30 of 30  18 of 20

  Release 1.2's row is that of ``runs/eco1_store_release.rst`` (not run
  again here). Every release 1.3 run: SIGNOFF PARTIAL, the four groups
  pass (bars 90%, 26 of 30, 14 of 20). Uncovered branches as in release
  1.2: ``mdaq_lane_ctl.sv`` line 345 and ``mdaq_rst.sv`` lines 73 and 140.
  Survivors 93 and 97: ``mdaq_stq.sv`` line 212, ``c_en`` stuck at 1 in
  lanes 5 and 7, the family of release 1.2's mutants 93 and 96
  (``doc/design_review.rst``, section 6); outside the changed code. The
  draw holds four mutants in the changed modules: 5 and 28 (overlap
  compare) and 14 (``c1_vl``) caught, 96 (``take`` as the load enable of
  ``m_data``) proved equivalent; none in the decision register, the
  queue or ``cmd_ready``.

Hand-made mutants of the changed logic
  ``tests/decision/decision_mutants.py`` makes single edits of
  ``mdaq_cmd_in.sv`` (the room terms of ``cmd_ready``) and
  ``mdaq_range_check.sv`` (queue pop, count, hold mask and flag) and runs
  each under ``run_decision.sh`` with the 13 runs above plus ``idle``:
  ``make decision-mutants`` with the design's assertions, ``make
  decision-mutants-noassert`` without them (as sign-off's mutants check
  builds them). A mutant is caught when a run other than ``idle`` fails.

  On the first draft of ``rtl.patch`` (a 4-entry queue written at C2 with
  a registered hold flag; 13 edits, run from 18:18 to 18:50, before the
  script held the edits of the 18:53 patch), every edit was caught with
  the assertions on; with ``--no-assert`` all but one were caught::

    edit                                         assertions on   --no-assert
    room_dq: < DQ made <= DQ                     10 runs         10 runs
    ahead without ready_q                        10 runs         9 runs
    ahead_c2 without c1_valid                    5 runs          random 1, 2
    room_table: > made >=                        5 runs          random 1, 2, backpressure
    ready_q without room_table                   5 runs          random 1, 2, backpressure
    ready_q without cfg_cmd_enable               ahb, backpr.    ahb, backpressure
    q_pop without ~head_held                     8 runs          8 runs
    q_pop without dq_room                        6 runs          6 runs
    dq_used_next = q_cnt                         10 runs         8 runs
    hold mask & e_valid in place of & live       8 runs          none
    mask update of the head entry only           7 runs          random 1, 2
    held entry released at once                  8 runs          8 runs
    ready_q without room_dq                      10 runs         10 runs

  The survivor releases a held command one cycle later (the mask bit
  clears with the table entry's valid bit, not with its pending test).
  ``doc/interface.rst``, section 4, gives no cycle for a release after the
  last store drains, so no check at the ports can fail it; that draft's
  assertion ``a_mask_valid`` caught it. It stays listed as a weakness of
  the port checks.

  On the 18:53 patch: 14 edits (the list in the script; the table-room
  terms ``table_ins`` and ``c1_valid & c1_legal``, the thermometer index,
  the ``dq_pop`` credit and the decision register's count among them).
  ``make decision-mutants-noassert`` was started at 19:20; by 19:33 the
  first six edits were caught (room_dq ``<=``: 8 runs; ``ahead`` without
  ``ready_q``: 8; without the C2 insertion or without ``table_ins``:
  random 1 and 2; ``ready_q`` without ``room_table``: 3; without
  ``cfg_cmd_enable``: ``ahb`` and ``backpressure``). The other eight are
  not in this record.
