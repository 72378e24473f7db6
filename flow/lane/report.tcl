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

  # The count worst setup paths, one line each: slack (ps), logic depth
  # (cells between the launching register or port and the end), start and
  # end; paths that start at the ports in skip are left out.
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

  # Worst and total negative slack (setup and hold) over the loaded
  # corners, and the count of instances that are not macros. It gives no
  # area.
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

  # Utilization as the requirement counts it (and as
  # scripts/floorplan_figures.py reads it from the DEF): the area of the
  # standard cells, taps included, fill and decap cells (class CORE SPACER)
  # left out, plus the area of the macros inside the core, over the core.
  # The core is the box around the rows. Writes the figures to FILE and
  # fails when the share is above MAX (a fraction, 0.63 for 63%).
  proc utilization {file max} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x0 {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 eq ""} {
      error "mdaq_lane_report: the design has no rows, so the core is not known"
    }
    set core [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set box [$inst getBBox]
      if {[$master isBlock]} {
        set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$w > 0 && $h > 0} {
          set macros [expr {$macros + double($w) * $h / $dbu / $dbu}]
        }
      } else {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
      }
    }
    set util [expr {($cells + $macros) / $core}]
    set f [open $file w]
    puts $f "core_area_um2 [format %.1f $core]"
    puts $f "cells_with_taps $count"
    puts $f "cell_area_with_taps_um2 [format %.1f $cells]"
    puts $f "macro_area_um2 [format %.1f $macros]"
    puts $f "utilization_pct [format %.2f [expr {100.0 * $util}]]"
    puts $f "limit_pct [format %.2f [expr {100.0 * $max}]]"
    close $f
    puts "utilization: [format %.2f [expr {100.0 * $util}]]% of a\
      [format %.1f $core] um2 core (limit [format %.2f [expr {100.0 * $max}]]%)"
    if {$util > $max} {
      error "mdaq_lane_report: utilization [format %.2f [expr {100.0 * $util}]]%\
        is above [format %.2f [expr {100.0 * $max}]]%: size flow/lane/outline.tcl anew"
    }
    return $util
  }
}
