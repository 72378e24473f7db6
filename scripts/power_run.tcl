# Power of a routed design with the activity of one bench run, for
# scripts/power_ratio.py. Runs in openroad (ODB or DEF) or in sta (Verilog
# netlist only):
#
#   env POWER_LIBS="a.lib b.lib ..." POWER_ODB=final.odb \
#       POWER_SPEF=TT.spef POWER_SDC=constraints/mdaq_lane/func.sdc \
#       POWER_VCD=idle.vcd POWER_SCOPE=mdaq_lane_tb/dut POWER_RUN=idle \
#       POWER_OUT=build/power/lane_idle.rpt openroad -exit -no_init scripts/power_run.tcl
#
# Inputs (environment):
#   POWER_LIBS     Liberty files of one corner (typical), space-separated
#   POWER_ODB      routed database, or
#   POWER_DEF      routed DEF with POWER_LEFS (technology LEF first), or
#   POWER_VERILOG  final netlist with POWER_TOP (sta, or no layout at hand)
#   POWER_SPEF     parasitics of that layout
#   POWER_SDC      the mode's SDC: clocks, port drivers and loads
#   POWER_VCD      the bench run's VCD; POWER_SCOPE the design's scope in it
#                  (the instance path of the design, with / between levels)
#   POWER_OUT      the report written here
#   POWER_RUN      the run's name, written into the report (default: the VCD's name)
#   POWER_MACROS   glob patterns of macro and block cells
#                  (default: fakeregfile_* mdaq_lane)
#   POWER_MIN_ANNOTATED  least share of pins with activity from the VCD, in
#                  percent (default 90); below it the script fails
#   POWER_INSTANCES  if set, a table of every leaf instance is written there
#                  (tab-separated: instance, cell, clock, internal_w,
#                  switching_w, leakage_w, total_w; clock is 1 where an output
#                  pin of the instance carries a clock), for
#                  scripts/power_breakdown.py
#
# The report holds OpenSTA's report_power table, the activity annotation
# counts, and one summary line that power_ratio.py reads:
#   power_run: run NAME total_w T macro_w M stdcell_w S annotated_pct A
# stdcell_w is the sum of the instance powers of every leaf instance whose
# cell is not a macro. Clock pins fed straight from a clock port take the
# SDC's clock rate; every pin that the VCD names takes the VCD's activity,
# gated clocks included, so a run with stopped gates shows it. A pin that the
# VCD does not name takes OpenSTA's propagated estimate, so a VCD with only
# the design's ports (an RTL run) falls under POWER_MIN_ANNOTATED and fails.
# Exits 0 when the report is written, 1 with a message otherwise.

proc power_run_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc power_run_need {name} {
  set value [power_run_env $name]
  if {$value eq ""} {
    error "$name is not set"
  }
  return $value
}

proc power_run_file {path} {
  if {![file isfile $path]} {
    error "missing file: $path"
  }
  return $path
}

