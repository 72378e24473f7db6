Top outputs: how the two timers read a budget with a reference pin (P7)
=========================================================================

Finding P7 of ``doc/design_review.rst``: the flow's final report reads the
top's outputs 50 to 63 ps worse at SS than sign-off does, while the worst
ends of both (the load-return inputs, the strip's registers) agree within
2.6 ps.

Script and run
  ``runs/top_output_reference.tcl``, run by ``make
  top-eco1-output-reference`` (``mk/eco1.mk``) on the release 1.2 top
  (``build/top_eco1`` of the working build, the layout of R1.2; 2026-12-25
  16:30 UTC, 4 threads). It reads the final DEF, the final stage's SS
  parasitics (``6_final_SS.spef``) and ``constraints/mdaq_top/func.sdc``,
  and reports the setup (max) and hold (min) checks at ``drn_data[912]``,
  ``rcrd_cnt1[5]`` and ``scan_out[43]``, with the early and late clock
  arrival at the register that each output delay names as its
  ``-reference_pin`` (``at_mean_arrival``) and the check's clock
  reconvergence credit. The same script runs twice on the same files:
  with the router (the flow's timer, ``tools/README.rst``) and with
  ``openroad``, the timer that sign-off runs for its timing check
  (``timing/func/SS/sta.log.cmd`` of a sign-off run). With a top folder
  that holds no SPEF the script stops with an error (seen, exit 1).

Figures (ps, SS, functional mode; the files
``build/top_eco1/reports/output_reference_{router,openroad}.txt``)

=================  =====  ========  =======  ===============  ==============  ======
output             check  timer     slack    reference early  reference late  credit
=================  =====  ========  =======  ===============  ==============  ======
``drn_data[912]``  setup  router    +129.25  398.95           465.80          4.53
``drn_data[912]``  setup  OpenROAD  +192.77  398.11           466.79          0
``rcrd_cnt1[5]``   setup  router    +37.78   398.95           465.80          18.22
``rcrd_cnt1[5]``   setup  OpenROAD  +87.29   398.11           466.79          0
``scan_out[43]``   setup  router    +119.49  398.95           465.80          4.53
``scan_out[43]``   setup  OpenROAD  +183.03  398.11           466.79          0
``drn_data[912]``  hold   router    +61.34   398.95           465.80          -4.53
``drn_data[912]``  hold   OpenROAD  +124.34  398.11           466.79          0
``rcrd_cnt1[5]``   hold   router    +76.46   398.95           465.80          -18.22
``rcrd_cnt1[5]``   hold   OpenROAD  +126.04  398.11           466.79          0
``scan_out[43]``   hold   router    +76.82   398.95           465.80          -4.53
``scan_out[43]``   hold   OpenROAD  +139.78  398.11           466.79          0
=================  =====  ========  =======  ===============  ==============  ======

Sign-off's own timing run of R1.2 (``timing/func/SS/sta.tsv`` of
``mdaq_top_eco1``, its own extraction) gives setup +192.19, +88.04 and
+182.70 ps and hold +120.78, +120.90 and +135.77 ps at the same three
outputs: OpenROAD's figures here, within 0.8 ps on setup and within 5.2 ps
on hold (its parasitics differ slightly from the flow's).

Cause
  The two timers read an output delay with a ``-reference_pin`` on
  opposite sides of the reference register's clock window. The router
  takes it as the capture clock of the external register: the early
  arrival for setup (398.95 ps) and the late one for hold (465.80 ps),
  with the reconvergence credit of the clock path that the launch and
  the reference share. OpenROAD takes the late arrival for setup
  (466.79 ps) and the early one for hold (398.11 ps), with no credit.
  The reference registers differ (``u_rc.e_lo[12][0]`` against
  ``u_rq.q_count[2][6]``, both within 2 ps of the mean) but their arrivals
  agree within 1 ps. So, for a setup check, OpenROAD's slack is the
  router's plus (late - early) at the reference minus the router's
  credit: 129.25 + 67.84 - 4.53 = 192.56 ps at ``drn_data[912]`` against
  192.77, and 37.78 + 67.84 - 18.22 = 87.40 ps at ``rcrd_cnt1[5]``
  against 87.29. The inputs do not differ this way: there the reference
  is on the launch side, both timers take the late arrival for setup, and
  their worst input ends agree (+5.5 and +5.25 ps, P7's row).

What it means for the budgets
  ``signoff help timing`` says that the port budgets count from the mean
  clock arrival at the registers (432.4 ps at SS in the flow's session,
  midway between the early and late arrivals). At the outputs, sign-off's
  timer counts from a point about 34 ps more lenient than the mean (the
  late arrival for setup, the early one for hold); the flow's timer
  counts from a point about 34 ps stricter, less its reconvergence
  credit. Counted from the mean, the worst output setup is about
  37.78 + (432.4 - 398.95) - 18.22 = +53.0 ps (``rcrd_cnt1[5]``). The
  outputs meet their budgets under all three readings; the strictest, the
  flow's, gives +37.78 ps of setup and +61.34 ps of hold at the worst of
  these outputs. Sign-off's output slacks at SS therefore overstate the
  margin against the stated rule by about 34 ps; nothing in this design
  fails on it, so no pending row stands (a row under which nothing fails
  is not allowed), and the flow's final report
  (``reports/6_final_*_func.summary``) is the stricter reading of the
  outputs.

Not done
  Only SS and the functional mode were read, and only these three
  outputs; the other outputs were not listed one by one. The lane's
  outputs (``constraints/mdaq_lane/func.sdc`` uses the same budgets) were
  not read this way. The lane's ECO stage times every end of the lane,
  its outputs among them, with the router (the strict reading): its worst
  ends in R1.2 were +32.9 ps of setup at SS and +10.0 ps of hold at FF
  (``build/lane_eco1/reports/eco1.summary``, both on inputs or internal
  ends), so the lane's outputs meet under that reading too; sign-off reads
  the lane's worst output at +90.0 ps of setup (``drn_valid``, SS) and
  +49.6 ps of hold (``drn_mask[5]``, FF).
