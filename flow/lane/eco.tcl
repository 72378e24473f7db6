# ECO stage of mdaq_lane, on the routed database: repairs the setup, hold,
# slew and capacitance violations that remain after routing, legalizes only
# the cells that the repair added or resized, and routes again only the nets
# whose pins changed or moved.
#
#   tools/hooks/pnr.sh flow/lane/eco.tcl      (from the repository root)
#
# Reads build/lane/5_route.odb and the parasitics that the routing stage
# extracted from its wires (build/lane/5_route.spef); writes
# build/lane/5_eco.odb and .def and build/lane/reports/5_eco.*:
#   5_eco.summary  the violations before and after, and the counts of cells
#                  added, removed, resized and moved, and of nets routed again
#   5_eco.changes  one line for each changed cell and each net routed again
# Other files for a trial on a copy (mk/lane.mk, lane-eco-trial):
# LANE_ECO_IN (database), LANE_ECO_SPEF, LANE_ECO_OUT (output path without
# its suffix), LANE_ECO_REPORTS (report path without its suffix).
#
# A violation here is: setup slack under 0 at the slow corner; hold slack
# under LANE_ECO_HOLD_MARGIN at the fast corner (the 10 ps that the
# clock-tree stage keeps in hand, because a lane's hold reads a few ps
# worse in the top's flat timing than alone; runs/timing_lane_hold.rst);
# a slew, capacitance or fanout limit broken
# (Liberty's limits and the SDC's set_max_transition) at either corner. When
# there is none the stage says so and writes the database unchanged.
#
# The repair uses both corners of flow/lane/corners.tcl (ss for setup and
# limits, ff for hold), and each kind of repair runs only where its kind of
# violation is found. It moves no cell of its own accord
# (mdaq_pnr::repair_in_place), so the clock tree stays. Before
# legalization every placed cell that the repair left as it was is LOCKED,
# so that detailed_placement moves only new and resized cells; those cells
# are PLACED again after it. The touched nets lose their wires, the
# incremental global route gives them new guides, and detailed_route routes
# them and leaves the other wires in place. The result is extracted again
# and timed; the stage fails if the router leaves a violation of its rules.

source flow/lane/config.tcl
source flow/lane/report.tcl

set out $LANE_BUILD
file mkdir $out/reports
set_thread_count $LANE_THREADS

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_in [eco_env LANE_ECO_IN $out/5_route.odb]
set eco_spef [eco_env LANE_ECO_SPEF $out/5_route.spef]
set eco_out [eco_env LANE_ECO_OUT $out/5_eco]
set eco_rpt [eco_env LANE_ECO_REPORTS $out/reports/5_eco]
set LANE_ECO_HOLD_MARGIN 10.0
# Release 2.0: setup under this margin (ps) is mended too (config.tcl).
set LANE_ECO_SETUP_MARGIN [expr {$LANE_R2 ? $LANE_R2_SETUP_MARGIN - 5.0 : 0.0}]
file mkdir [file dirname $eco_out] [file dirname $eco_rpt]

foreach lef $LANE_LEFS {
  read_lef $lef
}
source flow/lane/corners.tcl
read_db $eco_in
set ::MDAQ_SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $LANE_SDC
set_propagated_clock [all_clocks]
source $KIT_PLATFORM/setRC.tcl
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
set_dont_use $LANE_DONT_USE
set_routing_layers -signal ${LANE_MIN_LAYER}-${LANE_MAX_LAYER} -clock M4-${LANE_MAX_LAYER}

# ASAP7 has one set of extraction rules, so the one file serves both corners.
read_spef -corner ss $eco_spef
read_spef -corner ff $eco_spef
# Release 2.0: the constraints again on the routed wires, then the wires.
if {$LANE_R2} {
  read_sdc $LANE_SDC
  set_propagated_clock [all_clocks]
  read_spef -corner ss $eco_spef
  read_spef -corner ff $eco_spef
}

