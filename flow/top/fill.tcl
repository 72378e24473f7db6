# Filler cells of mdaq_top.
#
#   tools/hooks/pnr.sh flow/top/fill.tcl      (from the repository root)
#
# Reads build/top/5_2_route.odb; writes build/top/5_3_fill.odb and .def and
# build/top/reports/5_3_fill.*. Fillers (LVT and SLVT, TOP_FILL in
# late.tcl) carry no metal but the supply rails, so they go in after
# routing and need no new route; decap cells would meet the signal wires
# on M1, so none are added. Metal density fill: the platform has no fill
# rules for ASAP7 (no fill configuration beside its technology files), so
# none is added, and the report says so.

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl

set out $TOP_BUILD
file mkdir $out/reports
set_thread_count $TOP_THREADS

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
read_db $out/5_2_route.odb

filler_placement $TOP_FILL
global_connect
check_placement -verbose -report_file_name $out/reports/5_3_fill.check

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set f [open $out/reports/5_3_fill.counts w]
puts $f "filler_cells $fillers"
puts $f "metal_fill none: the ASAP7 platform has no fill rules"
close $f

mdaq_top_save 5_3_fill
puts "fill: $fillers filler cells; done"
