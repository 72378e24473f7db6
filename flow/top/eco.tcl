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
#   summary   the same figures after the ECO
#   clocks    clock arrival and slew after the ECO
#   edits     what the stage changed, or that it changed nothing
#   drc       the router's check of the result
#
# What it does, in order, each step only where something fails:
#   1. The clk_core trees are balanced again at the slow and fast corners on the
#      extracted wires (clock.tcl), to the offset that leaves the inputs
#      into the partitions least short of setup at SS and hold at FF
#      together (mdaq_top_eco_offset): the routed register tree came out about
#      25 ps faster than its global-route estimate in the runs of 2026-12-24, which
#      the hold of every input into a partition feels. A delay buffer is
#      added to or taken off a chain next to the clock pin; the wires of the
#      nets it touches are removed and routed again.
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
# Correlation with sign-off at the partitions' clock pins: on the routed top
# of a run on 2026-12-24 (10:44), sign-off read the partition trunk 12.5 ps slower at
# FF than this flow's extraction (rcx_patterns.rules) reads it (the hold of
# ret1_data[10] into g_lane[0]: -17.0 ps against -4.5 ps), and the setup of
# the inputs into the partitions at SS 14 ps better. Checks captured at the
# partitions' clock pins therefore get TOP_ECO_LANE_HOLD_EXTRA ps of hold
# uncertainty on top of the constraints' 8 ps, in this session only, so
# that the ECO mends their hold as sign-off will read it.
proc mdaq_top_eco_lane_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::TOP_LANE_CELL} {
      lappend pins "[$inst getName]/clk_core"
    }
  }
  set_clock_uncertainty -hold [expr {8.0 + $::TOP_ECO_LANE_HOLD_EXTRA}] [get_pins $pins]
  # The return registers and their clock gates (mdaq_top g_ret): sign-off,
  # with one corner loaded, takes another reference register for the port
  # budgets than this session, with three (at_mean_arrival), and reads
  # these ends some ps towards setup or hold (by 9 ps and by -13 ps on two
  # builds of 2026-12-24): their checks get TOP_ECO_RET_HOLD_EXTRA and
  # TOP_ECO_RET_SETUP_EXTRA ps of extra uncertainty (late.tcl), which may be
  # below 0. A hold margin alone (the run of 17:20) made the hold repair
  # break setup in this session, and its rounds were undone.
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
  set_clock_uncertainty -hold [expr {8.0 + $::TOP_ECO_RET_HOLD_EXTRA}] [get_pins $ret_pins]
  set_clock_uncertainty -setup [expr {22.0 + $::TOP_ECO_RET_SETUP_EXTRA}] [get_pins $ret_pins]
}

# The layout as it came, saved before extraction (which drops the router's
# patches): the stage's result when nothing fails.
mdaq_top_save 5_4_eco
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
mdaq_pnr::extract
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

