# Bench runs with a VCD dump, the activity for make measure-mem and
# make measure-power.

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
