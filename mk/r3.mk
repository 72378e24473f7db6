# =============================================================================
# mk/r3.mk: release 3.0, both levels implemented again from the repaired RTL
# =============================================================================

# Sources: release 2.0's (rtl/ and tb/ with eco/eco1/, eco/eco2/ and
# eco/r2/rtl.patch, mk/r2.mk), then eco/r3/rtl.patch (the repairs of the
# lane's load queue, release counts, busy and event reporting, drain
# credit count, the null-load decode and the fabric reset window) and
# eco/r3/bench.patch (the benches' tests of them and the partition bench's
# new ports), in build/r3/src (runs/release_3_0.rst, "Sources"). The flow
# runs with release 2.1's settings and MDAQ_RELEASE=3 (doc/plan.rst,
# section on release 3.0).
R3_DIR := $(BUILD)/r3
R3_SRC := $(R3_DIR)/src
R3_PATCHES := $(R2_PATCHES) eco/r3/rtl.patch eco/r3/bench.patch

.PHONY: r3-src

r3-src: | $(BUILD)
	@$(call eco1_copy,$(R3_SRC),$(R3_PATCHES))
	@echo "r3-src: rtl/ and tb/ with $(R3_PATCHES) in $(R3_SRC)"

# -----------------------------------------------------------------------------
# The partition: the stages of mk/lane.mk in build/lane_r3.
LANE_R3_DIR := $(BUILD)/lane_r3
LANE_R3_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_lane_r3.json"))["files"]))')
LANE_R3_ENV := MDAQ_LANE_BUILD=$(LANE_R3_DIR) MDAQ_RELEASE=3

.PHONY: lane-r3-synth lane-r3-floorplan lane-r3-place lane-r3-cts lane-r3-route lane-r3-eco \
	lane-r3-final lane-r3-views

$(eval $(call lane_stages,lane-r3,$(LANE_R3_DIR),$(LANE_R3_RTL),designs/mdaq_lane_r3.json,$(LANE_R3_ENV),r3-src))

# -----------------------------------------------------------------------------
# The top: the stages of mk/top.mk in build/top_r3, with release 3.0's
# partition (build/lane_r3) in every instance.
TOP_R3_DIR := $(BUILD)/top_r3
TOP_R3_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_top_r3.json"))["files"]))')
TOP_R3_ENV := MDAQ_TOP_BUILD=$(TOP_R3_DIR) MDAQ_LANE_BUILD=$(LANE_R3_DIR) MDAQ_RELEASE=3
TOP_R3_LANE_VIEWS := $(LANE_R3_DIR)/views/mdaq_lane.lef $(LANE_R3_DIR)/views/mdaq_lane_SS.lib

.PHONY: top-r3-synth top-r3-floorplan top-r3-grid-ir top-r3-place top-r3-lane-latency top-r3-cts \
	top-r3-grt top-r3-route top-r3-fill top-r3-eco top-r3-final top-r3-views

$(eval $(call top_stages,top-r3,$(TOP_R3_DIR),$(LANE_R3_DIR),$(TOP_R3_RTL),designs/mdaq_top_r3.json,$(TOP_R3_ENV),r3-src,$(LANE_R3_DIR)/views/mdaq_lane.lef,lane-r3-views,$(LANE_R3_DIR)/views/mdaq_lane_SS.lib,lane-r3-views))

# -----------------------------------------------------------------------------
# Where the period goes by path class (mk/r2.mk, path_classes) on release
# 3.0's final layouts.
.PHONY: r3-path-classes
r3-path-classes: top-r3-final
	$(call path_classes,r3,$(TOP_R3_DIR),$(LANE_R3_DIR))

# -----------------------------------------------------------------------------
# Equivalence of release 3.0's final netlists with its RTL, as mk/r2.mk does
# it for release 2.0: the lane whole; the top with each partition a black
# box; each job again on a copy with one gate changed, where only a found
# difference passes.
.PHONY: lane-r3-equiv top-r3-equiv lane-r3-equiv-check-fails top-r3-equiv-check-fails r3-equiv

