# Madagascar-DAQ: one entry point for every result (README.md, "Commands").
# build/ may be a link to a folder under /var/cache; it is made here when missing.

SHELL := /bin/bash
BUILD := build
THREADS ?= 4

.PHONY: all test unit bench bench-lane bench-top check-design check-design-eco1 early signoff signoff-lane signoff-top \
	signoff-lane-eco1 signoff-top-eco1 signoff-release signoff-release-r11 views kit clean-stamps

all: test lane top

$(BUILD):
	mkdir -p $(BUILD)

kit: | $(BUILD)
	bash flow/common/make_kit.sh $(BUILD)/kit

# The tools' own make variables first, then every stage file under mk/.
include tools/tools.mk
MK_ORDERED := mk/lane.mk mk/top.mk mk/measure.mk mk/bench_vcd.mk
include $(MK_ORDERED)
include $(filter-out $(MK_ORDERED),$(sort $(wildcard mk/*.mk)))

# Unit benches of single units (the simulator), then the system benches (Verilator).
unit: | $(BUILD)
	bash tests/run_units.sh

bench-lane: | $(BUILD)
	bash tests/run_bench.sh lane

bench-top: | $(BUILD)
	bash tests/run_bench.sh top

bench: bench-lane bench-top

# signoff's own checks that need only the sources.
check-design: | $(BUILD)
	signoff run signoff/mdaq_lane.toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane.design
	signoff run signoff/mdaq_top.toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/mdaq_top.design

# The same checks on the sources of release 1.2 (the ECO's patched RTL and
# benches, build/eco1/src: mk/eco1.mk).
check-design-eco1: eco1-src
	signoff run signoff/mdaq_lane_eco1.toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane_eco1.design
	signoff run signoff/mdaq_top_eco1.toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/mdaq_top_eco1.design

# The parts of make test share no files: TEST_JOBS of them run side by
# side, each one's output printed whole when it ends. The release benches
# (bench-lane, bench-top, check-design) and those of release 1.2: both
# benches on the patched sources with the store-release check
# (eco1-bench, mk/eco1_bench.mk) and sign-off's design and bench checks of
# the ECO's configurations.
TEST_JOBS ?= 2
test: | $(BUILD)
	@$(MAKE) --no-print-directory -j $(TEST_JOBS) -O unit bench-lane bench-top check-design eco1-bench check-design-eco1

# A whole run at each level, recorded in runs/signoff.csv. Each builds its
# level first (lane-build, lane-eco1-build ... in mk/signoff.mk). Release
# 1.2 is ECO 1 on release 1.1 (mk/eco1.mk): signoff-lane-eco1 and
# signoff-top-eco1 judge its layouts, the lane's first, since the top's
# levels check reads the lane's report; make signoff runs both and the
# scripts after them (mk/signoff.mk). signoff-lane and signoff-top judge
# the release 1.1 layouts with their own configurations.
signoff-lane-eco1:
	signoff run signoff/mdaq_lane_eco1.toml --record -j $(THREADS)

signoff-top-eco1:
	signoff run signoff/mdaq_top_eco1.toml --record -j $(THREADS)

signoff-lane:
	signoff run signoff/mdaq_lane.toml --record -j $(THREADS)

signoff-top:
	signoff run signoff/mdaq_top.toml --record -j $(THREADS)

# A whole run at each level of release 1.2 with the release bars: an open
# item fails it, and its figures must lie within 2% of those that
# runs/signoff.csv holds, so it follows a recorded run of the same layout
# (sign-off refuses to record and compare in one run). Output in
# build/signoff/NAME.release. signoff-release-r11 does the same for the
# release 1.1 configurations on the release 1.1 layouts.
signoff-release:
	signoff run signoff/mdaq_lane_eco1.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane_eco1.release
	signoff run signoff/mdaq_top_eco1.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_top_eco1.release

signoff-release-r11:
	signoff run signoff/mdaq_lane.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane.release
	signoff run signoff/mdaq_top.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_top.release

# Hand-off views of release 1.2, the ECO's layouts: GDS, LEF, Liberty (a
# model a corner), netlist, SPEF and SDC under build/handoff/
# (mk/handoff.mk). The release's partition views first, so that the make
# that builds the ECO's top reads them (as top-build does), then the
# collection with the ECO's files named (SIGNOFF_ECO1_VARS, mk/signoff.mk).
views:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory handoff-views $(SIGNOFF_ECO1_VARS)
