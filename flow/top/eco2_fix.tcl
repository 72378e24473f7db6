# =============================================================================
# flow/top/eco2_fix.tcl: ECO 2 repair at one corner, in place
# =============================================================================

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl
source flow/top/scan.tcl
source flow/top/report.tcl
source flow/top/report_late.tcl
source flow/top/eco2_lib.tcl

set corner $::env(MDAQ_CORNER)
if {$corner ni {SS FF}} {
  error "eco2_fix: MDAQ_CORNER must be SS (setup) or FF (hold), not $corner"
}
set pass $::env(MDAQ_ECO2_PASS)
set out $TOP_BUILD
set rpt $out/reports/eco2_fix_${pass}_$corner
file mkdir $out/reports
set_thread_count $TOP_THREADS
set ECO2_FILL_PREFIX ECO2_FILLER_
# Setup slack (ps) that the SLVT swaps aim for at SS, as margin for
# sign-off's own extraction and reading (sign-off read 3.1 ps less than this
# session at an input port of a partition in a trial).
set ECO2_SETUP_TARGET 4.0
# Hold slack (ps) that the hold repair aims for at FF: sign-off read the
# new registers' inputs 1.2 ps below this session in a trial, and release
# 1.2's own ends all meet hold by more than 5 ps, so the repair pads only
# the ECO's.
set ECO2_HOLD_TARGET 3.0

# One corner, as sign-off times it: the kit's and the partition's Liberty
# of that corner alone (with several corners loaded, the ECO's own session
# read the new logic up to 10 ps better at SS than a session of one corner
# did; runs/eco2_decision_queue.rst).
read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
foreach lib [set TOP_LIBS_$corner] {
  read_liberty $lib
}
read_liberty $TOP_LANE_BUILD/views/mdaq_lane_$corner.lib
read_db $out/5_4_eco.odb
set ::MDAQ_SCAN_FREE 1
mdaq_top_set_rc
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
mdaq_top_constrain_extracted $TOP_SDC
set_dont_use $TOP_DONT_USE
set_routing_layers -signal ${TOP_MIN_LAYER}-${TOP_MAX_LAYER} -clock $TOP_CLOCK_LAYERS
set block [ord::get_db_block]

proc eco2_fix_figures {} {
  set ends [llength [find_timing_paths -path_delay [expr {$::corner eq "SS" ? "max" : "min"}] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  return [list [worst_slack -max] [worst_slack -min] $ends \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco2_fix_text {f} {
  lassign $f setup hold ends slew cap
  return [format "setup_wns_ps %.1f; hold_wns_ps %.1f; ends_under_0 %d; slew_violations %d;\
    cap_violations %d" $setup $hold $ends $slew $cap]
}

proc eco2_end_slack {end} {
  set p [lindex [find_timing_paths -to [get_pins $end] -path_delay max] 0]
  return [get_property $p slack]
}

# For each end under the setup target, each cell of its worst path whose master
# is an LVT cell with an SLVT twin of the same footprint takes the twin
# where the end's slack grows (hold buffers keep theirs, but on paths from
# an input port); returns the swaps made.
proc eco2_vt_window {block} {
  set db [ord::get_db]
  set swaps {}
  for {set pass 1} {$pass <= 3} {incr pass} {
  set ends {}
  foreach p [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::ECO2_SETUP_TARGET] {
    lappend ends [get_full_name [get_property $p endpoint]]
  }
  if {[llength $ends] == 0} {
    break
  }
  foreach end [lrange $ends 0 49] {
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay max] 0]
    # A path from an input port has only its input and hold buffers to
    # speed up; the FF session puts hold back where a swap costs it.
    set from_port [get_property [get_property $path startpoint] is_port]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ([string match hold* [$inst getName]] && !$from_port)} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
        continue
      }
      set twin ${stem}_ASAP7_75t_SL
      set tm [$db findMaster $twin]
      if {$tm eq "NULL" || $tm eq "" || [$tm getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      set was [eco2_end_slack $end]
      replace_cell [$inst getName] $twin
      if {[eco2_end_slack $end] > $was + 0.01} {
        lappend swaps "[$inst getName] $master -> $twin"
      } else {
        replace_cell [$inst getName] $master
      }
      if {[eco2_end_slack $end] >= $::ECO2_SETUP_TARGET} {
        break
      }
    }
  }
  }
  return $swaps
}

set before [eco2_fix_figures]
puts "eco2_fix $corner: before: [eco2_fix_text $before]"
lassign $before setup hold ends slew cap
set summary [list "pass $pass, corner $corner" "before [eco2_fix_text $before]"]
if {($corner eq "SS" && $setup >= $ECO2_SETUP_TARGET && $slew == 0 && $cap == 0) || ($corner eq "FF" && $hold >= $ECO2_HOLD_TARGET)} {
  lappend summary "nothing misses at $corner: no edit; 5_4_eco stays as it came"
  set f [open $rpt.summary w]
  puts $f [join $summary \n]
  close $f
  puts "eco2_fix $corner: nothing to repair"
  exit 0
}

lassign [eco2_read_start $out/eco2_start.tsv] was_master was_place
set pins_before [eco2_pins_now $block]
global_route -start_incremental
set fillers [eco2_take_fillers $block]
set held [eco2_hold_start $block $was_master]
if {$corner eq "SS"} {
  # Setup: cells of the failing paths swap to their SLVT twin, which has
  # the same footprint and pins, so no cell moves and no wire changes. The
  # router's own routed repair, tried first here, added 4,141 cells (786
  # hold buffers in one round at a corner where hold met by 13.5 ps) to gain
  # 11 ps (runs/eco2_decision_queue.rst).
  eco2_free_start $held
  set swaps [eco2_vt_window $block]
  lappend summary "vt_swaps [llength $swaps]: [join $swaps {, }]"
  set routed [eco2_touched $block $pins_before]
} else {
  mdaq_pnr::repair_hold_missed $ECO2_HOLD_TARGET
  detailed_placement
  eco2_free_start $held
  set routed [eco2_route $block $pins_before]
}
set changes {}
foreach name [eco2_restore_fillers $block $fillers $was_master $was_place $ECO2_FILL_PREFIX] {
  lappend changes "removed filler $name (a repair cell stands there)"
}
eco2_finish $rpt eco2_fix
mdaq_top_constrain_extracted $TOP_SDC
set after [eco2_fix_figures]
puts "eco2_fix $corner: after: [eco2_fix_text $after]"
lappend summary "after [eco2_fix_text $after]" "nets_routed [llength $routed]"

# The record of the whole ECO against its start.
set f [open $out/eco2_new_cells.txt]
set new_names [dict create]
foreach name [split [string trim [read $f]] \n] {
  dict set new_names $name 1
}
close $f
lassign [eco2_count $block $was_master $was_place $ECO2_FILL_PREFIX $new_names changes] \
  added added_fill removed resized moved
if {[llength $moved] > 0} {
  error "eco2_fix: [llength $moved] cells of the start moved: [join [lrange $moved 0 9] {, }]"
}
set f [open $out/eco2_routed.txt a]
puts $f [join $routed \n]
close $f
lappend summary "ECO so far: cells_added $added (and $added_fill new fillers); cells_removed $removed;\
  cells_resized $resized; cells_moved [llength $moved]"
mdaq_top_save 5_4_eco
set f [open $rpt.summary w]
puts $f [join $summary \n]
close $f
set f [open $rpt.changes w]
puts $f [join $changes \n]
close $f
puts "eco2_fix $corner: done"
