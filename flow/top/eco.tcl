# The ECO stage of mdaq_top: the last violations, mended on the routed and
# filled layout.
#
#   tools/hooks/pnr.sh flow/top/eco.tcl      (from the repository root)
#
# Reads build/top/5_3_fill.odb; writes build/top/5_4_eco.odb and .def and
# build/top/reports/5_4_eco.*:
#   before    worst and total negative slack at ss, tt, ff, and the counts
#             of slew and capacitance violations, on extracted parasitics,
#             before any edit
#   offset    the shift of the strip registers' clock that suits the
#             inputs into the partitions best (mdaq_top_eco_offset)
#   balance   the balance of the clk_core trees on extracted parasitics
#   correlation  the port references of this session and of sign-off, and
#             the shifts that the return registers' checks get from them
#   summary   the same figures after the ECO
#   clocks    clock arrival and slew after the ECO
#   edits     what the stage changed, or that it changed nothing
#   drc       the router's check of the result
#
# Release 3.0 reads the clock nets with OpenRCX's parasitics, over the
# router's extraction, from the start of the stage on (clock_rcx.tcl), as
# sign-off's parasitics read them.
# What it does, in order, each step only where something fails:
#   0. Release 3.0: register-tree buffers whose clock pins read more than
#      TOP_ECO_CLOCK_SLEW_PS of slew at SS grow a size.
#   1. The clk_core trees are balanced again at the slow and fast corners on the
#      extracted wires (clock.tcl), to the offset that leaves the inputs
#      into the partitions least short of setup at SS and hold at FF
#      together (mdaq_top_eco_offset): the routed register tree comes out
#      faster than its global-route estimate, which the hold of every input
#      into a partition feels. A delay buffer is
#      added to or taken off a chain next to the clock pin; the wires of the
#      nets it touches are removed and routed again.
#      The return registers' checks are then made to read as sign-off
#      will read them on this tree (mdaq_top_eco_ret_correlation).
#   2. Setup, hold, slew and capacitance are repaired on extracted
#      parasitics by mdaq_pnr::repair_routed, which routes and extracts again
#      after each round and undoes rounds that lose. Hold comes first: where
#      an end's hold and setup cannot both be met, hold is mended and setup
#      left short (a setup miss costs frequency, a hold miss the part).
#   3. Ends that still fail setup or hold get new sizes of buffers on
#      their path (mdaq_top_eco_size_window), and the nets that these touch
#      are routed again.
# The fillers are taken out before an edit and put back after it. When
# nothing fails, nothing is changed and the layout is saved as it came.

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl
source flow/top/report.tcl
source flow/top/report_late.tcl
source flow/top/clock.tcl
source flow/top/clock_rcx.tcl

set out $TOP_BUILD
file mkdir $out/reports
set_thread_count $TOP_THREADS

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
source flow/top/corners.tcl
read_db $out/5_3_fill.odb
set ::MDAQ_SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $TOP_SDC
set_propagated_clock [all_clocks]
mdaq_top_set_rc
set_dont_use $TOP_DONT_USE
set latency [mdaq_top_clock::read_latency $out/lane_latency.txt]
set_routing_layers -signal ${TOP_MIN_LAYER}-${TOP_MAX_LAYER} -clock $TOP_CLOCK_LAYERS
# Correlation with sign-off at the partitions' clock pins: sign-off reads
# the partition trunk slower at FF than this flow's extraction
# (rcx_patterns.rules) does (runs/timing_lane_inputs.rst). Checks captured
# at the partitions' clock pins therefore get TOP_ECO_LANE_HOLD_EXTRA ps of hold
# uncertainty on top of the constraints' 8 ps, in this session only, so
# that the ECO mends their hold as sign-off will read it.
proc mdaq_top_eco_lane_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::TOP_LANE_CELL} {
      lappend pins "[$inst getName]/clk_core"
    }
  }
  return [get_pins $pins]
}

proc mdaq_top_eco_lane_hold_margin {} {
  set_clock_uncertainty -hold [expr {8.0 + $::TOP_ECO_LANE_HOLD_EXTRA + $::TOP_ECO_HOLD_GOAL_PS}] [mdaq_top_eco_lane_pins]
}

# The return registers and their clock gates (mdaq_top g_ret): their D and
# ENA pins capture the load returns, whose budgets count from the port
# reference (at_mean_arrival). Sign-off times one corner a session and takes
# at each the register nearest that corner's mean arrival; this session,
# with ss, tt and ff loaded, takes the one register nearest the mean at all
# three. The checks at the return registers are read here as sign-off will
# read them on this layout: the difference between the two references'
# late arrival at ss (setup) and early arrival at ff (hold) becomes extra
# uncertainty at these registers' clock pins, computed afresh in each run
# from the clock tree at hand (mdaq_top_eco_ret_correlation), plus
# TOP_ECO_RET_MARGIN_PS on each side.
proc mdaq_top_eco_ret_pins {} {
  set ret_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {g_ret\[*} [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      lappend ret_pins "[$inst getName]/CLK"
    }
  }
  if {[llength $ret_pins] == 0} {
    error "eco: no return register (g_ret) found"
  }
  return $ret_pins
}

