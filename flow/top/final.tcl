# Final stage of mdaq_top: checks, then the final database, DEF, netlist
# and GDS.
#
#   tools/hooks/pnr.sh flow/top/final.tcl      (from the repository root)
#
# Reads build/top/5_4_eco.odb; writes build/top/6_final.odb, .def, .v and
# .gds, and build/top/reports/6_final.*:
#   check       check_placement
#   grid_vdd, grid_vss   check_power_grid
#   drc         the router's check of the final layout (and
#               drc_before_reroute, where markers were found and mended)
#   antenna     check_antennas (the kit's technology LEF has no antenna
#               rules: the count is 0 by construction, and says so)
#   counts      cells, wire faults, router violations, antenna violations
# Timing, SPEF and the clock figures at each corner come from
# flow/top/final_corner.tcl, one session a corner, after this script.
#
# GDS: streamed with the platform's KLayout technology file (asap7.lyt,
# its layer map), with the standard cells' layouts of the kit and the
# partition's own GDS (build/lane/6_final.gds, from the partition flow) for
# the eight mdaq_lane instances. The SRAM macro fakeregfile_128x64 has no
# layout in the kit; the partition's GDS holds it as an empty cell, and
# it stays so here too (the platform's GDS_ALLOW_EMPTY).

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl
source flow/top/scan.tcl
source flow/top/report_late.tcl

set out $TOP_BUILD
file mkdir $out/reports
set_thread_count $TOP_THREADS

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
read_db $out/5_4_eco.odb

global_connect
check_placement -verbose -report_file_name $out/reports/6_final.check

# Every supply shape joined, every signal wire free of opens, no router
# violation, the scan chains whole through the buffers that repair put on
# them.
check_power_grid -net VDD -error_file $out/reports/6_final.grid_vdd
check_power_grid -net VSS -error_file $out/reports/6_final.grid_vss
set opens [mdaq_pnr::count_opens]
set antennas [check_antennas -report_file $out/reports/6_final.antenna]
mdaq_pnr::check_drc $out/reports/6_final.drc.rpt
set drc [mdaq_top_report::drc_count $out/reports/6_final.drc.rpt]
# A marker that the router's check finds on the saved layout, but that the
# ECO session's own check did not show (one 3 nm M3 spacing at a
# partition's pin in a run on 2026-12-24), gets the wires of its signal nets
# routed again, once; the stage fails if any marker is left.
if {$drc > 0} {
  set f [open $out/reports/6_final.drc.rpt r]
  set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $f]]]
  close $f
  file rename -force $out/reports/6_final.drc.rpt $out/reports/6_final.drc_before_reroute.rpt
  set_routing_layers -signal ${TOP_MIN_LAYER}-${TOP_MAX_LAYER} -clock $TOP_CLOCK_LAYERS
  global_route -start_incremental
  set rerouted {}
  foreach item $nets {
    set net [[ord::get_db_block] findNet [string range $item 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $TOP_MIN_LAYER -top_routing_layer $TOP_MAX_LAYER -verbose 0
  puts "final: routed again [llength $rerouted] nets of $drc markers: $rerouted"
  set opens [mdaq_pnr::count_opens]
  mdaq_pnr::check_drc $out/reports/6_final.drc.rpt
  set drc [mdaq_top_report::drc_count $out/reports/6_final.drc.rpt]
}
mdaq_top_scan::check $TOP_LANES 4

set block [ord::get_db_block]
set cells 0
set partitions 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} {
    incr partitions
  } elseif {![string match FILLER* [$m getName]] && ![string match TAPCELL* [$m getName]]} {
    incr cells
  }
}
set f [open $out/reports/6_final.counts w]
puts $f "cells_without_partitions_taps_fillers $cells"
puts $f "partitions $partitions"
puts $f "wiring_faults $opens"
puts $f "router_violations $drc"
puts $f "antenna_violations $antennas (the technology LEF has no antenna rules)"
close $f
if {$opens != 0} {
  error "final: the wiring check found $opens faults"
}
if {$drc != 0} {
  error "final: the router's check found $drc violations ($out/reports/6_final.drc.rpt)"
}

mdaq_top_save 6_final
write_verilog -remove_cells $TOP_FILL $out/6_final.v
mdaq_pnr::write_gds $KIT_PLATFORM/KLayout/asap7.lyt \
  [list $KIT_PLATFORM/gds/asap7sc7p5t_28_L_220121a.gds \
    $KIT_PLATFORM/gds/asap7sc7p5t_28_SL_220121a.gds \
    $TOP_LANE_GDS] \
  {fakeregfile_128x64} \
  $out/6_final.gds
puts "final: done"
