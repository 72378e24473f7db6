source flow/lane/config.tcl
source flow/lane/report.tcl
source flow/lane/scan.tcl

set out $LANE_BUILD
file mkdir $out/reports
set_thread_count $LANE_THREADS

foreach lef $LANE_LEFS {
  read_lef $lef
}
source flow/lane/corners.tcl
read_db $out/5_eco.odb
set ::MDAQ_SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $LANE_SDC
set_propagated_clock [all_clocks]
source $KIT_PLATFORM/setRC.tcl

# Fillers carry no metal but the supply rails, so they go in after
# routing; decap cells would meet the signal wires on M1, so none are added.
filler_placement $LANE_FILL
global_connect
check_placement -report_file_name $out/reports/6_final.check

# Every supply shape joined, and every signal wire free of opens.
check_power_grid -net VDD -error_file $out/reports/6_final.grid_vdd
check_power_grid -net VSS -error_file $out/reports/6_final.grid_vss
set opens [mdaq_pnr::count_opens]
if {$opens != 0} {
  error "final: the wiring check found $opens faults"
}
mdaq_pnr::check_drc $out/reports/6_final.drc.rpt
# The scan chains, through the buffers that repair put on them, and the
# test pin of every clock gate on scan_mode.
mdaq_lane_scan::check $LANE_SCAN_CHAINS
mdaq_lane_scan::check_gates $out/reports/6_final.scan_gates

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $LANE_FILL $out/6_final.v
# The kit has no GDS of the macro: its cell stays empty in the GDS.
mdaq_pnr::write_gds $KIT_PLATFORM/KLayout/asap7.lyt \
  [list $KIT_PLATFORM/gds/asap7sc7p5t_28_L_220121a.gds \
    $KIT_PLATFORM/gds/asap7sc7p5t_28_SL_220121a.gds] \
  {fakeregfile_128x64} \
  $out/6_final.gds

# One SPEF serves every corner: ASAP7 has one set of extraction rules.
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
if {$LANE_R2} {
  mdaq_lane_constrain_extracted $LANE_SDC
} else {
  mdaq_pnr::extract
}
write_spef $out/6_final.spef
mdaq_lane_report::summary $out/reports/6_final.summary final
mdaq_lane_report::paths $out/reports/6_final.paths 10
mdaq_pnr::report_power_at ss > $out/reports/6_final.power
puts "final: done"
