# ECO 1 on the release 1.1 databases (release 1.2): the lane's store
# release at the drain row (eco/eco1/, runs/eco1_store_release.rst).
#
# rtl/ and the release benches stay as they are. The change and its test
# are patches in eco/eco1/ (rtl.patch, bench.patch), applied to copies:
# - build/eco1/src: rtl/ and tb/ with both patches, the sources of the
#   configurations mdaq_lane_eco1 and mdaq_top_eco1;
# - build/eco1/src_check: rtl/ as released with bench.patch alone, on which
#   the new check must fail (eco1-check-fails).

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SRC_CHECK := $(ECO1_DIR)/src_check
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch

.PHONY: eco1-src eco1-src-check

# Copies rtl/ and tb/ into DIR and applies the patches named, with patch -p1;
# any patch that does not apply cleanly fails the target. DIR is replaced
# only when the new copy differs from it, so that runs that read DIR
# beside a make that asks for it again see no change.
#   $(call eco1_copy,DIR,PATCHES)
define eco1_copy
rm -rf $(1).new && mkdir -p $(1).new && cp -r rtl tb $(1).new/ && \
	for p in $(2); do patch -s -p1 --no-backup-if-mismatch -F0 -d $(1).new < $$p || exit 1; done && \
	if [ -d $(1) ] && diff -r -q $(1) $(1).new > /dev/null; then rm -rf $(1).new; \
	else rm -rf $(1) && mv $(1).new $(1); fi
endef

eco1-src: | $(BUILD)
	@$(call eco1_copy,$(ECO1_SRC),$(ECO1_PATCHES))
	@echo "eco1-src: rtl/ and tb/ with $(ECO1_PATCHES) in $(ECO1_SRC)"

eco1-src-check: | $(BUILD)
	@$(call eco1_copy,$(ECO1_SRC_CHECK),eco/eco1/bench.patch)
	@echo "eco1-src-check: rtl/ as released, tb/ with eco/eco1/bench.patch in $(ECO1_SRC_CHECK)"

# ---------------------------------------------------------------------------
# The partition. Sources of the patched design, from designs/mdaq_lane_eco1.json.
LANE_ECO1_DIR := $(BUILD)/lane_eco1
LANE_ECO1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_lane_eco1.json"))["files"]))')

.PHONY: lane-eco1-synth lane-eco1 lane-eco1-views

