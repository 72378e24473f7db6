source flow/lane/config.tcl
source flow/lane/outline.tcl
source flow/lane/scan.tcl
source flow/lane/report.tcl

set out $LANE_BUILD
file mkdir $out/reports
set_thread_count $LANE_THREADS

foreach lef $LANE_LEFS {
  read_lef $lef
}
source flow/lane/corners.tcl
read_db $out/2_floorplan.odb
set ::MDAQ_SCAN_FREE 1
read_sdc $LANE_SDC
source $KIT_PLATFORM/setRC.tcl
set_dont_use $LANE_DONT_USE
set_routing_layers -signal ${LANE_MIN_LAYER}-${LANE_MAX_LAYER}

# Target density 0.72: above the 0.58 to 0.60 that the cells need in the
# free rows (the placement log gives it), so that the placer
# keeps connected cells together and leaves room between groups for the
# clock tree and repair.
set density 0.72

# 1. A first placement for wire length alone, which the stitch reads.
global_placement -density $density
mdaq_lane_scan::stitch $LANE_SCAN_CHAINS
mdaq_lane_scan::check $LANE_SCAN_CHAINS

# 2. Timing-driven global placement from these places, with the chains.
global_placement -timing_driven -skip_initial_place -density $density

# 3. A buffer on every port but the clock, next to its pin, so that each
#    port's load and drive are those of one cell (timing-driven placement
#    would take out buffers put in before it). Then slew, capacitance and
#    fan-out repair (it buffers scan_en into a tree), and legal places.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -report_file_name $out/reports/3_place.check
mdaq_lane_scan::check $LANE_SCAN_CHAINS
# The requirement's utilization, after placement: at most LANE_UTIL_PLACED_MAX.
mdaq_lane_report::utilization $out/reports/3_place.util $LANE_UTIL_PLACED_MAX
estimate_parasitics -placement

mdaq_lane_report::summary $out/reports/3_place.summary place
mdaq_lane_report::paths $out/reports/3_place.paths 10
# The same without the paths from scan_en and scan_mode, which the flow
# times at the functional period (::MDAQ_SCAN_FREE) and sign-off does not:
# they are constants in func and run at 10 ns in shift.
mdaq_lane_report::paths $out/reports/3_place.func_paths 10 {scan_en scan_mode}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 > $out/reports/3_place.full_paths
report_design_area

write_db $out/3_place.odb
write_def $out/3_place.def
puts "place: done"