# The register that sign-off takes as the port reference at one scene: the
# one nearest the mean arrival of that scene alone (at_mean_arrival with
# one corner loaded; equal distances go to the first name).
proc mdaq_top_eco_scene_reference {sinks scene} {
  set pins [dict get $sinks $scene]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / double([dict size $pins])}]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# Sets the extra uncertainty at the return registers (see above), and at
# the partitions' clock pins for setup; ours is
# the reference pin that this session's constraints took. Returns a line
# for the report.
proc mdaq_top_eco_ret_correlation {clock ours} {
  set sinks [::clock_arrival::sinks $clock]
  set ref_ss [mdaq_top_eco_scene_reference $sinks ss]
  set ref_ff [mdaq_top_eco_scene_reference $sinks ff]
  set late_ours [lindex [mdaq_top_clock::edges $ours $clock ss] 1]
  set late_ss [lindex [mdaq_top_clock::edges $ref_ss $clock ss] 1]
  set early_ours [lindex [mdaq_top_clock::edges $ours $clock ff] 0]
  set early_ff [lindex [mdaq_top_clock::edges $ref_ff $clock ff] 0]
  # Sign-off launches the returns later at ss by setup_shift and earlier
  # at ff by hold_shift than this session does.
  set setup_shift [expr {$late_ss - $late_ours}]
  set hold_shift [expr {$early_ours - $early_ff}]
  set pins [get_pins [mdaq_top_eco_ret_pins]]
  set_clock_uncertainty -setup [expr {22.0 + $setup_shift + $::TOP_ECO_RET_MARGIN_PS + $::TOP_ECO_SETUP_GOAL_PS}] $pins
  set_clock_uncertainty -hold [expr {8.0 + $hold_shift + $::TOP_ECO_RET_MARGIN_PS + $::TOP_ECO_HOLD_GOAL_PS}] $pins
  # The inputs into the partitions count from the same reference: their
  # setup at the partitions' clock pins gets the same shift and margin
  # (paths from the strip's registers into the partitions get it too,
  # which only adds margin to them).
  set_clock_uncertainty -setup [expr {22.0 + $setup_shift + $::TOP_ECO_LANE_SETUP_MARGIN_PS + $::TOP_ECO_SETUP_GOAL_PS}] [mdaq_top_eco_lane_pins]
  return [format "port reference here %s; sign-off's at ss %s, at ff %s; sign-off reads the return registers' setup at ss %+.1f ps and their hold at ff %+.1f ps from this session's figures; margin %.1f ps on each side" \
    [get_full_name $ours] [get_full_name $ref_ss] [get_full_name $ref_ff] [expr {-$setup_shift}] [expr {-$hold_shift}] $::TOP_ECO_RET_MARGIN_PS]
}

# The router's extraction, with OpenRCX's clock nets laid over it once
# they have been extracted (release 3.0, flow/top/clock_rcx.tcl).
proc mdaq_top_eco_extract {} {
  mdaq_pnr::extract
  mdaq_top_clock_rcx::overlay
}

