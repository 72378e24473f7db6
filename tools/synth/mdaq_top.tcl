# Synthesis of the top mdaq_top with gatesyn, the partitions as black boxes.
#
#   gatesyn tools/synth/mdaq_top.tcl OUT_DIR RTL_FILES...
#
# Run from the repository root (mk/top.mk passes the RTL files of
# designs/mdaq_top.json). Builds the top's own logic only: every mdaq_lane
# instance stays an instance of the hardened partition. Writes into OUT_DIR:
#   1_synth.v               the netlist
#   1_synth.stat            cells by kind
#   1_synth.results         gatesyn's summary (cells, area, slack)
#   1_synth.estimate        the paths behind the estimate
#   1_synth.paths           the worst paths under ideal clocks
#   1_synth.registers.tsv   each register bit of the RTL and its flop
#   1_synth.counts          logic_cells: cells of the top's own logic
#   stages/, hints/         for eqcheck
#
# Settings and why:
# - LVT and SLVT libraries at the slow corner (SS, 0.63 V, 100 C), LVT
#   first; sequential cells are LVT only (TOP_DONT_USE in config.tcl).
# - Registers keep their names, values and polarity (set_register_policy
#   keep, set_keep_registers, -same_polarity), set before the design is
#   linked, so that sign-off's register-by-register checks can follow them.
# - Register-bank clock gates of three bits or more are inferred with the
#   LVT ICGx2; the RTL's own gates (mdaq_icg) stay as written.
# - Every flop but the synchronizer stages is a DFFHQNx1..x3, which has a
#   scan twin (SDFHx1..x3); the synchronizers use DFFASRHQNx1.
# - A late derate of 10%, 5% over the SDC's, as margin for placement.

if {[llength $argv] < 2} {
  error "usage: gatesyn tools/synth/mdaq_top.tcl OUT_DIR RTL_FILES..."
}
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

source flow/top/config.tcl
set_thread_count $TOP_THREADS

foreach lib $TOP_LIBS_SS {
  read_liberty $lib
}
read_lef $TOP_LEFS
set_dont_use $TOP_DONT_USE

# The partition is hardened on its own: here it is a black box.
read_rtl -top $TOP_NAME -blackbox $TOP_LANE_CELL {*}$rtl_files

# Before linking: registers keep their names, values and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_fab_n}

# Register-bank clock gates of three bits or more.
set_clock_gating -cells $TOP_CLOCK_GATE -min_bits 3

read_sdc -read_dir /opt/signoff $TOP_SDC
# Synthesis aims 5% over the layout's late derate (1.10 in place of the
# SDC's 1.05), so that paths which placement lengthens, such as the range
# check's compare and hold decision, get faster structures from the start
# (gatesyn manual, "The clock and the period").
set_timing_derate -late 1.10

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/1_synth.results
report_estimate -path_count 8 > $out_dir/1_synth.estimate
report_cell_usage -flat > $out_dir/1_synth.stat
report_checks -path_count 20 > $out_dir/1_synth.paths
write_register_record $out_dir/1_synth.registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/1_synth.v