r3-equiv: lane-r3-equiv top-r3-equiv lane-r3-equiv-check-fails top-r3-equiv-check-fails

$(eval $(call release_equiv,r3,R3,R3))

# -----------------------------------------------------------------------------
# The command-to-decision figure (mk/decision.mk) on release 3.0's sources,
# with the range check's properties as for release 2.0 (mk/r2.mk), and its
# check with the watch two cycles late, which must fail.
.PHONY: decision-r3 decision-r3-fails
decision-r3 decision-r3-fails: export DECISION_EXTRA = $(R2_PROPS)
decision-r3: r3-src
	$(call decision_run,designs/mdaq_top_r3.json,$(R3_SRC),mdaq_decision_bind_top.sv,$(DECISION_RUNS_R13),$(DECISION_OUT)/watch_r3,)

decision-r3-fails: r3-src
	@$(call decision_must_fail,$@,designs/mdaq_top_r3.json,$(R3_SRC),mdaq_decision_bind_top.sv,$(DECISION_RUNS_R13),$(DECISION_OUT)/delayed_r3,+define+DECISION_DELAY=2)

# -----------------------------------------------------------------------------
# Builds, the pictures, sign-off runs and the design and bench checks of
# release 3.0.
.PHONY: lane-r3-build top-r3-build top-r3-routed-image lane-r3-doc-image signoff-lane-r3 \
	signoff-top-r3 check-design-r3 top-r3-bumps-check

$(eval $(call release_targets,r3,3.0,R3,r3-src))

# -----------------------------------------------------------------------------
# The bench's tests of the six port repairs (tests/ports/run_ports.sh: the
# runs ret_skip_latency, status_busy_lanes, proto_two_drops,
# drain_credits_256, null_narrow_sew and ahb_after_fab_reset of mdaq_tb):
# on release 3.0's sources at 8, 6 and 4 lanes, where each must pass, and on
# release 2.0's RTL (that of releases 2.0 and 2.1) with release 3.0's bench,
# where each must fail by its own check. ports-r3 also runs
# ahb_during_fab_reset (hreadyout stays 1 during the fabric reset with a
# transfer offered), which release 2.0's RTL passes too, and
# ldq_row_reuse (the load queue's row reuse in lane 3, stream 1), which
# stands here and not in sign-off's list of bench runs: sign-off allows
# at most 12 runs, and the top's list has 12.
PORTS_OUT := $(BUILD)/ports
R3_SRC_R2RTL := $(R3_DIR)/src_r2rtl
PORTS_LANES := 8 6 4
PORTS_RUNS := ret_skip_latency status_busy_lanes proto_two_drops drain_credits_256 null_narrow_sew \
	ahb_after_fab_reset ahb_during_fab_reset ldq_row_reuse

.PHONY: ports-r3 ports-r3-fails
ports-r3: r3-src
	@status=0; for n in $(PORTS_LANES); do \
	  bash tests/ports/run_ports.sh $(R3_SRC) $$n $(PORTS_OUT)/r3_l$$n $(PORTS_RUNS) || status=1; done; exit $$status

# Release 2.0's RTL is patched here into a folder of its own, since make
# signoff keeps r2-src from running (SIGNOFF_KEEP_SRC).
R3_R2_SRC := $(R3_DIR)/src_r2
ports-r3-fails: r3-src
	@$(call eco1_copy,$(R3_R2_SRC),$(R2_PATCHES))
	@rm -rf $(R3_SRC_R2RTL) && mkdir -p $(R3_SRC_R2RTL) && cp -r $(R3_R2_SRC)/rtl $(R3_SRC)/tb $(R3_SRC_R2RTL)/
	@status=0; for n in $(PORTS_LANES); do \
	  bash tests/ports/run_ports.sh --expect-fail $(R3_SRC_R2RTL) $$n $(PORTS_OUT)/r2_l$$n || status=1; done; exit $$status