# The layout as it came, saved before extraction (which drops the router's
# patches): the stage's result when nothing fails.
mdaq_top_save 5_4_eco
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
mdaq_top_constrain_extracted $TOP_SDC
# Release 3.0: OpenRCX's parasitics of the clock nets over the router's
# own (flow/top/clock_rcx.tcl), and the constraints read again on them, so
# that the port references and every clock arrival of this stage are
# those that sign-off's parasitics give.
if {$TOP_R3} {
  mdaq_top_clock_rcx::refresh $out/eco_rcx
  read_sdc $TOP_SDC
  set_propagated_clock [all_clocks]
  mdaq_top_eco_extract
}
# The register from which the constraints count the port budgets
# (at_mean_arrival on the extracted wires, with the three corners loaded).
set port_reference [lindex [at_mean_arrival clk_core] 3]
# Release 2.0: the goals' margins on every check of this session.
if {$TOP_ECO_SETUP_GOAL_PS > 0 || $TOP_ECO_HOLD_GOAL_PS > 0} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {22.0 + $TOP_ECO_SETUP_GOAL_PS}] $clock
    set_clock_uncertainty -hold [expr {8.0 + $TOP_ECO_HOLD_GOAL_PS}] $clock
  }
}
# Counts of what fails: setup and hold ends below 0 at any corner, slew and
# capacitance violations.
proc mdaq_top_eco_failures {} {
  set fail {}
  foreach scene {ss tt ff} {
    foreach side {max min} {
      set wns [worst_slack -$side -scene $scene]
      if {$wns < 0} {
        dict set fail ${scene}_${side} $wns
      }
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  if {$slew > 0} {
    dict set fail slew $slew
  }
  if {$cap > 0} {
    dict set fail capacitance $cap
  }
  return $fail
}

proc mdaq_top_eco_write {file stage} {
  mdaq_top_report::corners $file $stage
  set f [open $file a]
  puts $f "max_slew_violations [sta::max_slew_violation_count]"
  puts $f "max_capacitance_violations [sta::max_capacitance_violation_count]"
  close $f
}

# An end by its name: a pin, or an output port (scan_out in func mode).
proc mdaq_top_eco_end {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    return $pin
  }
  return [get_ports $name]
}

# Hold slack (at scene) and setup slack (at ss) of the worst path to a pin.
proc mdaq_top_eco_slacks {pin scene} {
  set h [find_timing_paths -to $pin -path_delay min -scene $scene]
  set s [find_timing_paths -to $pin -path_delay max -scene ss]
  set hold [expr {[llength $h] ? [get_property [lindex $h 0] slack] : 1e6}]
  set setup [expr {[llength $s] ? [get_property [lindex $s 0] slack] : 1e6}]
  return [list $hold $setup]
}

# Score of a pair of slacks (ps) for the sizing below: hold first. A hold
# miss counts a thousand times a setup miss; where both are met, the
# smaller of the two counts.
proc mdaq_top_eco_score {hold setup} {
  if {$hold < 0} {
    return [expr {1000.0 * $hold + min($setup, 0.0)}]
  }
  return [expr {min($hold, $setup)}]
}

# The names of the buffers that the sizes may change (TOP_ECO_SIZED_MASTERS,
# not dont_touch) with a single load, along a timing path, from its start.
proc mdaq_top_eco_path_buffers {path} {
  set block [ord::get_db_block]
  set bufs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp $::TOP_ECO_SIZED_MASTERS [[$inst getMaster] getName]]} {
      continue
    }
    if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
      continue
    }
    lappend bufs [$inst getName]
  }
  return $bufs
}

# Sizes buffers on the paths of the ends that fail hold at a corner or
# setup at ss (step 3 below). Returns the number of buffers resized.
proc mdaq_top_eco_size_window {sizes} {
  set block [ord::get_db_block]
  set changed 0
  # SLVT cells now, and the most that the sizes below may bring it to
  # (TOP_ECO_SLVT_SHARE_MAX percent of the cells).
  lassign [mdaq_vt_counts] slvt cells
  set slvt_max [expr {int(floor($::TOP_ECO_SLVT_SHARE_MAX / 100.0 * $cells))}]
  # Names first: a path object goes stale once a cell changes.
  set todo {}
  foreach scene {ff tt ss} {
    foreach e [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
      lappend todo [list [get_full_name [get_property $e endpoint]] min $scene]
    }
  }
  foreach e [find_timing_paths -path_delay max -scene ss -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    lappend todo [list [get_full_name [get_property $e endpoint]] max ss]
  }
  foreach item $todo {
    lassign $item end_name side scene
    set hscene [expr {$side eq "min" ? $scene : "ff"}]
    lassign [mdaq_top_eco_slacks [mdaq_top_eco_end $end_name] $hscene] hold setup
    if {$hold >= 0 && $setup >= 0} {
      continue
    }
    # The single-load buffers on the worst path of the failing side.
    set path [lindex [find_timing_paths -to [mdaq_top_eco_end $end_name] -path_delay $side -scene $scene] 0]
    set bufs [mdaq_top_eco_path_buffers $path]
    foreach name $bufs {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      # The size that leaves most of min(hold, setup) in hand, hold first:
      # where hold fails, the size that mends most of it.
      set best $master
      set best_score [mdaq_top_eco_score $hold $setup]
      foreach cand $sizes {
        if {$cand eq $master} {
          continue
        }
        if {[string match *_SL $cand] && ![string match *_SL $master] &&
            ($slvt >= $slvt_max || ![string match $::TOP_ECO_SLVT_ENDS $end_name])} {
          continue
        }
        replace_cell $name $cand
        lassign [mdaq_top_eco_slacks [mdaq_top_eco_end $end_name] $hscene] h s
        set score [mdaq_top_eco_score $h $s]
        if {$score > $best_score + 0.05} {
          set best $cand
          set best_score $score
        }
      }
      replace_cell $name $best
      if {$best ne $master} {
        incr changed
        set slvt [expr {$slvt + [string match *_SL $best] - [string match *_SL $master]}]
        set inst [$block findInst $name]
        mdaq_top_clock::note_net [[$inst findITerm A] getNet]
        mdaq_top_clock::note_net [[$inst findITerm Y] getNet]
      }
      lassign [mdaq_top_eco_slacks [mdaq_top_eco_end $end_name] $hscene] hold setup
      if {$hold >= 0 && $setup >= 0} {
        break
      }
    }
  }
  return $changed
}

