# =============================================================================
# mk/signoff.mk: make signoff, the release run of release 3.0
# =============================================================================

SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt

# Release 3.0 (runs/release_3_0.rst, "Steps"): both levels built from
# release 3.0's RTL (mk/r3.mk), the whole sign-off of mdaq_lane_r3 and then
# mdaq_top_r3, and every script of the project on their layouts. One word a
# step: NAME=TARGET+TARGET... The command-to-decision figure runs on
# release 3.0's RTL (decision-r3), and the bench's tests of the six port
# repairs at 8, 6 and 4 lanes (ports-r3).
SIGNOFF_REPORTS := signoff-lane-r3:$(BUILD)/signoff/mdaq_lane_r3/report.json \
	signoff-top-r3:$(BUILD)/signoff/mdaq_top_r3/report.json
SIGNOFF_BUILD_STEPS ?= lane-r3-build=lane-r3-build top-r3-build=top-r3-build bumps=top-r3-bumps-check
SIGNOFF_RUN_STEPS ?= signoff-lane-r3=signoff-lane-r3 signoff-top-r3=signoff-top-r3 \
	measure-flat=measure-flat measure-clock-slew=measure-clock-slew measure-ir=measure-ir \
	lane-r3-equiv=lane-r3-equiv+lane-r3-equiv-check-fails top-r3-equiv=top-r3-equiv+top-r3-equiv-check-fails
SIGNOFF_SCRIPT_STEPS ?= decision=decision-r3+decision-r3-fails+decision-r12-fails ports=ports-r3+ports-r3-fails \
	lane-scan-flush=lane-scan-flush top-scan-flush=top-scan-flush \
	lane-xprop=lane-xprop top-xprop=top-xprop \
	gl-vcd=bench-vcd-gl measure-mem=bench-vcd+measure-mem \
	measure-gating=measure-gating measure-vt=measure-vt \
	measure-util=measure-util pin-order=handoff-pins check-targets=check-targets \
	path-classes=r3-path-classes
SIGNOFF_LAST_STEPS ?= measure-power=measure-power
SIGNOFF_STEPS_DIR := $(BUILD)/signoff/steps

# The files that the scripts read: release 3.0's layouts (build/lane_r3,
# build/top_r3) and sign-off runs.
SIGNOFF_KEEP_SRC := -o r3-src -o r2-src -o eco1-src -o eco2-src
SIGNOFF_LANE = $(BUILD)/lane_r3
SIGNOFF_TOP = $(BUILD)/top_r3
SIGNOFF_LANE_RUN = $(BUILD)/signoff/mdaq_lane_r3
SIGNOFF_TOP_RUN = $(BUILD)/signoff/mdaq_top_r3
SIGNOFF_MEM_VCD = $(BUILD)/bench/vcd_r3
SIGNOFF_POWER_VCD = $(BUILD)/bench/vcd_gl_r3
# runs/handoff/ holds the reports of the hand-off, release 3.0 (README.md).
SIGNOFF_HANDOFF_RUNS := runs/handoff
SIGNOFF_VARS = SIGNOFF_NO_BUILD=1 VERIF_NO_BUILD=1 \
	MEASURE_SIGNOFF_LANE=$(SIGNOFF_LANE_RUN) MEASURE_SIGNOFF_TOP=$(SIGNOFF_TOP_RUN) \
	MEASURE_LANE_NETLIST=$(SIGNOFF_LANE)/6_final.v MEASURE_TOP_NETLIST=$(SIGNOFF_TOP)/6_final.v \
	MEASURE_LANE_PLACED=$(SIGNOFF_LANE)/3_place.def MEASURE_TOP_PLACED=$(SIGNOFF_TOP)/3_place.def \
	MEASURE_LANE_LEF=$(SIGNOFF_LANE)/views/mdaq_lane.lef \
	'MEASURE_LANE_VIEW_LIB=$(SIGNOFF_LANE)/views/mdaq_lane_{corner}.lib' \
	MEASURE_MEM_VCD_DIR=$(SIGNOFF_MEM_VCD) MEASURE_POWER_VCD_DIR=$(SIGNOFF_POWER_VCD) \
	BENCH_VCD_BUILD=$(BUILD)/bench/vcd_build_r3 \
	BENCH_VCD_LANE_NETLIST=$(SIGNOFF_LANE)/6_final.v BENCH_VCD_TOP_NETLIST=$(SIGNOFF_TOP)/6_final.v \
	'BENCH_VCD_DESIGN=designs/mdaq_{level}_r3.json' BENCH_VCD_MAP=rtl/=$(BUILD)/r3/src/rtl/ \
	VERIF_LANE_NETLIST=$(SIGNOFF_LANE)/6_final.v VERIF_LANE_ODB=$(SIGNOFF_LANE)/6_final.odb \
	VERIF_TOP_NETLIST=$(SIGNOFF_TOP)/6_final.v VERIF_LANE_SCAN_OUT=$(SIGNOFF_LANE)/scan \
	VERIF_SCAN_OUT=$(SIGNOFF_TOP)/scan_flush VERIF_LANE_XPROP_OUT=$(SIGNOFF_LANE)/xprop \
	VERIF_TOP_XPROP_OUT=$(SIGNOFF_TOP)/xprop \
	HANDOFF_LANE=$(SIGNOFF_LANE) HANDOFF_TOP=$(SIGNOFF_TOP) HANDOFF_BUMPS=$(SIGNOFF_TOP)/bumps.txt \
	HANDOFF_SIGNOFF_LANE=$(SIGNOFF_LANE_RUN) HANDOFF_SIGNOFF_TOP=$(SIGNOFF_TOP_RUN) \
	HANDOFF_MEM_VCD_DIR=$(SIGNOFF_MEM_VCD) HANDOFF_POWER_VCD_DIR=$(SIGNOFF_POWER_VCD) \
	'HANDOFF_VIEW_DEPS=lane-r3-views top-r3-views top-r3-grid-ir' \
	'HANDOFF_INPUTS_NOTE=the layouts of release 3.0 ($(SIGNOFF_LANE), $(SIGNOFF_TOP)) at the commit of the checkout' \
	HANDOFF_PIN_ENV=MDAQ_RELEASE=3 VERIF_LANE_DEFINES=+define+MDAQ_LANE_R3 \
	HANDOFF_RUNS=$(SIGNOFF_HANDOFF_RUNS) \
	TARGETS_LANE_PLACED=$(SIGNOFF_LANE)/3_place.def TARGETS_TOP_PLACED=$(SIGNOFF_TOP)/3_place.def \
	TARGETS_LANE_ROUTED=$(SIGNOFF_LANE)/6_final.def TARGETS_TOP_ROUTED=$(SIGNOFF_TOP)/6_final.def \
	TARGETS_LANE_LEF=$(SIGNOFF_LANE)/views/mdaq_lane.lef

