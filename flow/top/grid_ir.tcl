# Grid-only static drop of mdaq_top before placement (doc/plan.rst,
# section 10; doc/design_review.rst, finding B2).
#
#   openroad -exit -no_init flow/top/grid_ir.tcl   (from the repository root)
#
# Runs in OpenROAD, as signoff's own drop check does, on the floorplan's
# DEF, build/top/2_floorplan.def (partitions, taps, grid). The load is the
# planned density, TOP_PLAN_W_PER_MM2 (2 W/mm2), over the whole die:
# - each partition draws density x its own area, at its M6 supply pins;
# - the rest of the die (strip, south band, channels) draws density x that
#   area, spread over the tap and end cells of the top's rows, which are the
#   only placed cells of the rows at this stage, each in proportion to the
#   stretch of its row that it stands for.
# Sources are the feed points under the bumps (bumps.tcl), as signoff/
# mdaq_top.bumps.toml gives them to signoff. Layer and cut resistances are
# signoff's for ASAP7 (TOP_SHEET_OHMS). Each net is solved alone.
#
# Writes build/top/mdaq_top.bumps.toml and build/top/bumps.txt, and
# build/top/grid_ir/: the solver's voltage and current files and
# grid_ir.rpt, the drop of each rail in mV and in % of 0.63 V against the
# top's share of 2.0%. Exits with an error when the solver gives no
# voltage for an instance that draws current.

source flow/top/config.tcl
source flow/top/load.tcl
source flow/top/bumps.tcl
set_thread_count $TOP_THREADS

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
read_def $TOP_BUILD/2_floorplan.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out_dir $TOP_BUILD/grid_ir
file mkdir $out_dir

mdaq_top_write_bumps $TOP_BUILD/mdaq_top.bumps.toml $TOP_BUILD/bumps.txt
set points [mdaq_top_feed_points]

dict for {layer ohms} $TOP_SHEET_OHMS {
  set l [$tech findLayer $layer]
  if {$l eq "NULL"} {
    error "grid_ir: no layer $layer"
  }
  $l setResistance $ohms
}

# Loads.
set die [$block getDieArea]
set die_um2 [expr {[mdaq_top_um [$die dx]] * [mdaq_top_um [$die dy]]}]
set w_per_um2 [expr {$TOP_PLAN_W_PER_MM2 * 1e-6}]
set lanes [mdaq_top_lanes_by_index]
set lane_um2 0.0
set powers {}
foreach inst $lanes {
  set box [$inst getBBox]
  set a [expr {[mdaq_top_um [$box getDX]] * [mdaq_top_um [$box getDY]]}]
  set lane_um2 [expr {$lane_um2 + $a}]
  dict set powers [string map {\\ {}} [$inst getName]] [expr {$a * $w_per_um2}]
}
# The rest of the die draws the density over its area. The tap and end
# cells are the only cells in the rows yet, so each one draws for the
# stretch of its row that lies nearer to it than to its neighbours in that
# row (from the row's ends at the row's first and last cell); the rows carry
# the area of the strip, the south band and the channels together.
set taps {}
array set row_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $TOP_TAP} {
    lappend taps $inst
    set box [$inst getBBox]
    lappend row_of([$box yMin]) [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
}
if {[llength $taps] == 0} {
  error "grid_ir: no tap cells to carry the strip's load"
}
set rest_um2 [expr {$die_um2 - $lane_um2}]
set row_len_um 0.0
array set reach {}
foreach y [array names row_of] {
  set cells [lsort -integer -index 0 $row_of($y)]
  set n [llength $cells]
  set x_first [lindex $cells 0 0]
  set x_last [lindex $cells end 0]
  for {set i 0} {$i < $n} {incr i} {
    set x [lindex $cells $i 0]
    set lo [expr {$i == 0 ? $x_first : ($x + [lindex $cells [expr {$i - 1}] 0]) / 2.0}]
    set hi [expr {$i == $n - 1 ? $x_last : ($x + [lindex $cells [expr {$i + 1}] 0]) / 2.0}]
    set len [mdaq_top_um [expr {$hi - $lo}]]
    set reach([lindex $cells $i 1]) $len
    set row_len_um [expr {$row_len_um + $len}]
  }
}
set w_per_row_um [expr {$rest_um2 * $w_per_um2 / $row_len_um}]
set tap_w_max 0.0
foreach inst $taps {
  set w [expr {$reach($inst) * $w_per_row_um}]
  dict set powers [string map {\\ {}} [$inst getName]] $w
  if {$w > $tap_w_max} {
    set tap_w_max $w
  }
}
set tap_w [expr {$rest_um2 * $w_per_um2 / [llength $taps]}]
set total_w [expr {$die_um2 * $w_per_um2}]
puts [format "grid_ir: die %.0f um2, %.2f mW in all: %d partitions %.2f mW each, %d taps and end cells %.4f mW on average" \
  $die_um2 [expr {$total_w * 1e3}] [llength $lanes] [expr {[dict get $powers [string map {\\ {}} [[lindex $lanes 0] getName]]] * 1e3}] \
  [llength $taps] [expr {$tap_w * 1e3}]]
# Instance names without the escapes of the database, as the solver's
# voltage file writes them.
array set inst_of {}
foreach inst [concat $lanes $taps] {
  set inst_of([string map {\\ {}} [$inst getName]]) $inst
}

set_pdnsim_net_voltage -net VDD -voltage $TOP_VDD
set_pdnsim_net_voltage -net VSS -voltage 0
dict for {name w} $powers {
  psm::set_inst_power $inst_of($name) [sta::cmd_scene] $w
}

# The feed points become the nets' only pins, as in signoff's own run.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${name}_bumps]
  }
  set bpin [odb::dbBPin_create $bterm]
  set m9 [$tech findLayer M9]
  set hw [expr {$TOP_M9_WIDTH / 2.0}]
  foreach p [dict get $points $name] {
    lassign $p x y
    odb::dbBox_create $bpin $m9 [mdaq_top_dbu [expr {$x - $hw}]] [mdaq_top_dbu [expr {$y - $hw}]] \
      [mdaq_top_dbu [expr {$x + $hw}]] [mdaq_top_dbu [expr {$y + $hw}]]
  }
  $bpin setPlacementStatus FIRM
}

