source flow/lane/config.tcl
source flow/lane/report.tcl

set out $LANE_BUILD
file mkdir $out/reports
set_thread_count $LANE_THREADS

foreach lef $LANE_LEFS {
  read_lef $lef
}
source flow/lane/corners.tcl
read_db $out/4_cts.odb
set ::MDAQ_SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $LANE_SDC
set_propagated_clock [all_clocks]
source $KIT_PLATFORM/setRC.tcl
set_dont_use $LANE_DONT_USE

# Global-route capacity is cut by 25% on every layer (the platform's
# figure) to leave room for the detailed router at the macro pins. Signals
# stay at M6 (the locked top layer); clock nets run from M4 up, as the
# platform does, where the wires are wider apart and less resistive.
set_global_routing_layer_adjustment ${LANE_MIN_LAYER}-${LANE_MAX_LAYER} 0.25
set_routing_layers -signal ${LANE_MIN_LAYER}-${LANE_MAX_LAYER} -clock M4-${LANE_MAX_LAYER}

global_route -congestion_report_file $out/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [expr {$LANE_R2 ? $LANE_R2_SETUP_MARGIN : 3}]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -report_file_name $out/reports/5_route.check
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $out/reports/5_route.drc.rpt -verbose 1

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/5_route.odb
write_def $out/5_route.def

# The parasitics of the routed wires, for the ECO stage (flow/lane/eco.tcl).
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
if {$LANE_R2} {
  mdaq_lane_constrain_extracted $LANE_SDC
} else {
  mdaq_pnr::extract
}
write_spef $out/5_route.spef
mdaq_lane_report::summary $out/reports/5_route.summary route
mdaq_lane_report::paths $out/reports/5_route.paths 10
puts "route: done"
