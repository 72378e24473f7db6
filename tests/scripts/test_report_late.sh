# Tests of the report readers of flow/top/report_late.tcl (overflow of the
# global routes, markers of the router's checker), which judge whether the
# top's detailed routing may start and whether its final layout is clean.
# A report that is missing, unreadable or holds an entry without its
# figures must stop the stage, never count as no overflow or no marker.
RL="tclsh tests/scripts/report_late_read.tcl"
RLC=tests/cases/report_late
RLT=tests/cases/run_table/top/reports

# Two entries over the adjusted capacity (13 < 14, 10 < 11), none over the
# real tracks at an adjustment of 0.25 (14 <= 13 / 0.75).
check report_late.overflow 0 '^2 0$' -- $RL overflow $RLT/5_1_grt.congestion_final.rpt 0.25
check report_late.overflow_real 0 '^2 2$' -- $RL overflow $RLT/5_1_grt.congestion_final.rpt 0.0
check report_late.overflow_missing 1 'no congestion report at .*nothere\.rpt' -- \
  $RL overflow $RLC/nothere.rpt 0.25
check report_late.overflow_folder 1 'no congestion report at' -- $RL overflow $RLC 0.25
check report_late.overflow_unparsed 1 'has 2 entries but 1 capacity and usage figures' -- \
  $RL overflow $RLC/congestion_unparsed.rpt 0.25
check report_late.drc_empty 0 '^0$' -- $RL drc_count $RLT/6_final.drc.rpt
check report_late.drc_two 0 '^2$' -- $RL drc_count $RLC/drc_two.rpt
check report_late.drc_missing 1 'no design-rule report at .*nothere\.rpt' -- \
  $RL drc_count $RLC/nothere.rpt
