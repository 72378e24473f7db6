Flat timing across the hierarchy: port reference and parasitics count
=====================================================================

Script: ``scripts/flat_timing.tcl`` and ``scripts/flat_timing.py``
(``make measure-flat``).

Report lines (before)
  ``make measure-flat`` at 4fe2919 (2026-12-24 21:20): SS func setup
  +16.3 ps, hold +15.7 ps; FF func hold -6.4 ps on 1,030 ends, the worst of
  them the top's return registers (``g_ret[3]``, ``g_ret[4]`` data flops);
  shift -2.4 ps on 4 ends; verdict CANNOT MEASURE, 236 drivers without
  parasitics. The top's own sign-off read +2.7 ps setup at SS and +1.6 ps
  hold at FF.

Diagnosis
  * The top's SDC counts the port budgets from ``at_mean_arrival``: the
    register nearest the mean clock arrival. In the top's sign-off the
    partitions are Liberty views, so that register is one of the top's own
    (``u_rc.e_hi[7][30]`` at SS, ``u_rc.e_lo[13][22]`` at FF on the
    signed-off top). In the flat session the partitions' flops
    are registers too; they move the mean and the choice, and every port
    path of the top is timed from another register. The load returns into
    ``g_ret`` have the narrowest window and showed it first.
  * The 236 drivers: 64 outputs of HB1xp67 buffers on no net (8 a lane,
    see ``timing_lane_unloaded_buffers.rst``), 25 unused adder carry
    outputs (CON) on no net, 119 adder outputs (CON, SN) on nets with no
    load, and 28 input ports that the design does not read (such as
    ``ahb_haddr[31:12]``), whose nets have no load. None of them has
    anything to annotate.

Fix
  * The flat session gives ``at_mean_arrival`` the top's own registers
    only: each time the SDC sources ``/opt/signoff/sdc.tcl``, its register
    list is wrapped to leave out the registers inside a partition copy. The
    script prints the reference it used and fails if it lies inside a
    partition. Test ``flat.reference`` (``tests/cases/flat/blk_ref.v``):
    its late block registers outnumber the top's; the test fails when the
    wrapping is taken out.
  * Output pins on no net and drivers of nets with no load are listed and
    not counted; a net with loads and no (or partial) parasitics still stops
    the measurement (tests ``flat.block_spef_partial``,
    ``flat.load_missing``).

Figures (after)
  FF func on the signed-off top of 4fe2919's build (``signoff --only
  slack`` output, lane from its flow SPEF): setup +103.4 ps, hold +1.6 ps,
  equal to the top's own sign-off at FF (+103.4 ps, +1.6 ps); the 1,030
  hold misses are gone. The full measurement on the rebuilt layouts is in
  ``timing_return_registers.rst``.

Figures on the rebuilt layouts (ba454d0)
  ``make measure-flat MEASURE_SIGNOFF_TOP=... MEASURE_SIGNOFF_LANE=...`` on
  the ``--only slack`` runs of both levels (2026-12-24 23:36, 9.5 minutes
  with two sessions at once): MET. Func: setup +7.2 ps at SS, hold +2.3 ps
  at FF, equal to the top's sign-off (+7.2, +2.3); shift: hold +17.4 ps at
  SS and +7.1 ps at FF. 18 output pins on no net (adder carries) and 147
  drivers of nets with no load are listed, not counted.

End by end against the top's sign-off (``LOGS/CORNER_MODE.ends.tsv``
against sign-off's ``timing/MODE/CORNER/sta.tsv``; 18,911 ends of the top;
the 3,720 ends at partition pins in sign-off are flops inside the
partitions in the flat run):
  * func, SS: 39 setup ends and 382 hold ends differ by more than 3 ps
    (at most 8.6 ps), all in ``u_pipe.g_rel`` (the register stage that
    takes each partition's ``rel_`` outputs): flat setup is better by up to
    8.6 ps and flat hold worse by up to 7.1 ps. These paths start inside a
    partition; sign-off times them with the partition's Liberty model (one
    arc from its clock pin, written in a session of its own corner), the
    flat run through the partition's own clock tree and cells. The least
    slack among them is 55.0 ps of hold and 78.0 ps of setup (flat).
  * func, FF: 3 setup and 5 hold ends differ, by at most 3.3 ps, the same
    ``u_pipe.g_rel`` registers; least slack 54.7 ps.
  * shift: 21,707 ends that sign-off's shift run times (the scan flops' D
    pins, with the same slack as in func) are untimed in the flat session,
    which runs in sta with ``scan_en`` held at 1. Of the ends timed in
    both, about 340 at SS and 110 at FF differ by more than 3 ps (ports such
    as ``cmd_ready`` by -5.3 ps at SS; ``u_pipe.g_rel[7].r_en[1]`` hold by
    +134 ps at FF). These are not explained yet and stay open.
  * The return registers, the 1,030 ends of the earlier run included,
    agree within 3 ps in func at both corners.
