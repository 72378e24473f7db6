# Runs the check of the clock gates' test pins (mdaq_lane_scan::check_gates,
# flow/lane/scan.tcl) on a lane database, for tests/unit/run_scan_lane.sh:
#
#   env SCAN_ODB=build/lane/6_final.odb SCAN_GATES_REPORT=FILE \
#     [SCAN_BREAK_GATE=1] tools/hooks/pnr.sh tests/scan/check_gates.tcl
#
# With SCAN_BREAK_GATE=1 it first ties the test pin (SE) of one inferred
# clock gate low in the session's copy of the design, as synthesis leaves
# it, so that the check must fail. Nothing is written back to the database.
# Run from the repository root.

source flow/lane/config.tcl
source flow/lane/scan.tcl

foreach lef $LANE_LEFS {
  read_lef $lef
}
read_db $::env(SCAN_ODB)

if {[info exists ::env(SCAN_BREAK_GATE)] && $::env(SCAN_BREAK_GATE) eq "1"} {
  set block [ord::get_db_block]
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        ![string match *u_icg [$inst getName]]} {
      set gate $inst
      break
    }
  }
  if {$gate eq ""} {
    error "check_gates: no inferred clock gate to break"
  }
  set se [$gate findITerm SE]
  $se disconnect
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_test_tie]
  set net [odb::dbNet_create $block scan_test_tie_net]
  [$tie findITerm L] connect $net
  $se connect $net
  puts "check_gates: SE of [$gate getName] tied low for this test"
}

mdaq_lane_scan::check_gates $::env(SCAN_GATES_REPORT)
