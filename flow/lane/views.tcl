source flow/lane/config.tcl

# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output.

set corner $::env(LANE_VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "views: LANE_VIEW_CORNER must be SS, TT or FF, not $corner"
}
# The layout whose views are written: the release's (build/lane) unless
# LANE_VIEW_BUILD names another folder that holds a 6_final.odb (the ECO's,
# build/lane_eco1, mk/eco1.mk).
set out $LANE_BUILD
if {[info exists ::env(LANE_VIEW_BUILD)] && $::env(LANE_VIEW_BUILD) ne ""} {
  set out $::env(LANE_VIEW_BUILD)
}
set views $out/views
file mkdir $views

foreach lef $LANE_LEFS {
  read_lef $lef
}
foreach lib [set LANE_LIBS_$corner] {
  read_liberty $lib
}
read_db $out/6_final.odb

# func.sdc without the driving cells, for the views alone:
# write_timing_model would count the clock port's driving cell into every
# arc.
set src [open $LANE_SDC r]
set text [read $src]
close $src
set kept {}
foreach line [split $text \n] {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    continue
  }
  lappend kept $line
}
set sdc $views/func_no_driver_$corner.sdc
set dst [open $sdc w]
puts $dst "# Written by flow/lane/views.tcl from $LANE_SDC, without set_driving_cell."
puts $dst [join $kept \n]
close $dst

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $KIT_PLATFORM/setRC.tcl
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
mdaq_pnr::extract
write_timing_model -library_name mdaq_lane_$corner -cell_name mdaq_lane \
  $views/mdaq_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $views/mdaq_lane.lef
}
puts "views: $corner done"
