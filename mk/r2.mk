# =============================================================================
# mk/r2.mk: release 2.0, both levels implemented again from their RTL
# =============================================================================

# Sources: rtl/ and tb/ with the patches of ECO 1 and ECO 2, then
# eco/r2/rtl.patch (runs/release_2_0.rst, "Sources").
R2_DIR := $(BUILD)/r2
R2_SRC := $(R2_DIR)/src
R2_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch \
	eco/r2/rtl.patch

.PHONY: r2-src

r2-src: | $(BUILD)
	@$(call eco1_copy,$(R2_SRC),$(R2_PATCHES))
	@echo "r2-src: rtl/ and tb/ with $(R2_PATCHES) in $(R2_SRC)"

# -----------------------------------------------------------------------------
# The partition: the stages of mk/lane.mk in build/lane_r2.
LANE_R2_DIR := $(BUILD)/lane_r2
LANE_R2_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_lane_r2.json"))["files"]))')
LANE_R2_ENV := MDAQ_LANE_BUILD=$(LANE_R2_DIR) MDAQ_RELEASE=2

.PHONY: lane-r2-synth lane-r2-floorplan lane-r2-place lane-r2-cts lane-r2-route lane-r2-eco \
	lane-r2-final lane-r2-views

$(eval $(call lane_stages,lane-r2,$(LANE_R2_DIR),$(LANE_R2_RTL),designs/mdaq_lane_r2.json,$(LANE_R2_ENV),r2-src))

# -----------------------------------------------------------------------------
# The top: the stages of mk/top.mk in build/top_r2, with release 2.0's
# partition (build/lane_r2) in every instance.
TOP_R2_DIR := $(BUILD)/top_r2
TOP_R2_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_top_r2.json"))["files"]))')
TOP_R2_ENV := MDAQ_TOP_BUILD=$(TOP_R2_DIR) MDAQ_LANE_BUILD=$(LANE_R2_DIR) MDAQ_RELEASE=2
TOP_R2_LANE_VIEWS := $(LANE_R2_DIR)/views/mdaq_lane.lef $(LANE_R2_DIR)/views/mdaq_lane_SS.lib

.PHONY: top-r2-synth top-r2-floorplan top-r2-grid-ir top-r2-place top-r2-lane-latency top-r2-cts \
	top-r2-grt top-r2-route top-r2-fill top-r2-eco top-r2-final top-r2-views

$(eval $(call top_stages,top-r2,$(TOP_R2_DIR),$(LANE_R2_DIR),$(TOP_R2_RTL),designs/mdaq_top_r2.json,$(TOP_R2_ENV),r2-src,$(LANE_R2_DIR)/views/mdaq_lane.lef,lane-r2-views,$(LANE_R2_DIR)/views/mdaq_lane_SS.lib,lane-r2-views))

# -----------------------------------------------------------------------------
# Where the period goes on the worst path of each class (flow/top/
# path_classes.tcl, flow/lane/path_classes.tcl, scripts/path_budget.py): setup
# at SS and hold at FF, on release 1.3's final layouts (r13-path-classes,
# which builds them first) and on release 2.0's (r2-path-classes).
R2_CLASSES_DIR := $(BUILD)/r2/path_classes
# $(call path_classes,NAME,TOP_DIR,LANE_DIR)
define path_classes
	@mkdir -p $(R2_CLASSES_DIR); set -e; for c in SS FF; do \
	  env MDAQ_TOP_BUILD=$(2) MDAQ_LANE_BUILD=$(3) MDAQ_CORNER=$$c MDAQ_THREADS=$(TOP_THREADS) \
	    MDAQ_PATH_CLASSES_OUT=$(R2_CLASSES_DIR)/$(1)_top_$$c.rpt $(PNR) flow/top/path_classes.tcl \
	    > $(R2_CLASSES_DIR)/$(1)_top_$$c.log 2>&1 || { tail -n 20 $(R2_CLASSES_DIR)/$(1)_top_$$c.log; exit 1; }; \
	  env MDAQ_LANE_BUILD=$(3) MDAQ_CORNER=$$c MDAQ_THREADS=$(LANE_THREADS) \
	    MDAQ_PATH_CLASSES_OUT=$(R2_CLASSES_DIR)/$(1)_lane_$$c.rpt $(PNR) flow/lane/path_classes.tcl \
	    > $(R2_CLASSES_DIR)/$(1)_lane_$$c.log 2>&1 || { tail -n 20 $(R2_CLASSES_DIR)/$(1)_lane_$$c.log; exit 1; }; \
	done; \
	python3 scripts/path_budget.py --lef $(3)/views/mdaq_lane.lef \
	  $(foreach l,top lane,$(foreach c,SS FF,$(R2_CLASSES_DIR)/$(1)_$(l)_$(c).rpt)) | tee $(R2_CLASSES_DIR)/$(1).txt
endef

.PHONY: r13-path-classes r2-path-classes
r13-path-classes: top-eco2-views
	$(call path_classes,r13,$(TOP_ECO2_DIR),$(LANE_ECO1_DIR))

r2-path-classes: top-r2-final
	$(call path_classes,r2,$(TOP_R2_DIR),$(LANE_R2_DIR))