# Figures of the design as timed now: {setup_ps hold_ps setup_ends hold_ends
# slew cap fanout}.
proc eco_figures {hold_margin} {
  set setup [get_property [lindex [find_timing_paths -corner ss -path_delay max \
    -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -corner ff -path_delay min \
    -group_path_count 1] 0] slack]
  set setup_ends 0
  foreach e [find_timing_paths -corner ss -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    incr setup_ends
  }
  set hold_ends 0
  foreach e [find_timing_paths -corner ff -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    incr hold_ends
  }
  return [list $setup $hold $setup_ends $hold_ends \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc eco_figure_text {figures} {
  lassign $figures setup hold setup_ends hold_ends slew cap fanout
  return [format "setup_wns_ss_ps %.1f; hold_wns_ff_ps %.1f; setup_ends_under_0 %d;\
    hold_ends_under_margin %d; slew_violations %d; cap_violations %d;\
    fanout_violations %d" $setup $hold $setup_ends $hold_ends $slew $cap $fanout]
}

proc eco_needed {figures hold_margin} {
  lassign $figures setup hold setup_ends hold_ends slew cap fanout
  return [expr {$setup < $::LANE_ECO_SETUP_MARGIN || $hold < $hold_margin || $slew > 0 || $cap > 0 || $fanout > 0}]
}

set block [ord::get_db_block]
set before [eco_figures $LANE_ECO_HOLD_MARGIN]
puts "eco: before: [eco_figure_text $before]"

set summary [list "input $eco_in" "parasitics $eco_spef" \
  "hold_margin_ps $LANE_ECO_HOLD_MARGIN" "before [eco_figure_text $before]"]
set changes {}

if {![eco_needed $before $LANE_ECO_HOLD_MARGIN]} {
  puts "eco: nothing to fix: setup, hold, slew, capacitance and fanout all meet\
    their limits; the database is written unchanged"
  lappend summary "result nothing to fix; the database is written unchanged" \
    "cells_added 0" "cells_removed 0" "cells_resized 0" "cells_moved 0" \
    "nets_rerouted 0" "after [eco_figure_text $before]"
} else {
  # The design before the repair: each cell's master and place, and each
  # net's pins.
  set was_master [dict create]
  set was_place [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set was_master $name [[$inst getMaster] getName]
    dict set was_place $name [$inst getLocation]
  }
  proc net_pins {net} {
    set pins {}
    foreach it [$net getITerms] {
      lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
    }
    foreach bt [$net getBTerms] {
      lappend pins [$bt getName]
    }
    return [lsort $pins]
  }
  set was_pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set was_pins [$net getName] [net_pins $net]
  }

  # Each repair runs only for its own kind of violation. Hold repair keeps
  # nothing in hand at the ends that already meet the margin
  # (mdaq_pnr::repair_hold_missed): else it pads hundreds of ends that meet hold.
  lassign $before setup hold setup_ends hold_ends slew cap fanout
  global_route -start_incremental
  # Repaired with 10% in hand: the wires routed again after the edits
  # read a little slower once extracted (hold4178/Y: 321 ps against 320
  # at SS on the lane rebuilt on 2026-12-24, unseen before extraction).
  if {$slew > 0 || $cap > 0 || $fanout > 0} {
    repair_design -slew_margin 10 -cap_margin 10
    lappend summary "ran repair_design"
  }
  if {$setup < $LANE_ECO_SETUP_MARGIN} {
    mdaq_pnr::repair_in_place -setup -setup_margin $LANE_ECO_SETUP_MARGIN
    lappend summary "ran repair_timing -setup"
  }
  if {$hold < $LANE_ECO_HOLD_MARGIN} {
    mdaq_pnr::repair_hold_missed $LANE_ECO_HOLD_MARGIN
    lappend summary "ran repair_timing -hold"
    # The hold buffers load the nets they join, so the limits are repaired
    # again, with the same margin; the sizes that this repair changes can
    # take hold below the margin again, which a second hold repair mends
    # (hold at FF came out at 5.0 ps without it).
    repair_design -slew_margin 10 -cap_margin 10
    mdaq_pnr::repair_hold_missed $LANE_ECO_HOLD_MARGIN
    lappend summary "ran repair_design and repair_timing -hold again"
  }

  # Legalize the new and resized cells alone.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $was_master $name]} {
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $was_master $name]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -report_file_name $eco_rpt.check

  # What changed.
  set added 0
  set resized 0
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set why ""
    if {![dict exists $was_master $name]} {
      incr added
      set why "added $name $master"
    } else {
      if {$master ne [dict get $was_master $name]} {
        incr resized
        set why "resized $name [dict get $was_master $name] -> $master"
      }
      if {[$inst getLocation] ne [dict get $was_place $name]} {
        incr moved
        lassign [dict get $was_place $name] x0 y0
        lassign [$inst getLocation] x1 y1
        append why [expr {$why eq "" ? "" : "; "}] \
          "moved $name by ([expr {$x1 - $x0}], [expr {$y1 - $y0}]) dbu"
      }
    }
    if {$why ne ""} {
      lappend changes $why
      foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  set now [dict create]
  foreach inst [$block getInsts] {
    dict set now [$inst getName] 1
  }
  set removed 0
  dict for {name master} $was_master {
    if {![dict exists $now $name]} {
      incr removed
      lappend changes "removed $name $master"
    }
  }
  # Nets that are new or whose pins changed (buffers put in or taken out).
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $was_pins $name] || [dict get $was_pins $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }

  # Only the touched nets lose their wires and are routed again.
  set rerouted 0
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
    lappend changes "rerouted $name"
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_rpt.drc.rpt -verbose 1

  lappend summary "cells_added $added" "cells_removed $removed" \
    "cells_resized $resized" "cells_moved $moved" "nets_rerouted $rerouted"
  puts "eco: $added cells added, $removed removed, $resized resized, $moved moved;\
    $rerouted nets routed again"
}

