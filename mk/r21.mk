# =============================================================================
# mk/r21.mk: release 2.1, power recovery on release 2.0's RTL
# =============================================================================

# Sources: release 2.0's (rtl/ and tb/ with eco/eco1/, eco/eco2/ and
# eco/r2/ applied, build/r2/src: mk/r2.mk). Release 2.1 changes settings of
# the flow only (MDAQ_RELEASE=2.1, doc/plan.rst, section on release 2.1).

# -----------------------------------------------------------------------------
# The partition: the stages of mk/lane.mk in build/lane_r21.
LANE_R21_DIR := $(BUILD)/lane_r21
LANE_R21_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_lane_r21.json"))["files"]))')
LANE_R21_ENV := MDAQ_LANE_BUILD=$(LANE_R21_DIR) MDAQ_RELEASE=2.1

.PHONY: lane-r21-synth lane-r21-floorplan lane-r21-place lane-r21-cts lane-r21-route lane-r21-eco \
	lane-r21-final lane-r21-views

$(eval $(call lane_stages,lane-r21,$(LANE_R21_DIR),$(LANE_R21_RTL),designs/mdaq_lane_r21.json,$(LANE_R21_ENV),r2-src))

# -----------------------------------------------------------------------------
# The top: the stages of mk/top.mk in build/top_r21, with release 2.1's
# partition (build/lane_r21) in every instance.
TOP_R21_DIR := $(BUILD)/top_r21
TOP_R21_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_top_r21.json"))["files"]))')
TOP_R21_ENV := MDAQ_TOP_BUILD=$(TOP_R21_DIR) MDAQ_LANE_BUILD=$(LANE_R21_DIR) MDAQ_RELEASE=2.1
TOP_R21_LANE_VIEWS := $(LANE_R21_DIR)/views/mdaq_lane.lef $(LANE_R21_DIR)/views/mdaq_lane_SS.lib

.PHONY: top-r21-synth top-r21-floorplan top-r21-grid-ir top-r21-place top-r21-lane-latency top-r21-cts \
	top-r21-grt top-r21-route top-r21-fill top-r21-eco top-r21-final top-r21-views

$(eval $(call top_stages,top-r21,$(TOP_R21_DIR),$(LANE_R21_DIR),$(TOP_R21_RTL),designs/mdaq_top_r21.json,$(TOP_R21_ENV),r2-src,$(LANE_R21_DIR)/views/mdaq_lane.lef,lane-r21-views,$(LANE_R21_DIR)/views/mdaq_lane_SS.lib,lane-r21-views))

# -----------------------------------------------------------------------------
# Where the period goes by path class (mk/r2.mk, path_classes) on release
# 2.1's final layouts.
.PHONY: r21-path-classes
r21-path-classes: top-r21-final
	$(call path_classes,r21,$(TOP_R21_DIR),$(LANE_R21_DIR))

# -----------------------------------------------------------------------------
# Equivalence of release 2.1's final netlists with its RTL (release 2.0's),
# as mk/r2.mk does it for release 2.0: the lane whole; the top with each
# partition a black box; each job again on a copy with one gate changed,
# where only a found difference passes.
.PHONY: lane-r21-equiv top-r21-equiv lane-r21-equiv-check-fails top-r21-equiv-check-fails r21-equiv

r21-equiv: lane-r21-equiv top-r21-equiv lane-r21-equiv-check-fails top-r21-equiv-check-fails

$(eval $(call release_equiv,r21,R21,R21))

# -----------------------------------------------------------------------------
# Builds, the pictures, sign-off runs and the design and bench checks of
# release 2.1.
.PHONY: lane-r21-build top-r21-build top-r21-routed-image lane-r21-doc-image signoff-lane-r21 \
	signoff-top-r21 check-design-r21 top-r21-bumps-check

$(eval $(call release_targets,r21,2.1,R21))

# -----------------------------------------------------------------------------
# Release 2.0's final DEFs, as make top-r2-build rebuilds them on this
# checkout (tests/cases/release_2_0.sha256, written from a build of release
# 2.0's own commit 6a06b3b).
.PHONY: release-2.0-check
release-2.0-check:
	sha256sum --strict -c tests/cases/release_2_0.sha256
