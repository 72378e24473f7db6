# Tests of scripts/pin_order.py (the pin-order files and their check against
# flow/lane/pin_order.tcl and flow/top/pins.tcl). Sourced by
# tests/unit/run_scripts.sh, or run alone: bash tests/scripts/test_pin_order.sh
# (make handoff-test).
#
# Lane cases: a DEF written from the partition's own pin table
# (tests/cases/pins/edit_def.py), which must pass, and copies of it with one
# fault each, which must fail. Final-layout cases: the final DEFs of both
# levels (PINS_LANE_DEF, PINS_TOP_DEF and PINS_LANE_LEF, default release
# 3.0's in build/lane_r3 and build/top_r3, which CI builds, with the
# partition's pin table of PINS_RELEASE, default 3), which must pass, and
# copies with two pins swapped or one pin moved, which must fail. A missing final DEF fails those checks. Then the
# other scripts of make handoff (handoff_manifest.py, ir_map.py,
# power_groups.py) on small inputs written by this file, good and bad.

if ! declare -F check >/dev/null; then
  cd "$(dirname "$0")/../.." || exit 2
  passed=0
  failed=0
  source tests/scripts/lib.sh
  pins_alone=1
fi
P=tests/cases/pins
PO="$SCRIPTS_OUT/pins"
mkdir -p "$PO"
PINS_LANE_DEF=${PINS_LANE_DEF:-build/lane_r3/6_final.def}
PINS_TOP_DEF=${PINS_TOP_DEF:-build/top_r3/6_final.def}
PINS_LANE_LEF=${PINS_LANE_LEF:-build/lane_r3/views/mdaq_lane.lef}
# The partition's pin table (flow/lane/pin_order.tcl) of the release whose
# DEFs these are, for every case of this file; restored at its end.
pins_release_was=${MDAQ_RELEASE-unset}
export MDAQ_RELEASE=${PINS_RELEASE:-${MDAQ_RELEASE:-3}}
W=70.848

edit() { python3 $P/edit_def.py "$@"; }

edit --lane-table $W --out "$PO/lane_ok.def"
edit --lane-table $W --out "$PO/lane_swap.def" --swap 'ret0_data[3]' 'ret0_data[4]'
edit --lane-table $W --out "$PO/lane_swap_layers.def" --swap 'drn_data[0]' 'ret0_valid'
edit --lane-table $W --out "$PO/lane_layer.def" --layer 'exs_mask[2]' M5
edit --lane-table $W --out "$PO/lane_shift.def" --shift 'clk_core' 0.096
edit --lane-table $W --out "$PO/lane_drop.def" --drop 'scan_out[7]'
edit --lane-table $W --out "$PO/lane_extra.def" --add 'spare_in' 40.0 141.33
edit --lane-table $W --out "$PO/lane_inside.def" --shift 'exl0_data[5]' 0 --add 'exl9_x' 30.0 70.0
: > "$PO/empty.def"

check pins.lane_table_kept 0 '^RESULT pin_order mdaq_lane: KEPT' -- python3 scripts/pin_order.py lane --def "$PO/lane_ok.def" --out "$PO/lane_ok.pins"
check pins.lane_file_written 0 '^ret0_valid INPUT north M5 0 ' -- cat "$PO/lane_ok.pins"
check pins.lane_swapped 1 '^  BROKEN: ret0_data\[3\]: DEF north M5 12\.300, table north M5 12\.108' -- python3 scripts/pin_order.py lane --def "$PO/lane_swap.def" --out "$PO/lane_swap.pins"
check pins.lane_swapped_no_file 1 '' -- test -e "$PO/lane_swap.pins"
check pins.lane_swapped_layers 1 '^  BROKEN: drn_data\[0\]: DEF north M5 .* table north M3' -- python3 scripts/pin_order.py lane --def "$PO/lane_swap_layers.def"
check pins.lane_layer 1 '^  BROKEN: exs_mask\[2\]: DEF south M5' -- python3 scripts/pin_order.py lane --def "$PO/lane_layer.def"
check pins.lane_shift 1 '^  BROKEN: clk_core: DEF north M5' -- python3 scripts/pin_order.py lane --def "$PO/lane_shift.def"
check pins.lane_missing_pin 1 '^  BROKEN: scan_out\[7\]: in the table, not in the DEF' -- python3 scripts/pin_order.py lane --def "$PO/lane_drop.def"
check pins.lane_extra_pin 1 '^  BROKEN: spare_in: in the DEF, not in the table' -- python3 scripts/pin_order.py lane --def "$PO/lane_extra.def"
check pins.lane_pin_inside 1 'exl9_x at \(30\.000, 70\.000\) is on no die edge' -- python3 scripts/pin_order.py lane --def "$PO/lane_inside.def"
check pins.empty_def 2 'CANNOT CHECK: missing or empty file' -- python3 scripts/pin_order.py lane --def "$PO/empty.def"
check pins.missing_def 2 'CANNOT CHECK: missing or empty file' -- python3 scripts/pin_order.py lane --def "$PO/nothere.def"
check pins.top_needs_lef 2 'CANNOT CHECK: the top.s check needs --lane-lef' -- python3 scripts/pin_order.py top --def "$PO/lane_ok.def"

