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

# -----------------------------------------------------------------------------
# Equivalence of release 2.0's final netlists with its RTL (mk/equiv.mk's
# jobs): the lane whole; the top with each partition a black box, through
# its synthesized netlist; each job again on a copy of its netlist with one
# gate's function changed, where only a found difference passes.
.PHONY: lane-r2-equiv top-r2-equiv lane-r2-equiv-check-fails top-r2-equiv-check-fails r2-equiv

r2-equiv: lane-r2-equiv top-r2-equiv lane-r2-equiv-check-fails top-r2-equiv-check-fails

# $(call release_equiv,TAG,VAR): the jobs above for the final netlists in
# LANE_VAR_DIR and TOP_VAR_DIR, with designs/mdaq_LEVEL_TAG.json.
define release_equiv
$(3)_LANE_EQUIV = $$(EQUIV_RUN) --design designs/mdaq_lane_$(1).json \
	  --netlist $$(LANE_$(2)_DIR)/6_final.v --hints $$(LANE_$(2)_DIR)/synth/hints \
	  --template tools/equiv/lane.yaml $$(EQUIV_SCAN) --wall $$(EQUIV_WALL_S)
$(3)_TOP_EQUIV = $$(EQUIV_RUN) --design designs/mdaq_top_$(1).json \
	  --netlist $$(TOP_$(2)_DIR)/6_final.v --via $$(TOP_$(2)_DIR)/1_synth.v --hints $$(TOP_$(2)_DIR)/hints \
	  --template tools/equiv/top.yaml --require-box mdaq_lane $$(EQUIV_SCAN) --wall $$(EQUIV_WALL_S)

lane-$(1)-equiv: lane-$(1)-final
	$$($(3)_LANE_EQUIV) --name lane-$(1)-equiv --work $$(EQUIV_DIR)/lane_$(1)

lane-$(1)-equiv-check-fails: lane-$(1)-final
	$$($(3)_LANE_EQUIV) --name lane-$(1)-equiv-check-fails $$(R2_EQUIV_BREAK) --work $$(EQUIV_DIR)/lane_$(1)_broken

top-$(1)-equiv: top-$(1)-final
	$$($(3)_TOP_EQUIV) --name top-$(1)-equiv --work $$(EQUIV_DIR)/top_$(1)

top-$(1)-equiv-check-fails: top-$(1)-final
	$$($(3)_TOP_EQUIV) --name top-$(1)-equiv-check-fails $$(R2_EQUIV_BREAK) --work $$(EQUIV_DIR)/top_$(1)_broken
endef

R2_EQUIV_BREAK := --swap-first NAND2x1_ASAP7_75t_L:AND2x2_ASAP7_75t_L --expect fail
$(eval $(call release_equiv,r2,R2,R2))

# -----------------------------------------------------------------------------
# The command-to-decision figure (mk/decision.mk) on release 2.0's sources,
# and its check with the watch two cycles late, which must fail.
# The runs also hold the range check's sequence window and mask owners
# (tests/decision/mdaq_range_check_props.sv, review rows Q5 and Q6);
# decision-r2-props-fail shows each kind of property failing: the window
# bound lowered to 2, and the range check with mutant M11_mask_kept
# (tests/decision/decision_mutants.py: a mask bit kept after its owner
# retires), with its own assertions a_mask_valid and a_held_valid made
# covers, which would else stop the run first.
R2_PROPS := tests/decision/mdaq_range_check_props.sv
.PHONY: decision-r2 decision-r2-fails decision-r2-props-fail
decision-r2 decision-r2-fails decision-r2-props-fail: export DECISION_EXTRA = $(R2_PROPS)
decision-r2: r2-src
	$(call decision_run,designs/mdaq_top_r2.json,$(R2_SRC),mdaq_decision_bind_top.sv,$(DECISION_RUNS_R13),$(DECISION_OUT)/watch_r2,)

