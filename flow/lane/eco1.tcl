# ECO 1 of mdaq_lane (release 1.2): the store release at the drain row,
# made in place on the routed database of release 1.1.
#
#   tools/hooks/pnr.sh flow/lane/eco1.tcl      (from the repository root)
#
# Reads build/lane/6_final.odb and its parasitics build/lane/6_final.spef
# (release 1.1, rebuilt by make lane from the frozen RTL and scripts) and
# the plan that flow/lane/eco1_plan.py wrote from the patched RTL's
# synthesis (build/lane_eco1/eco1_plan.tcl). Writes build/lane_eco1/: the
# final database, DEF, netlist, GDS and SPEF, as the release's final stage
# does, and reports/eco1.* (summary, changes, timing, paths).
#
# The change (eco/eco1/rtl.patch): a second register stage, amt_sdq_q2 and
# fin_sdq_q2, between the store queue's registered release amount
# (u_ctl.amt_sdq_q, u_ctl.fin_sdq_q) and the rel_rows_sdq and rel_desc_sdq
# counters. For each entry {NEW SOURCE INVERSIONS} of the plan:
# - NEW is created with SOURCE's cell (a scan flop, QN output), on SOURCE's
#   clock net (its neighbour's leaf of the tree) and scan-enable net; its D
#   is SOURCE's QN through one inverter, as the patched synthesis has it;
# - every load of SOURCE's QN but the new inverter moves to NEW's QN, which
#   has SOURCE's polarity (one inversion, then the flop's own): the counters'
#   logic, and the scan link that followed SOURCE;
# - NEW's scan input is SOURCE's QN, so NEW joins SOURCE's chain right after
#   it (the nearest chain; the scan ports and the chain count do not change).
#
# Placement: each new cell starts at its SOURCE's place; every other cell is
# LOCKED, the fillers are taken out, detailed_placement puts the new cells on
# the nearest free sites, and the fillers that no new cell covers go back
# with their names and places; the gaps left get new fillers (prefix
# ECO1_FILLER_). No cell of the start moves.
#
# Timing: the parasitics of the start are read before the constraints, so
# that the port budgets (at_mean_arrival) are counted on extracted wires, as
# sign-off counts them. After the edit the touched nets are routed
# (incremental global route, then detailed route of those nets alone) and the
# whole layout is extracted again; setup at the slow corner, hold at the fast
# corner with the lane's 10 ps margin (flow/lane/eco.tcl, LANE_ECO_HOLD_MARGIN)
# and the slew, capacitance and fanout limits are then repaired in place, if
# missed, in up to two rounds, each routed and extracted again. The stage
# fails on a limit or a hold miss still open, a router rule violation, an open
# wire, a broken scan chain or a cell without load.

# The figures, the check for cells without load and the writing of the
# results repeat flow/lane/eco.tcl and flow/lane/final.tcl, which stay as
# released: release 1.1's layout is rebuilt from them unchanged.

source flow/lane/config.tcl
source flow/lane/report.tcl
source flow/lane/scan.tcl

set start $LANE_BUILD
set out build/lane_eco1
set rpt $out/reports/eco1
file mkdir $out/reports
set_thread_count $LANE_THREADS
set ECO1_HOLD_MARGIN 10.0
set ECO1_INVERTER INVx1_ASAP7_75t_L
set ECO1_FILL_PREFIX ECO1_FILLER_

source $out/eco1_plan.tcl

foreach lef $LANE_LEFS {
  read_lef $lef
}
source flow/lane/corners.tcl
read_db $start/6_final.odb
source $KIT_PLATFORM/setRC.tcl
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
# ASAP7 has one set of extraction rules, so the one file serves both corners.
read_spef -corner ss $start/6_final.spef
read_spef -corner ff $start/6_final.spef
set ::MDAQ_SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $LANE_SDC
set_propagated_clock [all_clocks]
set_dont_use $LANE_DONT_USE
set_routing_layers -signal ${LANE_MIN_LAYER}-${LANE_MAX_LAYER} -clock M4-${LANE_MAX_LAYER}

set block [ord::get_db_block]
set db [ord::get_db]