# Release 2.1: the worse of the worst setup slack at ss and the worst hold
# slack over the corners, for judging a round of sizes.
proc mdaq_top_eco_round_score {} {
  set hold [worst_slack -min -scene ss]
  foreach scene {tt ff} {
    set hold [expr {min($hold, [worst_slack -min -scene $scene])}]
  }
  return [expr {min([worst_slack -max -scene ss], $hold)}]
}

# The masters of the cells that the sizes may change, and their restoring.
proc mdaq_top_eco_sizes_now {} {
  set sizes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $::TOP_ECO_SIZED_MASTERS $master]} {
      lappend sizes [$inst getName] $master
    }
  }
  return $sizes
}

proc mdaq_top_eco_sizes_restore {sizes} {
  set block [ord::get_db_block]
  foreach {name master} $sizes {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      replace_cell $name $master
      mdaq_top_clock::note_net [[$inst findITerm A] getNet]
      mdaq_top_clock::note_net [[$inst findITerm Y] getNet]
    }
  }
}

# The shift of the strip registers' clock (ps at ss, later positive) that
# suits the inputs into the partitions best. Each such input i has hold
# slack h at ff and setup slack s at ss. A shift d moves s by -d and h by
# d/ratio (ratio: the delay of the delay buffers at ss over ff). Where hold
# still fails, a pad mends it at ratio times its ff delay in setup at ss.
# A shift is judged first by what stays short at ss in all,
# sum of min(0, s - d - ratio * max(0, -(h + d/ratio))), then by the pad
# that hold needs in all, sum of max(0, -(h + d/ratio)); the best is
# returned with a log.
proc mdaq_top_eco_offset {ratio} {
  set pairs {}
  foreach e [find_timing_paths -from [get_ports $::TOP_LANE_INPUTS] -path_delay min -scene ff \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend pairs [list [get_full_name [get_property $e startpoint]] [get_full_name [get_property $e endpoint]] \
      [get_property $e slack]]
  }
  set hs {}
  foreach pair $pairs {
    lassign $pair sp ep h
    set p [lindex [find_timing_paths -from [get_ports $sp] -to [get_pins $ep] -path_delay max -scene ss] 0]
    lappend hs [list $h [get_property $p slack]]
  }
  set best ""
  set log {}
  set steps [expr {int(round(2 * $::TOP_ECO_OFFSET_MAX_PS))}]
  for {set i -$steps} {$i <= $steps} {incr i} {
    set d [expr {$i / 2.0}]
    set short 0.0
    set shorts 0
    set pad 0.0
    set pads 0
    foreach x $hs {
      lassign $x h su
      set need [expr {max(0.0, -($h + $d / $ratio))}]
      set left [expr {$su - $d - $ratio * $need}]
      if {$left < 0} {
        set short [expr {$short + $left}]
        incr shorts
      }
      if {$need > 0} {
        set pad [expr {$pad + $need}]
        incr pads
      }
    }
    if {$i % 10 == 0} {
      lappend log [format "shift %+.1f ps: %d inputs short of setup by %.1f ps in all; %d need %.1f ps of hold pad at ff in all" \
        $d $shorts $short $pads $pad]
    }
    if {$best eq "" || $short > $best_short + 0.5 || (abs($short - $best_short) <= 0.5 && $pad < $best_pad)} {
      set best $d
      set best_short $short
      set best_pad $pad
    }
  }
  lappend log [format "inputs into the partitions: %d; best shift %+.1f ps (%.1f ps short of setup, %.1f ps of hold pad in all)" \
    [llength $hs] $best $best_short $best_pad]
  return [list $best $log]
}

mdaq_top_eco_write $out/reports/5_4_eco.before eco_before
mdaq_top_eco_lane_hold_margin
set edits {}
set fillers_removed 0