# Sizes buffers on the paths of the ends that fail hold at a corner or
# setup at ss (step 3 below). Returns the number of buffers resized.
proc mdaq_top_eco_size_window {sizes} {
  set block [ord::get_db_block]
  set changed 0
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
    lassign [mdaq_top_eco_slacks [get_pins $end_name] $hscene] hold setup
    if {$hold >= 0 && $setup >= 0} {
      continue
    }
    # The single-load buffers on the worst path of the failing side.
    set bufs {}
    set path [lindex [find_timing_paths -to [get_pins $end_name] -path_delay $side -scene $scene] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
        continue
      }
      if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
        continue
      }
      lappend bufs [$inst getName]
    }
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
        replace_cell $name $cand
        lassign [mdaq_top_eco_slacks [get_pins $end_name] $hscene] h s
        set score [mdaq_top_eco_score $h $s]
        if {$score > $best_score + 0.05} {
          set best $cand
          set best_score $score
        }
      }
      replace_cell $name $best
      if {$best ne $master} {
        incr changed
        set inst [$block findInst $name]
        mdaq_top_clock::note_net [[$inst findITerm A] getNet]
        mdaq_top_clock::note_net [[$inst findITerm Y] getNet]
      }
      lassign [mdaq_top_eco_slacks [get_pins $end_name] $hscene] hold setup
      if {$hold >= 0 && $setup >= 0} {
        break
      }
    }
  }
  return $changed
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
  for {set i -100} {$i <= 100} {incr i} {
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
  detailed_placement
  foreach name [lsort -unique $mdaq_top_clock::edited_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set mdaq_top_clock::edited_nets {}
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::TOP_MIN_LAYER -top_routing_layer $::TOP_MAX_LAYER -verbose 0
  mdaq_pnr::extract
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
  lassign [mdaq_top_clock::balance2 clk_core $latency $target $target_ff 4 \
    {global_route -start_incremental} {mdaq_top_eco_reroute}] diff log
  lappend edits "clock balance to [format %.1f $target] ps at ss: [lindex $log end]"
} else {
  set log [list "step 0: ss: $text; ff: $text_ff" [format "within 3 ps of the target %.1f ps at ss: no edit" $target]]
}
mdaq_top_clock::write_balance $out/reports/5_4_eco.balance "extracted parasitics" $diff $log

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
  # mdaq_pnr::repair_routed such a round is undone as a whole (the run of
  # 2026-12-24 17:30: 15,576 hold buffers mended 2,291 ends and left setup
  # at -3.6 ps; undone, it left hold at -54 ps at FF).
  if {[dict exists $fail ss_min] || [dict exists $fail tt_min] || [dict exists $fail ff_min]} {
    global_route -start_incremental
    set had {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set had [$inst getName] 1
    }
    repair_timing -hold -hold_margin 2 -max_buffer_percent $TOP_HOLD_BUFFER_PERCENT -allow_setup_violations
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
  mdaq_pnr::repair_routed 2 2 $TOP_HOLD_BUFFER_PERCENT $TOP_MIN_LAYER $TOP_MAX_LAYER \
    $KIT_PLATFORM/rcx_patterns.rules
  lappend edits "timing repair on the routed layout: failing before [list $fail], after [list [mdaq_top_eco_failures]]"
}

# 3. Ends that repair left failing, hold at a corner or setup at ss: on
#    the worst path of each, one buffer after another (BUFx2 to BUFx12f,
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
  for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    set sized [mdaq_top_eco_size_window $TOP_ECO_HOLD_SIZES]
    mdaq_top_eco_reroute
    lappend edits "buffer sizes on failing paths, round $round: $sized buffers resized; failing before [list $fail], after [list [mdaq_top_eco_failures]]"
    set fail [mdaq_top_eco_failures]
    if {[llength [lsearch -all -inline -regexp [dict keys $fail] {_(min|max)$}]] == 0} {
      break
    }
  }
}

# 4. Ends that sign-off's slack check found failing on this stage's
#    result, with the edit that mends them, found by query on this
#    session's worst path: {end pin, side, cell now, new cell}. The last
#    buffer of the hold repairs (hold*) on the path that has the cell now
#    gets the new cell. Sign-off (--only slack, 2026-12-24 17:50, on the
#    result of this stage with steps 1 to 3 as above): ret0_valid[0] into
#    g_ret[0].valid0_q missed setup at SS by 0.7 ps and held at FF with
#    9.0 ps to spare; the only failing end. On its path, behind the input
#    buffer that drives ten loads, a hold BUFx4 took 42.1 ps at SS and the
#    last hold BUFx2 23.6 ps. At a load of about 1 fF the BUFx4 is the
#    slower cell: made BUFx4 in a trial (18:06), the last buffer took
#    31.4 ps and the end missed by 9.2 ps. The BUFx4 becomes a BUFx2.
set signoff_edits {
  {g_ret\[0\].valid0_q$_SDFF_PP0_/D max BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}
foreach edit $signoff_edits {
  lassign $edit end side cell_now cell
  set pin [get_pins -quiet $end]
  if {[llength $pin] != 1} {
    error "eco: sign-off edit: no pin $end"
  }
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scene ss] 0]
  set target ""
  foreach point [get_property $path points] {
    set p [get_property $point pin]
    if {[get_property $p is_port] || [get_property $p direction] ne "output"} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $p instance]]]
    if {$inst ne "NULL" && [string match hold* [$inst getName]] && [[$inst getMaster] getName] eq $cell_now} {
      set target $inst
    }
  }
  if {$target eq ""} {
    # A rebuilt layout may route the end otherwise: the edit is then left
    # out, and said so; the sign-off run judges the result.
    lappend edits "sign-off edit left out: no hold buffer $cell_now on the worst path to $end"
    continue
  }
  if {!$fillers_removed} {
    remove_fillers
    set fillers_removed 1
  }
  global_route -start_incremental
  set was [[$target getMaster] getName]
  replace_cell [$target getName] $cell
  mdaq_top_clock::note_net [[$target findITerm A] getNet]
  mdaq_top_clock::note_net [[$target findITerm Y] getNet]
  mdaq_top_eco_reroute
  lappend edits "sign-off edit: [$target getName] from $was to $cell on the path to $end; failing after [list [mdaq_top_eco_failures]]"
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
