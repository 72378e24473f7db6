# Bench runs with a VCD dump, the activity for make measure-mem and
# make measure-power.
#
# BENCH_VCD_DESIGN names another design file, with {level} for the level
# (designs/mdaq_{level}_eco1.json: the patched RTL and bench of ECO 1), and
# BENCH_VCD_MAP=OLD=NEW replaces the leading OLD of every file that the
# bench build reads (rtl/=build/eco1/src/rtl/: the package and, at the top's
# gate level, the lanes' RTL from the patched copy); both go to
# tests/run_bench.sh as BENCH_DESIGN and BENCH_MAP. Empty: the released
# design (designs/mdaq_LEVEL.json).

BENCH_VCD_BUILD ?= $(BUILD)/bench/vcd_build
BENCH_VCD_LANE_NETLIST ?= $(BUILD)/lane/6_final.v
BENCH_VCD_TOP_NETLIST ?= $(BUILD)/top/6_final.v
BENCH_VCD_KIT_LIB ?= $(BUILD)/kit/lib
BENCH_VCD_THREADS ?= $(THREADS)
BENCH_VCD_DESIGN ?=
BENCH_VCD_MAP ?=
BENCH_VCD_ENV = VCD_BUILD=$(BENCH_VCD_BUILD) VCD_THREADS=$(BENCH_VCD_THREADS) \
	VCD_LANE_NETLIST=$(BENCH_VCD_LANE_NETLIST) VCD_TOP_NETLIST=$(BENCH_VCD_TOP_NETLIST) \
	VCD_KIT_LIB=$(BENCH_VCD_KIT_LIB) \
	$(if $(BENCH_VCD_DESIGN),'BENCH_DESIGN=$(BENCH_VCD_DESIGN)') $(if $(BENCH_VCD_MAP),BENCH_MAP=$(BENCH_VCD_MAP))

.PHONY: bench-vcd bench-vcd-lane bench-vcd-top bench-vcd-gl bench-vcd-gl-lane bench-vcd-gl-top

bench-vcd: bench-vcd-lane bench-vcd-top

bench-vcd-gl: bench-vcd-gl-lane bench-vcd-gl-top

bench-vcd-lane bench-vcd-top: bench-vcd-%: | $(BUILD)
	env $(BENCH_VCD_ENV) VCD_OUT=$(MEASURE_MEM_VCD_DIR) bash tests/vcd/bench_vcd.sh rtl $*

bench-vcd-gl-lane bench-vcd-gl-top: bench-vcd-gl-%: | $(BUILD)
	env $(BENCH_VCD_ENV) VCD_OUT=$(MEASURE_POWER_VCD_DIR) bash tests/vcd/bench_vcd.sh gl $*
