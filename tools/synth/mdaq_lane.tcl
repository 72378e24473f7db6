# Synthesis of the partition mdaq_lane with gatesyn.
#
#   gatesyn tools/synth/mdaq_lane.tcl OUT_DIR RTL_FILES...
#
# Run from the repository root (mk/lane.mk passes the RTL files of
# designs/mdaq_lane.json). Writes OUT_DIR/1_synth.v (the netlist),
# 1_synth.stat (cells by module), 1_synth.results, 1_synth.registers.tsv,
# 1_synth.estimate and the hints and stages for eqcheck in OUT_DIR/hints.
#
# Settings and why:
# - LVT and SLVT libraries at the slow corner (SS, 0.63 V, 100 C), LVT
#   first; sequential cells are LVT only (LANE_DONT_USE in config.tcl).
# - Registers are kept with their names and polarity (set_register_policy
#   keep, set_keep_registers, -same_polarity) before the design is linked,
#   so that sign-off's register-by-register checks can follow them.
# - Register-bank clock gates are inferred with the LVT ICGx2; the RTL's own
#   root gates (mdaq_icg) stay as written.
# - Every flop is a DFFHQNx1..x3, which has a scan twin (SDFHx1..x3).

if {[llength $argv] < 2} {
  error "usage: gatesyn tools/synth/mdaq_lane.tcl OUT_DIR RTL_FILES..."
}
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

source flow/lane/config.tcl
set_thread_count $LANE_THREADS

foreach lib $LANE_LIBS_SS {
  read_liberty $lib
}
read_lef $LANE_LEFS
set_dont_use $LANE_DONT_USE

read_rtl -top $LANE_TOP {*}$rtl_files

# Before linking: registers keep their names, values and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_core_n

# Register-bank clock gates of three bits or more.
set_clock_gating -cells $LANE_CLOCK_GATE -min_bits 3

read_sdc -read_dir /opt/signoff $LANE_SDC
# The port budgets count from the mean clock arrival at the registers
# (at_mean_arrival once the tree is built). A latency of 0 makes gatesyn count
# port paths from the registers' clock edge too, instead of adding the depth
# of its estimated tree to them.
set_clock_latency 0 [get_clocks clk_core]

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/1_synth.results
report_estimate -path_count 4 > $out_dir/1_synth.estimate
report_cell_usage -flat > $out_dir/1_synth.stat
report_checks -path_count 20 > $out_dir/1_synth.paths
write_register_record $out_dir/1_synth.registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/1_synth.v
