# Timing report procedures of the top's stages.
#
#   mdaq_top_report::summary FILE STAGE   worst and total negative slack
#                                         (setup, hold), cells, area
#   mdaq_top_report::paths FILE N         the N worst setup endpoints, one
#                                         line each: slack (ps), logic
#                                         depth, wire length (um) along the
#                                         path, start, end
#   mdaq_top_report::groups FILE          worst setup slack of each unit of
#                                         the top, by the endpoint's name

namespace eval mdaq_top_report {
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
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
      incr n -1
    }
    return $n
  }

  # Manhattan length of the path's hops, from pin to pin, in um.
  proc span {path_end} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set len 0.0
    set last ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set xy [pin_xy $block $pin]
      if {$xy ne "" && $last ne ""} {
        set len [expr {$len + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
      }
      if {$xy ne ""} {
        set last $xy
      }
    }
    return [expr {$len / $dbu}]
  }

  proc pin_xy {block pin} {
    if {[get_property $pin is_port]} {
      set bterm [$block findBTerm [get_full_name $pin]]
      if {$bterm eq "NULL"} {
        return ""
      }
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL"} {
      return ""
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc paths {file count} {
    set ends [find_timing_paths -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    set f [open $file w]
    puts $f [format "%-9s %-6s %-8s %-60s %s" slack_ps depth wire_um start end]
    set i 0
    foreach e $ends {
      if {$i >= $count} {
        break
      }
      puts $f [format "%-9.1f %-6d %-8.1f %-60s %s" [get_property $e slack] \
        [depth $e] [span $e] [get_full_name [get_property $e startpoint]] \
        [get_full_name [get_property $e endpoint]]]
      incr i
    }
    close $f
  }

  # Worst setup slack by unit: the first part of the endpoint's name
  # (u_rc, u_iss, ...), or the port's prefix.
  proc groups {file} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 50]
    array set worst {}
    array set count {}
    foreach e $ends {
      set name [string map {\\ {}} [get_full_name [get_property $e endpoint]]]
      # The unit: the name up to its first '.', '/', '$' or '['.
      regexp {^([^./$\[]+)} $name -> unit
      set slack [get_property $e slack]
      if {![info exists worst($unit)] || $slack < $worst($unit)} {
        set worst($unit) $slack
      }
      incr count($unit)
    }
    set f [open $file w]
    puts $f [format "%-24s %-10s %s" unit worst_ps endpoints_under_50ps]
    foreach unit [lsort [array names worst]] {
      puts $f [format "%-24s %-10.1f %d" $unit $worst($unit) $count($unit)]
    }
    close $f
  }

  proc summary {file stage} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
      set m [$inst getMaster]
      if {[$m isBlock] || [string match TAPCELL* [$m getName]]} {
        continue
      }
      incr cells
      set area [expr {$area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
    }
    set f [open $file w]
    puts $f "stage $stage"
    foreach {key side} {setup max hold min} {
      set wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
      set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
      puts $f "${key}_wns_ps [format %.1f $wns]"
      puts $f "${key}_tns_ps [format %.1f $tns]"
    }
    puts $f "cells_without_partitions_and_taps $cells"
    puts $f "cell_area_um2 [format %.1f $area]"
    close $f
  }
}