# Figures of the design as timed now: {setup_ps hold_ps setup_ends hold_ends
# slew cap fanout}, as flow/lane/eco.tcl counts them.
proc eco1_figures {hold_margin} {
  set setup [get_property [lindex [find_timing_paths -corner ss -path_delay max \
    -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -corner ff -path_delay min \
    -group_path_count 1] 0] slack]
  set setup_ends [llength [find_timing_paths -corner ss -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  set hold_ends [llength [find_timing_paths -corner ff -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]]
  return [list $setup $hold $setup_ends $hold_ends \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc eco1_figure_text {figures} {
  lassign $figures setup hold setup_ends hold_ends slew cap fanout
  return [format "setup_wns_ss_ps %.1f; hold_wns_ff_ps %.1f; setup_ends_under_0 %d;\
    hold_ends_under_margin %d; slew_violations %d; cap_violations %d;\
    fanout_violations %d" $setup $hold $setup_ends $hold_ends $slew $cap $fanout]
}

proc eco1_is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Each net's pins, to find the nets that an edit touched.
proc eco1_net_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
  }
  foreach bt [$net getBTerms] {
    lappend pins [$bt getName]
  }
  return [lsort $pins]
}

# The start: each cell's master and place, each signal net's pins.
set was_master [dict create]
set was_place [dict create]
foreach inst [$block getInsts] {
  dict set was_master [$inst getName] [[$inst getMaster] getName]
  dict set was_place [$inst getName] [$inst getLocation]
}
set was_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set was_pins [$net getName] [eco1_net_pins $net]
  }
}

set before [eco1_figures $ECO1_HOLD_MARGIN]
puts "eco1: start: [eco1_figure_text $before]"
set summary [list "start $start/6_final.odb" "parasitics $start/6_final.spef" \
  "hold_margin_ps $ECO1_HOLD_MARGIN" "start_figures [eco1_figure_text $before]"]
set changes {}

# ---------------------------------------------------------------------------
# The functional edit.
global_route -start_incremental

set inv_master [$db findMaster $ECO1_INVERTER]
set new_cells {}
foreach entry $eco1_plan {
  lassign $entry new_name source_name inversions
  if {$inversions != 1} {
    error "eco1: $new_name copies $source_name through $inversions inverters;\
      this script makes a copy through one"
  }
  if {[$block findInst $new_name] ne "NULL"} {
    error "eco1: $new_name is in the start already"
  }
  set source [$block findInst $source_name]
  if {$source eq "NULL"} {
    error "eco1: the plan's source $source_name is not in the layout"
  }
  set src_qn [[$source findITerm QN] getNet]
  set src_clk [[$source findITerm CLK] getNet]
  set src_se [[$source findITerm SE] getNet]
  lassign [$source getLocation] sx sy

  set flop [odb::dbInst_create $block [$source getMaster] $new_name]
  set inv [odb::dbInst_create $block $inv_master "eco1_inv_[regsub -all {[^A-Za-z0-9_]} $new_name _]"]
  set d_net [odb::dbNet_create $block "eco1_d_[regsub -all {[^A-Za-z0-9_]} $new_name _]"]
  set q_net [odb::dbNet_create $block "eco1_qn_[regsub -all {[^A-Za-z0-9_]} $new_name _]"]

  # The loads of SOURCE's QN move to the new flop's QN: its pins on cells
  # and an output port, if the chain ended there.
  foreach it [$src_qn getITerms] {
    if {[$it isOutputSignal]} {
      continue
    }
    $it disconnect
    $it connect $q_net
  }
  foreach bt [$src_qn getBTerms] {
    $bt disconnect
    $bt connect $q_net
  }
  [$inv findITerm A] connect $src_qn
  [$inv findITerm Y] connect $d_net
  [$flop findITerm D] connect $d_net
  [$flop findITerm QN] connect $q_net
  [$flop findITerm CLK] connect $src_clk
  [$flop findITerm SE] connect $src_se
  [$flop findITerm SI] connect $src_qn
  foreach cell [list $flop $inv] {
    $cell setLocation $sx $sy
    $cell setOrient [$source getOrient]
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
  }
  lappend changes "added $new_name [[$source getMaster] getName], D from\
    [$source getName] QN through [$inv getName] ($ECO1_INVERTER), clock\
    [$src_clk getName], scan after [$source getName]"
}
global_connect

