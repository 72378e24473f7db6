===========
Release 2.1
===========

Release 2.1 is power recovery on release 2.0: both levels implemented
again from release 2.0's RTL with the same stages, the savings taken at
their causes and release 2.0's margins kept. Its plan is section 16 of
*Madagascar-DAQ: specification, floorplan and clocking* (``doc/plan.rst``),
written from release 2.0's and release 1.3's power reports and from trials
of the tree stage, before the first layout of this release.

Sources
=======

Release 2.0's RTL and benches: ``rtl/`` and ``tb/`` with
``eco/eco1/``, ``eco/eco2/`` and ``eco/r2/rtl.patch`` applied (``make
r2-src``, ``build/r2/src``). Release 2.1 adds no RTL patch: no power report
named a register that loads or toggles with no reader (section 16.1 of the
plan: the registers' power is the same in releases 1.3, 2.0 and 2.1 to
within 1%), so ports, cycles and the equivalence with release 2.0's RTL are
unchanged by construction (``designs/mdaq_lane_r21.json`` and
``designs/mdaq_top_r21.json`` list the same files as release 2.0's).

Flow
====

``mk/r21.mk`` runs the stages of ``mk/lane.mk`` and ``mk/top.mk`` in
``build/lane_r21`` and ``build/top_r21`` with ``MDAQ_RELEASE=2.1``, which
adds these settings to release 2.0's (release 2.0's own builds run with
``MDAQ_RELEASE=2`` and are unchanged: ``make top-r2-build
release-2.0-check`` rebuilt its final DEFs byte for byte on this branch):

* Lane tree (``flow/lane/cts.tcl``): no ``-root_buf``, which put a
  ``BUFx16f`` behind each gated branch; skew limit 30 ps; leaves aimed at
  45 ps of slew; sink clusters at most 50 um across.
* Top hold pads (``flow/top/late.tcl``, ``mdaq_top_hold_repair``): a first
  pass with the LVT delay cells ``HB1xp67`` to ``HB4xp67`` for every end
  but the ports in ``TOP_R21_BUFFER_PAD_PORTS``, then release 2.0's pass
  with buffers alone; the ECO stage may size HB cells and buffers into
  each other (``TOP_ECO_SIZED_MASTERS``).
* Top ECO stage (``flow/top/eco.tcl``, step 4): where every check is met
  with the goals' margins, ``repair_timing -recover_power 100
  -match_cell_footprint`` gives SLVT cells with slack their LVT twin.

Trials
======

Each trial's figures are the flow's own reading (setup at SS, hold at FF,
with the constraints as sign-off reads them) unless marked otherwise.

Tree stage on release 2.0's placement
-------------------------------------

``flow/lane/cts.tcl`` with changed tree options on ``build/lane_r2``'s
placement, release 2.0's settings otherwise; clock group by ``report_power``
with estimated wires and release 2.0's gate-level sustained activity:

=====  =========================================  =======  ===========  =====  =====  ========
trial  tree options                               buffers  latency (ps)  skew   slew   clock mW
=====  =========================================  =======  ===========  =====  =====  ========
a      release 2.0 (root BUFx16f, skew 25, 50)    671      252 to 266   14.0   49.2   7.52
d      skew 40                                    512      227 to 254   27.4   50.5   6.11
f      root BUFx4, skew 40                        650      271 to 291   20.3   50.7   5.48
h      no root buffer                             630      275 to 289   14.5   48.8   6.08
k      root BUFx12f                               630      247 to 261   13.8   48.8   6.70
l      no root buffer, BUFx8 and BUFx12f only     671      257 to 271   14.5   48.8   6.60
n      skew 30                                    533      227 to 253   26.6   50.9   6.20
o      no root buffer, skew 40                    564      224 to 251   26.2   51.2   5.17
p      no root buffer, skew 40, slew 47           593      227 to 248   20.6   47.8   5.72
q      no root buffer, skew 30, slew 48           559      213 to 252   38.9   49.6   5.15
r      no root buffer, skew 40, slew 45           589      234 to 264   29.4   45.2   5.18
s      root BUFx12f, skew 40, slew 48             546      232 to 255   22.8   48.9   6.15
=====  =========================================  =======  ===========  =====  =====  ========

