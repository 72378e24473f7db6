# Planning abstract of the partition mdaq_lane, for the top's floorplan and
# grid before the partition flow has written its own abstract.
#
#   tclsh flow/top/lane_plan_lef.tcl PORTS_JSON OUT_LEF
#
# PORTS_JSON is written by tools/hooks/ports.sh from the lane's RTL.
# The abstract has the partition's outline (LANE_DIE_W x LANE_DIE_H in
# flow/lane/outline.tcl), every signal pin where the partition's own pin table
# puts it (flow/lane/pin_order.tcl: edge, layer and offset), supply pins on
# M6 at the partition's planned strap pitch, and obstructions over M1 to M6.
# Pin directions come from the RTL. The script fails when the pin table and
# the RTL's ports differ.
#
# This file is generated: the top uses the partition's real abstract
# (build/lane/mdaq_lane.lef) as soon as it exists (config.tcl,
# mdaq_top_lane_lef).

package require json

if {[llength $argv] != 2} {
  error "usage: tclsh flow/top/lane_plan_lef.tcl PORTS_JSON OUT_LEF"
}
lassign $argv ports_json out_lef

source flow/top/config.tcl
source flow/lane/outline.tcl
source flow/lane/pin_order.tcl

set f [open $ports_json r]
set text [read $f]
close $f
# Anything before the JSON object is skipped.
set text [string range $text [string first "\{" $text] end]
set doc [::json::json2dict $text]
set ports [dict get $doc modules $TOP_LANE_CELL ports]

# Direction of every bit of the RTL's ports.
array set dir {}
dict for {name info} $ports {
  set width [llength [dict get $info bits]]
  set d [dict get $info direction]
  if {$width == 1 && ![dict exists $info offset]} {
    set dir($name) $d
  }
  for {set i 0} {$i < $width} {incr i} {
    if {$width > 1} {
      set dir($name\[$i\]) $d
    }
  }
}

set W $LANE_DIE_W
set H $LANE_DIE_H
set rows [mdaq_lane_pins::table $W]

set errors {}
array set placed {}
foreach row $rows {
  set placed([lindex $row 0]) 1
  if {![info exists dir([lindex $row 0])]} {
    lappend errors "pin table names [lindex $row 0], which the RTL lacks"
  }
}
foreach name [array names dir] {
  if {![info exists placed($name)]} {
    lappend errors "RTL port $name is not in the pin table"
  }
}
if {[llength $errors] > 0} {
  error "lane_plan_lef: [join [lsort $errors] {; }]"
}

proc fmt {x} {
  return [format %.3f $x]
}

file mkdir [file dirname $out_lef]
set o [open $out_lef w]
puts $o "# Planning abstract of $TOP_LANE_CELL ($W x $H um), written by"
puts $o "# flow/top/lane_plan_lef.tcl from flow/lane/pin_order.tcl and the RTL's"
puts $o "# ports. Not the partition's layout: used only until build/lane/ holds"
puts $o "# the partition's own abstract."
puts $o "VERSION 5.8 ;"
puts $o "BUSBITCHARS \"\[\]\" ;"
puts $o "DIVIDERCHAR \"/\" ;"
puts $o "MACRO $TOP_LANE_CELL"
puts $o "  CLASS BLOCK ;"
puts $o "  ORIGIN 0 0 ;"
puts $o "  FOREIGN $TOP_LANE_CELL 0 0 ;"
puts $o "  SIZE [fmt $W] BY [fmt $H] ;"
puts $o "  SYMMETRY X Y ;"
# Pin shapes: 0.3 um deep from the edge, the layer's minimum width.
set half_width {M3 0.009 M5 0.012}
foreach row $rows {
  lassign $row name edge layer x
  set hw [dict get $half_width $layer]
  if {$edge eq "north"} {
    set y0 [expr {$H - 0.3}]
    set y1 $H
  } else {
    set y0 0.0
    set y1 0.3
  }
  set use [expr {$name eq "clk_core" ? "CLOCK" : "SIGNAL"}]
  puts $o "  PIN $name"
  puts $o "    DIRECTION [string toupper $dir($name)] ;"
  puts $o "    USE $use ;"
  puts $o "    PORT"
  puts $o "      LAYER $layer ;"
  puts $o "        RECT [fmt [expr {$x - $hw}]] [fmt $y0] [fmt [expr {$x + $hw}]] [fmt $y1] ;"
  puts $o "    END"
  puts $o "  END $name"
}
# Supply straps on M6 across the partition, VDD and VSS in pairs.
foreach {net use shift} [list VDD POWER 0.0 VSS GROUND [expr {$TOP_LANE_M6_WIDTH + $TOP_LANE_M6_SPACING}]] {
  puts $o "  PIN $net"
  puts $o "    DIRECTION INOUT ;"
  puts $o "    USE $use ;"
  puts $o "    PORT"
  puts $o "      LAYER M6 ;"
  for {set y [expr {$TOP_LANE_M6_OFFSET + $shift}]} {$y + $TOP_LANE_M6_WIDTH < $H} {set y [expr {$y + $TOP_LANE_M6_PITCH}]} {
    puts $o "        RECT 0.000 [fmt $y] [fmt $W] [fmt [expr {$y + $TOP_LANE_M6_WIDTH}]] ;"
  }
  puts $o "    END"
  puts $o "  END $net"
}
puts $o "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $o "    LAYER $layer ;"
  puts $o "      RECT 0.000 0.500 [fmt $W] [fmt [expr {$H - 0.5}]] ;"
}
puts $o "  END"
puts $o "END $TOP_LANE_CELL"
puts $o "END LIBRARY"
close $o
puts "lane_plan_lef: wrote $out_lef ([llength $rows] signal pins, $W x $H um)"