# New and resized cells on legal sites, every other cell held. eco1_hold
# takes the fillers out (their names, masters and places kept) and LOCKs
# every cell of the start that keeps its master, so that neither the
# repairs (which shove neighbours aside where a new cell finds no room) nor
# detailed_placement move one; eco1_release legalizes the new cells, frees
# the held ones and puts back each filler that no new cell covers, with its
# name and place. Returns the names of the fillers left out.
proc eco1_hold {block was_master} {
  global eco1_fillers eco1_held
  set eco1_fillers {}
  foreach inst [$block getInsts] {
    if {[eco1_is_filler $inst]} {
      lappend eco1_fillers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  set eco1_held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was_master $name] && [[$inst getMaster] getName] eq [dict get $was_master $name] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend eco1_held $inst
    }
  }
}

proc eco1_release {block was_master} {
  global eco1_fillers eco1_held
  detailed_placement
  foreach inst $eco1_held {
    $inst setPlacementStatus PLACED
  }
  # The boxes of the cells that moved in: new or resized.
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $was_master $name] || [[$inst getMaster] getName] ne [dict get $was_master $name]} {
      set b [$inst getBBox]
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set dropped {}
  foreach f $eco1_fillers {
    lassign $f name master loc orient
    lassign $loc x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $dropped
}

# Nets whose pins changed since the start, or new ones; with the nets of new
# or resized cells.
proc eco1_touched {block was_pins was_master} {
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $was_pins $name] || [dict get $was_pins $name] ne [eco1_net_pins $net]} {
      dict set touched $name 1
    }
  }
  return [lsort [dict keys $touched]]
}

# Routes the nets whose pins changed since the last routing (their old
# wires removed), then extracts the whole layout and reads the constraints
# again on the new parasitics. Returns the nets routed.
proc eco1_route {block pins_before rpt} {
  global was_master LANE_SDC
  set nets [eco1_touched $block $pins_before $was_master]
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $rpt.drc.rpt -verbose 1
  mdaq_pnr::extract
  read_sdc $LANE_SDC
  set_propagated_clock [all_clocks]
  return $nets
}

eco1_hold $block $was_master
set dropped_fillers [eco1_release $block $was_master]
set routed [eco1_route $block $was_pins $rpt]
set edited [eco1_figures $ECO1_HOLD_MARGIN]
puts "eco1: after the edit: [eco1_figure_text $edited]"
lappend summary "edit_figures [eco1_figure_text $edited]"

# ---------------------------------------------------------------------------
# Repair rounds, each for the kinds of miss found, in place.
set rerouted $routed
set round 0
set now $edited
while {$round < 2} {
  lassign $now setup hold setup_ends hold_ends slew cap fanout
  if {$setup >= 0.0 && $hold >= $ECO1_HOLD_MARGIN && $slew == 0 && $cap == 0 && $fanout == 0} {
    break
  }
  incr round
  set pins_now [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_now [$net getName] [eco1_net_pins $net]
    }
  }
  global_route -start_incremental
  eco1_hold $block $was_master
  if {$slew > 0 || $cap > 0 || $fanout > 0} {
    repair_design -slew_margin 10 -cap_margin 10
    lappend summary "round $round: repair_design"
  }
  if {$setup < 0.0} {
    mdaq_pnr::repair_in_place -setup -setup_margin 0
    lappend summary "round $round: repair_timing -setup"
  }
  if {$hold < $ECO1_HOLD_MARGIN} {
    mdaq_pnr::repair_hold_missed $ECO1_HOLD_MARGIN
    lappend summary "round $round: repair_timing -hold"
  }
  set dropped_fillers [concat $dropped_fillers [eco1_release $block $was_master]]
  set rerouted [lsort -unique [concat $rerouted [eco1_route $block $pins_now $rpt]]]
  set now [eco1_figures $ECO1_HOLD_MARGIN]
  puts "eco1: after round $round: [eco1_figure_text $now]"
  lappend summary "round_${round}_figures [eco1_figure_text $now]"
}

# The gaps beside the new cells get new fillers.
filler_placement -prefix $ECO1_FILL_PREFIX $LANE_FILL
global_connect
check_placement -report_file_name $rpt.check

