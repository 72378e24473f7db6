# Hand-off abstract and timing views of mdaq_top, one corner a session.
#
#   env MDAQ_CORNER=SS tools/hooks/pnr.sh flow/top/views_model.tcl   (then TT, FF)
#
# With several corners loaded in one session, every view would get the
# slow corner's clock-to-output, so each corner runs alone: the kit's
# Liberty of that corner, the partition's view of the same corner, the
# final stage's SPEF (build/top/6_final_CORNER.spef) and func.sdc read
# without its set_driving_cell lines, since write_timing_model would count
# the clock port's driving cell into every arc. Writes
# build/top/views/mdaq_top_CORNER.lib, and in the SS session the abstract
# build/top/views/mdaq_top.lef.

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl

set corner $::env(MDAQ_CORNER)
if {$corner ni {SS TT FF}} {
  error "views_model: MDAQ_CORNER must be SS, TT or FF, not $corner"
}
set out $TOP_BUILD
set views $out/views
file mkdir $views

mdaq_top_read_final $corner
read_spef $out/6_final_$corner.spef

# func.sdc without the driving cells, for the model alone.
set src [open constraints/mdaq_top/func.sdc r]
set kept {}
foreach line [split [read $src] \n] {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    continue
  }
  lappend kept $line
}
close $src
set sdc $views/func_no_driver_$corner.sdc
set dst [open $sdc w]
puts $dst "# Written by flow/top/views_model.tcl from constraints/mdaq_top/func.sdc, without set_driving_cell."
puts $dst [join $kept \n]
close $dst
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name mdaq_top_$corner -cell_name mdaq_top $views/mdaq_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $views/mdaq_top.lef
}
puts "views_model: $corner done"