set report {}
foreach name {VDD VSS} {
  set vfile $out_dir/$name.voltage.csv
  analyze_power_grid -net $name -voltage_file $vfile -enable_em -em_outfile $out_dir/$name.current.csv
  set f [open $vfile r]
  set header [split [string trim [gets $f]] ,]
  set ci [lsearch $header Instance]
  set cv [lsearch $header Voltage]
  set cx [lsearch $header {X location}]
  set cy [lsearch $header {Y location}]
  if {$ci < 0 || $cv < 0} {
    error "grid_ir: $vfile has no Instance or Voltage column"
  }
  set ideal [expr {$name eq "VDD" ? $TOP_VDD : 0.0}]
  set worst -1.0
  set worst_lane -1.0
  set seen 0
  set where ""
  while {[gets $f line] >= 0} {
    set cols [split $line ,]
    set inst [string map {\\ {}} [lindex $cols $ci]]
    if {![dict exists $powers $inst]} {
      continue
    }
    incr seen
    set d [expr {abs([lindex $cols $cv] - $ideal)}]
    if {$d > $worst} {
      set worst $d
      set where "$inst ([lindex $cols $cx], [lindex $cols $cy])"
    }
    if {[string match *lane* $inst] && $d > $worst_lane} {
      set worst_lane $d
    }
  }
  close $f
  if {$seen != [dict size $powers]} {
    error "grid_ir: $name: voltages for $seen of [dict size $powers] loads"
  }
  set pct [expr {100.0 * $worst / $TOP_VDD}]
  lappend report [format "%-4s worst %6.2f mV = %5.3f%% of %.2f V (share %.1f%%: %s) at %s; partitions' pins worst %.2f mV = %.3f%%" \
    $name [expr {$worst * 1e3}] $pct $TOP_VDD $TOP_IR_SHARE_PCT \
    [expr {$pct <= $TOP_IR_SHARE_PCT ? "within" : "OVER"}] $where \
    [expr {$worst_lane * 1e3}] [expr {100.0 * $worst_lane / $TOP_VDD}]]
}

set r [open $out_dir/grid_ir.rpt w]
puts $r "Grid-only static drop of mdaq_top (flow/top/grid_ir.tcl), before placement."
puts $r [format "Load: %.1f W/mm2 over the die, %.2f mW in all (%d partitions at their M6 pins, the rest on %d tap cells)." \
  $TOP_PLAN_W_PER_MM2 [expr {$total_w * 1e3}] [llength $lanes] [llength $taps]]
puts $r [format "Sources: %d VDD and %d VSS feed points under %d bumps of %.0f um on a %.0f um array (M9)." \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]] [llength [mdaq_top_bump_sites]] \
  $TOP_BUMP_PAD $TOP_BUMP_PITCH]
puts $r "Grid: M9 [format %.3f $TOP_M9_WIDTH] um at [format %.2f $TOP_M9_PITCH] um pairs, M8 [format %.3f $TOP_M8_WIDTH] um at [format %.2f $TOP_M8_PITCH] um, M7 [format %.3f $TOP_M7_WIDTH] um at [format %.2f $TOP_M7_PITCH] um."
foreach line $report {
  puts $r $line
}
close $r
puts "grid_ir: [join $report "\ngrid_ir: "]"
