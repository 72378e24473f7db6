# Timing report procedures used by the lane's stages.
#
#   mdaq_lane_report::paths FILE N [SKIP]
#                                    the N worst setup paths, one line each:
#                                    slack (ps), logic depth (cells between
#                                    the launching register or port and the
#                                    end), start and end; paths that start at
#                                    the ports in SKIP are left out.
#   mdaq_lane_report::summary FILE   worst and total negative slack (setup
#                                    and hold), cell count and area.

namespace eval mdaq_lane_report {
  proc depth {path_end} {
    set n 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        incr n
      }
    }
    # The launching register's output counts as no logic level.
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
      incr n -1
    }
    return $n
  }

  proc paths {file count {skip {}}} {
    set ends [find_timing_paths -path_delay max \
      -group_path_count [expr {$count * 50}] -endpoint_path_count 1 -sort_by_slack]
    set f [open $file w]
    puts $f [format "%-9s %-6s %-60s %s" slack_ps depth start end]
    set i 0
    foreach e $ends {
      if {$i >= $count} {
        break
      }
      if {[get_full_name [get_property $e startpoint]] in $skip} {
        continue
      }
      puts $f [format "%-9.1f %-6d %-60s %s" [get_property $e slack] \
        [depth $e] [get_full_name [get_property $e startpoint]] \
        [get_full_name [get_property $e endpoint]]]
      incr i
    }
    close $f
  }

  proc summary {file stage} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        incr cells
      }
    }
    set f [open $file w]
    puts $f "stage $stage"
    foreach {key side} {setup max hold min} {
      set wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
      set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
      puts $f "${key}_wns_ps [format %.1f $wns]"
      puts $f "${key}_tns_ps [format %.1f $tns]"
    }
    puts $f "instances_without_macros $cells"
    close $f
  }
}
