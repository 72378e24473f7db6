===========
Release 1.3
===========

Release 1.3 is release 1.2 with ECO 2 of the top, its decision queue
(``runs/eco2_decision_queue.rst``), made on release 1.2's routed top; the
lane is release 1.2's (ECO 1).

Steps
=====

``make signoff`` (``mk/signoff.mk``), from an empty ``build/``:

1. Builds, one after the other: ``lane-build`` and ``top-build`` (release
   1.1 from the frozen RTL and scripts), ``release-1.1`` (their final DEFs
   against ``eco/eco1/release_1_1.sha256``), ``lane-eco1-build`` and
   ``top-eco1-build`` (release 1.2), ``release-1.2`` (its DEFs against
   ``eco/eco2/release_1_2.sha256``), ``top-eco2-build`` (the patched top's
   synthesis, ECO 2's plan, the edit and its repair sessions, the final
   stage and one session a corner and mode, the views), ``bumps``.
2. Two groups side by side. Runs: the whole ``signoff run`` of
   ``mdaq_lane_eco1`` and then ``mdaq_top_eco2`` (``--record``), flat
   timing, clock slew, IR, and the equivalence checker on the ECO netlists
   (the lane's; the top's, with the job seen to fail on a netlist with one
   gate changed). Scripts: ``make decision decision-fails
   decision-r12-fails``, both scan flushes, both four-state runs, the
   gate-level activity runs, memory enables, gated share, SLVT share,
   utilization and channels, pin orders, floorplan and scan targets.
3. Last: the power ratios.

Every script reads release 1.3's layouts (``build/lane_eco1``,
``build/top_eco2``; ``SIGNOFF_VARS`` in ``mk/signoff.mk``).

Run
===

RUN_SECTION