decision-r2-fails: r2-src
	@$(call decision_must_fail,$@,designs/mdaq_top_r2.json,$(R2_SRC),mdaq_decision_bind_top.sv,$(DECISION_RUNS_R13),$(DECISION_OUT)/delayed_r2,+define+DECISION_DELAY=2)

# -----------------------------------------------------------------------------
# Builds, the pictures, sign-off runs and the design and bench checks of
# release 2.0.
.PHONY: lane-r2-build top-r2-build top-r2-routed-image lane-r2-doc-image signoff-lane-r2 \
	signoff-top-r2 check-design-r2 top-r2-bumps-check

# $(call release_targets,TAG,RELEASE,VAR[,SRC]): the targets above for the
# build folders and environment LANE_VAR_DIR, TOP_VAR_DIR, TOP_VAR_ENV,
# named with TAG (r2: lane-r2-build and so on; releases 2.1 and 3.0 use it
# too, mk/r21.mk and mk/r3.mk); SRC is the target that makes the sources
# (r2-src when not given).
define release_targets
lane-$(1)-build:
	$$(MAKE) --no-print-directory lane-$(1)-views lane-$(1)-doc-image

top-$(1)-build: lane-$(1)-build
	$$(MAKE) --no-print-directory top-$(1)-views top-$(1)-routed-image

top-$(1)-bumps-check: top-$(1)-grid-ir
	cmp $$(TOP_$(3)_DIR)/mdaq_top.bumps.toml signoff/mdaq_top.bumps.toml

TOP_$(3)_IMAGE_NOTE := mdaq_top of release $(2) after routing (build/top_$(1)/6_final.def), drawn by make top-$(1)-routed-image: flow/top/image.tcl, openroad save_image at 2400 pixels, scaled to 800 by ImageMagick. Generated file.
top-$(1)-routed-image: top-$(1)-final
	$$(TOP_STAGE) --name top-$(1)-routed-image --stamp $$(TOP_$(3)_DIR)/stamps/6_image \
	  --log $$(TOP_$(3)_DIR)/logs/6_image.log \
	  --in $$(TOP_$(3)_DIR)/6_final.def $$(LANE_$(3)_DIR)/views/mdaq_lane.lef flow/top/image.tcl flow/top/config.tcl \
	    flow/lane/png_note.tcl \
	  --out $$(TOP_$(3)_DIR)/6_final.png doc/images/mdaq_top_$(1)_routed.png \
	  -- sh -c 'mkdir -p doc/images && env $$(TOP_$(3)_ENV) QT_QPA_PLATFORM=offscreen MDAQ_IMAGE_DEF=$$(TOP_$(3)_DIR)/6_final.def MDAQ_IMAGE_PNG=$$(TOP_$(3)_DIR)/6_final.png MDAQ_IMAGE_WIDTH=2400 openroad -exit -no_init flow/top/image.tcl && convert $$(TOP_$(3)_DIR)/6_final.png -resize 800x -strip -colors 128 PNG8:doc/images/mdaq_top_$(1)_routed.png && env PNG_MAX_BYTES=300000 tclsh flow/lane/png_note.tcl doc/images/mdaq_top_$(1)_routed.png "$$(TOP_$(3)_IMAGE_NOTE)" || { rm -f doc/images/mdaq_top_$(1)_routed.png; exit 1; }'

lane-$(1)-doc-image: lane-$(1)-place
	mkdir -p doc/images
	$$(LANE_STAGE) --name lane-$(1)-doc-image --stamp $$(LANE_$(3)_DIR)/stamps/3_doc_image \
	  --log $$(LANE_$(3)_DIR)/logs/3_doc_image.log \
	  --in $$(LANE_$(3)_DIR)/3_place.def flow/lane/image.tcl flow/lane/png_note.tcl $$(LANE_COMMON) \
	  --out doc/images/mdaq_lane_$(1)_placed.png \
	  -- bash -c 'env QT_QPA_PLATFORM=offscreen LANE_DEF=$$(LANE_$(3)_DIR)/3_place.def LANE_PNG=doc/images/mdaq_lane_$(1)_placed.png LANE_RES=0.26 openroad -exit flow/lane/image.tcl && env PNG_MAX_BYTES=300000 tclsh flow/lane/png_note.tcl doc/images/mdaq_lane_$(1)_placed.png "mdaq_lane of release $(2) after placement (build/lane_$(1)/3_place.def), drawn by make lane-$(1)-doc-image: flow/lane/image.tcl, openroad save_image at 0.26 um per pixel. Generated file."'

