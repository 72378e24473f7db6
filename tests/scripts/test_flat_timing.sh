# Tests of scripts/flat_timing.py and flat_timing.tcl (sta, the kit's
# Liberty at SS and FF) on tests/cases/flat: chip.v with two copies of blk.v.
T=tests/cases/flat
flat() {
  python3 scripts/flat_timing.py --top-netlist $T/chip.v --top chip --block-netlist $T/blk.v --block blk \
    --top-spef $T/chip.spef --lib "$ASAP7_NLDM/asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib" \
    --lib "$ASAP7_NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz" --logs $SCRIPTS_OUT/flat_timing "$@"
}
check flat.met 0 'RESULT flat_timing: MET' -- flat --block-spef $T/blk.spef --mode ok=$T/chip.sdc
# Every end, the partition copies' too, with its setup and hold slack.
check flat.ends 0 '^g\[1\]\.u_b/r0/D	[0-9.]+	[0-9.]+$' -- cat $SCRIPTS_OUT/flat_timing/SS_ok.ends.tsv
check flat.table 0 '^  SS +ok +2 +0\.33[0-9]+ +0\.0000 +0 +0\.3312 ' -- flat --block-spef $T/blk.spef --mode ok=$T/chip.sdc --top-report $T/chip_report.json --jobs 2
check flat.crossing_path 0 'g\[0\]\.u_b/r0/D' -- flat --block-spef $T/blk.spef --mode ok=$T/chip.sdc
check flat.setup 1 '^flat_setup_wns = -0\.1[0-9]+ ns' -- flat --block-spef $T/blk.spef --mode setup=$T/chip_setup.sdc
check flat.hold 1 'flat_hold_wns = -0\.1[0-9]+ ns' -- flat --block-spef $T/blk.spef --mode hold=$T/chip_hold.sdc
check flat.block_spef_partial 2 'CANNOT MEASURE: .*4 drivers without parasitics' -- flat --block-spef $T/partial.spef --mode ok=$T/chip.sdc
check flat.block_spef_wrong 2 'CANNOT MEASURE: .*chip\.spef line [0-9]+, instance .* not found' -- flat --block-spef $T/chip.spef --mode ok=$T/chip.sdc
check flat.wrong_block 2 'CANNOT MEASURE: .*no instance of nothere' -- flat --block-spef $T/blk.spef --mode ok=$T/chip.sdc --block nothere
check flat.missing 2 'CANNOT MEASURE: missing file' -- flat --block-spef $T/nothere.spef --mode ok=$T/chip.sdc
# Port budgets count from the top's own registers: blk_ref's late registers
# outnumber the top's, yet the reference is one of chip's registers.
check flat.reference 0 'port budgets of clk count from r_(in|o0|o1)/CLK' -- flat --block-netlist $T/blk_ref.v --block-spef $T/blk_ref.spef --mode ref=$T/chip_ref.sdc
# An output pin on no net, and a net with no load, have nothing to annotate
# and are not counted; a net with loads that the SPEF leaves out is (partial).
check flat.open_output 0 '2 output pins on no net' -- flat --block-netlist $T/blk_open.v --block-spef $T/blk_open.spef --mode ok=$T/chip.sdc
check flat.idle_net 0 '2 drivers of nets with no load' -- flat --block-netlist $T/blk_dangling.v --block-spef $T/blk_open.spef --mode ok=$T/chip.sdc
check flat.load_missing 2 'CANNOT MEASURE: .*0 drivers without parasitics and 2 partly without' -- flat --block-netlist $T/blk_open.v --block-spef $T/blk.spef --mode ok=$T/chip.sdc
# Every end that the top's sign-off times (its sta.tsv) must be timed flat:
# with r_in/D a false path in the flat run, the measurement fails.
check flat.signoff_ends_timed 0 'RESULT flat_timing: MET' -- flat --block-spef $T/blk.spef --mode ok=$T/chip.sdc --top-timing $T/timing
check flat.signoff_end_untimed 2 'CANNOT MEASURE: .*1 ends that sign-off times .* are untimed here, for example r_in/D' -- flat --block-spef $T/blk.spef --mode untimed=$T/chip_untimed.sdc --top-timing $T/timing
check flat.signoff_table_missing 2 'CANNOT MEASURE: .*missing file: .*nothere/ok/SS/sta.tsv' -- flat --block-spef $T/blk.spef --mode ok=$T/chip.sdc --top-timing $T/nothere
# The kit's clock gates are read without their falling-edge condition; a
# clock gate without it cannot be measured.
check flat.icg_condition_dropped 0 'SEQ_LVT_SS_nldm_220123.lib: 10 clock gates, 10 timing conditions dropped' -- flat --block-spef $T/blk.spef --mode ok=$T/chip.sdc
check flat.icg_no_condition 2 'CANNOT MEASURE: .*icg_nocond.lib: 1 clock gates and no CLK to GCLK condition to drop' -- python3 -c "import sys; sys.path.insert(0, 'scripts'); import measure_common as m; m.run(lambda: m.icg_unconditioned(['$T/icg_nocond.lib'], '$SCRIPTS_OUT/icg_nocond') and 0)"
