# Tests of scripts/clock_slew.py and clock_slew.tcl (sta, the kit's Liberty
# at SS, TT and FF) on tests/cases/power/gated.v with the SDCs of
# tests/cases/slew.
S=tests/cases/slew
slew() {
  python3 scripts/clock_slew.py --netlist tests/cases/power/gated.v --top gated --spef tests/cases/power/gated.spef \
    --lib "$ASAP7_NLDM/asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib" \
    --lib "$ASAP7_NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz" --logs $SCRIPTS_OUT/clock_slew "$@"
}
check clock_slew.sdc_limit_met 0 '^clock_pins_over_limit = 0 \(of 24 pin measurements over 6' -- slew --mode a=$S/loose.sdc --mode b=$S/loose.sdc
check clock_slew.sdc_limit_over 1 '^clock_pins_over_limit = 6 ' -- slew --mode tight=$S/tight.sdc
check clock_slew.pin_listed 1 'over: +[0-9.]+ \(limit 5\) f0/CLK \(register, DFFHQNx1_ASAP7_75t_L\)' -- slew --mode tight=$S/tight.sdc --corner SS
check clock_slew.gate_listed 1 'g0/GCLK \(clock_gate, ICGx1_ASAP7_75t_L\)' -- slew --mode tight=$S/tight.sdc --corner SS
check clock_slew.given_limit 1 '^clock_pins_over_limit = 2 ' -- slew --mode f=$S/nolimit.sdc --corner TT --limit 5
check clock_slew.sdc_wins 0 'limits from the SDC: clk=50' -- slew --mode f=$S/loose.sdc --corner TT --limit 5
check clock_slew.no_limit 2 'CANNOT MEASURE: TT f: 4 clock pins have no limit' -- slew --mode f=$S/nolimit.sdc --corner TT
check clock_slew.missing_spef 2 'CANNOT MEASURE: missing file' -- python3 scripts/clock_slew.py --netlist tests/cases/power/gated.v \
  --top gated --spef $S/nothere.spef --lib "$ASAP7_NLDM/asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib" --mode f=$S/loose.sdc
check clock_slew.no_liberty 2 'CANNOT MEASURE: no Liberty file matches' -- slew --mode f=$S/loose.sdc --corner XX
