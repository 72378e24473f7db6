# Slew at every pin of the clock network of a routed design, at one corner
# and in one mode; scripts/clock_slew.py runs it for each corner and mode and
# judges the result. Runs in sta or openroad:
#
#   env SLEW_LIBS="a.lib ..." SLEW_VERILOG=final.v SLEW_TOP=mdaq_lane \
#       SLEW_SPEF=SS.spef SLEW_SDC=constraints/mdaq_lane/func.sdc \
#       SLEW_CORNER=SS SLEW_MODE=func SLEW_LIMIT=60 sta -no_init -exit scripts/clock_slew.tcl
#
# Inputs (environment):
#   SLEW_LIBS      Liberty files of the corner, space-separated
#   SLEW_VERILOG   final netlist with SLEW_TOP, or SLEW_ODB (openroad only)
#   SLEW_SPEF      the layout's parasitics at this corner
#   SLEW_SDC       the mode's SDC
#   SLEW_LIMIT     limit in the SDC's time unit (ps for ASAP7), for the
#                  clocks on which the SDC sets no set_max_transition -clock_path
#   SLEW_CORNER, SLEW_MODE   names printed with the results
#   SLEW_WORST     number of worst pins printed (default 10)
#
# A clock-network pin is a pin that the timer marks as carrying a clock
# (sta::is_clock) once the SDC's clocks are propagated: the clock ports,
# buffer and inverter pins of the tree, clock-gate clock inputs and outputs,
# clock muxes, and the clock pins of registers and macros. The limit of a
# pin is the smallest set_max_transition -clock_path value that the SDC
# sets on one of the pin's clocks (read by wrapping set_max_transition while
# the SDC is read), else SLEW_LIMIT. Slews are the worst of rise and fall
# at the late (max) condition, in the SDC's time unit.
#
# Output lines that clock_slew.py reads:
#   clock_slew: corner C mode M pins N over K worst W limit_sdc S limit_given G
#   clock_slew_pin: SLEW LIMIT KIND CELL PIN
# Exits 0 when the measurement ran (whatever the slews), 1 when it could not.

proc slew_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc slew_need {name} {
  set value [slew_env $name]
  if {$value eq ""} {
    error "$name is not set"
  }
  return $value
}

proc slew_file {path} {
  if {![file isfile $path]} {
    error "missing file: $path"
  }
  return $path
}

# Records each set_max_transition -clock_path of the SDC: {clock value}.
set ::slew_sdc_limits {}
rename set_max_transition slew_original_set_max_transition
proc set_max_transition {args} {
  set clock_path [expr {[lsearch -exact $args -clock_path] >= 0}]
  set data_path [expr {[lsearch -exact $args -data_path] >= 0}]
  set words [lsearch -all -inline -not -regexp $args {^-}]
  if {($clock_path || !$data_path) && [llength $words] == 2} {
    set value [lindex $words 0]
    foreach clock [get_clocks -quiet [lindex $words 1]] {
      lappend ::slew_sdc_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list slew_original_set_max_transition {*}$args]
}

proc slew_kind {inst pin} {
  if {[get_property $inst is_macro]} {
    return macro
  }
  if {[get_property $inst is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $inst is_buffer]} {
    return buffer
  }
  if {[get_property $inst is_inverter]} {
    return inverter
  }
  if {[dict exists $::slew_register_pins $pin]} {
    return register
  }
  return cell
}

proc slew_main {} {
  set libs [slew_need SLEW_LIBS]
  set spef [slew_file [slew_need SLEW_SPEF]]
  set sdc [slew_file [slew_need SLEW_SDC]]
  set corner [slew_env SLEW_CORNER corner]
  set mode [slew_env SLEW_MODE mode]
  set given [slew_env SLEW_LIMIT]
  set worst_count [slew_env SLEW_WORST 10]

  # The kit's Liberty has timing groups on output pins that the reader
  # reports and skips; they are not the cells that this script measures.
  catch {suppress_message STA 1212}
  foreach lib $libs {
    read_liberty [slew_file $lib]
  }
  if {[slew_env SLEW_ODB] ne ""} {
    read_db [slew_file [slew_env SLEW_ODB]]
  } else {
    read_verilog [slew_file [slew_need SLEW_VERILOG]]
    link_design [slew_need SLEW_TOP]
  }
  read_spef $spef
  # The SDC's port budgets count from the built tree's mean arrival.
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[llength [all_clocks]] == 0} {
    error "the SDC $sdc defines no clock"
  }
  set_propagated_clock [all_clocks]

  set limits [dict create]
  foreach {clock value} $::slew_sdc_limits {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
  set ::slew_register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::slew_register_pins [get_full_name $pin] 1
  }

  set rows {}
  set unlimited {}
  foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] eq "internal" || ![sta::is_clock $pin]} {
        continue
      }
      lappend rows [list $pin $inst]
    }
  }
  foreach port [get_ports -quiet *] {
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input" && [sta::is_clock $pin]} {
      lappend rows [list $pin ""]
    }
  }
  if {![llength $rows]} {
    error "no pin of the design carries a clock"
  }
  set table {}
  set over 0
  foreach row $rows {
    lassign $row pin inst
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at $name"
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      if {[dict exists $limits $clock_name]} {
        set value [dict get $limits $clock_name]
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} {
      if {$given eq ""} {
        lappend unlimited $name
        continue
      }
      set limit $given
    }
    if {$inst eq ""} {
      set kind port
      set cell -
    } else {
      set kind [slew_kind $inst $name]
      set cell [get_property $inst ref_name]
    }
    if {$slew > $limit} {
      incr over
    }
    lappend table [list $slew $limit $kind $cell $name]
  }
  if {[llength $unlimited]} {
    error "[llength $unlimited] clock pins have no limit (no set_max_transition -clock_path on their clock and no SLEW_LIMIT), such as [lindex $unlimited 0]"
  }
  set table [lsort -real -decreasing -index 0 $table]
  set sdc_words none
  if {[dict size $limits]} {
    set sdc_words [join [lmap {clock value} $limits {format %s=%s $clock $value}] ,]
  }
  puts [format "clock_slew: corner %s mode %s pins %d over %d worst %.3f limit_sdc %s limit_given %s" \
          $corner $mode [llength $table] $over [lindex $table 0 0] $sdc_words [expr {$given eq "" ? "none" : $given}]]
  foreach row [lrange $table 0 [expr {$worst_count - 1}]] {
    lassign $row slew limit kind cell name
    puts [format "clock_slew_pin: %.3f %s %s %s %s" $slew $limit $kind $cell $name]
  }
  foreach row $table {
    lassign $row slew limit kind cell name
    if {$slew > $limit} {
      puts [format "clock_slew_over: %.3f %s %s %s %s" $slew $limit $kind $cell $name]
    }
  }
}

if {[catch {slew_main} message]} {
  puts "clock_slew: ERROR: $message"
  exit 1
}
exit 0
