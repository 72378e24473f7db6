# Report procedures of the stages from the clock tree on (mdaq_top_report,
# beside those of flow/top/report.tcl, which placement reads). Sourced after
# flow/top/report.tcl.

# Reports of the stages after placement, with the corners of corners.tcl
# loaded (ss, tt, ff).
#
#   mdaq_top_report::corners FILE STAGE   worst and total negative slack,
#                                         setup and hold, at each corner;
#                                         cells and area
#   mdaq_top_report::clocks FILE LATENCY  clock arrival at the strip's
#                                         registers and at the partitions'
#                                         clock pins, at each corner, against
#                                         the partition's insertion delay
#                                         (LATENCY: dict of corner and ps);
#                                         the largest clock slew
namespace eval mdaq_top_report {
  variable scenes {ss tt ff}

  proc corners {file stage} {
    variable scenes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
      set m [$inst getMaster]
      if {[$m isBlock] || [string match TAPCELL* [$m getName]] || [string match FILLER* [$m getName]]} {
        continue
      }
      incr cells
      set area [expr {$area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
    }
    set f [open $file w]
    puts $f "stage $stage"
    foreach scene $scenes {
      foreach {key side} {setup max hold min} {
        set wns [worst_slack -$side -scene $scene]
        set tns [total_negative_slack -$side -scene $scene]
        puts $f [format "%s_%s_wns_ps %.1f" $scene $key $wns]
        puts $f [format "%s_%s_tns_ps %.1f" $scene $key $tns]
      }
    }
    puts $f "cells_without_partitions_taps_fillers $cells"
    puts $f "cell_area_um2 [format %.1f $area]"
    close $f
  }

  proc stats {values} {
    set lo [tcl::mathfunc::min {*}$values]
    set hi [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $lo $hi $mean]
  }

  proc clocks {file latency} {
    variable scenes
    set f [open $file w]
    puts $f "# Clock arrival (ps, midway between early and late) at the strip's rising-edge"
    puts $f "# registers and at the partitions' clock pins; the partitions' registers see"
    puts $f "# the pin's arrival plus the partition's insertion delay (lane_latency.txt)."
    foreach clock {clk_core clk_fab} {
      set found [::clock_arrival::sinks $clock]
      foreach scene $scenes {
        if {![dict exists $found $scene]} {
          puts $f "$clock $scene no propagated arrival"
          continue
        }
        set values [dict values [dict get $found $scene]]
        lassign [stats $values] lo hi mean
        puts $f [format "%s %s registers %d min_ps %.1f max_ps %.1f mean_ps %.1f spread_ps %.1f" \
          $clock $scene [llength $values] $lo $hi $mean [expr {$hi - $lo}]]
        if {$clock eq "clk_core"} {
          set pins [mdaq_top_clock::lane_arrivals clk_core $scene]
          lassign [stats $pins] plo phi pmean
          set ins [dict get $latency [string toupper $scene]]
          puts $f [format "%s %s partition_pins min_ps %.1f max_ps %.1f mean_ps %.1f insertion_ps %.1f registers_minus_partition_registers_ps %.1f" \
            $clock $scene $plo $phi $pmean $ins [expr {$mean - ($pmean + $ins)}]]
        }
      }
    }
    # Largest slew at an input pin of the clock network (register and gate
    # clock pins, the tree's buffers, the partitions' clock pins), the
    # largest of the loaded corners.
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
        continue
      }
      incr count
      set s [get_property $pin slew_max]
      if {$s > $worst} {
        set worst $s
        set worst_pin [get_full_name $pin]
      }
    }
    puts $f [format "clock_input_pins %d worst_slew_ps %.1f at %s (largest of the corners %s)" \
      $count $worst $worst_pin $scenes]
    close $f
  }
}

namespace eval mdaq_top_report {
  # The text of a report that a stage has just had written. A report that
  # is missing or cannot be read is an error: a check that cannot run must
  # not count as clean.
  proc read_report {file what} {
    if {![file isfile $file]} {
      error "report_late: no $what report at $file"
    }
    if {[catch {open $file r} f]} {
      error "report_late: cannot read the $what report $file: $f"
    }
    set text [read $f]
    close $f
    return $text
  }

  # Overflow of the global routes, from the router's congestion report
  # (one entry a gcell edge over its capacity: a 'violation type' line and
  # a 'capacity:C usage:U' comment). The capacity there is the one cut by
  # the layer adjustment (adj); an edge counts as over its real tracks when
  # U > C / (1 - adj). A missing or unreadable report, or an entry without
  # its capacity and usage, is an error. Returns
  # {edges_over_adjusted_capacity edges_over_real_tracks}.
  proc overflow {file adj} {
    set text [read_report $file congestion]
    set entries [regexp -all -line {^\s*violation type:} $text]
    set pairs [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
    if {[llength $pairs] != 3 * $entries} {
      error "report_late: $file has $entries entries but [expr {[llength $pairs] / 3}] capacity and usage figures"
    }
    set adjusted 0
    set real 0
    foreach {all cap use} $pairs {
      if {$use > $cap} {
        incr adjusted
      }
      if {$use > $cap / (1.0 - $adj)} {
        incr real
      }
    }
    return [list $adjusted $real]
  }
}

namespace eval mdaq_top_report {
  # Violations in a report of the router's checker (one 'violation type'
  # line each). The checker writes its report, empty when it finds
  # nothing; a missing or unreadable report is an error.
  proc drc_count {file} {
    return [regexp -all -line {^\s*violation type:} [read_report $file "design-rule"]]
  }
}
