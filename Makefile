# =============================================================================
# Makefile: every result and the hand-off views
# =============================================================================

SHELL := /bin/bash
BUILD := build
THREADS ?= 4

.PHONY: all test unit bench bench-lane bench-top check-design check-design-eco1 check-design-eco2 early signoff \
	signoff-lane signoff-top signoff-lane-eco1 signoff-top-eco1 signoff-top-eco2 signoff-release signoff-release-r21 signoff-release-r20 signoff-release-r13 \
	signoff-release-r12 signoff-release-r11 views kit clean-stamps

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

# The same checks on the top of release 1.3 (ECO 2's patched RTL and bench,
# build/eco2/src: mk/eco2.mk).
check-design-eco2: eco2-src
	signoff run signoff/mdaq_top_eco2.toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/mdaq_top_eco2.design

# The parts of make test share no files: TEST_JOBS of them run side by
# side, each one's output printed whole when it ends (README.md, "Tests").
TEST_JOBS ?= 2
test: | $(BUILD)
	@$(MAKE) --no-print-directory -j $(TEST_JOBS) -O unit bench-lane bench-top check-design eco1-bench \
	  check-design-eco1 check-design-eco2 check-design-r3

# A whole run at each level, recorded in runs/signoff.csv; each builds its
# level first (mk/signoff.mk). Release 3.0: signoff-lane-r3 and
# signoff-top-r3 (mk/r3.mk), the lane's first (the top's levels check
# reads the lane's report); release 2.1: signoff-lane-r21 and
# signoff-top-r21 (mk/r21.mk); release 2.0: signoff-lane-r2 and
# signoff-top-r2 (mk/r2.mk). Release 1.3 is the lane of ECO 1 and the top of ECO 2
# (signoff-lane-eco1, signoff-top-eco2).
signoff-lane-eco1:
	signoff run signoff/mdaq_lane_eco1.toml --record -j $(THREADS)

signoff-top-eco1:
	signoff run signoff/mdaq_top_eco1.toml --record -j $(THREADS)

signoff-top-eco2:
	signoff run signoff/mdaq_top_eco2.toml --record -j $(THREADS)

signoff-lane:
	signoff run signoff/mdaq_lane.toml --record -j $(THREADS)

signoff-top:
	signoff run signoff/mdaq_top.toml --record -j $(THREADS)

# A whole run at each level of release 3.0 with the release bars (an open
# item fails it; figures within 2% of the recorded run of the same layout),
# into build/signoff/NAME.release, then the command-to-decision figure on
# release 3.0's RTL; the same runs for releases 2.1, 2.0, 1.3, 1.2 and 1.1
# (their layouts built first by make top-r21-build, make top-r2-build, make
# top-eco2-build, make top-eco1-build, make top-build).
signoff-release:
	signoff run signoff/mdaq_lane_r3.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane_r3.release
	signoff run signoff/mdaq_top_r3.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_top_r3.release
	$(MAKE) --no-print-directory decision-r3 $(SIGNOFF_KEEP_SRC)

signoff-release-r21:
	signoff run signoff/mdaq_lane_r21.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane_r21.release
	signoff run signoff/mdaq_top_r21.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_top_r21.release
	$(MAKE) --no-print-directory decision-r2 $(SIGNOFF_KEEP_SRC)

signoff-release-r20:
	signoff run signoff/mdaq_lane_r2.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane_r2.release
	signoff run signoff/mdaq_top_r2.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_top_r2.release
	$(MAKE) --no-print-directory decision-r2 $(SIGNOFF_KEEP_SRC)

signoff-release-r13:
	signoff run signoff/mdaq_lane_eco1.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane_eco1.release
	signoff run signoff/mdaq_top_eco2.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_top_eco2.release
	$(MAKE) --no-print-directory decision

signoff-release-r12:
	signoff run signoff/mdaq_lane_eco1.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane_eco1.release
	signoff run signoff/mdaq_top_eco1.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_top_eco1.release

signoff-release-r11:
	signoff run signoff/mdaq_lane.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_lane.release
	signoff run signoff/mdaq_top.toml --release -j $(THREADS) --out $(BUILD)/signoff/mdaq_top.release

# Hand-off views of release 3.0 under build/handoff/ (mk/handoff.mk): the
# partition's views first, then the collection with release 3.0's files
# named (SIGNOFF_VARS, mk/signoff.mk).
views:
	$(MAKE) --no-print-directory lane-r3-views
	$(MAKE) --no-print-directory handoff-views $(SIGNOFF_VARS)
