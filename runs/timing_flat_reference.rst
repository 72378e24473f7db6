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