signoff-lane-$(1):
	signoff run signoff/mdaq_lane_$(1).toml --record -j $$(THREADS)

signoff-top-$(1):
	signoff run signoff/mdaq_top_$(1).toml --record -j $$(THREADS)

ifneq ($$(SIGNOFF_NO_BUILD),1)
signoff-lane-$(1): lane-$(1)-build
signoff-top-$(1): top-$(1)-build
endif

check-design-$(1): $(if $(4),$(4),r2-src)
	signoff run signoff/mdaq_lane_$(1).toml --only design,bench -j $$(THREADS) --out $$(BUILD)/signoff/mdaq_lane_$(1).design
	signoff run signoff/mdaq_top_$(1).toml --only design,bench -j $$(THREADS) --out $$(BUILD)/signoff/mdaq_top_$(1).design
endef

$(eval $(call release_targets,r2,2.0,R2))

R2_SRC_M11 := $(R2_DIR)/src_m11
decision-r2-props-fail: r2-src
	@rm -rf $(R2_SRC_M11) && cp -r $(R2_SRC) $(R2_SRC_M11) && \
	  grep -q 'q_mask\[i\] <= q_mask\[i\] & live;' $(R2_SRC_M11)/rtl/mdaq_range_check.sv && \
	  sed -i -e 's/q_mask\[i\] <= q_mask\[i\] & live;/q_mask[i] <= q_mask[i];/' \
	    -e 's/a_mask_valid: assert property/a_mask_valid: cover property/' \
	    -e 's/a_held_valid: assert property/a_held_valid: cover property/' $(R2_SRC_M11)/rtl/mdaq_range_check.sv
	@for v in seq m11; do \
	  if [ $$v = seq ]; then src=$(R2_SRC); flags=+define+PROPS_SEQ_MAX=2; pat='a_seq_window'; \
	  else src=$(R2_SRC_M11); flags=; pat='a_q_owner_older|a_d_owner_older'; fi; \
	  out=$(DECISION_OUT)/props_$$v; \
	  if env DECISION_THREADS=$(DECISION_THREADS) 'DECISION_RUNS=+test=hazard;+test=random +seed=1' \
	      DECISION_VFLAGS="$$flags" bash tests/decision/run_decision.sh designs/mdaq_top_r2.json $$src \
	      tests/decision/mdaq_decision_bind_top.sv $$out > $$out.txt 2>&1; then \
	    cat $$out.txt; echo "decision-r2-props-fail: FAIL: the $$v variant passed"; exit 1; fi; \
	  if ! grep -h -E "$$pat" $$out/*.log > /dev/null 2>&1; then \
	    cat $$out.txt; echo "decision-r2-props-fail: FAIL: the $$v variant failed, but not on $$pat"; exit 1; fi; \
	  echo "decision-r2-props-fail: the $$v variant fails on $$(grep -h -o -E "$$pat" $$out/*.log | sort | uniq -c | tr -s ' ' | paste -sd, -)"; \
	done

# Release 1.3's final DEFs, as make top-eco2-build rebuilds them: the
# lane of ECO 1 and the top of ECO 2 (eco/r2/release_1_3.sha256, written
# from a build of release 1.3's own commit 4f16d48 and found equal on main,
# runs/release_2_0.rst, "Release 1.3 kept").
.PHONY: release-1.3-check
release-1.3-check:
	sha256sum --strict -c eco/r2/release_1_3.sha256