.PHONY: lane-build top-build lane-eco1-build top-eco1-build top-eco2-build check-targets

# The partition to its views and the picture in doc/; then the top, in a
# make of its own once the partition's views exist, to its views. The ECO's
# partition to its views, then the ECO's top, again in a make of its own.
lane-build:
	$(MAKE) --no-print-directory lane

top-build: lane-build
	$(MAKE) --no-print-directory top top-views

lane-eco1-build: lane-build
	$(MAKE) --no-print-directory lane-eco1-views

top-eco1-build: lane-eco1-build top-build
	$(MAKE) --no-print-directory top-eco1 top-eco1-views

top-eco2-build: top-eco1-build
	$(MAKE) --no-print-directory top-eco2 top-eco2-views

# Used alone, a whole sign-off run (Makefile) builds its level first.
ifneq ($(SIGNOFF_NO_BUILD),1)
signoff-lane: lane-build
signoff-top: top-build
signoff-lane-eco1: lane-eco1-build
signoff-top-eco1: top-eco1-build
signoff-top-eco2: top-eco2-build
endif

# Runs make STEPS (words NAME=TARGET+TARGET...) one after another, each in a
# make of its own, and writes one line a step to SUMMARY: PASS, FAIL with the
# exit code, or NOT RUN after a failed step whose name ends in -build or
# -flow. A step named in REPORTS (words NAME:FILE) gets the verdict of the
# signoff report.json FILE on its line. VARS (shell words: make options and
# NAME=VALUE) go on the command line of every step's make. Prints the summary and exits 1
# unless every step passed.
#   $(call run_steps,TITLE,SUMMARY,STEPS,REPORTS,VARS)
define run_steps
@mkdir -p $(dir $(2)); rm -f $(2).new; status=0; broken=; \
	for step in $(3); do \
	  name=$${step%%=*}; targets=$${step#*=}; targets=$${targets//+/ }; \
	  if [ -n "$$broken" ]; then \
	    line="NOT RUN $$name (after the failed $$broken)"; status=1; \
	  else \
	    echo "=== $(1), step $$name: make $$targets ($$(date -u +%H:%M:%S))"; start=$$(date +%s); \
	    $(MAKE) --no-print-directory $(5) $$targets; code=$$?; secs=$$(( $$(date +%s) - start )); \
	    verdict=; report=; \
	    for pair in $(4); do [ "$${pair%%:*}" = "$$name" ] && report=$${pair#*:}; done; \
	    if [ -n "$$report" ]; then \
	      verdict=", verdict $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report 2>/dev/null || echo none: no report.json)"; fi; \
	    if [ $$code -eq 0 ]; then line="PASS $$name ($$secs s$$verdict)"; \
	    else line="FAIL $$name (exit $$code, $$secs s$$verdict)"; status=1; \
	      case $$name in *-build|*-flow) broken=$$name;; esac; fi; \
	  fi; \
	  echo "$$line" >> $(2).new; \
	done; \
	mv -f $(2).new $(2); \
	echo "=== $(1) summary ($(2), commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)):"; \
	cat $(2); \
	echo "$(1): $$(grep -c '^PASS' $(2)) of $$(wc -l < $(2)) steps passed"; \
	exit $$status
endef

# The summary lists every step of the four parts; steps after failed
# builds are listed as not run.
signoff:
	@mkdir -p $(SIGNOFF_STEPS_DIR); rm -f $(SIGNOFF_STEPS_DIR)/*.txt $(SIGNOFF_STEPS_DIR)/*.log; status=0; \
	$(MAKE) --no-print-directory signoff-builds || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory signoff-runs > $(SIGNOFF_STEPS_DIR)/2_runs.log 2>&1 & runs=$$!; \
	  $(MAKE) --no-print-directory signoff-scripts > $(SIGNOFF_STEPS_DIR)/3_scripts.log 2>&1 & scripts=$$!; \
	  wait $$runs || status=1; wait $$scripts || status=1; \
	  cat $(SIGNOFF_STEPS_DIR)/2_runs.log $(SIGNOFF_STEPS_DIR)/3_scripts.log; \
	  $(MAKE) --no-print-directory signoff-last || status=1; \
	else for step in $(SIGNOFF_RUN_STEPS) $(SIGNOFF_SCRIPT_STEPS) $(SIGNOFF_LAST_STEPS); do \
	  echo "NOT RUN $${step%%=*} (after the failed builds)"; done > $(SIGNOFF_STEPS_DIR)/2_runs.txt; fi; \
	cat $(SIGNOFF_STEPS_DIR)/1_builds.txt $(SIGNOFF_STEPS_DIR)/2_runs.txt $(SIGNOFF_STEPS_DIR)/3_scripts.txt \
	  $(SIGNOFF_STEPS_DIR)/4_last.txt > $(SIGNOFF_SUMMARY) 2>/dev/null; \
	echo "=== make signoff summary ($(SIGNOFF_SUMMARY), commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)):"; \
	cat $(SIGNOFF_SUMMARY); \
	echo "make signoff: $$(grep -c '^PASS' $(SIGNOFF_SUMMARY)) of $$(wc -l < $(SIGNOFF_SUMMARY)) steps passed"; \
	exit $$status

.PHONY: signoff-builds signoff-runs signoff-scripts signoff-last
signoff-builds:
	$(call run_steps,make signoff-builds,$(SIGNOFF_STEPS_DIR)/1_builds.txt,$(SIGNOFF_BUILD_STEPS),)
signoff-runs:
	$(call run_steps,make signoff-runs,$(SIGNOFF_STEPS_DIR)/2_runs.txt,$(SIGNOFF_RUN_STEPS),$(SIGNOFF_REPORTS),$(SIGNOFF_VARS) $(SIGNOFF_KEEP_SRC))
signoff-scripts:
	$(call run_steps,make signoff-scripts,$(SIGNOFF_STEPS_DIR)/3_scripts.txt,$(SIGNOFF_SCRIPT_STEPS),,$(SIGNOFF_VARS) $(SIGNOFF_KEEP_SRC))
signoff-last:
	$(call run_steps,make signoff-last,$(SIGNOFF_STEPS_DIR)/4_last.txt,$(SIGNOFF_LAST_STEPS),,$(SIGNOFF_VARS) $(SIGNOFF_KEEP_SRC))

# The floorplan and scan targets (scripts/check_targets.py) on the placed
# layouts, with the routed layouts' wires held to the layer limits. make
# signoff names the ECO's routed DEFs and partition abstract
# (SIGNOFF_VARS); the placed DEFs stay the release's, since the ECO
# does not place again.
TARGETS_LANES := $(shell sed -n 's/.*localparam[[:space:]]*int[[:space:]]*LANES[[:space:]]*=[[:space:]]*\([0-9]*\).*/\1/p' rtl/mdaq_pkg.sv)
TARGETS_LEFS = $(foreach lef,$(MEASURE_LEFS),--lef $(lef))
TARGETS_LANE_PLACED ?= $(BUILD)/lane/3_place.def
TARGETS_TOP_PLACED ?= $(BUILD)/top/3_place.def
TARGETS_LANE_ROUTED ?= $(BUILD)/lane/6_final.def
TARGETS_TOP_ROUTED ?= $(BUILD)/top/6_final.def
TARGETS_LANE_LEF ?= $(BUILD)/lane/views/mdaq_lane.lef
check-targets:
	python3 scripts/check_targets.py lane --def $(TARGETS_LANE_PLACED) $(TARGETS_LEFS) \
	  --settings flow/lane/config.tcl --settings flow/lane/outline.tcl --settings flow/lane/macros.tcl \
	  --routed-def $(TARGETS_LANE_ROUTED)
	python3 scripts/check_targets.py top --def $(TARGETS_TOP_PLACED) $(TARGETS_LEFS) \
	  --lef $(TARGETS_LANE_LEF) --lanes $(TARGETS_LANES) \
	  --settings flow/lane/config.tcl --settings flow/top/config.tcl \
	  --routed-def $(TARGETS_TOP_ROUTED)