# The patched RTL synthesized with the release's script, for equivalence
# (signoff/mdaq_lane_eco1.toml, files.synth): the layout is not rebuilt
# from it.
lane-eco1-synth: eco1-src kit
	$(LANE_STAGE) --name lane-eco1-synth --stamp $(LANE_ECO1_DIR)/stamps/1_synth \
	  --log $(LANE_ECO1_DIR)/logs/1_synth.log \
	  --in $(LANE_ECO1_RTL) designs/mdaq_lane_eco1.json \
	    tools/synth/mdaq_lane.tcl $(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(LANE_ECO1_DIR)/synth/1_synth.v \
	  -- env MDAQ_THREADS=$(LANE_THREADS) $(SYNTH) tools/synth/mdaq_lane.tcl $(LANE_ECO1_DIR)/synth $(LANE_ECO1_RTL)

# The change made in place on the release's routed database
# (flow/lane/eco1.tcl), from the plan that flow/lane/eco1_plan.py draws from
# the patched synthesis: final database, DEF, netlist, GDS and SPEF under
# build/lane_eco1.
lane-eco1: lane-final lane-eco1-synth
	$(LANE_STAGE) --name lane-eco1 --stamp $(LANE_ECO1_DIR)/stamps/6_final \
	  --log $(LANE_ECO1_DIR)/logs/6_final.log \
	  --in $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef $(LANE_DIR)/synth/1_synth.registers.tsv \
	    $(LANE_ECO1_DIR)/synth/1_synth.v $(LANE_ECO1_DIR)/synth/1_synth.registers.tsv \
	    flow/lane/eco1_plan.py flow/lane/eco1.tcl flow/lane/report.tcl flow/lane/corners.tcl \
	    flow/lane/scan.tcl $(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(LANE_ECO1_DIR)/6_final.odb $(LANE_ECO1_DIR)/6_final.def $(LANE_ECO1_DIR)/6_final.gds \
	    $(LANE_ECO1_DIR)/6_final.v $(LANE_ECO1_DIR)/6_final.spef $(LANE_ECO1_DIR)/reports/eco1.summary \
	  -- bash -c 'python3 flow/lane/eco1_plan.py --old-registers $(LANE_DIR)/synth/1_synth.registers.tsv \
	    --new-registers $(LANE_ECO1_DIR)/synth/1_synth.registers.tsv --netlist $(LANE_ECO1_DIR)/synth/1_synth.v \
	    --out $(LANE_ECO1_DIR)/eco1_plan.tcl && env MDAQ_THREADS=$(LANE_PNR_THREADS) $(PNR) flow/lane/eco1.tcl'

# Abstract and timing views of the ECO's layout, one session a corner, by the
# release's script (flow/lane/views.tcl, LANE_VIEW_BUILD).
lane-eco1-views: lane-eco1
	$(LANE_STAGE) --name lane-eco1-views --stamp $(LANE_ECO1_DIR)/stamps/7_views \
	  --log $(LANE_ECO1_DIR)/logs/7_views.log \
	  --in $(LANE_ECO1_DIR)/6_final.odb flow/lane/views.tcl \
	    $(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(LANE_ECO1_DIR)/views/mdaq_lane.lef $(LANE_ECO1_DIR)/views/mdaq_lane_SS.lib \
	    $(LANE_ECO1_DIR)/views/mdaq_lane_TT.lib $(LANE_ECO1_DIR)/views/mdaq_lane_FF.lib \
	  -- bash -c 'for c in SS TT FF; do env LANE_VIEW_CORNER=$$c LANE_VIEW_BUILD=$(LANE_ECO1_DIR) \
	    MDAQ_THREADS=$(LANE_PNR_THREADS) $(PNR) flow/lane/views.tcl || exit 1; done'

# ---------------------------------------------------------------------------
# The top. Its own logic does not change: the ECO's top is the release's
# routed database (build/top/5_4_eco.odb) taken through the release's final
# stage (flow/top/final.tcl: checks, database, netlist, and the GDS with the
# ECO partition's layout for the eight instances), then one session a
# corner and mode (flow/top/final_corner.tcl: SPEF and timing), with the
# partition's views, GDS and clock latency from build/lane_eco1
# (MDAQ_LANE_BUILD) and every output under build/top_eco1 (MDAQ_TOP_BUILD).
TOP_ECO1_DIR := $(BUILD)/top_eco1
TOP_ECO1_ENV := env MDAQ_TOP_BUILD=$(TOP_ECO1_DIR) MDAQ_LANE_BUILD=$(LANE_ECO1_DIR)
LANE_ECO1_VIEWS := $(LANE_ECO1_DIR)/views/mdaq_lane.lef $(LANE_ECO1_DIR)/views/mdaq_lane_SS.lib \
	$(LANE_ECO1_DIR)/views/mdaq_lane_TT.lib $(LANE_ECO1_DIR)/views/mdaq_lane_FF.lib

.PHONY: top-eco1 top-eco1-views

top-eco1: top-eco lane-eco1-views
	$(TOP_STAGE) --name top-eco1 --stamp $(TOP_ECO1_DIR)/stamps/6_final \
	  --log $(TOP_ECO1_DIR)/logs/6_final.log \
	  --in $(TOP_DIR)/5_4_eco.odb $(LANE_ECO1_DIR)/6_final.odb $(LANE_ECO1_DIR)/6_final.gds $(LANE_ECO1_VIEWS) \
	    flow/top/final.tcl flow/top/final_corner.tcl flow/top/lane_latency.tcl flow/top/scan.tcl \
	    constraints/mdaq_top/shift.sdc $(TOP_LATE_COMMON) \
	  --out $(TOP_ECO1_DIR)/6_final.odb $(TOP_ECO1_DIR)/6_final.def $(TOP_ECO1_DIR)/6_final.v $(TOP_ECO1_DIR)/6_final.gds \
	    $(TOP_ECO1_DIR)/start.def $(TOP_ECO1_DIR)/6_final_SS.spef $(TOP_ECO1_DIR)/6_final_TT.spef $(TOP_ECO1_DIR)/6_final_FF.spef \
	  -- bash -c 'mkdir -p $(TOP_ECO1_DIR) && cp $(TOP_DIR)/5_4_eco.odb $(TOP_ECO1_DIR)/5_4_eco.odb && \
	    { echo "# Start of the frozen check of signoff/mdaq_top_eco1.toml: the routed top of release 1.1,"; \
	      echo "# $(TOP_DIR)/6_final.def (SHA-256 $$(sha256sum < $(TOP_DIR)/6_final.def | cut -c1-64)), with this comment"; \
	      echo "# put before it: sign-off refuses a start file equal to the final one, and the ECO leaves"; \
	      echo "# the top unchanged. Written by make top-eco1 (mk/eco1.mk)."; \
	      cat $(TOP_DIR)/6_final.def; } > $(TOP_ECO1_DIR)/start.def && \
	    rm -f $(TOP_ECO1_DIR)/lane_latency.txt && \
	    for c in SS TT FF; do $(TOP_ECO1_ENV) MDAQ_CORNER=$$c MDAQ_THREADS=$(TOP_ROUTE_THREADS) $(PNR) flow/top/lane_latency.tcl || exit 1; done && \
	    $(TOP_ECO1_ENV) $(TOP_ROUTE_PNR) flow/top/final.tcl && \
	    for c in SS TT FF; do for m in func shift; do $(TOP_ECO1_ENV) MDAQ_CORNER=$$c MDAQ_MODE=$$m $(TOP_ROUTE_PNR) flow/top/final_corner.tcl || exit 1; done; done'

# Hand-off views of the ECO's top, as top-views makes the release's.
top-eco1-views: top-eco1
	$(TOP_STAGE) --name top-eco1-views --stamp $(TOP_ECO1_DIR)/stamps/7_views \
	  --log $(TOP_ECO1_DIR)/logs/7_views.log \
	  --in $(TOP_ECO1_DIR)/6_final.odb $(TOP_ECO1_DIR)/6_final.gds $(TOP_ECO1_DIR)/6_final.v \
	    $(TOP_ECO1_DIR)/6_final_SS.spef $(TOP_ECO1_DIR)/6_final_TT.spef $(TOP_ECO1_DIR)/6_final_FF.spef \
	    $(LANE_ECO1_VIEWS) flow/top/views.tcl flow/top/views_model.tcl constraints/mdaq_top/shift.sdc $(TOP_LATE_COMMON) \
	  --out $(TOP_ECO1_DIR)/views/mdaq_top.gds $(TOP_ECO1_DIR)/views/mdaq_top.v \
	    $(TOP_ECO1_DIR)/views/mdaq_top.lef $(TOP_ECO1_DIR)/views/mdaq_top_SS.lib $(TOP_ECO1_DIR)/views/mdaq_top_TT.lib $(TOP_ECO1_DIR)/views/mdaq_top_FF.lib \
	    $(TOP_ECO1_DIR)/views/mdaq_top_SS.spef $(TOP_ECO1_DIR)/views/mdaq_top_TT.spef $(TOP_ECO1_DIR)/views/mdaq_top_FF.spef \
	    $(TOP_ECO1_DIR)/views/mdaq_top_func.sdc $(TOP_ECO1_DIR)/views/mdaq_top_shift.sdc \
	  -- bash -c 'mkdir -p $(TOP_ECO1_DIR)/views && cp $(TOP_ECO1_DIR)/6_final.gds $(TOP_ECO1_DIR)/views/mdaq_top.gds && \
	    cp $(TOP_ECO1_DIR)/6_final.v $(TOP_ECO1_DIR)/views/mdaq_top.v && \
	    for c in SS TT FF; do cp $(TOP_ECO1_DIR)/6_final_$$c.spef $(TOP_ECO1_DIR)/views/mdaq_top_$$c.spef || exit 1; done && \
	    for m in func shift; do $(TOP_ECO1_ENV) MDAQ_MODE=$$m $(TOP_ROUTE_PNR) flow/top/views.tcl || exit 1; done && \
	    for c in SS TT FF; do $(TOP_ECO1_ENV) MDAQ_CORNER=$$c $(TOP_ROUTE_PNR) flow/top/views_model.tcl || exit 1; done && \
	    ls -l $(TOP_ECO1_DIR)/views'

# The setup and hold checks at three of the top's outputs, timed by the
# router and by OpenROAD (the timer that sign-off runs) on the same DEF,
# SPEF and constraints (runs/top_output_reference.tcl and .rst: finding
# P7). Each run must print its six lines, else the target fails.
TOP_ECO1_OUTREF := $(TOP_ECO1_DIR)/reports/output_reference
.PHONY: top-eco1-output-reference
top-eco1-output-reference: top-eco1
	@mkdir -p $(TOP_ECO1_DIR)/reports
	$(TOP_ECO1_ENV) MDAQ_THREADS=$(TOP_ROUTE_THREADS) $(PNR) runs/top_output_reference.tcl > $(TOP_ECO1_OUTREF)_router.log 2>&1
	$(TOP_ECO1_ENV) openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit runs/top_output_reference.tcl > $(TOP_ECO1_OUTREF)_openroad.log 2>&1
	@for t in router openroad; do \
	  grep '^output_reference ' $(TOP_ECO1_OUTREF)_$$t.log > $(TOP_ECO1_OUTREF)_$$t.txt; \
	  n=$$(wc -l < $(TOP_ECO1_OUTREF)_$$t.txt); \
	  if [ "$$n" -ne 6 ]; then echo "top-eco1-output-reference: $$t printed $$n of 6 lines ($(TOP_ECO1_OUTREF)_$$t.log)"; exit 1; fi; \
	  echo "== $$t"; cat $(TOP_ECO1_OUTREF)_$$t.txt; done

# The released design stays buildable: the final DEFs that make lane and
# make top rebuild from the frozen RTL and scripts equal those of release
# 1.1 by content (their SHA-256, taken from the build of the release run of
# commit bbac704 and kept in eco/eco1/release_1_1.sha256). The ECO starts
# from these databases.
.PHONY: release-1.1-check
release-1.1-check:
	sha256sum --strict -c eco/eco1/release_1_1.sha256
