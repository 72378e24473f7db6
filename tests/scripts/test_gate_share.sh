# Tests of scripts/gate_share.py on the netlists of tests/cases/gating.
G=tests/cases/gating
LIB="--lib $G/mini.lib"
check gate_share.flat_met 0 '^gated_flop_share = 92\.31 % \(12 of 13 flops\)' -- python3 scripts/gate_share.py --netlist $G/good.v $LIB
check gate_share.latch_not_counted 0 'latches \(not counted as flops\): 1' -- python3 scripts/gate_share.py --netlist $G/good.v $LIB
check gate_share.flat_not_met 1 '^gated_flop_share = 55\.56 % \(5 of 9 flops\)' -- python3 scripts/gate_share.py --netlist $G/bad.v $LIB
check gate_share.logic_clock_listed 1 'clock from cell AND2 \(a0\): 1 flops: u3' -- python3 scripts/gate_share.py --netlist $G/bad.v $LIB
check gate_share.lower_limit 0 'RESULT gated_flop_share: MET' -- python3 scripts/gate_share.py --netlist $G/bad.v $LIB --limit 50
check gate_share.hierarchy 1 '^gated_flop_share = 88\.89 % \(8 of 9 flops\)' -- python3 scripts/gate_share.py --netlist $G/hier.v $LIB
check gate_share.gates_in_series 1 '0: 1 flops, 1: 4 flops, 2: 4 flops' -- python3 scripts/gate_share.py --netlist $G/hier.v $LIB
check gate_share.named_top 2 'no module nothere' -- python3 scripts/gate_share.py --netlist $G/hier.v $LIB --top nothere
check gate_share.black_box_clock 2 'CANNOT MEASURE: .*PLL' -- python3 scripts/gate_share.py --netlist $G/blackbox.v $LIB
check gate_share.behavioural 2 "CANNOT MEASURE: .*line 6: 'always'" -- python3 scripts/gate_share.py --netlist $G/behavioural.v $LIB
check gate_share.no_flop 2 'CANNOT MEASURE: no flip-flop' -- python3 scripts/gate_share.py --netlist $G/noflop.v $LIB
check gate_share.missing_netlist 2 'CANNOT MEASURE: missing file' -- python3 scripts/gate_share.py --netlist $G/nothere.v $LIB
check gate_share.missing_lib 2 'CANNOT MEASURE: missing file' -- python3 scripts/gate_share.py --netlist $G/good.v --lib $G/nothere.lib
check gate_share.not_liberty 2 'CANNOT MEASURE: .*not a Liberty file' -- python3 scripts/gate_share.py --netlist $G/good.v --lib $G/good.v
# The kit's own Liberty (gzip and plain files): the flop of power/gated.v is behind its ICGx1.
check gate_share.kit_liberty 0 '^gated_flop_share = 100\.00 % \(1 of 1 flops\)' -- python3 scripts/gate_share.py \
  --netlist tests/cases/power/gated.v --lib $ASAP7_NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  --lib $ASAP7_NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
