# Flat timing across the hierarchy at one corner and in one mode: the top's
# final netlist linked with the partition's final netlist, each level's
# parasitics, the top's SDC. scripts/flat_timing.py runs it for each corner
# and mode and tabulates the results. Runs in sta or openroad:
#
#   env FLAT_LIBS="a.lib ..." FLAT_TOP=mdaq_top FLAT_TOP_NETLIST=top/final.v \
#       FLAT_BLOCK=mdaq_lane FLAT_BLOCK_NETLIST=lane/final.v \
#       FLAT_TOP_SPEF=top/SS.spef FLAT_BLOCK_SPEF=lane/SS.spef \
#       FLAT_SDC=constraints/mdaq_top/func.sdc FLAT_CORNER=SS FLAT_MODE=func \
#       sta -no_init -exit scripts/flat_timing.tcl
#
# Inputs (environment):
#   FLAT_LIBS           Liberty files of the corner: standard cells and
#                       macros, not the partition's own timing view (the
#                       partition is read as its netlist)
#   FLAT_TOP, FLAT_TOP_NETLIST       the top module and its final netlist
#   FLAT_BLOCK, FLAT_BLOCK_NETLIST   the partition module and its final netlist
#   FLAT_TOP_SPEF       the top's parasitics
#   FLAT_BLOCK_SPEF     the partition's parasitics, read once for each
#                       instance of FLAT_BLOCK with -path INSTANCE
#   FLAT_SDC            the top's SDC of the mode
#   FLAT_CORNER, FLAT_MODE   names printed with the results
#   FLAT_PATHS          number of worst paths reported per check (default 5)
#   FLAT_ENDS           optional: a file to which every timed end is written,
#                       one line each: the end, its worst setup slack and its
#                       worst hold slack in the SDC's time unit (for a
#                       comparison, end by end, with the top's sign-off)
#
# Output lines that flat_timing.py reads (times in ns):
#   flat_timing: corner C mode M setup_wns W setup_tns T setup_violations N
#                hold_wns W hold_tns T hold_violations N blocks B
#                unannotated U partial P open_outputs O
#   flat_timing: reference CLOCK PIN   (one line for each port reference)
# followed by OpenSTA's end-point reports of the worst setup and hold paths.
#
# Parasitics: U counts the driver pins on a net that has loads but no
# parasitics, P those whose net misses some of its loads; both fail the
# measurement in flat_timing.py. O counts the output pins that are on no
# net at all (an adder's unused carry, say), I the drivers whose net has no
# load (an input port that the design does not read): neither has anything
# to annotate, and each is listed in the log without failing it.
#
# Port budgets: the top's SDC counts them from at_mean_arrival of
# /opt/signoff/sdc.tcl, the register nearest the mean clock arrival. In the
# top's own sign-off the partitions are Liberty views, so that register is
# chosen among the top's own registers (doc/plan.rst, section 11.1). Here
# the partitions' registers are in the netlist too, and would move the mean
# and the choice. The session therefore gives at_mean_arrival the top's
# own registers only: each time the SDC sources /opt/signoff/sdc.tcl, its
# ::clock_arrival::latencies is wrapped so that registers inside a copy of
# FLAT_BLOCK are left out.
# Exits 0 when the analysis ran, 1 when it could not.

proc flat_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat_need {name} {
  set value [flat_env $name]
  if {$value eq ""} {
    error "$name is not set"
  }
  return $value
}

proc flat_file {path} {
  if {![file isfile $path]} {
    error "missing file: $path"
  }
  return $path
}

# 1 when the pin lies inside one of the partition copies.
proc flat_in_block {pin} {
  set name [sta::get_full_name $pin]
  foreach copy $::flat_copy_names {
    if {[string first "$copy/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# After each 'source' in the session: where /opt/signoff/sdc.tcl has just
# (re)defined ::clock_arrival::latencies, wrap it so that it returns the
# top's own registers only (see the header).
proc flat_keep_own_registers {args} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[string match "*flat_in_block*" [info body ::clock_arrival::latencies]]} {
    return
  }
  if {[info commands ::clock_arrival::flat_all_latencies] ne ""} {
    rename ::clock_arrival::flat_all_latencies ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::flat_all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [flat_all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![::flat_in_block $pin]} {
          dict set kept $clock $pin $corners
        }
      }
    }
    return $kept
  }
}

