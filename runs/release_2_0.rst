===========
Release 2.0
===========

Release 2.0 implements both levels again, from release 1.3's RTL, in one
flow each (``mk/r2.mk``), so that the two functional ECOs of release 1.3
are folded into a layout built from synthesis with margin for the next
ECO. Its plan is section 15 of *Madagascar-DAQ: specification, floorplan
and clocking* (``doc/plan.rst``), written from release 1.3's reports and
the first trials below.

Sources
=======

``make r2-src`` copies ``rtl/`` and ``tb/`` and applies, in order,
``eco/eco1/rtl.patch``, ``eco/eco1/bench.patch``, ``eco/eco2/rtl.patch``,
``eco/eco2/bench.patch`` and ``eco/r2/rtl.patch`` (``build/r2/src``).
``rtl/``, ``tb/``, ``eco/eco1/`` and ``eco/eco2/`` are as released.

``eco/r2/rtl.patch`` changes one register group of ``mdaq_lane_ctl``: the
second stage of the store release (``amt_sdq_q2``, ``fin_sdq_q2``, seven
flops that ECO 1 added) loads only when its source differs, with a
synchronous reset, so that synthesis puts it behind a register-bank clock
gate like its neighbours. The report that calls for it: release 1.3's
gated share of the lane (``make measure-gating``: 7,468 of 7,503 flops,
the seven ECO 1 flops among the 35 on the free-running clock). The
register's value in every cycle is the same as before (it loads whenever
the value would change), so no port or cycle changes; the locked
testbench passes on it (``make check-design-r2``, ``make decision-r2``).

Flow
====

The release's stage scripts, templated in ``mk/lane.mk`` and ``mk/top.mk``
(release 1.1 and 1.2 rebuild their DEFs byte for byte from them, ``make
release-1.1-check release-1.2-check`` on 58e4e70), with the settings that
``MDAQ_RELEASE=2`` selects:

* Lane (``flow/lane/config.tcl``): setup repaired to 35 ps at the tree and
  global route, and the ECO stage mends setup under 30 ps; the route, ECO
  and final stages read the constraints on extracted parasitics and the
  parasitics again after them (review row P12).
* Top (``flow/top/config.tcl``, ``late.tcl``, ``load.tcl``): placement
  also driven by routability; the return valids' clock gates fed through
  buffers of their own, one a gate, and made the SLVT ``ICGx2``
  (``mdaq_top_ret_valid_buffers``, ``mdaq_top_ret_valid_gates``); setup
  repaired to 25 ps at the tree and global route; hold repair with no SLVT
  buffer; the ECO stage works to 18 ps of setup and 6 ps of hold over the
  constraints, shifts the strip's clock by at most 10 ps, and may give a
  pad on a path to the return registers an SLVT size while the SLVT share
  stays under 5.8%.
