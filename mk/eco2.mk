# =============================================================================
# mk/eco2.mk: ECO 2 (release 1.3), decision queue of the top
# =============================================================================

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch

.PHONY: eco2-src

# rtl/ and tb/ with the patches of ECO 1, then those of ECO 2.
eco2-src: | $(BUILD)
	@$(call eco1_copy,$(ECO2_SRC),$(ECO2_PATCHES))
	@echo "eco2-src: rtl/ and tb/ with $(ECO2_PATCHES) in $(ECO2_SRC)"

# -----------------------------------------------------------------------------
# The patched top's synthesis, by the release's script: the source of the
# ECO's new cells and the reference of its equivalence.
TOP_ECO2_DIR := $(BUILD)/top_eco2
TOP_ECO2_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_top_eco2.json"))["files"]))')

.PHONY: top-eco2-synth

top-eco2-synth: eco2-src kit
	$(TOP_STAGE) --name top-eco2-synth --stamp $(TOP_ECO2_DIR)/stamps/1_synth \
	  --log $(TOP_ECO2_DIR)/logs/1_synth.log \
	  --in $(TOP_ECO2_RTL) designs/mdaq_top_eco2.json tools/synth/mdaq_top.tcl tools/synth/count_cells.py \
	    $(TOP_COMMON) constraints/mdaq_top/func.sdc \
	  --out $(TOP_ECO2_DIR)/synth/1_synth.v $(TOP_ECO2_DIR)/synth/1_synth.counts \
	  -- sh -c 'env MDAQ_THREADS=$(TOP_THREADS) $(SYNTH) tools/synth/mdaq_top.tcl $(TOP_ECO2_DIR)/synth $(TOP_ECO2_RTL) && python3 tools/synth/count_cells.py $(TOP_ECO2_DIR)/synth/1_synth.stat > $(TOP_ECO2_DIR)/synth/1_synth.counts && cat $(TOP_ECO2_DIR)/synth/1_synth.counts'

