# Timing of the final mdaq_top at one corner, and its SPEF.
#
#   env MDAQ_CORNER=SS MDAQ_MODE=func tools/hooks/pnr.sh flow/top/final_corner.tcl
#   (then TT and FF, and each corner again with MDAQ_MODE=shift)
#
# One corner is loaded in the session, as sign-off times it: the kit's
# Liberty of that corner and the partition's view of the same corner
# (build/lane/views/mdaq_lane_CORNER.lib). Parasitics are extracted from
# the final layout with the platform's rules (rcx_patterns.rules, which
# hold one process corner: the three SPEF files carry the same
# parasitics), and the func session writes them as
# build/top/6_final_CORNER.spef. The mode's committed constraints are read
# as sign-off reads them (without ::MDAQ_SCAN_FREE, so that its case
# analysis holds).
#
# Writes build/top/reports/6_final_CORNER_MODE.summary (worst and total
# negative slack of setup and hold, slew and capacitance violations), the
# worst paths, and in func 6_final_CORNER.clocks (clock arrival at the
# strip's registers and at the partitions' pins, largest clock slew).

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl
source flow/top/report.tcl
source flow/top/clock.tcl

set corner $::env(MDAQ_CORNER)
if {$corner ni {SS TT FF}} {
  error "final_corner: MDAQ_CORNER must be SS, TT or FF, not $corner"
}
set mode $::env(MDAQ_MODE)
if {$mode ni {func shift}} {
  error "final_corner: MDAQ_MODE must be func or shift, not $mode"
}
set out $TOP_BUILD
file mkdir $out/reports
set_thread_count $TOP_THREADS

mdaq_top_read_final $corner
set latency [mdaq_top_clock::read_latency $out/lane_latency.txt]

set ::clock_tree_built 1
read_sdc constraints/mdaq_top/$mode.sdc
set_propagated_clock [all_clocks]
mdaq_top_set_rc
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
mdaq_top_constrain_extracted constraints/mdaq_top/$mode.sdc
if {$mode eq "func"} {
  write_spef $out/6_final_$corner.spef
}

set scene_name [[lindex [sta::scenes] 0] name]
set f [open $out/reports/6_final_${corner}_$mode.summary w]
puts $f "stage final, corner $corner, mode $mode, parasitics extracted (rcx_patterns.rules)"

proc mdaq_top_final_mode {f mode corner} {
  set out $::TOP_BUILD
  foreach {key side} {setup max hold min} {
    puts $f [format "%s_%s_wns_ps %.1f" $mode $key [worst_slack -$side]]
    puts $f [format "%s_%s_tns_ps %.1f" $mode $key [total_negative_slack -$side]]
  }
  puts $f "${mode}_max_slew_violations [sta::max_slew_violation_count]"
  puts $f "${mode}_max_capacitance_violations [sta::max_capacitance_violation_count]"
  mdaq_top_report::paths $out/reports/6_final_${corner}_$mode.paths 40
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    -digits 1 > $out/reports/6_final_${corner}_$mode.timing.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} \
    -digits 1 > $out/reports/6_final_${corner}_$mode.hold.rpt
}

mdaq_top_final_mode $f $mode $corner
close $f

# Clocks, in the functional mode.
if {$mode eq "func"} {
set c [open $out/reports/6_final_$corner.clocks w]
puts $c "# Clock arrival (ps, midway between early and late) at $corner, on extracted parasitics."
foreach clock {clk_core clk_fab} {
  set values [dict values [dict get [::clock_arrival::sinks $clock] $scene_name]]
  set lo [tcl::mathfunc::min {*}$values]
  set hi [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $c [format "%s registers %d min_ps %.1f max_ps %.1f mean_ps %.1f spread_ps %.1f" \
    $clock [llength $values] $lo $hi $mean [expr {$hi - $lo}]]
  if {$clock eq "clk_core"} {
    set pins [mdaq_top_clock::lane_arrivals clk_core $scene_name]
    set pmean [mdaq_top_clock::mean $pins]
    set ins [dict get $latency $corner]
    puts $c [format "clk_core partition_pins min_ps %.1f max_ps %.1f mean_ps %.1f insertion_ps %.1f registers_minus_partition_registers_ps %.1f" \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $pmean $ins [expr {$mean - ($pmean + $ins)}]]
  }
}
# Slew at every input pin of the clock network: register and gate clock
# pins, the tree's buffers, the partitions' clock pins.
set worst 0.0
set worst_pin ""
set count 0
set over 0
# Every input pin that carries a clock (sta::is_clock), as make
# measure-clock-slew reads them: up to release 3.0's first release run this
# loop took is_clock of get_property, which holds for the registers' clock
# pins alone, and read 53.5 ps at SS where the buffers of the tree read 62.3.
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  incr count
  set s [get_property $pin slew_max]
  if {$s > 60.0} {
    incr over
  }
  if {$s > $worst} {
    set worst $s
    set worst_pin [get_full_name $pin]
  }
}
puts $c [format "clock_input_pins %d worst_slew_ps %.1f at %s; pins over 60 ps: %d" $count $worst $worst_pin $over]
close $c
}

puts "final_corner: $corner $mode done"
