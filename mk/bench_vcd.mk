# Bench runs with a VCD dump, included by the project Makefile. They write
# the inputs of make measure-mem and make measure-power (mk/measure.mk):
#
#   make bench-vcd       the idle, partial and workload runs of the lane bench
#                        (mdaq_lane_tb) and of the top bench (mdaq_tb) on the
#                        RTL: MEASURE_MEM_VCD_DIR/LEVEL_RUN.vcd, with clk_core
#                        and every macro's ren_in and wen_in
#   make bench-vcd-gl    the same runs at gate level: the lane bench on the
#                        lane's final netlist, the top bench on the top's
#                        final netlist with the lanes as RTL (the top's own
#                        cells dumped): MEASURE_POWER_VCD_DIR/LEVEL_RUN.vcd
#
# One level alone: bench-vcd-lane, bench-vcd-top, bench-vcd-gl-lane,
# bench-vcd-gl-top. tests/vcd/bench_vcd.sh does the work; each run must pass
# its bench. idle and partial are dumped from 16 cycles after the first
# reset to the end of the run, workload over its steady window. The netlists
# are read through the variables below; the gate-level runs need make kit
# (the typical Liberty for the cell models) and the final netlists.

BENCH_VCD_BUILD ?= $(BUILD)/bench/vcd_build
BENCH_VCD_LANE_NETLIST ?= $(BUILD)/lane/6_final.v
BENCH_VCD_TOP_NETLIST ?= $(BUILD)/top/6_final.v
BENCH_VCD_KIT_LIB ?= $(BUILD)/kit/lib
BENCH_VCD_THREADS ?= $(THREADS)
BENCH_VCD_ENV = VCD_BUILD=$(BENCH_VCD_BUILD) VCD_THREADS=$(BENCH_VCD_THREADS) \
	VCD_LANE_NETLIST=$(BENCH_VCD_LANE_NETLIST) VCD_TOP_NETLIST=$(BENCH_VCD_TOP_NETLIST) \
	VCD_KIT_LIB=$(BENCH_VCD_KIT_LIB)

.PHONY: bench-vcd bench-vcd-lane bench-vcd-top bench-vcd-gl bench-vcd-gl-lane bench-vcd-gl-top

bench-vcd: bench-vcd-lane bench-vcd-top

bench-vcd-gl: bench-vcd-gl-lane bench-vcd-gl-top

bench-vcd-lane bench-vcd-top: bench-vcd-%: | $(BUILD)
	env $(BENCH_VCD_ENV) VCD_OUT=$(MEASURE_MEM_VCD_DIR) bash tests/vcd/bench_vcd.sh rtl $*

bench-vcd-gl-lane bench-vcd-gl-top: bench-vcd-gl-%: | $(BUILD)
	env $(BENCH_VCD_ENV) VCD_OUT=$(MEASURE_POWER_VCD_DIR) bash tests/vcd/bench_vcd.sh gl $*
