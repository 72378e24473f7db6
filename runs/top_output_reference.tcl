# Setup and hold checks at three of the top's outputs, for runs/top_output_reference.rst
# (finding P7 of doc/design_review.rst): the same layout, parasitics and
# constraints timed by the router's timer and by OpenROAD's, to show how
# each reads an output delay that has a -reference_pin (the port budgets of
# constraints/mdaq_top/func.sdc, at_mean_arrival).
#
#   <timer> -exit runs/top_output_reference.tcl
#
# from the repository root, once with the router (make
# top-output-reference, mk/top.mk) and once with openroad -no_init.
# MDAQ_TOP_BUILD names the top's build folder (default build/top),
# MDAQ_LANE_BUILD the partition's (default build/lane). The layout is the
# final DEF (6_final.def); the parasitics are
# the final stage's SS file of that top (6_final_SS.spef, written by
# flow/top/final_corner.tcl), read as they are, so that both timers see the
# same wires. One corner (SS) and the functional mode are loaded.
#
# For each port the script prints the check (report_checks, clock paths
# expanded) and then one line:
#   output_reference SIDE PORT slack_ps S reference PIN early_ps E late_ps L crpr_ps C
# (SIDE max for setup, min for hold)
# where E and L are the early and late clock arrivals (rise) at the
# register clock pin that the constraint names as its reference, and C is
# the check's clock reconvergence pessimism credit. A port whose check or
# reference cannot be read stops the script with an error.

source flow/top/config.tcl
source flow/top/load.tcl

set ports {{drn_data[912]} {rcrd_cnt1[5]} {scan_out[43]}}
set spef $TOP_BUILD/6_final_SS.spef
if {![file exists $spef]} {
  error "top_output_reference: no $spef (run the top's final stage first)"
}

# The layout is read from the final DEF, which both timers read (OpenROAD
# does not read the router's database), with the same LEF and Liberty files
# as mdaq_top_read_final (flow/top/load.tcl).
read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
foreach lib $TOP_LIBS_SS {
  read_liberty $lib
}
read_liberty $TOP_LANE_BUILD/views/mdaq_lane_SS.lib
read_def $TOP_BUILD/6_final.def
set ::clock_tree_built 1
read_spef $spef
read_sdc constraints/mdaq_top/func.sdc
set_propagated_clock [all_clocks]

foreach {port side} [concat {*}[lmap p $ports {list $p max}] {*}[lmap p $ports {list $p min}]] {
  with_output_to_variable text \
    [list report_checks -to [get_ports $port] -path_delay $side \
       -format full_clock_expanded -digits 3]
  puts $text
  if {![regexp {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "top_output_reference: no slack for $port"
  }
  set crpr 0.0
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  # The capture side of the check ends at the reference register's clock
  # pin: the last clock pin that the report names before 'clock
  # uncertainty'.
  set capture [string range $text [string last "clock clk_core (rise edge)" $text] end]
  if {![regexp {\^ (\S+/CLK) \(} [lindex [regexp -all -inline {\^ \S+/CLK \([^)]*\)} $capture] end] -> reference]} {
    error "top_output_reference: no reference pin in the check of $port"
  }
  with_output_to_variable arrival [list report_arrival -digits 3 [get_pins $reference]]
  if {![regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $arrival -> early late]} {
    error "top_output_reference: no rise arrival at $reference"
  }
  puts [format "output_reference %s %s slack_ps %.2f reference %s early_ps %.2f late_ps %.2f crpr_ps %.2f" \
    $side $port $slack $reference $early $late $crpr]
}
