# Clock trees of mdaq_top, then timing repair behind them.
#
#   tools/hooks/pnr.sh flow/top/cts.tcl      (from the repository root)
#
# Reads build/top/3_place.odb and build/top/lane_latency.txt (the
# partition's insertion delay at each corner, flow/top/lane_latency.tcl);
# writes build/top/4_cts.odb and .def and build/top/reports/4_cts.*:
#   summary   worst and total negative slack, setup and hold, at ss, tt, ff
#   clocks    arrival at the strip's registers and the partitions' pins,
#             against the insertion delay; largest clock slew
#   balance   each step of the balance of the two clk_core trees
#   paths     the 40 worst setup endpoints
#   skew      report_clock_skew
#   check     check_placement
#
# clk_core (doc/plan.rst, section 6.1; flow/top/clock.tcl):
#   1. the partitions' clock pins are taken off the clock net;
#   2. the tree builder builds the tree of the strip's registers and clock
#      gates from the pin at the centre of the north edge, in leaf clusters
#      of at most 24 sinks within 40 um: a BUFx12f drives 24 clock pins
#      (about 0.6 fF each) and 40 um of M4/M5 wire (about 7 fF) within the
#      50 ps slew aimed at; no wire of the tree longer than
#      TOP_CLOCK_TREE_WIRE (80 um): in a run of this flow on 2026-12-24, an
#      upper net of 230 um, from the centre to the issue unit's gate, reached
#      72 ps of slew at TT once routed, over sign-off's 60 ps;
#   3. the partition trunk is built from the same pin (clock.tcl);
#   4. the two are balanced at the slow and the fast corner together: the
#      strip registers' mean arrival against the partition pins' mean
#      arrival plus the insertion delay (clock.tcl, balance2).
# clk_fab enters on the west edge; the tree builder builds its tree to the
# fabric units (mdaq_ahb_regs, mdaq_cdc and its reset synchronizer), which
# are the only loads of the port.
#
# Clock wires are estimated on M4 to M7, where the router puts them; the
# trunk's nets get a rule of double width and spacing and M6-M7, the least
# resistive signal layers. Then the constraints are read again with
# ::clock_tree_built set, so that the port budgets count from the registers'
# mean arrival (at_mean_arrival), and setup and hold are repaired with the
# slow, typical and fast corners loaded.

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
read_db $out/3_place.odb
# The flow times scan_en and scan_mode as free inputs (func.sdc).
set ::MDAQ_SCAN_FREE 1
read_sdc $TOP_SDC
mdaq_top_set_rc
set_dont_use $TOP_DONT_USE
set_routing_layers -signal ${TOP_MIN_LAYER}-${TOP_MAX_LAYER} -clock $TOP_CLOCK_LAYERS

# The partition's insertion delay at each corner.
set latency [mdaq_top_clock::read_latency $out/lane_latency.txt]
puts "cts: partition insertion delay (ps): $latency"

estimate_parasitics -placement

# 1 and 2: the register tree.
mdaq_top_clock::detach_lanes clk_core
mdaq_pnr::clock_tree 25 50 \
  -buf_list $TOP_CLOCK_BUFFERS \
  -root_buf $TOP_CLOCK_ROOT \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers $TOP_CLOCK_TREE_WIRE

# 3: the partition trunk.
set trunk [mdaq_top_clock::build_trunk clk_core $TOP_CLOCK_TRUNK_SEGMENT]
create_ndr -name clk_trunk -width *2 -spacing *2
foreach name $trunk {
  set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
  assign_ndr -ndr clk_trunk -net [$net getName]
  mdaq_pnr::route_net_on_layers $TOP_CLOCK_TRUNK_LAYERS [get_nets [$net getName]]
}

if {$TOP_R2} {
  puts "cts: [mdaq_top_ret_valid_gates $TOP_R2_RET_VALID_GATE] return-valid clock gates at $TOP_R2_RET_VALID_GATE"
}

# Port budgets follow the tree from here on (at_mean_arrival).
set ::clock_tree_built 1
read_sdc $TOP_SDC
set_propagated_clock [all_clocks]

# 4: balance at the slow and fast corners, on estimated wires.
lassign [mdaq_top_clock::balance2 clk_core $latency $TOP_CLOCK_BALANCE_PS $TOP_CLOCK_BALANCE_FF_PS 12 \
  {} {estimate_parasitics -placement}] diff log
mdaq_top_clock::write_balance $out/reports/4_cts.balance "estimated wires" $diff $log
foreach inst [mdaq_top_clock::trunk_insts] {
  $inst setDoNotTouch 1
}
# The new buffers into the rows; the trunk is then held in place.
detailed_placement
foreach inst [mdaq_top_clock::trunk_insts] {
  $inst setPlacementStatus FIRM
}
global_connect
estimate_parasitics -placement
mdaq_top_report::corners $out/reports/4_cts.summary_before_repair cts_before_repair

# Setup first, then hold, with a few ps in hand for the routed wires.
repair_timing -setup -setup_margin [expr {$TOP_R2 ? $TOP_R2_SETUP_MARGIN : 5}]
# The inputs into the partitions get their hold on extracted wires, in the
# ECO stage (see late.tcl, TOP_CLOCK_BALANCE_PS): here, in this session
# only, their hold is not timed, so that estimates do not pad them with
# delay that their setup at SS cannot spare.
set_false_path -hold -from [get_ports $TOP_ECO_HOLD_INPUTS]
mdaq_top_hold_repair -left_out $TOP_ECO_HOLD_INPUTS -hold_margin 5 -max_buffer_percent $TOP_HOLD_BUFFER_PERCENT
unset_path_exceptions -hold -from [get_ports $TOP_ECO_HOLD_INPUTS]
detailed_placement
global_connect
check_placement -verbose -report_file_name $out/reports/4_cts.check
estimate_parasitics -placement

mdaq_top_report::corners $out/reports/4_cts.summary cts
mdaq_top_report::clocks $out/reports/4_cts.clocks $latency
mdaq_top_report::paths $out/reports/4_cts.paths 40
report_clock_skew > $out/reports/4_cts.skew
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/4_cts.timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/4_cts.hold.rpt
report_cts -out_file $out/reports/4_cts.cts
report_design_area

mdaq_top_save 4_cts
puts "cts: done"
