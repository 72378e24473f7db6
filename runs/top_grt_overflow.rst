============================================
mdaq_top: global-route overflow in the strip
============================================

Run read
  Release 1.1 (commit bbac704, ``runs/release_1_1.rst``): its top build
  folder, global-route stage of 2026-12-25 05:56. Read: the stage's log
  (``logs/5_1_grt.log``), its reports (``5_1_grt.congestion_final.rpt``,
  ``5_1_grt.verdict``), the detailed-routing log and reports
  (``logs/5_2_route.log``, ``5_2_route.drc.rpt``,
  ``5_2_route.drc_check.rpt``, ``6_final.drc.rpt``) and the stage's DEF
  (``5_1_grt.def``). No layout stage was run for this record.

What the table shows
  Every top run since 4fe2919 starts detailed routing with gcell edges
  over the capacity that the layer adjustment leaves (``runs/runs.csv``,
  column ``grt_overflow_edges``: 94 to 108 entries of the router's last
  congestion report). The global-route stage (``flow/top/grt.tcl``) cuts
  the capacity of M2 to M7 by 25% and lets detailed routing start while no
  edge is over its real tracks.

Report lines (release 1.1)
  ``5_1_grt.log``, first route: "Overflow of the first routes: 26432
  tracks on 12113 gcell edges"; after the router's extra passes, "125
  tracks on 121 gcell edges", nearly all on the horizontal layers (M2 40,
  M4 69, M6 14 and M3 2 in the final congestion table). After the timing repair and
  the incremental route: "102 gcell edges exceed the adjusted capacity by
  103 tracks; all have free tracks". Its report lists 94 edges, all
  "Horizontal congestion"; 84 have a usage above the capacity given
  (``5_1_grt.verdict``: ``edges_over_adjusted_capacity 84``,
  ``edges_over_real_tracks 0``). 76 of the 84 are one track over, 7 two
  and 1 three; their capacities are 8 to 22 tracks an edge.

Where
  All 84 lie in the strip between y = 157.3 and 175.0 um, that is 5 to
  23 um above the partitions' north edge (152.28 um), and west of
  x = 260 um: 10 between x = 0 and 60 um, 43 between 60 and 200 um, 31
  between 200 and 260 um. None lies east of 260 um. The densest group, 19
  edges, is the window x = 218 to 252 um, y = 156 to 166 um, over the
  channel between partitions 2 and 3 (x = 233 to 239 um).

What crowds there (the window x = 218 to 252 um, y = 156 to 166 um)
  From the DEF: 2,129 cells, among them 321 scan flops, 249 full adders
  and 125 majority cells, 159 AO32 and 35 XOR2 cells, 225 hold buffers
  of the stage's hold repair and 60 buffers of the timing repair. The
  flops are, by name: 99 of ``u_iss.g_used[*].pd_q`` and ``pr_q``
  (``rtl/mdaq_issue.sv``: for each queue and pair of lanes, the release
  counts of the lane further behind), 67 of ``u_iss.alloc_cmp``,
  ``alloc``, ``dalloc`` and ``done_q``, 133 of ``u_rq.q_base``,
  ``q_count``, ``q_rows`` and ``q_vl`` (``rtl/mdaq_req_out.sv``, the
  request queue) and 20 of ``u_pipe.g_rel[*].r_st``
  (``rtl/mdaq_pipe.sv``, the release counts' register stages from the
  partitions). The 19 entries name 222 nets: the subtracters and
  compares of ``g_used`` (full adders, XOR2 and AO32 cells; 65 of these
  nets span 30 to 42 um along x), the nets from ``u_pipe``'s release
  registers into them, 30 buffered nets of 50 to 105 um along x (a
  buffer to AND2, AND4 or AND5 cells and XOR2 cells or full adders), and
  five clock nets. The crowd is
  ``mdaq_issue``'s credit arithmetic, which gathers the eight
  partitions' release counts from across the die into one place, drawn
  in horizontal wires in the strip's lowest rows.

Picture
  ``doc/images/top_grt_congestion.png`` (220,169 bytes): the window
  x = 195 to 275 um, y = 150 to 182.52 um, at 0.1 um a pixel. The crosses
  are the 94 entries of the router's report, read by OpenROAD as markers;
  the colours are OpenROAD's own estimate of wire demand from the placed
  pins (heat map "Estimated Congestion (RUDY)"), not the router's global
  routes; the band at the bottom is the partitions' north edge. Made on
  2026-12-25 with::

    MDAQ_TOP_BUILD=<release 1.1 top build> \
    MDAQ_GRT_LANE_LEF=<release 1.1 lane build>/views/mdaq_lane.lef \
    QT_QPA_PLATFORM=offscreen openroad -gui -no_init runs/top_grt_overflow.tcl

  which printed "wrote doc/images/top_grt_congestion.png (220169 bytes),
  94 markers". In ``-gui`` mode OpenROAD exits with 0 whatever the script
  returns: the printed line is the check.

Why detailed routing ends clean
  The entries are over the adjusted capacity only: every edge keeps free
  tracks of the 25% that the adjustment holds back (``5_1_grt.verdict``
  and GRT-9010 above). ``logs/5_2_route.log``: the detailed router's
  violations fall from 4,043 after its first pass to 1,279, 643, 355 and
  131, and to 0 in the sixth pass; its report ``5_2_route.drc.rpt`` and
  the check of the routed design ``5_2_route.drc_check.rpt`` are empty,
  and so is the final stage's ``6_final.drc.rpt``. The signed-off top of
  release 1.1 passes sign-off's routing and DRC checks
  (``runs/mdaq_top.signoff.txt``).

Open
  Not changed. The edges over the adjusted capacity leave the detailed
  router less room than the flow plans for in the strip's west half; a
  change to the placement there (the spread of ``g_used``'s logic or of
  the request queue) waits for the next rebuild of the top, and its
  effect is to be read from the same reports.
