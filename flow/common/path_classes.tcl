# =============================================================================
# flow/common/path_classes.tcl: the worst path of each class into one report
# =============================================================================
# CLASSES: a list of name and report_checks selection; SIDE: max or min.
# Each block opens with 'CLASS name slack_ps S' (scripts/path_budget.py).
proc mdaq_path_classes {out header side classes} {
  set f [open $out w]
  puts $f "# $header"
  foreach {name sel} $classes {
    set paths [find_timing_paths {*}$sel -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      close $f
      error "path_classes: no path in class $name"
    }
    puts $f "CLASS $name slack_ps [format %.1f [get_property [lindex $paths 0] slack]]"
    close $f
    # Input pins give the wire delays apart; the router's report leaves out
    # the path to an output port with them, so those paths count their
    # wires with the cells.
    set fields [expr {[string match *outputs $name] ? {} : {input_pin}}]
    report_checks {*}$sel -path_delay $side -format full_clock_expanded -fields $fields \
      -digits 1 >> $out
    set f [open $out a]
  }
  close $f
  puts "path_classes: wrote $out"
}