# -----------------------------------------------------------------------------
# The plan: the changed logic, from the start's netlist and the patched
# synthesis (flow/top/eco2_plan.py; runs/eco2_decision_queue.rst).
TOP_ECO2_ENV := env MDAQ_TOP_BUILD=$(TOP_ECO2_DIR) MDAQ_LANE_BUILD=$(LANE_ECO1_DIR)
# Threads of the ECO's own sessions (the top's stages keep theirs).
TOP_ECO2_THREADS ?= $(TOP_ROUTE_THREADS)
TOP_ECO2_PNR = env MDAQ_THREADS=$(TOP_ECO2_THREADS) $(PNR)
ECO2_PLAN_LIBS = $(foreach l,$(sort $(wildcard $(BUILD)/kit/lib/*_SS_*.lib)),--lib $(l))

.PHONY: top-eco2-plan top-eco2 top-eco2-views

top-eco2-plan: top-eco1 top-eco2-synth
	$(TOP_STAGE) --name top-eco2-plan --stamp $(TOP_ECO2_DIR)/stamps/eco2_plan \
	  --log $(TOP_ECO2_DIR)/logs/eco2_plan.log \
	  --in $(TOP_ECO1_DIR)/6_final.v $(TOP_DIR)/1_synth.registers.tsv \
	    $(TOP_ECO2_DIR)/synth/1_synth.v $(TOP_ECO2_DIR)/synth/1_synth.registers.tsv \
	    $(LANE_ECO1_DIR)/views/mdaq_lane.lef flow/top/eco2_plan.py \
	  --out $(TOP_ECO2_DIR)/eco2_plan.tcl \
	  -- python3 flow/top/eco2_plan.py --old $(TOP_ECO1_DIR)/6_final.v \
	    --new $(TOP_ECO2_DIR)/synth/1_synth.v --old-registers $(TOP_DIR)/1_synth.registers.tsv \
	    --new-registers $(TOP_ECO2_DIR)/synth/1_synth.registers.tsv $(ECO2_PLAN_LIBS) \
	    --box-lef $(LANE_ECO1_DIR)/views/mdaq_lane.lef --out $(TOP_ECO2_DIR)/eco2_plan.tcl

# The change in place on release 1.2's routed top (flow/top/eco2.tcl), its
# repair at one corner a session (flow/top/eco2_fix.tcl: hold at FF, setup
# at SS twice, hold at FF again; a session finds nothing to do once its
# corner meets), then the release's final stage and one session
# a corner and mode, as make top-eco1 runs them.
top-eco2: top-eco2-plan
	$(TOP_STAGE) --name top-eco2 --stamp $(TOP_ECO2_DIR)/stamps/6_final \
	  --log $(TOP_ECO2_DIR)/logs/6_final.log \
	  --in $(TOP_ECO1_DIR)/6_final.odb $(TOP_ECO2_DIR)/eco2_plan.tcl $(LANE_ECO1_DIR)/6_final.gds $(LANE_ECO1_VIEWS) \
	    flow/top/eco2.tcl flow/top/eco2_lib.tcl flow/top/eco2_fix.tcl flow/top/final.tcl flow/top/final_corner.tcl \
	    flow/top/lane_latency.tcl flow/top/scan.tcl \
	    constraints/mdaq_top/shift.sdc $(TOP_LATE_COMMON) \
	  --out $(TOP_ECO2_DIR)/5_4_eco.odb $(TOP_ECO2_DIR)/6_final.odb $(TOP_ECO2_DIR)/6_final.def $(TOP_ECO2_DIR)/6_final.v \
	    $(TOP_ECO2_DIR)/6_final.gds $(TOP_ECO2_DIR)/6_final_SS.spef $(TOP_ECO2_DIR)/6_final_TT.spef $(TOP_ECO2_DIR)/6_final_FF.spef \
	  -- bash -c 'set -e; rm -f $(TOP_ECO2_DIR)/lane_latency.txt && \
	    for c in SS TT FF; do $(TOP_ECO2_ENV) MDAQ_CORNER=$$c MDAQ_THREADS=$(TOP_ROUTE_THREADS) $(PNR) flow/top/lane_latency.tcl || exit 1; done && \
	    $(TOP_ECO2_ENV) MDAQ_ECO2_START=$(TOP_ECO1_DIR) $(TOP_ECO2_PNR) flow/top/eco2.tcl && \
	    i=0 && for c in FF SS SS FF; do i=$$((i + 1)); \
	      $(TOP_ECO2_ENV) MDAQ_CORNER=$$c MDAQ_ECO2_PASS=$$i $(TOP_ECO2_PNR) flow/top/eco2_fix.tcl || exit 1; done && \
	    $(TOP_ECO2_ENV) $(TOP_ROUTE_PNR) flow/top/final.tcl && \
	    for c in SS TT FF; do for m in func shift; do $(TOP_ECO2_ENV) MDAQ_CORNER=$$c MDAQ_MODE=$$m $(TOP_ROUTE_PNR) flow/top/final_corner.tcl || exit 1; done; done'

# Hand-off views of the ECO's top, as top-views makes the release's.
top-eco2-views: top-eco2
	$(TOP_STAGE) --name top-eco2-views --stamp $(TOP_ECO2_DIR)/stamps/7_views \
	  --log $(TOP_ECO2_DIR)/logs/7_views.log \
	  --in $(TOP_ECO2_DIR)/6_final.odb $(TOP_ECO2_DIR)/6_final.gds $(TOP_ECO2_DIR)/6_final.v \
	    $(TOP_ECO2_DIR)/6_final_SS.spef $(TOP_ECO2_DIR)/6_final_TT.spef $(TOP_ECO2_DIR)/6_final_FF.spef \
	    $(LANE_ECO1_VIEWS) flow/top/views.tcl flow/top/views_model.tcl constraints/mdaq_top/shift.sdc $(TOP_LATE_COMMON) \
	  --out $(TOP_ECO2_DIR)/views/mdaq_top.gds $(TOP_ECO2_DIR)/views/mdaq_top.v \
	    $(TOP_ECO2_DIR)/views/mdaq_top.lef $(TOP_ECO2_DIR)/views/mdaq_top_SS.lib $(TOP_ECO2_DIR)/views/mdaq_top_TT.lib $(TOP_ECO2_DIR)/views/mdaq_top_FF.lib \
	    $(TOP_ECO2_DIR)/views/mdaq_top_SS.spef $(TOP_ECO2_DIR)/views/mdaq_top_TT.spef $(TOP_ECO2_DIR)/views/mdaq_top_FF.spef \
	    $(TOP_ECO2_DIR)/views/mdaq_top_func.sdc $(TOP_ECO2_DIR)/views/mdaq_top_shift.sdc \
	  -- bash -c 'mkdir -p $(TOP_ECO2_DIR)/views && cp $(TOP_ECO2_DIR)/6_final.gds $(TOP_ECO2_DIR)/views/mdaq_top.gds && \
	    cp $(TOP_ECO2_DIR)/6_final.v $(TOP_ECO2_DIR)/views/mdaq_top.v && \
	    for c in SS TT FF; do cp $(TOP_ECO2_DIR)/6_final_$$c.spef $(TOP_ECO2_DIR)/views/mdaq_top_$$c.spef || exit 1; done && \
	    for m in func shift; do $(TOP_ECO2_ENV) MDAQ_MODE=$$m $(TOP_ROUTE_PNR) flow/top/views.tcl || exit 1; done && \
	    for c in SS TT FF; do $(TOP_ECO2_ENV) MDAQ_CORNER=$$c $(TOP_ROUTE_PNR) flow/top/views_model.tcl || exit 1; done && \
	    ls -l $(TOP_ECO2_DIR)/views'

# -----------------------------------------------------------------------------
# Equivalence of the ECO's top with the patched RTL, mdaq_lane a black box,
# in the two steps of the release's top (RTL to the patched synthesis, then
# to the final netlist); the same job on a copy of the final netlist with
# one gate changed must fail (the first AND5x2 of the netlist, a cell of
# the new logic, made an OR5x2; with the first NAND2x1, a cell of release
# 1.2's logic, the checker found no relation between the registers and gave
# no answer), and so must the job on release 1.2's final netlist, which
# lacks the change.
.PHONY: top-eco2-equiv top-eco2-equiv-check-fails top-eco2-equiv-sees-change

top-eco2-equiv: top-eco2
	$(EQUIV_RUN) --name top-eco2-equiv --design designs/mdaq_top_eco2.json \
	  --netlist $(TOP_ECO2_DIR)/6_final.v --via $(TOP_ECO2_DIR)/synth/1_synth.v --hints $(TOP_ECO2_DIR)/synth/hints \
	  --template tools/equiv/top.yaml --require-box mdaq_lane $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --work $(EQUIV_DIR)/top_eco2

top-eco2-equiv-check-fails: top-eco2
	$(EQUIV_RUN) --name top-eco2-equiv-check-fails --design designs/mdaq_top_eco2.json \
	  --netlist $(TOP_ECO2_DIR)/6_final.v --via $(TOP_ECO2_DIR)/synth/1_synth.v --hints $(TOP_ECO2_DIR)/synth/hints \
	  --template tools/equiv/top.yaml --require-box mdaq_lane $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --swap-first AND5x2_ASAP7_75t_L:OR5x2_ASAP7_75t_L --expect fail \
	  --work $(EQUIV_DIR)/top_eco2_broken

top-eco2-equiv-sees-change: top-eco1 top-eco2-synth
	$(EQUIV_RUN) --name top-eco2-equiv-sees-change --design designs/mdaq_top_eco2.json \
	  --netlist $(TOP_ECO1_DIR)/6_final.v --via $(TOP_ECO2_DIR)/synth/1_synth.v --hints $(TOP_ECO2_DIR)/synth/hints \
	  --template tools/equiv/top.yaml --require-box mdaq_lane $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --expect fail --work $(EQUIV_DIR)/top_release_vs_eco2

# -----------------------------------------------------------------------------
# Release 1.2 stays buildable: the final DEFs that make rebuilds from the
# frozen files (release 1.1's stages, then ECO 1) equal those of release 1.2
# by content (their SHA-256, from the release run's build of commit
# 5ee0ade). ECO 2 starts from the top's.
.PHONY: release-1.2-check
release-1.2-check:
	sha256sum --strict -c eco/eco2/release_1_2.sha256

# -----------------------------------------------------------------------------
# The picture of ECO 2's routed top in doc/images, as make top draws
# release 1.1's (flow/top/image.tcl).
TOP_ECO2_IMAGE_NOTE := mdaq_top of release 1.3 after ECO 2 ($(TOP_ECO2_DIR)/6_final.def), drawn by make top-eco2-image: flow/top/image.tcl, openroad save_image at 2400 pixels, scaled to 800 by ImageMagick. Generated file.
.PHONY: top-eco2-image
top-eco2-image: top-eco2
	$(TOP_STAGE) --name top-eco2-image --stamp $(TOP_ECO2_DIR)/stamps/6_image \
	  --log $(TOP_ECO2_DIR)/logs/6_image.log \
	  --in $(TOP_ECO2_DIR)/6_final.def $(TOP_LANE_LEF) flow/top/image.tcl flow/top/config.tcl flow/lane/png_note.tcl \
	  --out $(TOP_ECO2_DIR)/6_final.png doc/images/mdaq_top_eco2_routed.png \
	  -- sh -c 'mkdir -p doc/images && env QT_QPA_PLATFORM=offscreen MDAQ_IMAGE_DEF=$(TOP_ECO2_DIR)/6_final.def MDAQ_IMAGE_PNG=$(TOP_ECO2_DIR)/6_final.png MDAQ_IMAGE_WIDTH=2400 openroad -exit -no_init flow/top/image.tcl && convert $(TOP_ECO2_DIR)/6_final.png -resize 800x -strip -colors 128 PNG8:doc/images/mdaq_top_eco2_routed.png && env PNG_MAX_BYTES=300000 tclsh flow/lane/png_note.tcl doc/images/mdaq_top_eco2_routed.png "$(TOP_ECO2_IMAGE_NOTE)" || { rm -f doc/images/mdaq_top_eco2_routed.png; exit 1; }'