# The final layouts.
check pins.final_lane_kept 0 '^RESULT pin_order mdaq_lane: KEPT' -- python3 scripts/pin_order.py lane --def "$PINS_LANE_DEF"
if [ -s "$PINS_LANE_DEF" ]; then
  edit --from "$PINS_LANE_DEF" --out "$PO/final_lane_swap.def" --swap 'exl1_data[10]' 'exl1_data[11]'
fi
check pins.final_lane_swapped 1 '^  BROKEN: exl1_data\[10\]: DEF south M5' -- python3 scripts/pin_order.py lane --def "$PO/final_lane_swap.def"
check pins.final_top_kept 0 '^RESULT pin_order mdaq_top: KEPT' -- python3 scripts/pin_order.py top --def "$PINS_TOP_DEF" --lane-lef "$PINS_LANE_LEF"
if [ -s "$PINS_TOP_DEF" ]; then
  edit --from "$PINS_TOP_DEF" --out "$PO/top_lane_swap.def" --swap 'ret0_data[130]' 'ret0_data[131]'
  edit --from "$PINS_TOP_DEF" --out "$PO/top_lane_shift.def" --shift 'exl0_data[389]' 0.096
  edit --from "$PINS_TOP_DEF" --out "$PO/top_west_swap.def" --swap 'cmd_data[0]' 'cmd_data[1]'
  edit --from "$PINS_TOP_DEF" --out "$PO/top_rcrd_swap.def" --swap 'rcrd_cnt0[0]' 'rcrd_cnt1[0]'
  edit --from "$PINS_TOP_DEF" --out "$PO/top_req_swap.def" --swap 'req_data[0]' 'req_data[1]'
fi
check pins.top_lane_swapped 1 '^  BROKEN: ret0_data\[130\]: north M5 .* in line with g_lane\[1\]\.u_lane pin ret0_data\[2\]' -- python3 scripts/pin_order.py top --def "$PO/top_lane_swap.def" --lane-lef "$PINS_LANE_LEF"
check pins.top_lane_off_line 1 '^  BROKEN: exl0_data\[389\]: south M5 .* in line with g_lane\[3\]\.u_lane pin exl0_data\[5\]' -- python3 scripts/pin_order.py top --def "$PO/top_lane_shift.def" --lane-lef "$PINS_LANE_LEF"
check pins.top_west_swapped 1 "^  BROKEN: west ports are not in the script's order" -- python3 scripts/pin_order.py top --def "$PO/top_west_swap.def" --lane-lef "$PINS_LANE_LEF"
check pins.top_rcrd_swapped 1 'return-credit ports are not in the script.s order|on the wrong side of clk_core' -- python3 scripts/pin_order.py top --def "$PO/top_rcrd_swap.def" --lane-lef "$PINS_LANE_LEF"
check pins.top_req_swapped 1 'request ports are not in the script.s order' -- python3 scripts/pin_order.py top --def "$PO/top_req_swap.def" --lane-lef "$PINS_LANE_LEF"
check pins.top_missing_lef 2 'CANNOT CHECK: missing or empty file' -- python3 scripts/pin_order.py top --def "$PINS_TOP_DEF" --lane-lef "$PO/nothere.lef"

# The other hand-off scripts on small inputs written here: each must fail
# (exit 1) or refuse (exit 2) on a bad one.
HV="$PO/views"
rm -rf "$HV" && mkdir -p "$HV"
printf 'GDS\n' > "$HV/mdaq_lane.gds"
printf 'MACRO mdaq_lane\n  SIZE 70.848 BY 141.48 ;\nEND mdaq_lane\n' > "$HV/mdaq_lane.lef"
printf 'module mdaq_lane (clk_core);\nendmodule\n' > "$HV/mdaq_lane.v"
for c in SS TT FF; do
  printf 'library (mdaq_lane_%s) {\n  cell ("mdaq_lane") {\n  }\n}\n' $c > "$HV/mdaq_lane_$c.lib"
  printf '*SPEF "ieee 1481-1999"\n*DESIGN "mdaq_lane"\n' > "$HV/mdaq_lane_$c.spef"
