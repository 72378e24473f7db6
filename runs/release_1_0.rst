===========
Release 1.0
===========

Run
===

On a clean checkout of commit 454880b with an empty ``build/`` (a link to a
fresh folder under ``/var/cache``), 2026-12-25 from 00:41 to 03:20 UTC::

   make signoff THREADS=8

``THREADS`` sets sign-off's ``-j``; the layout stages ran with their
default of 4 threads, as CI runs them. The run wrote ``runs/signoff.csv``
(``--record``), the two pictures under ``doc/images/`` and the pin-order
files under ``runs/handoff/``, which were copied back; these writes are
why the hand-off excerpts name the checkout as ``454880b-dirty``.

Summary (``build/signoff/summary.txt`` of the run)
=================================================

::

   PASS lane-build (86 s)
   PASS top-build (307 s)
   PASS signoff-lane (686 s, verdict PASS)
   PASS signoff-top (3602 s, verdict PASS)
   PASS measure-flat (556 s)
   PASS lane-scan-flush (9 s)
   PASS top-scan-flush (1330 s)
   PASS lane-xprop (5 s)
   PASS top-xprop (19 s)
   FAIL measure-clock-slew (exit 2, 386 s)
   PASS measure-power (1597 s)
   PASS measure-mem (823 s)
   PASS measure-gating (26 s)
   PASS measure-vt (7 s)
   PASS measure-util (2 s)
   PASS measure-ir (0 s)
   PASS pin-order (7 s)
   PASS check-targets (11 s)
   make signoff: 17 of 18 steps passed

The sign-off verdicts and figures are in ``runs/mdaq_lane.signoff.txt``
and ``runs/mdaq_top.signoff.txt``.

The failed step
===============

``make measure-clock-slew`` (``scripts/clock_slew.py``) reads the slew at
every pin of each level's clock network at SS, TT and FF in both modes.
The lane meets its SDC's 60 ps everywhere (worst 48.4 ps at SS). The top,
whose SDC sets no clock-path limit and which the project holds to the same
60 ps, reads::

   SS  func   12102 pins  3 over  87.488 ps  clk_core_trunk_reg_wire18898/A (BUFx16f)
   TT  func   12102 pins  1 over  68.973 ps  (same pin)
   FF  func   12102 pins  1 over  60.662 ps  (same pin)
   SS: 73.256 ps clk_core_trunk_root/A, 73.226 ps at the clk_core port

The pins over are the trunk's first stages: the port as the limits' BUFx4
driver drives it, the root buffer, and the input of one wire stage that
``flow/top/clock.tcl`` puts in the trunk to balance the partitions' taps.
Sign-off's own clock check (clock-pin slew at TT, registers on port paths)
passes at 32.4 ps. Not fixed in this release: a stronger root stage and a
shorter wire stage need a top rebuild and a new whole sign-off run.

Views
=====

``make views`` on the same build stopped on the missing bump map
(``handoff-views-top: missing input build/top/bumps.txt``): the bump map is
written by ``top-grid-ir``, which the build targets do not run. Commit
27a9816 adds it to the views' prerequisites (``mk/handoff.mk`` only); the
views were then built in the same build folder on that commit.

CI
==

``.ci/run`` on a fresh clone of 454880b, with an empty HOME and
``CI=true``, 2026-12-25 from 02:00 to about 03:05, beside the release run:
``make ci`` passed its 8 steps in 2,662 s (lane flow 103 s, top flow 303 s,
flow reports 1 s, targets 11 s, ``--early`` 97 s and 153 s, ``--only``
615 s and 1,377 s), then ``make test`` passed in 1,197 s (278 unit checks,
lane bench 5 of 5, top bench 12 of 12, design and bench groups at both
levels).

Hand-off reports
================

``make handoff-power handoff-mem handoff-ir HANDOFF_VIEW_DEPS=`` on the
release build (commit 27a9816 checked out in it, which changes only
``mk/handoff.mk``), 2026-12-25 03:30 to 03:38: the excerpts and drop maps
in ``runs/handoff/``. Their IR figures are those of the release's sign-off
run, with the old bump map (next section).

Bump map
========

``signoff/mdaq_top.bumps.toml`` (the top's ``power.sources``) was written
at commit 91de3c2 for an earlier die of 604.638 x 177.660 um with 48
bumps; the die as built is 625.374 x 182.520 um with 52 bumps. The
release's top IR figure (0.572% VDD, 0.567% VSS at full load, 592 feed
points) used the old map. Commit b4beb41 writes the map again from the
floorplan; ``signoff run signoff/mdaq_top.toml --only ir -j 8`` on the
release layout with the new map (640 feed points), 2026-12-25 03:29 to
03:42, passed: VDD 0.529% (3.71 mV), VSS 0.554% (3.88 mV) at full load,
limit 2%. With the lane's drop at 1.25 x full load (``make measure-ir``
of the release: VDD 2.344 mV, VSS 2.075 mV) the levels sum at 1.25 x to
VDD 6.98 mV (1.108%) and VSS 6.93 mV (1.099%), limit 3%; by hand from the
two runs' figures, since ``make measure-ir`` reads the sign-off folder of
the whole run. The whole sign-off of the top was not repeated with the
new map.
