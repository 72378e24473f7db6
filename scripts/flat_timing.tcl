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
#
# Output lines that flat_timing.py reads (times in ns):
#   flat_timing: corner C mode M setup_wns W setup_tns T setup_violations N
#                hold_wns W hold_tns T hold_violations N blocks B
#                unannotated U partial P
# followed by OpenSTA's end-point reports of the worst setup and hold paths.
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
  set annotation [sta::with_output_to_variable text {report_parasitic_annotation}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read report_parasitic_annotation:\n$text"
  }
  # The SDC's port budgets count from the built tree's mean arrival.
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[llength [all_clocks]] == 0} {
    error "the SDC $sdc defines no clock"
  }
  set_propagated_clock [all_clocks]

  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  # The SDC's time unit is the Liberty's (ps for ASAP7); ns here.
  set scale [expr {[sta::time_sta_ui 1e-9]}]
  puts [format "flat_timing: corner %s mode %s setup_wns %.4f setup_tns %.4f setup_violations %d hold_wns %.4f hold_tns %.4f hold_violations %d blocks %d unannotated %d partial %d" \
          $corner $mode [expr {$setup_wns / $scale}] [expr {$setup_tns / $scale}] $setup_count \
          [expr {$hold_wns / $scale}] [expr {$hold_tns / $scale}] $hold_count [llength $copies] $unannotated $partial]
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