done
for m in func shift; do printf 'create_clock -name clk_core -period 740.7 [get_ports clk_core]\n' > "$HV/mdaq_lane_$m.sdc"; done
check handoff_manifest.complete 0 '^RESULT handoff_views mdaq_lane: 11 views written and checked' -- python3 scripts/handoff_manifest.py --level mdaq_lane --dir "$HV" --commit test --inputs test
printf 'library (x) {\n  cell ("other") {\n  }\n}\n' > "$HV/mdaq_lane_FF.lib"
check handoff_manifest.wrong_cell 1 'FAILED: mdaq_lane_FF.lib: cell \(mdaq_lane\)' -- python3 scripts/handoff_manifest.py --level mdaq_lane --dir "$HV" --commit test --inputs test
rm -f "$HV/mdaq_lane_TT.spef"
check handoff_manifest.missing_view 2 'CANNOT BUILD, missing mdaq_lane_TT.spef' -- python3 scripts/handoff_manifest.py --level mdaq_lane --dir "$HV" --commit test --inputs test

IRD="$PO/ir"
rm -rf "$IRD" && mkdir -p "$IRD/ir" "$IRD/layout"
printf 'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 20000 ) ;\n' > "$IRD/layout/final.def"
for net in VDD VSS; do
  printf 'set ::so::volts "0.7"\n' > "$IRD/ir/$net.tcl"
  { echo 'Instance,Terminal,Layer,X location,Y location,Voltage'
    if [ $net = VDD ]; then v1=0.699000; v2=0.696000; else v1=0.001000; v2=0.002000; fi
    echo "a,$net,M1,1.0000,1.0000,$v1"; echo "b,$net,M1,5.0000,15.0000,$v2"; } > "$IRD/ir/$net.voltage.csv"
done
check ir_map.drawn 0 'VDD: 2 cell supply pins, solved at 0.7 V; worst 4.000 mV at full load, 5.000 mV at 1.25 x' -- python3 scripts/ir_map.py --level t --ir-dir "$IRD/ir" --out "$IRD/t.png"
check ir_map.png_written 0 '' -- test -s "$IRD/t.png"
echo 'c,VSS,M1,2.0,oops,0.1' >> "$IRD/ir/VSS.voltage.csv"
check ir_map.bad_line 2 'CANNOT DRAW: .*line 4 cannot be read' -- python3 scripts/ir_map.py --level t --ir-dir "$IRD/ir" --out "$IRD/t2.png"
check ir_map.missing_dir 2 'CANNOT DRAW: missing file' -- python3 scripts/ir_map.py --level t --ir-dir "$IRD/nothere" --out "$IRD/t3.png"

PG="$PO/power"
rm -rf "$PG" && mkdir -p "$PG"
for r in idle partial workload; do
  { echo 'Group                  Internal  Switching    Leakage      Total'
    echo 'Sequential           1.0e-03 1.0e-03 0.0e+00 2.0e-03  20%'
    echo 'Combinational        1.0e-03 1.0e-03 0.0e+00 3.0e-03  30%'
    echo 'Clock                1.0e-03 1.0e-03 0.0e+00 5.0e-03  50%'
    echo 'Macro                0.0e+00 0.0e+00 0.0e+00 0.0e+00   0%'
    echo 'Total                3.0e-03 3.0e-03 0.0e+00 1.0e-02 100%'; } > "$PG/lane_$r.rpt"
done
check power_groups.read 0 'lane     workload     5\.000     2\.000    3\.000   0\.000   10\.000' -- python3 scripts/power_groups.py --lanes 8 --macros lane=6 --report lane:idle=$PG/lane_idle.rpt --report lane:partial=$PG/lane_partial.rpt --report lane:workload=$PG/lane_workload.rpt
check power_groups.estimate_marked 0 '6 x 1\.8 mW = 10\.80 mW \(ESTIMATE' -- python3 scripts/power_groups.py --lanes 8 --macros lane=6 --report lane:idle=$PG/lane_idle.rpt --report lane:partial=$PG/lane_partial.rpt --report lane:workload=$PG/lane_workload.rpt
grep -v '^Clock' "$PG/lane_idle.rpt" > "$PG/lane_noclock.rpt"
check power_groups.no_clock_row 2 'CANNOT MEASURE: .*no row Clock' -- python3 scripts/power_groups.py --lanes 8 --macros lane=6 --report lane:idle=$PG/lane_noclock.rpt --report lane:partial=$PG/lane_partial.rpt --report lane:workload=$PG/lane_workload.rpt
check power_groups.missing_run 2 'CANNOT MEASURE: no report for lane partial' -- python3 scripts/power_groups.py --lanes 8 --macros lane=6 --report lane:idle=$PG/lane_idle.rpt --report lane:workload=$PG/lane_workload.rpt

if [ "$pins_release_was" = unset ]; then
  unset MDAQ_RELEASE
else
  export MDAQ_RELEASE=$pins_release_was
fi

if [ -n "${pins_alone:-}" ]; then
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
fi