# ---------------------------------------------------------------------------
# What changed against the start: cells added, removed, resized, moved.
set added {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $was_master $name]} {
    lappend added $name
    if {![string match ${ECO1_FILL_PREFIX}* $name]} {
      lappend changes "new cell $name $master"
    }
    continue
  }
  if {$master ne [dict get $was_master $name]} {
    incr resized
    lappend changes "resized $name [dict get $was_master $name] -> $master"
  }
  if {[$inst getLocation] ne [dict get $was_place $name]} {
    incr moved
    lappend changes "moved $name from [dict get $was_place $name] to [$inst getLocation]"
  }
}
set removed 0
foreach name $dropped_fillers {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend changes "removed filler $name (a new cell stands there)"
  }
}
set new_fillers [llength [lsearch -all -inline $added ${ECO1_FILL_PREFIX}*]]
set new_logic [expr {[llength $added] - $new_fillers}]
foreach name $rerouted {
  lappend changes "routed $name"
}
lappend summary "cells_added [llength $added] ($new_logic logic, $new_fillers fillers)" \
  "cells_removed $removed (fillers)" "cells_resized $resized" "cells_moved $moved" \
  "nets_routed [llength $rerouted]"
puts "eco1: [llength $added] cells added ($new_logic logic, $new_fillers fillers),\
  $removed fillers removed, $resized resized, $moved moved; [llength $rerouted] nets routed"
if {$moved > 0} {
  error "eco1: $moved cells of the start moved: [join [lrange [lsearch -all -inline $changes moved*] 0 9] {; }]"
}

# Every cell serves the function: a cell whose outputs drive nothing fails.
set unloaded {}
foreach inst [$block getInsts] {
  set outputs 0
  set driving 0
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$it getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      incr driving
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr driving
        break
      }
    }
  }
  if {$outputs > 0 && $driving == 0} {
    lappend unloaded [$inst getName]
  }
}
if {[llength $unloaded] > 0} {
  error "eco1: [llength $unloaded] cells drive no load: [join [lrange $unloaded 0 19] {, }]"
}

# The checks of the release's final stage: grid, wires, router rules, the
# scan chains and the clock gates' test pins.
check_power_grid -net VDD -error_file $rpt.grid_vdd
check_power_grid -net VSS -error_file $rpt.grid_vss
set opens [mdaq_pnr::count_opens]
if {$opens != 0} {
  error "eco1: the wiring check found $opens faults"
}
file delete -force $rpt.drc_check.rpt
mdaq_pnr::check_drc $rpt.drc_check.rpt
set violations 0
if {[file exists $rpt.drc_check.rpt]} {
  set fh [open $rpt.drc_check.rpt]
  set text [read $fh]
  close $fh
  set violations [regexp -all -nocase -line {violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "eco1: cannot read the router's report $rpt.drc_check.rpt"
  }
}
if {$violations > 0} {
  error "eco1: the router left $violations violations of its rules (see $rpt.drc_check.rpt)"
}
set chained [mdaq_lane_scan::check $LANE_SCAN_CHAINS]
lappend summary "scan_flops_on_chains $chained"
mdaq_lane_scan::check_gates $rpt.scan_gates

# The results, as the release's final stage writes them.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $LANE_FILL $out/6_final.v
# The kit has no GDS of the macro: its cell stays empty in the GDS.
mdaq_pnr::write_gds $KIT_PLATFORM/KLayout/asap7.lyt \
  [list $KIT_PLATFORM/gds/asap7sc7p5t_28_L_220121a.gds \
    $KIT_PLATFORM/gds/asap7sc7p5t_28_SL_220121a.gds] \
  {fakeregfile_128x64} \
  $out/6_final.gds
mdaq_pnr::extract
write_spef $out/6_final.spef
read_sdc $LANE_SDC
set_propagated_clock [all_clocks]
set after [eco1_figures $ECO1_HOLD_MARGIN]
puts "eco1: final: [eco1_figure_text $after]"
lappend summary "final_figures [eco1_figure_text $after]"
set f [open $rpt.summary w]
puts $f [join $summary \n]
close $f
set f [open $rpt.changes w]
puts $f [join $changes \n]
close $f
mdaq_lane_report::summary $rpt.timing eco1
mdaq_lane_report::paths $rpt.paths 10
mdaq_pnr::report_power_at ss > $rpt.power
lassign $after a_setup a_hold a_setup_ends a_hold_ends a_slew a_cap a_fanout
if {$a_setup < 0.0 || $a_hold < 0.0 || $a_slew > 0 || $a_cap > 0 || $a_fanout > 0} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  error "eco1: the final layout misses: [eco1_figure_text $after]"
}
puts "eco1: done"