proc power_run_main {} {
  set libs [power_run_need POWER_LIBS]
  set sdc [power_run_file [power_run_need POWER_SDC]]
  set spef [power_run_file [power_run_need POWER_SPEF]]
  set vcd [power_run_file [power_run_need POWER_VCD]]
  set scope [power_run_need POWER_SCOPE]
  set out [power_run_need POWER_OUT]
  set run [power_run_env POWER_RUN [file rootname [file tail $vcd]]]
  set macros [power_run_env POWER_MACROS "fakeregfile_* mdaq_lane"]
  set least [power_run_env POWER_MIN_ANNOTATED 90]

  # The kit's Liberty has timing groups on output pins that the reader
  # reports and skips.
  catch {suppress_message STA 1212}
  foreach lib $libs {
    read_liberty [power_run_file $lib]
  }
  if {[power_run_env POWER_ODB] ne ""} {
    read_db [power_run_file [power_run_env POWER_ODB]]
    set layout [power_run_env POWER_ODB]
  } elseif {[power_run_env POWER_DEF] ne ""} {
    foreach lef [power_run_need POWER_LEFS] {
      read_lef [power_run_file $lef]
    }
    read_def [power_run_file [power_run_env POWER_DEF]]
    set layout [power_run_env POWER_DEF]
  } else {
    read_verilog [power_run_file [power_run_need POWER_VERILOG]]
    link_design [power_run_need POWER_TOP]
    set layout [power_run_env POWER_VERILOG]
  }
  # The SPEF names its hierarchy divider in its header; the reader takes
  # that divider while it reads.
  set divider "/"
  set stream [open $spef r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> found]} {
      set divider $found
      break
    }
  }
  close $stream
  if {$divider ne "/" && [info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  } else {
    read_spef $spef
  }
  read_sdc $sdc
  if {[llength [all_clocks]] == 0} {
    error "the SDC $sdc defines no clock"
  }
  read_vcd -scope $scope $vcd

  set annotation [sta::with_output_to_variable text {report_activity_annotation}]
  set counts [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      dict set counts $origin $count
    }
  }
  if {![dict exists $counts unannotated]} {
    error "report_activity_annotation gave no 'unannotated' count:\n$text"
  }
  set from_vcd [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
  set pins 0
  dict for {origin count} $counts {
    incr pins $count
  }
  set annotated_pct [expr {$pins ? 100.0 * $from_vcd / $pins : 0.0}]

  set total 0.0
  set macro 0.0
  set scene [sta::cmd_scene]
  set table ""
  if {[power_run_env POWER_INSTANCES] ne ""} {
    file mkdir [file dirname [power_run_env POWER_INSTANCES]]
    set table [open [power_run_env POWER_INSTANCES] w]
    puts $table "instance\tcell\tclock\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  }
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set parts [sta::instance_power $inst $scene]
    set watts [lindex $parts 3]
    if {![string is double -strict $watts]} {
      error "no power for instance [get_full_name $inst] ($cell)"
    }
    if {$table ne ""} {
      set clock 0
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
          set clock 1
          break
        }
      }
      puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $clock {*}$parts] \t]
    }
    set total [expr {$total + $watts}]
    foreach pattern $macros {
      if {[string match $pattern $cell]} {
        set macro [expr {$macro + $watts}]
        break
      }
    }
  }
  if {$table ne ""} {
    close $table
  }
  puts [format "power_run: run %s, total %.4g mW, macros %.4g mW (their Liberty power only), standard cells %.4g mW, %.2f %% of %d pins annotated from the VCD" \
          $run [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {($total - $macro) * 1e3}] $annotated_pct $pins]
  if {$annotated_pct < $least} {
    error [format "only %.2f %% of the pins take their activity from the VCD (least %s %%): wrong scope, or a VCD without the cells' pins" $annotated_pct $least]
  }
  file mkdir [file dirname $out]
  set stream [open $out w]
  puts $stream "# Written by scripts/power_run.tcl. Generated file."
  puts $stream "# run $run; layout $layout; spef $spef; sdc $sdc"
  puts $stream "# vcd $vcd, scope $scope"
  puts $stream "# liberty: $libs"
  puts $stream "# clocks (name, period in the SDC's time unit): [join [lmap clock [all_clocks] {format {%s %s} [get_name $clock] [get_property $clock period]}] {, }]"
  close $stream
  report_power -digits 4 >> $out
  set stream [open $out a]
  puts $stream "# activity annotation: [join [lmap {origin count} $counts {format {%s %s} $origin $count}] {, }] pins"
  puts $stream [format "power_run: run %s total_w %.6e macro_w %.6e stdcell_w %.6e annotated_pct %.2f" \
                  $run $total $macro [expr {$total - $macro}] $annotated_pct]
  close $stream
  puts "power_run: report written: $out"
}

if {[catch {power_run_main} message]} {
  puts "power_run: ERROR: $message"
  exit 1
}
exit 0
