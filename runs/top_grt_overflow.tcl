# Picture of the global routes' overflow in the strip of mdaq_top, for
# runs/top_grt_overflow.rst (it made doc/images/top_grt_congestion.png):
#
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init runs/top_grt_overflow.tcl
#
# from the repository root. MDAQ_TOP_BUILD names the top's build folder
# (default build/top), MDAQ_GRT_LANE_LEF the partition's abstract (default
# build/lane/views/mdaq_lane.lef), MDAQ_GRT_PNG the picture (default
# doc/images/top_grt_congestion.png), MDAQ_GRT_AREA the window in um
# (default {195 150 275 182.52}). The gui's heat maps need -gui; the window
# is drawn off screen. In -gui mode OpenROAD exits with 0 whatever the
# script returns: a run has made the picture only if it printed the line
# 'top_grt_overflow: wrote ...'.
#
# OpenROAD reads the DEF of the global-route stage (5_1_grt.def; the router
# writes no OpenROAD database) and draws:
# - the heat map 'Estimated Congestion (RUDY)', OpenROAD's own estimate of
#   wire demand from the placed pins and the nets' boxes, not the router's
#   global routes;
# - as markers (crosses), the gcell edges of the router's last congestion
#   report (reports/5_1_grt.congestion_final.rpt), read as a marker
#   category;
# - the partitions' outlines (below y = 152.28 um); the standard cells are
#   left out, so that the heat map stays readable.

source flow/top/config.tcl
set png doc/images/top_grt_congestion.png
if {[info exists ::env(MDAQ_GRT_PNG)]} {
  set png $::env(MDAQ_GRT_PNG)
}
set lane_lef build/lane/views/mdaq_lane.lef
if {[info exists ::env(MDAQ_GRT_LANE_LEF)]} {
  set lane_lef $::env(MDAQ_GRT_LANE_LEF)
}
set area {195 150 275 182.52}
if {[info exists ::env(MDAQ_GRT_AREA)]} {
  set area $::env(MDAQ_GRT_AREA)
}
set report $TOP_BUILD/reports/5_1_grt.congestion_final.rpt
foreach f [list $TOP_BUILD/5_1_grt.def $lane_lef $report] {
  if {![file isfile $f]} {
    puts "top_grt_overflow: missing input $f"
    exit 1
  }
}
file delete -force $png

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef $lane_lef
read_def $TOP_BUILD/5_1_grt.def

set markers [odb::dbMarkerCategory_fromTR [[ord::get_db_block] getChip] grt $report]
set count [$markers getMarkerCount]
if {$count == 0} {
  puts "top_grt_overflow: no marker read from $report"
  exit 1
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::select_marker_category $markers
save_image -area $area -resolution 0.1 $png
if {![file exists $png]} {
  puts "top_grt_overflow: $png was not written"
  exit 1
}
puts "top_grt_overflow: wrote $png ([file size $png] bytes), $count markers"
exit