# Edits of a routed layout: the wires of the touched nets go, and the nets
# are routed again.
proc mdaq_top_eco_reroute {} {
  mdaq_top_clock::place_legal
  foreach name [lsort -unique $mdaq_top_clock::edited_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set mdaq_top_clock::edited_nets {}
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::TOP_MIN_LAYER -top_routing_layer $::TOP_MAX_LAYER -verbose 0
  mdaq_top_eco_extract
}

# 0. Release 3.0: clock slew at SS. make measure-clock-slew allows 60 ps at
#    every pin of the clock network at every corner; release 3.0's first
#    release layout read up to 62.3 ps at SS on the register tree's upper
#    buffers and on the partition trunk, where the flow had not looked
#    (runs/release_3_0.rst, "Clock slew"). On OpenRCX's parasitics of the
#    clock nets, a clock buffer whose output or any load pin reads more
#    than TOP_ECO_CLOCK_SLEW_PS at ss takes the next larger size: of
#    TOP_CLOCK_BUFFERS and then TOP_CLOCK_ROOT in the register tree, of
#    TOP_ECO_TRUNK_SIZES on the partition trunk. Rounds of all such
#    buffers go on until none is over or none can grow; the nets they
#    touch are routed again and OpenRCX's parasitics taken again. Before
#    the balance (step 1), which then reads the arrivals that the new
#    sizes give.
# The sizes that a clock buffer may take, smallest first: those of
# TOP_ECO_TRUNK_SIZES for a cell of the partition trunk (clock.tcl, kept
# dont-touch), those of the register tree otherwise; none for another
# dont-touch cell.
proc mdaq_top_eco_clock_sizes {inst} {
  if {[string match "${::mdaq_top_clock::stem}_*" [$inst getName]]} {
    return $::TOP_ECO_TRUNK_SIZES
  }
  if {[$inst isDoNotTouch]} {
    return {}
  }
  return [concat $::TOP_CLOCK_BUFFERS [list $::TOP_CLOCK_ROOT]]
}

proc mdaq_top_eco_clock_slew_over {limit} {
  set block [ord::get_db_block]
  set over {}
  foreach name [mdaq_top_clock_rcx::nets] {
    set net [$block findNet $name]
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set index [lsearch -exact [mdaq_top_eco_clock_sizes $inst] [[$inst getMaster] getName]]
    if {$index < 0} {
      continue
    }
    # The net's pins in the timer (by the net, whose name is plain, not by
    # pin names, whose brackets get_pins would read as patterns).
    set snet [get_nets -quiet $name]
    if {[llength $snet] == 0} {
      set snet [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $snet] == 0} {
      error "eco: the timer has no net $name"
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $snet] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      lappend over [list [$inst getName] $index $worst]
    }
  }
  return $over
}

proc mdaq_top_eco_clock_slew {limit max_rounds} {
  set block [ord::get_db_block]
  set log {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set over [mdaq_top_eco_clock_slew_over $limit]
    if {[llength $over] == 0} {
      lappend log "round $round: no clock net over [format %.1f $limit] ps at ss"
      break
    }
    set grown 0
    set stuck {}
    set names {}
    foreach item $over {
      lassign $item name index worst
      set inst [$block findInst $name]
      set sizes [mdaq_top_eco_clock_sizes $inst]
      if {$index + 1 >= [llength $sizes]} {
        lappend stuck [format "%s %.1f" $name $worst]
        continue
      }
      if {$grown == 0} {
        if {!$::fillers_removed} {
          remove_fillers
          set ::fillers_removed 1
        }
        global_route -start_incremental
      }
      mdaq_top_clock::note_net [[$inst findITerm A] getNet]
      mdaq_top_clock::note_net [[$inst findITerm Y] getNet]
      # A trunk cell is dont-touch: the flag is lifted for the swap only.
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells $name] [lindex $sizes [expr {$index + 1}]]
      $inst setDoNotTouch $touch
      lappend names [format "%s %.1f ps, %s to %s" $name $worst [lindex $sizes $index] [lindex $sizes [expr {$index + 1}]]]
      incr grown
    }
    lappend log [format "round %d: %d buffers over %.1f ps, %d grown (%s), at the largest size: %s" \
      $round [llength $over] $limit $grown [expr {[llength $names] ? [join $names ", "] : "none"}] \
      [expr {[llength $stuck] ? [join $stuck ", "] : "none"}]]
    if {$grown == 0} {
      break
    }
    mdaq_top_clock_rcx::drop
    mdaq_top_eco_reroute
    mdaq_top_clock_rcx::refresh $::TOP_BUILD/eco_rcx
  }
  return $log
}

if {$TOP_R3} {
  set slew_log [mdaq_top_eco_clock_slew $TOP_ECO_CLOCK_SLEW_PS 3]
  set f [open $out/reports/5_4_eco.clock_slew w]
  puts $f [join $slew_log \n]
  close $f
  lappend edits "clock slew at ss: [join $slew_log {; }]"
}

# 1. Clock balance, to the offset that suits the inputs into the
#    partitions best on the extracted wires (mdaq_top_eco_offset): a shift
#    of delta ps at ss is a shift of delta / TOP_ECO_PAD_RATIO at ff.
lassign [mdaq_top_clock::difference clk_core ss [dict get $latency SS]] diff text
lassign [mdaq_top_clock::difference clk_core ff [dict get $latency FF]] diff_ff text_ff
lassign [mdaq_top_eco_offset $TOP_ECO_PAD_RATIO] delta offset_log
set target [expr {$diff + $delta}]
set target_ff [expr {$diff_ff + $delta / $TOP_ECO_PAD_RATIO}]
set f [open $out/reports/5_4_eco.offset w]
puts $f [join $offset_log \n]
puts $f [format "balance now %.1f ps at ss, %.1f ps at ff; targets %.1f ps at ss, %.1f ps at ff" \
  $diff $diff_ff $target $target_ff]