# The driver pins without parasitics, from report_parasitic_annotation:
# {unannotated partial open idle}, each a list of pin or port names. A
# driver on no net goes to open, one whose net has no load (an input port
# that the design does not read, say) to idle; neither has anything to
# annotate. The others go to unannotated.
proc flat_annotation {} {
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count_u]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> count_p]} {
    error "cannot read report_parasitic_annotation:\n$text"
  }
  set unannotated {}
  set partial {}
  set open {}
  set idle {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section u
      continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
      set section p
      continue
    }
    # Driver pins stand one space in, a partial driver's missing loads two.
    if {![regexp {^ (\S.*)$} $line -> name] || [string match " *" $name]} {
      continue
    }
    if {$section eq "p"} {
      lappend partial $name
      continue
    }
    if {$section ne "u"} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [$pin net]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      # A port's net carries the port's name.
      set net [get_nets -quiet $name]
    } else {
      error "report_parasitic_annotation names $name, which is no single pin or port"
    }
    if {$net eq "NULL" || $net eq ""} {
      lappend open $name
      continue
    }
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne [get_full_name $pin]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend idle $name
    } else {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] + [llength $open] + [llength $idle] != $count_u || [llength $partial] != $count_p} {
    error "report_parasitic_annotation: read [llength $unannotated] + [llength $open] + [llength $idle] of\
      $count_u unannotated and [llength $partial] of $count_p partial drivers"
  }
  return [list $unannotated $partial $open $idle]
}

# Reads a SPEF with the hierarchy divider that its header names.
proc flat_read_spef {path args} {
  set divider "/"
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> found]} {
      set divider $found
      break
    }
  }
  close $stream
  if {$divider ne "/" && [info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
  } else {
    read_spef {*}$args $path
  }
}

proc flat_main {} {
  set libs [flat_need FLAT_LIBS]
  set top [flat_need FLAT_TOP]
  set block [flat_need FLAT_BLOCK]
  set sdc [flat_file [flat_need FLAT_SDC]]
  set corner [flat_env FLAT_CORNER corner]
  set mode [flat_env FLAT_MODE mode]
  set paths [flat_env FLAT_PATHS 5]

  # The kit's Liberty has timing groups on output pins that the reader
  # reports and skips.
  catch {suppress_message STA 1212}
  foreach lib $libs {
    read_liberty [flat_file $lib]
  }
  read_verilog [flat_file [flat_need FLAT_BLOCK_NETLIST]]
  read_verilog [flat_file [flat_need FLAT_TOP_NETLIST]]
  link_design $top
  set copies [get_cells -quiet * -filter "ref_name == $block"]
  if {![llength $copies]} {
    error "the top $top has no instance of $block"
  }
  foreach copy $copies {
    if {![get_property $copy is_hierarchical]} {
      error "[get_full_name $copy] is linked to a Liberty cell, not to the netlist of $block: leave its view out of FLAT_LIBS"
    }
  }
  flat_read_spef [flat_file [flat_need FLAT_TOP_SPEF]]
  set block_spef [flat_file [flat_need FLAT_BLOCK_SPEF]]
  foreach copy $copies {
    flat_read_spef $block_spef -path [get_full_name $copy]
  }
  lassign [flat_annotation] unannotated partial open idle
  foreach {kind pins} [list "without parasitics" $unannotated "partly without parasitics" $partial \
                         "on no net (not counted)" $open "on a net with no load (not counted)" $idle] {
    foreach pin $pins {
      puts "flat_timing: driver $kind: $pin"
    }
  }
  # The SDC's port budgets count from the built tree's mean arrival at the
  # top's own registers (see the header).
  set ::flat_copy_names [lmap copy $copies {get_full_name $copy}]
  trace add execution source leave flat_keep_own_registers
  set ::clock_tree_built 1
  read_sdc $sdc
  trace remove execution source leave flat_keep_own_registers
  if {[llength [all_clocks]] == 0} {
    error "the SDC $sdc defines no clock"
  }
  set_propagated_clock [all_clocks]
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock label
      if {[flat_in_block $::clock_arrival::chosen($key)]} {
        error "the port reference of $clock, $label, lies inside a partition"
      }
      puts "flat_timing: reference $clock $label"
    }
  }

  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  # The SDC's time unit is the Liberty's (ps for ASAP7); ns here.
  set scale [expr {[sta::time_sta_ui 1e-9]}]
  puts [format "flat_timing: corner %s mode %s setup_wns %.4f setup_tns %.4f setup_violations %d hold_wns %.4f hold_tns %.4f hold_violations %d blocks %d unannotated %d partial %d open_outputs %d idle_drivers %d" \
          $corner $mode [expr {$setup_wns / $scale}] [expr {$setup_tns / $scale}] $setup_count \
          [expr {$hold_wns / $scale}] [expr {$hold_tns / $scale}] $hold_count [llength $copies] \
          [llength $unannotated] [llength $partial] [llength $open] [llength $idle]]
  set ends_file [flat_env FLAT_ENDS]
  if {$ends_file ne ""} {
    set stream [open $ends_file w]
    puts $stream "# end\tsetup slack\thold slack ([sta::unit_scale_abbreviation time]s); corner $corner mode $mode"
    foreach pin [sta::endpoints] {
      puts $stream [format "%s\t%s\t%s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    close $stream
  }
  report_checks -path_delay max -format end -group_path_count $paths
  report_checks -path_delay min -format end -group_path_count $paths
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
}

if {[catch {flat_main} message]} {
  puts "flat_timing: ERROR: $message"
  exit 1
}
exit 0
