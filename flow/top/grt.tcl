# Global routing of mdaq_top, timing repair on the global routes, and the
# judgement whether detailed routing may start.
#
#   tools/hooks/pnr.sh flow/top/grt.tcl      (from the repository root)
#
# Reads build/top/4_cts.odb; writes build/top/5_1_grt.odb and
# build/top/reports/5_1_grt.*:
#   congestion   the global router's congestion report (overflow by place)
#   summary      worst and total negative slack, setup and hold, at ss, tt, ff
#   clocks       clock arrival and slew, as in the CTS stage
#   paths        the 40 worst setup endpoints
#   balance      the balance of the clk_core trees on the global routes
#   verdict      overflow and the worst slacks against the limits below
#
# Signals on M2 to M7, clocks on M4 to M7 (config.tcl); M8 and M9 carry only
# the grid. Global-route capacity is cut by 25% on every layer
# (TOP_GRT_ADJUSTMENT; the platform's figure, as in the partition's flow)
# to leave room for the detailed router at the pins. The stage fails, and detailed routing does
# not start, when the global routes overflow or when setup or hold at any
# corner misses by more than TOP_GRT_SLACK_LIMIT (config.tcl): detailed
# routing and its later repair cost far more than a new placement.

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl
source flow/top/report.tcl
source flow/top/report_late.tcl
source flow/top/clock.tcl

set out $TOP_BUILD
file mkdir $out/reports
set_thread_count $TOP_THREADS

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
source flow/top/corners.tcl
read_db $out/4_cts.odb
set ::MDAQ_SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $TOP_SDC
set_propagated_clock [all_clocks]
mdaq_top_set_rc
set_dont_use $TOP_DONT_USE
set latency [mdaq_top_clock::read_latency $out/lane_latency.txt]

# Reports of an earlier run would be read as this run's.
file delete -force $out/reports/5_1_grt.congestion.rpt $out/reports/5_1_grt.congestion_final.rpt
set_global_routing_layer_adjustment ${TOP_MIN_LAYER}-${TOP_MAX_LAYER} $TOP_GRT_ADJUSTMENT
set_routing_layers -signal ${TOP_MIN_LAYER}-${TOP_MAX_LAYER} -clock $TOP_CLOCK_LAYERS

global_route -congestion_report_file $out/reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# The two clk_core trees balanced again at the slow and fast corners, now on the
# global routes: their estimates moved by up to 30 ps from those of the
# CTS stage in the runs of 2026-12-24.
lassign [mdaq_top_clock::balance2 clk_core $latency $TOP_CLOCK_BALANCE_PS $TOP_CLOCK_BALANCE_FF_PS 6 \
  {global_route -start_incremental} \
  {mdaq_top_clock::place_legal; global_route -end_incremental; estimate_parasitics -global_routing}] diff log
mdaq_top_clock::write_balance $out/reports/5_1_grt.balance "global routes" $diff $log
mdaq_top_report::corners $out/reports/5_1_grt.summary_before_repair grt_before_repair

repair_timing -setup -setup_margin [expr {$TOP_R2 ? $TOP_R2_SETUP_MARGIN : 3}]
# The inputs into the partitions get their hold on extracted wires, in the
# ECO stage (see late.tcl, TOP_CLOCK_BALANCE_PS): here, in this session
# only, their hold is not timed, so that estimates do not pad them with
# delay that their setup at SS cannot spare.
set_false_path -hold -from [get_ports $TOP_ECO_HOLD_INPUTS]
mdaq_top_hold_repair -left_out $TOP_ECO_HOLD_INPUTS -hold_margin 5 -max_buffer_percent $TOP_HOLD_BUFFER_PERCENT
unset_path_exceptions -hold -from [get_ports $TOP_ECO_HOLD_INPUTS]
detailed_placement
global_connect
check_placement -verbose -report_file_name $out/reports/5_1_grt.check
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/reports/5_1_grt.congestion_final.rpt
estimate_parasitics -global_routing

mdaq_top_report::corners $out/reports/5_1_grt.summary grt
mdaq_top_report::clocks $out/reports/5_1_grt.clocks $latency
mdaq_top_report::paths $out/reports/5_1_grt.paths 40
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/5_1_grt.timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/5_1_grt.hold.rpt

# The judgement: overflow from the router's last report, slack at each
# corner. Edges over the capacity that the adjustment leaves, but within
# their real tracks, are reported and do not stop the flow.
lassign [mdaq_top_report::overflow $out/reports/5_1_grt.congestion_final.rpt $TOP_GRT_ADJUSTMENT] over_adjusted overflow
set worst_setup [tcl::mathfunc::min {*}[lmap s {ss tt ff} {worst_slack -max -scene $s}]]
# Hold of the inputs into the partitions is left to the ECO stage (see the
# hold repair above): it is reported apart and does not judge.
set ret_hold [tcl::mathfunc::min {*}[lmap s {ss tt ff} {worst_slack -min -scene $s}]]
set_false_path -hold -from [get_ports $TOP_ECO_HOLD_INPUTS]
set worst_hold [tcl::mathfunc::min {*}[lmap s {ss tt ff} {worst_slack -min -scene $s}]]
unset_path_exceptions -hold -from [get_ports $TOP_ECO_HOLD_INPUTS]
set f [open $out/reports/5_1_grt.verdict w]
puts $f "edges_over_adjusted_capacity $over_adjusted"
puts $f "edges_over_real_tracks $overflow"
puts $f [format "worst_setup_ps %.1f" $worst_setup]
puts $f [format "worst_hold_ps %.1f (without the inputs into the partitions)" $worst_hold]
puts $f [format "worst_hold_with_partition_inputs_ps %.1f (left to the ECO stage)" $ret_hold]
puts $f "limit_ps $TOP_GRT_SLACK_LIMIT"
set go [expr {$overflow == 0 && $worst_setup >= $TOP_GRT_SLACK_LIMIT && $worst_hold >= $TOP_GRT_SLACK_LIMIT}]
if {$TOP_GRT_ADJUSTED_LIMIT >= 0 && $over_adjusted > $TOP_GRT_ADJUSTED_LIMIT} {
  set go 0
}
puts $f "detailed_routing [expr {$go ? "may start" : "must not start"}]"
close $f

mdaq_top_save 5_1_grt
if {!$go} {
  error "grt: overflow $overflow, $over_adjusted edges over the adjusted capacity, worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps (limit $TOP_GRT_SLACK_LIMIT ps): detailed routing must not start"
}
puts "grt: done"
