# Placement of the top's own logic: regions, port buffers, a first global
# placement, scan stitch by location, timing-driven global placement,
# design and setup repair, detailed placement, placed timing.
#
#   tools/hooks/pnr.sh flow/top/place.tcl       (from the repository root)
#
# Reads build/top/2_floorplan.odb and 2_floorplan.geometry.tcl; writes
# build/top/3_place.odb and .def and build/top/reports/3_place.*:
#   summary       worst and total negative slack, cells, area
#   paths         the 40 worst setup endpoints: slack, depth, wire, ends
#   groups        worst setup slack of each unit
#   timing.rpt    the ten worst setup paths in full
#   check         check_placement
# Timing is at the slow corner (SS, 0.63 V, 100 C) with the SDC's derates
# and uncertainty, on wires estimated from the placement, with ideal clocks
# (the tree comes in the next stage).

source flow/top/config.tcl
source flow/top/load.tcl
source flow/top/scan.tcl
source flow/top/regions.tcl
source flow/top/report.tcl
source $TOP_BUILD/2_floorplan.geometry.tcl

set out $TOP_BUILD
file mkdir $out/reports
set_thread_count $TOP_THREADS
# High effort: more setup repair, and placement again on new logic.
mdaq_pnr::set_effort high

foreach lib $TOP_LIBS_SS {
  read_liberty $lib
}
set lane_lib [dict get $TOP_LANE_LIB_BUILT slow]
if {[file exists $lane_lib]} {
  read_liberty $lane_lib
  puts "place: partition timing view $lane_lib"
} else {
  puts "place: NOTE no timing view of $TOP_LANE_CELL ($lane_lib is missing):\
    paths into and out of the partitions are not timed"
}
read_db $out/2_floorplan.odb
# The flow times scan_en and scan_mode as free inputs (func.sdc).
set ::MDAQ_SCAN_FREE 1
read_sdc $TOP_SDC
mdaq_top_set_rc
set_dont_use $TOP_DONT_USE
set_routing_layers -signal ${TOP_MIN_LAYER}-${TOP_MAX_LAYER}

# The planned box of each unit: a fence for global placement when
# TOP_PLACE_FENCES is 1 (released before repair), and in any case the
# yardstick of the report after placement.
if {$TOP_PLACE_FENCES} {
  mdaq_top_regions::apply $TOP_LANES
}

# Every port gets a buffer of its own next to its pin (buffer_ports leaves
# out the inputs that nothing reads).
mdaq_pnr::keep_port_buffers
buffer_ports -buffer_cell $TOP_PORT_BUFFER

# The placer's seed: 1, or MDAQ_PLACE_SEED for a trial of how much the
# result moves with the draw.
set seed 1
if {[info exists ::env(MDAQ_PLACE_SEED)]} {
  set seed $::env(MDAQ_PLACE_SEED)
}

# 1. A first placement for wire length alone, which the stitch reads.
mdaq_pnr::global_place $seed -density $TOP_PLACE_DENSITY
mdaq_top_scan::stitch $TOP_LANES 4
mdaq_top_scan::check $TOP_LANES 4

# 2. Timing-driven global placement from these places, with the chains.
if {$TOP_R2 && $TOP_R2_PLACE_ROUTABILITY} {
  mdaq_pnr::global_place $seed -timing_driven -routability_driven -skip_initial_place \
    -density $TOP_PLACE_DENSITY
} else {
  mdaq_pnr::global_place $seed -timing_driven -skip_initial_place -density $TOP_PLACE_DENSITY
}
if {$TOP_PLACE_FENCES} {
  mdaq_top_regions::release
}

# 3. Slew, capacitance and fan-out repair (also the trees of scan_en and of
#    the resets), setup repair, legal places.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
if {$TOP_R2} {
  mdaq_top_ret_valid_buffers $TOP_R2_RET_VALID_PORTS $TOP_R2_RET_VALID_BUFFER \
    $TOP_R2_RET_VALID_EACH $TOP_R2_RET_VALID_GATE
}
detailed_placement
# Supply pins of the cells added since the grid (scan port buffers).
global_connect
check_placement -verbose -report_file_name $out/reports/3_place.check
estimate_parasitics -placement

mdaq_top_report::summary $out/reports/3_place.summary place
mdaq_top_report::paths $out/reports/3_place.paths 40
mdaq_top_report::groups $out/reports/3_place.groups
mdaq_top_regions::report $TOP_LANES $out/reports/3_place.units
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/3_place.timing.rpt
report_design_area

mdaq_top_save 3_place
puts "place: done"