# Every cell serves the function: a cell whose outputs all drive nothing
# (each output on no net, or on a net with no load and no port) fails the
# stage. The scan stitch once left 8 buffers a lane so (flow/lane/scan.tcl,
# drop_constant); a repair that moved a buffer's load away would too.
proc eco_unloaded_cells {block} {
  set found {}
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
      lappend found "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  return $found
}
set unloaded [eco_unloaded_cells $block]
lappend summary "cells_without_load [llength $unloaded]"
if {[llength $unloaded] > 0} {
  error "eco: [llength $unloaded] cells drive no load: [join [lrange $unloaded 0 19] {, }]"
}

# The router's check of the whole layout, whatever the ECO did, and every
# signal wire free of opens.
file delete -force $eco_rpt.drc_check.rpt
mdaq_pnr::check_drc $eco_rpt.drc_check.rpt
set opens [mdaq_pnr::count_opens]
if {$opens != 0} {
  error "eco: the wiring check found $opens faults"
}

# Release 2.1: threshold voltage recovery (flow/common/vt_relax.tcl): SLVT
# cells with setup to spare take their LVT twin, of the same footprint, so
# the wires stay (doc/plan.rst, section on release 2.1).
if {$LANE_R21} {
  source flow/common/vt_relax.tcl
  set relaxed [mdaq_vt_relax $LANE_R21_VT_RELAX_PS $LANE_R21_VT_RELAX_BATCH $LANE_R21_VT_FLOOR_PS $LANE_R21_VT_SHARE_AIM]
  lappend summary "vt_relax $relaxed SLVT cells made LVT"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $eco_out.odb
write_def $eco_out.def

# The result, timed on parasitics extracted afresh from the wires.
if {$LANE_R2} {
  mdaq_lane_constrain_extracted $LANE_SDC
} else {
  mdaq_pnr::extract
}
set after [eco_figures $LANE_ECO_HOLD_MARGIN]
puts "eco: after: [eco_figure_text $after]"
lappend summary "after_extracted [eco_figure_text $after]"
set f [open $eco_rpt.summary w]
puts $f [join $summary \n]
close $f
set f [open $eco_rpt.changes w]
puts $f [join $changes \n]
close $f
mdaq_lane_report::summary $eco_rpt.timing eco
mdaq_lane_report::paths $eco_rpt.paths 10
# A slew, capacitance or fanout limit still broken on the extracted result
# fails the stage, as it would fail sign-off's electrical check.
lassign $after a_setup a_hold a_setup_ends a_hold_ends a_slew a_cap a_fanout
if {$a_slew > 0 || $a_cap > 0 || $a_fanout > 0} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  error "eco: limits broken after the ECO: $a_slew slew, $a_cap capacitance, $a_fanout fanout"
}

# A report with text in it but no violation line is one that this stage
# cannot read, and fails too.
set violations 0
if {[file exists $eco_rpt.drc_check.rpt]} {
  set fh [open $eco_rpt.drc_check.rpt]
  set text [read $fh]
  close $fh
  set violations [regexp -all -nocase -line {violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "eco: cannot read the router's report $eco_rpt.drc_check.rpt"
  }
}
if {$violations > 0} {
  error "eco: the router left $violations violations of its rules\
    (see $eco_rpt.drc_check.rpt)"
}
puts "eco: done"
