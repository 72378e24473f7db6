# Detailed routing of mdaq_top.
#
#   tools/hooks/pnr.sh flow/top/route.tcl      (from the repository root)
#
# Reads build/top/5_1_grt.odb, whose global routes passed the judgement of
# grt.tcl (no overflow, slack within TOP_GRT_SLACK_LIMIT); writes
# build/top/5_2_route.odb and .def and build/top/reports/5_2_route.*:
#   drc       the router's violations left at the end (none expected)
#   antenna   check_antennas (ASAP7's technology LEF has no antenna rules,
#             so it finds nothing by construction; see below)
#   summary   worst and total negative slack at ss, tt, ff, on extracted
#             parasitics
#   clocks    clock arrival and slew, on extracted parasitics
#   paths     the 40 worst setup endpoints
#
# Signals on M2 to M7, clocks on M4 to M7; nothing above M7 but the grid.
# Antennas: the kit's technology LEF carries no ANTENNA* statement, so the
# router's antenna cure and check_antennas have no rule to apply; the
# stage runs check_antennas all the same and records its count, and the
# detailed router is not asked to cure anything (-skip_antennas would
# change nothing).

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
read_db $out/5_1_grt.odb
set ::MDAQ_SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $TOP_SDC
set_propagated_clock [all_clocks]
mdaq_top_set_rc
set_dont_use $TOP_DONT_USE
set latency [mdaq_top_clock::read_latency $out/lane_latency.txt]
set_routing_layers -signal ${TOP_MIN_LAYER}-${TOP_MAX_LAYER} -clock $TOP_CLOCK_LAYERS

detailed_route -output_drc $out/reports/5_2_route.drc.rpt \
  -bottom_routing_layer $TOP_MIN_LAYER -top_routing_layer $TOP_MAX_LAYER -verbose 1

# The database and DEF are written before extraction, which drops the
# router's patches.
mdaq_top_save 5_2_route

set antennas [check_antennas -report_file $out/reports/5_2_route.antenna]
mdaq_pnr::check_drc $out/reports/5_2_route.drc_check.rpt
set drc [mdaq_top_report::drc_count $out/reports/5_2_route.drc_check.rpt]
set f [open $out/reports/5_2_route.counts w]
puts $f "antenna_violations $antennas"
puts $f "router_violations $drc"
close $f

set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
mdaq_pnr::extract
mdaq_top_report::corners $out/reports/5_2_route.summary route
mdaq_top_report::clocks $out/reports/5_2_route.clocks $latency
mdaq_top_report::paths $out/reports/5_2_route.paths 40
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/5_2_route.timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/5_2_route.hold.rpt
puts "route: done"
