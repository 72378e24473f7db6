# Clock insertion delay of the routed partition, for the top's clock tree.
#
#   env MDAQ_CORNER=SS tools/hooks/pnr.sh flow/top/lane_latency.tcl   (then TT, FF)
#
# The partition's timing views (build/lane/views/mdaq_lane_CORNER.lib) carry
# its clock tree inside their arcs, not as a figure of its own. The top's
# tree is balanced against that delay, so this script measures it on the
# partition's routed layout, in the way its views were written: one corner
# loaded in the session, extracted parasitics, and the views' constraints
# (build/lane/views/func_no_driver_CORNER.sdc, func.sdc without
# set_driving_cell). The figure is the mean clock arrival at the partition's
# rising-edge registers, from its clk_core pin, as /opt/signoff/sdc.tcl
# (mean_clock_arrival) counts it for port budgets; the least and the
# greatest arrival are written beside it.
#
# Reads build/lane/6_final.odb; appends one line a corner to
# build/top/lane_latency.txt:
#   CORNER mean_ps MEAN min_ps MIN max_ps MAX registers N

source flow/lane/config.tcl

set corner $::env(MDAQ_CORNER)
if {$corner ni {SS TT FF}} {
  error "lane_latency: MDAQ_CORNER must be SS, TT or FF, not $corner"
}
# MDAQ_LANE_BUILD names another partition build than build/lane (the ECO's,
# build/lane_eco1: mk/eco1.mk).
if {[info exists ::env(MDAQ_LANE_BUILD)] && $::env(MDAQ_LANE_BUILD) ne ""} {
  set LANE_BUILD $::env(MDAQ_LANE_BUILD)
}
set sdc $LANE_BUILD/views/func_no_driver_$corner.sdc
if {![file exists $sdc]} {
  error "lane_latency: $sdc is missing (make lane-views writes it)"
}
set out build/top
if {[info exists ::env(MDAQ_TOP_BUILD)] && $::env(MDAQ_TOP_BUILD) ne ""} {
  set out $::env(MDAQ_TOP_BUILD)
}
file mkdir $out
set_thread_count $LANE_THREADS

foreach lef $LANE_LEFS {
  read_lef $lef
}
foreach lib [set LANE_LIBS_$corner] {
  read_liberty $lib
}
read_db $LANE_BUILD/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $KIT_PLATFORM/setRC.tcl
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
mdaq_pnr::extract
# Mean, least and greatest arrival over the rising-edge registers (the
# sinks that mean_clock_arrival counts).
set mean [mean_clock_arrival clk_core]
# ::clock_arrival::sinks (/opt/signoff/sdc.tcl, as the router loads it) gives
# {corner {pin latency}} for the same registers.
set values {}
dict for {c pins} [::clock_arrival::sinks clk_core] {
  foreach v [dict values $pins] {
    lappend values $v
  }
}
if {[llength $values] == 0} {
  error "lane_latency: no register of clk_core has a propagated arrival"
}
set lo [tcl::mathfunc::min {*}$values]
set hi [tcl::mathfunc::max {*}$values]
set line [format "%s mean_ps %.1f min_ps %.1f max_ps %.1f registers %d" \
  $corner $mean $lo $hi [llength $values]]
puts "lane_latency: $line"
set f [open $out/lane_latency.txt a]
puts $f $line
close $f