close $f
if {abs($delta) > 3.0} {
  remove_fillers
  set fillers_removed 1
  # The clock nets change: OpenRCX's parasitics of them are taken again
  # after the balance.
  mdaq_top_clock_rcx::drop
  lassign [mdaq_top_clock::balance2 clk_core $latency $target $target_ff 4 \
    {global_route -start_incremental} {mdaq_top_eco_reroute}] diff log
  if {$TOP_R3} {
    mdaq_top_clock_rcx::refresh $out/eco_rcx
  }
  lappend edits "clock balance to [format %.1f $target] ps at ss: [lindex $log end]"
} else {
  set log [list "step 0: ss: $text; ff: $text_ff" [format "within 3 ps of the target %.1f ps at ss: no edit" $target]]
}
mdaq_top_clock::write_balance $out/reports/5_4_eco.balance "extracted parasitics" $diff $log

# The return registers' checks as sign-off will read them on this clock
# tree (see mdaq_top_eco_ret_correlation).
set correlation [mdaq_top_eco_ret_correlation clk_core $port_reference]
puts "eco: $correlation"
set f [open $out/reports/5_4_eco.correlation w]
puts $f $correlation
close $f

# 2. Timing repair on the routed layout.
set fail [mdaq_top_eco_failures]
if {[dict size $fail] > 0} {
  puts "eco: failing before repair: $fail"
  if {!$fillers_removed} {
    remove_fillers
    set fillers_removed 1
  }
  # Hold first, alone, on the extracted wires, and routed at once: where
  # an end's hold and setup cannot both be met with whole buffers, hold is
  # mended and setup left a few ps short for step 3's sizes. Inside
  # mdaq_pnr::repair_routed such a round would be undone as a whole, hold
  # misses and all (runs/timing_return_registers.rst).
  if {[dict exists $fail ss_min] || [dict exists $fail tt_min] || [dict exists $fail ff_min]} {
    global_route -start_incremental
    set had {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set had [$inst getName] 1
    }
    mdaq_top_hold_repair -hold_margin 2 -max_buffer_percent $TOP_HOLD_BUFFER_PERCENT -allow_setup_violations
    # The nets of every new buffer lose their wires (mdaq_top_eco_reroute).
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $had [$inst getName]]} {
        foreach it [$inst getITerms] {
          if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] ni {POWER GROUND}} {
            mdaq_top_clock::note_net [$it getNet]
          }
        }
      }
    }
    mdaq_top_eco_reroute
    lappend edits "hold repair on the routed layout: failing before [list $fail], after [list [mdaq_top_eco_failures]]"
    set fail [mdaq_top_eco_failures]
  }
  if {[llength $TOP_HOLD_DONT_USE] > 0} {
    set_dont_use $TOP_HOLD_DONT_USE
  }
  mdaq_pnr::repair_routed 2 2 $TOP_HOLD_BUFFER_PERCENT $TOP_MIN_LAYER $TOP_MAX_LAYER \
    $KIT_PLATFORM/rcx_patterns.rules
  mdaq_top_clock_rcx::overlay
  if {[llength $TOP_HOLD_DONT_USE] > 0} {
    unset_dont_use $TOP_HOLD_DONT_USE
  }
  lappend edits "timing repair on the routed layout: failing before [list $fail], after [list [mdaq_top_eco_failures]]"
}

# 2b. Release 2.1: threshold voltage recovery. SLVT cells on paths with
#    setup to spare take their LVT twin (the same footprint, so the wires
#    stay; flow/common/vt_relax.tcl), for the SLVT share and leakage
#    (doc/plan.rst, section on release 2.1). Before step 3, so that its
#    sizes may again give SLVT buffers to the return registers' paths
#    under TOP_ECO_SLVT_SHARE_MAX.
if {$TOP_R21} {
  set before [mdaq_top_vt_count]
  set relaxed [mdaq_vt_relax $TOP_R21_VT_RELAX_PS $TOP_R21_VT_RELAX_BATCH 0.0 $TOP_R21_VT_SHARE_AIM]
  if {$relaxed > 0 && !$fillers_removed} {
    # The router's last pass below runs only after an edit.
    remove_fillers
    set fillers_removed 1
  }
  lappend edits "threshold voltage recovery: SLVT cells $before before, [mdaq_top_vt_count] after; failing after [list [mdaq_top_eco_failures]]"
}