Trials b (no ``BUFx12f``), c (clusters of 24), e (root ``BUFx4``) and g
(root ``BUFx8``) built 579 to 1,154 buffers and were not priced. Trial r
read 0.334 mW at idle (0.593 with trial a's tree), the ungated part of the
tree 39 buffers. The top's tree stage on release 2.0's placement with
release 2.1's first settings (no root buffer, HB pads) built 968 clock
buffers (none ``BUFx16f``, 550 in release 2.0) and 2,414 hold pads, 2,411
of them HB cells (3,711 buffers in release 2.0).

Whole builds
------------

=====  ===========================================  ====================================================
run    change                                       result
=====  ===========================================  ====================================================
v1     plan's settings: lane tree as trial r and    lane 17.53 mW at full load, 0.330 mW idle (measured
       setup margin 15 ps; top tree without root    on the gate-level bench); the top's final stage
       buffers; top pads with HB cells              stopped in the scan-chain check on a port whose
                                                    buffer hold repair had made an HB cell (check
                                                    mended); then top setup -17.8 ps at
                                                    ``exl1_ready``, 165 global-route edges over the
                                                    adjusted capacity, SLVT 6.42%, 20,915 hold pads
v2     lane setup margin back to 35 ps              lane setup +35.9 ps (v1 +35.5): the margin does not
                                                    bind; top setup -60.6 ps at ``exl0_ready``: its port
                                                    buffer became an ``HB2xp67`` and an ``HB3xp67``
                                                    drove 108 um to the partition pin (67 ps at SS); 91
                                                    edges, SLVT 6.54%
v3     the ECO stage sizes HB cells too             -40.8 ps at ``exl0_ready``: the lane's tree took
                                                    25 ps of the window of ``exl0_ready`` at the top
                                                    (setup arc 52.0 against 39.4 ps at SS, hold 109.5
                                                    against 102.7 ps at FF: registers behind shallow
                                                    gated branches clocked 50 ps before the mean)
lanes  skew 30, 35; 25 with root BUFx12f; 30 with   window (setup at SS + 1.8 x hold at FF) of
       root BUFx8; skew 30 with clusters of at      ``exl0_ready``/``exl1_ready``/``exs_valid``, ps:
       most 50 um (worktrees, lane only)            217.5/217.0/230.8, 248.9/235.5/209.3,
                                                    229.6/234.4/209.3, 262.4/229.2/230.7,
                                                    225.9/219.1/202.1; release 2.0 224.2/225.3/207.6
B      lane skew 25 without root buffer             lane latency 255.5 ps at SS: the top's tree stage
                                                    could not put the strip's delay chain in (the
                                                    chain ended on two loads)
v4     lane skew 30; the window-bound inputs        global route stopped: ``scan_en`` to the fabric
       padded with buffers                          registers' scan enables -22.6 ps at SS
v5     scan ports padded with buffers too, in       the same path -22.3 ps: the strip's registers,
       every stage                                  later by 50 ps without the top's root buffers,
                                                    move the ports' reference
v6     top register tree back to release 2.0's      top setup +3.5 ps: return data through an
                                                    ``HB4xp67`` (83 ps at SS for its share of the
                                                    hold at FF) into ``g_ret``; SLVT 6.65%, 20,977
                                                    pads, 108 edges
v7     the return inputs padded with buffers too    top setup +13.4 ps, hold +7.8 ps; 32.77 mW at
                                                    full load (gate-level bench; 38.08 in release
                                                    2.0), hold pads 9.94 mW (14.17); SLVT 6.34%,
                                                    lane 7.64%; 108 edges
v8     lane clusters of at most 50 um (earlier      global route stopped: two trunk delay cells that
       lane latency, 201 ps)                        the balance had sized in place overlapped (held
                                                    cells); the trunk's cells are now freed for
                                                    legalization (``place_legal``)
v9     v8 with that mended                          top setup -3.3 ps; not kept
v10    v7 with the ECO's threshold recovery         SLVT 4.17% at the top (1,400 cells made LVT) but
       (swaps with 20 ps of slack)                  an internal path brought to its floor, +10.3 ps
v11    lane's threshold recovery (5.5% aim), top    lane SLVT 5.42%, 17.86 mW, idle 0.364 mW; top
       recovery with 40 ps and a 5.5% aim           setup -8.1 ps: the second round of the ECO's
                                                    sizes cost 10 ps at the return registers
v12    v11 with root ``BUFx12f`` (worktree)         27 ps short of the ECO's margin; not kept
v13    no buffer made an HB cell by the ECO's       top setup +9.4 ps in the flow, +12.1 ps at
       sizes; a round of sizes that worsens is      sign-off (a partial run, ``--only slack``)
       taken back
v14    the threshold recovery before the sizes,     flow +15.1 ps, sign-off +13.8 ps (three return
       which may then use SLVT pads on the return   registers of lane 0, stream 1); top's own cells
       registers                                    32.95 mW at sign-off's activity (partial run)
v15    a third round of sizes                       taken back; +14.4 ps
v16    SLVT cap of the sizes 6.0%, recovery aim     flow +16.4 / +8.5 ps; sign-off +16.0 / +7.4 ps
       5.0%                                         (partial run); SLVT 6.00%; 186 edges
=====  ===========================================  ====================================================

The release takes v16's settings.
