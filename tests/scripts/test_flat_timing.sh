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