# 3. Ends that repair left failing, hold at a corner or setup at ss: on
#    the worst path of each, one buffer after another (BUFx2 to BUFx12f,
#    and in release 2.1 the HB delay cells too,
#    LVT or SLVT, single load only) gets the size that leaves most of the
#    smaller of its hold slack (at the failing corner, else ff) and its
#    setup slack at ss. Sizes move delay in steps of a few ps, finer than a
#    whole hold buffer, which at the inputs into the partitions costs setup
#    that their 65% budget does not have.
set fail [mdaq_top_eco_failures]
if {[llength [lsearch -all -inline -regexp [dict keys $fail] {_(min|max)$}]] > 0} {
  if {!$fillers_removed} {
    remove_fillers
    set fillers_removed 1
  }
  # Two rounds: the routes of the first round move the slacks a little.
  # Release 2.1: three rounds (its second round of trial v14 gained 7 ps
  # at the return registers and left them 5 ps short of the goal's
  # margin), and a round that leaves the worse of the worst setup at ss
  # and the worst hold more than 0.5 ps lower than before is taken back.
  for {set round 1} {$round <= ($TOP_R21 ? 3 : 2)} {incr round} {
    global_route -start_incremental
    if {$TOP_R21} {
      set was_score [mdaq_top_eco_round_score]
      set was_sizes [mdaq_top_eco_sizes_now]
    }
    set sized [mdaq_top_eco_size_window $TOP_ECO_HOLD_SIZES]
    set back ""
    if {$TOP_R21 && $sized > 0 && [mdaq_top_eco_round_score] < $was_score - 0.5} {
      mdaq_top_eco_sizes_restore $was_sizes
      set back " (taken back: it left [format %.1f [mdaq_top_eco_round_score]] against [format %.1f $was_score] ps)"
    }
    mdaq_top_eco_reroute
    lappend edits "buffer sizes on failing paths, round $round: $sized buffers resized$back; failing before [list $fail], after [list [mdaq_top_eco_failures]]"
    set fail [mdaq_top_eco_failures]
    if {[llength [lsearch -all -inline -regexp [dict keys $fail] {_(min|max)$}]] == 0} {
      break
    }
  }
}

