===========
Release 1.1
===========

Run
===

On a clean checkout of commit bbac704 with an empty ``build/`` (a link to a
fresh folder under ``/var/cache``), 2026-12-25 from 05:53 to 07:17 UTC::

   make signoff THREADS=8

``THREADS`` sets sign-off's ``-j``; the layout stages ran with their
default of 4 threads, as CI runs them. ``make signoff`` ran its builds one
after the other, then the sign-off runs (with the scripts that read their
results) beside the scripts that read only the build, then the power
ratios (``mk/signoff.mk``). The run wrote ``runs/signoff.csv``
(``--record``), the two pictures under ``doc/images/`` (equal to the
committed ones) and the pin-order files under ``runs/handoff/`` (their
content unchanged, new headers), which were copied back in commit cec6063.

A first start of the same command on commit 537c863, 05:31, stopped in its
sign-off steps: that commit ran sign-off with both ``--release`` and
``--record``, which sign-off refuses ("CI and releases compare figures
with the record; write it in a run of your own"). It was stopped, the
flat-timing fix of ``runs/timing_flat_shift.rst`` was added, and the run
above started afresh on bbac704 with ``--record`` alone.

Summary (``build/signoff/summary.txt`` of the run)
==================================================

::

   PASS lane-build (89 s)
   PASS top-build (249 s)
   PASS bumps (129 s)
   PASS signoff-lane (610 s, verdict PASS)
   PASS signoff-top (2731 s, verdict PASS)
   PASS measure-flat (469 s)
   PASS measure-clock-slew (336 s)
   PASS measure-ir (1 s)
   PASS lane-scan-flush (6 s)
   PASS top-scan-flush (618 s)
   PASS lane-xprop (5 s)
   PASS top-xprop (26 s)
   PASS gl-vcd (1006 s)
   PASS measure-mem (621 s)
   PASS measure-gating (19 s)
   PASS measure-vt (6 s)
   PASS measure-util (1 s)
   PASS pin-order (4 s)
   PASS check-targets (10 s)
   PASS measure-power (334 s)
   make signoff: 20 of 20 steps passed

Sign-off: ``mdaq_lane`` SIGNOFF PASS (28 checks passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record), ``mdaq_top`` SIGNOFF
PASS (29 checks passed, levels and goals included; not applicable: frozen,
antenna, rebuilt, faults, record). Excerpts: ``runs/mdaq_lane.signoff.txt``,
``runs/mdaq_top.signoff.txt``.

What changed since release 1.0
==============================

* The top's clock port drives one pin stage (``runs/top_clock_pin_stage.rst``):
  the failed step of release 1.0, ``measure-clock-slew``, passes.
* The top's ECO and final stages read the constraints on extracted wires,
  and the ECO gives the partitions' clock pins the return registers' shift
  and margin (``runs/timing_port_reference.rst``).
* The flat timing and clock-slew scripts read the clock gates' Liberty
  without the condition that left every gated register untimed in shift
  mode, and the flat script fails on an end that sign-off times and it
  leaves untimed (``runs/timing_flat_shift.rst``).
* The bump map is the one of the die as built (commit b4beb41), so the
  top's IR in this run comes from the real bump points.
* ``make signoff`` runs in parts side by side (84 minutes here, against 159
  in release 1.0); the system benches build at -O0.

Figures
=======

Timing (sign-off): lane setup +41.6 ps (SS), hold +9.3 ps (FF); top setup
+5.25 ps (SS), hold +5.67 ps (FF), 52,300 timed ends.

Flat timing (``make measure-flat``; every end that the top's sign-off
times was timed)::

   corner mode   setup WNS   own setup   hold WNS   own hold   (ns)
   SS     func      0.0052      0.0053     0.0241     0.0241
   SS     shift     4.4379      4.4379     0.0241     0.0241
   FF     func      0.1036      0.1036     0.0057     0.0057
   FF     shift     4.6902      4.6902     0.0057     0.0057

Clock slew at every pin of the clock network (``make
measure-clock-slew``, limit 60 ps): lane worst 48.4 ps (SS); top worst
58.0 ps at SS (``clk_core_trunk_n2_82/A``), 53.2 ps at TT and 51.9 ps at
FF (the wire stage's input); no pin over. Sign-off's clock-pin slew at TT:
lane 33.0 ps, top 32.1 ps.

IR (sign-off, full load): lane VDD 0.268%, VSS 0.237%; top VDD 0.543%,
VSS 0.561% from the 640 bump points; at 1.25 times, levels summed (``make
measure-ir``): VDD 1.126%, VSS 1.108% (limit 3%).

Power ratios (``make measure-power``, standard cells at TT): lane idle
1.45%, partial 12.80%; the top's own cells 8.20% and 23.95% (2.468,
7.204 and 30.09 mW); whole design 2.54% and 14.60% (4.738, 27.19 and
186.3 mW).

Memory enables, gating, Vt, utilization (``make measure-mem``,
``measure-gating``, ``measure-vt``, ``measure-util``): no macro enabled in
idle at either level, only LDQ0's in partial (16 of 48 at the top, 35.23%
of macro-cycles); flops behind clock gates: lane 99.63%, top 97.55%; SLVT
share: lane 7.40%, top 5.64%; lane utilization 61.95%; widest channel
6.048 um, south band 10.800 um.

Scan and reset (``make lane-scan-flush top-scan-flush lane-xprop
top-xprop``): lane 8 chains (7,496 flops), top 5 chains (9,162 flops)
flushed, each failing with one link broken; control outputs known after
each reset: lane 4 of 4, top 7 of 7 checks.

Coverage and mutants (sign-off): lane lines 100%, branches 99.55%; top
100% and 99.42%. Mutants caught: lane 100% and 100%; top 100% (all) and
90% (control: mutants 93 and 96 survive, ``doc/design_review.rst``
section 6).

Release bars
============

``make signoff-release THREADS=8`` on the same build, with the checkout
moved to commit c1263c2 (which changes no flow or constraint file; the
build was not rebuilt) and ``runs/signoff.csv`` holding this run's record,
2026-12-25 07:41 to 08:31: ``signoff run --release`` at each level (no
open item allowed, figures within 2% of the record). ``mdaq_lane``
SIGNOFF PASS (29 checks, record 21 of 21 figures), ``mdaq_top`` SIGNOFF
PASS (30 checks, record 30 of 30 figures).
