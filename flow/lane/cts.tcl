source flow/lane/config.tcl
source flow/lane/report.tcl

set out $LANE_BUILD
file mkdir $out/reports
set_thread_count $LANE_THREADS

foreach lef $LANE_LEFS {
  read_lef $lef
}
source flow/lane/corners.tcl
read_db $out/3_place.odb
set ::MDAQ_SCAN_FREE 1
read_sdc $LANE_SDC
source $KIT_PLATFORM/setRC.tcl
# Clock wires are estimated on M5, where the tree's upper levels run, not by
# the platform's mean.
set_wire_rc -clock -layer M5
set_dont_use $LANE_DONT_USE
set_routing_layers -signal ${LANE_MIN_LAYER}-${LANE_MAX_LAYER}

# Clock gates whose enable comes straight from an input port: the land
# registers' banks, enabled by the arriving beat's own valid (ret0_valid,
# ret1_valid), which the SDC gives 75% of the period. Such a gate's clock
# pin is reached about 90 ps before the mean arrival at the registers that
# the port budgets count from (the gate's own delay, the buffer behind it,
# and the 5% derates on the tree), so its enable has under 90 ps for the
# input buffer, the wire and the gate's setup time, which the LVT gate does
# not leave (runs/lane_outline.rst). These gates become the SLVT ICGx2,
# whose setup time at SS is about 10 ps shorter (34.8 against 44.5 ps at
# the smallest slews of the Liberty tables); same pins, same footprint.
# This is done before the tree is built, so that the tree balances to
# their delay.
proc mdaq_lane_enable_port {net} {
  for {set step 0} {$step < 20} {incr step} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bt [$net getBTerms] {
      if {[$bt getIoType] eq "INPUT"} {
        return [$bt getName]
      }
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set next ""
    foreach it [$driver getITerms] {
      if {[$it isInputSignal]} {
        set next [$it getNet]
      }
    }
    set net $next
  }
  return ""
}
set fast_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set fast_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $LANE_CLOCK_GATE} {
    continue
  }
  set port [mdaq_lane_enable_port [[$inst findITerm ENA] getNet]]
  if {$port ne ""} {
    $inst swapMaster $fast_gate
    lappend fast_gates "[$inst getName] ($port)"
  }
}
puts "cts: [llength $fast_gates] clock gates with an enable from a port made\
  SLVT: [join $fast_gates {, }]"

estimate_parasitics -placement
# The tree's branch points are the RTL's root gates (one per stream and the
# store path), the inferred register-bank gates and the macros' read and
# write gates. Buffers are LVT. The skew limit keeps the registers on
# port paths near the mean arrival that the port budgets count from. The
# tree aims at 50 ps of slew on the register clock pins, 10 ps under the
# SDC's clock-path limit of 60 ps (set_max_transition -clock_path).
# Release 2.1: no -root_buf, which put a BUFx16f behind each gated branch
# (339 of them in release 2.0, where each drives one or two leaf buffers),
# a skew limit of 30 ps and leaves aimed at 45 ps (doc/plan.rst, section on
# release 2.1). With 40 ps, registers behind shallow gated branches came
# 50 ps before the mean and the inputs exl0_ready and exl1_ready lost about
# 25 ps of their window at the top (runs/release_2_1.rst, trials).
if {$LANE_R21} {
  mdaq_pnr::clock_tree 30 45 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
} else {
  mdaq_pnr::clock_tree 25 50 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L
}

# Port budgets follow the tree from here on (at_mean_arrival).
set ::clock_tree_built 1
read_sdc $LANE_SDC
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold at the fast corner with 10 ps in hand for the
# flat timing at the top (a block's hold reads 4 to 6 ps worse there) and
# for the routed wires (see eco.tcl).
repair_timing -setup -setup_margin [expr {$LANE_R2 ? $LANE_R2_SETUP_MARGIN : 5}]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -report_file_name $out/reports/4_cts.check
estimate_parasitics -placement

mdaq_lane_report::summary $out/reports/4_cts.summary cts
mdaq_lane_report::paths $out/reports/4_cts.paths 10
report_clock_skew > $out/reports/4_cts.skew
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 > $out/reports/4_cts.full_paths
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 > $out/reports/4_cts.hold_paths

write_db $out/4_cts.odb
write_def $out/4_cts.def
puts "cts: done"