# 4. Release 3.0: ends short of setup at ss whose hold has room for it at
#    every corner lose hold pads. The hold repair of step 2 pads the
#    inputs into the partitions with whole buffers (about 18 ps at ss and
#    9 ps at ff each, TOP_ECO_PAD_RATIO apart), and the sizes of step 3,
#    which mend hold first, may leave an end with more hold than its goal
#    and less setup. This step and the sizes after it judge hold at the
#    partitions' clock pins without TOP_ECO_LANE_HOLD_EXTRA, on OpenRCX's
#    parasitics of the clock nets (flow/top/clock_rcx.tcl; the first release run of
#    release 3.0 judged it on the router's, which read the partition trunk
#    about 5 ps early at FF, and sign-off then read 2.2 ps of hold where
#    the flow read 9.6: runs/release_3_0.rst, "Correlation"). On the worst setup path of each such end, a single-load
#    buffer whose delay at every corner is below that corner's hold slack
#    of the end (with the goals' margins of this session) less
#    TOP_R3_UNPAD_KEEP_PS is removed, one at a time, the slacks read again
#    after each. Nothing is removed where hold would go short.
# Whether an input port is one whose hold the stage pads.
proc mdaq_top_eco_padded_input {port} {
  foreach pattern $::TOP_ECO_HOLD_INPUTS {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

proc mdaq_top_eco_unpad {keep} {
  set block [ord::get_db_block]
  set removed 0
  set ends {}
  foreach e [find_timing_paths -path_delay max -scene ss -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_full_name [get_property $e endpoint]]
  }
  foreach end_name $ends {
    set last_setup ""
    while {1} {
      set end [mdaq_top_eco_end $end_name]
      set spath [lindex [find_timing_paths -to $end -path_delay max -scene ss] 0]
      if {$spath eq "" || [get_property $spath slack] >= 0} {
        break
      }
      # Only the inputs whose hold the stage pads (TOP_ECO_HOLD_INPUTS),
      # and only while each removal gains setup: the first release run of
      # this step's second version took a buffer off a 298 um path from a
      # partition to a clock gate, which lost 17 ps of setup there.
      set start [get_property $spath startpoint]
      if {![get_property $start is_port] || ![mdaq_top_eco_padded_input [get_full_name $start]]} {
        break
      }
      set setup_now [get_property $spath slack]
      if {$last_setup ne "" && $setup_now <= $last_setup} {
        break
      }
      set last_setup $setup_now
      set holds {}
      foreach scene {ss tt ff} {
        set h [lindex [find_timing_paths -to $end -path_delay min -scene $scene] 0]
        dict set holds $scene [expr {$h eq "" ? 1e6 : [get_property $h slack]}]
      }
      set pick ""
      foreach name [mdaq_top_eco_path_buffers $spath] {
        # Hold pads only: the buffers that hold repair added (hold*).
        if {![string match hold* $name]} {
          continue
        }
        set inst [$block findInst $name]
        # The buffer's delay at each corner, on its own arc.
        set ok 1
        foreach scene {ss tt ff} {
          set arc [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -scene $scene]
          if {$arc eq ""} {
            set ok 0
            break
          }
          set d 0.0
          set at_a ""
          foreach pt [get_property [lindex $arc 0] points] {
            set n [get_full_name [get_property $pt pin]]
            if {$n eq "[$inst getName]/A"} {
              set at_a [get_property $pt arrival]
            } elseif {$n eq "[$inst getName]/Y" && $at_a ne ""} {
              set d [expr {[get_property $pt arrival] - $at_a}]
            }
          }
          if {$d <= 0.0 || [dict get $holds $scene] - $d < $keep} {
            set ok 0
            break
          }
        }
        if {$ok} {
          set pick [$inst getName]
          break
        }
      }
      if {$pick eq ""} {
        break
      }
      set inst [$block findInst $pick]
      mdaq_top_clock::note_net [[$inst findITerm A] getNet]
      mdaq_top_clock::note_net [[$inst findITerm Y] getNet]
      remove_buffers [get_cells $pick]
      incr removed
    }
  }
  return $removed
}

set fail [mdaq_top_eco_failures]
if {$TOP_R3 && [dict exists $fail ss_max]} {
  if {!$fillers_removed} {
    remove_fillers
    set fillers_removed 1
  }
  global_route -start_incremental
  set_clock_uncertainty -hold [expr {8.0 + $TOP_ECO_HOLD_GOAL_PS}] [mdaq_top_eco_lane_pins]
  set unpadded [mdaq_top_eco_unpad $TOP_R3_UNPAD_KEEP_PS]
  mdaq_top_eco_reroute
  lappend edits "hold pads taken out of ends short of setup: $unpadded buffers removed; failing before [list $fail], after [list [mdaq_top_eco_failures]]"
  # One more round of step 3's sizes on what still fails, taken back if it
  # leaves the worse of the worst setup and hold more than 0.5 ps lower.
  set fail [mdaq_top_eco_failures]
  if {$unpadded > 0 && [llength [lsearch -all -inline -regexp [dict keys $fail] {_(min|max)$}]] > 0} {
    global_route -start_incremental
    set was_score [mdaq_top_eco_round_score]
    set was_sizes [mdaq_top_eco_sizes_now]
    set sized [mdaq_top_eco_size_window $TOP_ECO_HOLD_SIZES]
    set back ""
    if {$sized > 0 && [mdaq_top_eco_round_score] < $was_score - 0.5} {
      mdaq_top_eco_sizes_restore $was_sizes
      set back " (taken back: it left [format %.1f [mdaq_top_eco_round_score]] against [format %.1f $was_score] ps)"
    }
    mdaq_top_eco_reroute
    lappend edits "buffer sizes after the pads' removal: $sized buffers resized$back; failing before [list $fail], after [list [mdaq_top_eco_failures]]"
  }
  mdaq_top_eco_lane_hold_margin
}

if {$fillers_removed} {
  filler_placement $TOP_FILL
  global_connect
  check_placement -verbose -report_file_name $out/reports/5_4_eco.check
  # One more pass of the router over the edited layout restores the patches
  # that extraction dropped; the result is saved before extraction.
  detailed_route -bottom_routing_layer $TOP_MIN_LAYER -top_routing_layer $TOP_MAX_LAYER \
    -output_drc $out/reports/5_4_eco.drc.rpt -verbose 1
  # Markers that the router left next to the edits, as its checker finds
  # them afresh (the final stage's check), are mended in place.
  for {set i 1} {$i <= 3} {incr i} {
    mdaq_pnr::check_drc $out/reports/5_4_eco.drc.rpt
    set n [mdaq_top_report::drc_count $out/reports/5_4_eco.drc.rpt]
    puts "eco: the router's check finds $n markers"
    if {$n == 0} {
      break
    }
    set left [mdaq_pnr::finish_route]
    puts "eco: the router's finishing pass left $left markers"
  }
  mdaq_top_save 5_4_eco
  mdaq_pnr::extract
  # The last routing pass may move clock wires: the report below reads
  # OpenRCX's parasitics of the clock nets as they now stand.
  if {$TOP_R3} {
    mdaq_top_clock_rcx::refresh $out/eco_rcx
  }
} else {
  mdaq_pnr::check_drc $out/reports/5_4_eco.drc.rpt
}

set f [open $out/reports/5_4_eco.edits w]
if {[llength $edits] == 0} {
  puts $f "nothing failed on the extracted layout: no edit; 5_4_eco is 5_3_fill"
} else {
  puts $f [join $edits \n]
}
close $f

mdaq_top_eco_write $out/reports/5_4_eco.summary eco
mdaq_top_report::clocks $out/reports/5_4_eco.clocks $latency
mdaq_top_report::paths $out/reports/5_4_eco.paths 40
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/5_4_eco.hold.rpt
puts "eco: done"
