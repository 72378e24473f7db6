# make signoff: both levels rebuilt from an empty build/, a whole sign-off
# run at each level, then every measurement and check script of the project
# (README.md, "Commands"). A failed build stops the later steps; any other
# failed step fails make signoff at the end.

SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt
SIGNOFF_REPORTS := signoff-lane:$(BUILD)/signoff/mdaq_lane/report.json \
	signoff-top:$(BUILD)/signoff/mdaq_top/report.json

# One word a step: NAME=TARGET+TARGET... . The builds come first, one after
# the other; then two groups side by side, each in its order: the sign-off
# runs with the scripts that read their results, and the scripts that read
# only the build (the gate-level VCD runs among them); last, the power
# ratios, which need both.
SIGNOFF_BUILD_STEPS ?= lane-build=lane-build top-build=top-build bumps=top-bumps-check
SIGNOFF_RUN_STEPS ?= signoff-lane=signoff-lane signoff-top=signoff-top \
	measure-flat=measure-flat measure-clock-slew=measure-clock-slew measure-ir=measure-ir
SIGNOFF_SCRIPT_STEPS ?= lane-scan-flush=lane-scan-flush top-scan-flush=top-scan-flush \
	lane-xprop=lane-xprop top-xprop=top-xprop \
	gl-vcd=bench-vcd-gl measure-mem=bench-vcd+measure-mem \
	measure-gating=measure-gating measure-vt=measure-vt \
	measure-util=measure-util pin-order=handoff-pins check-targets=check-targets
SIGNOFF_LAST_STEPS ?= measure-power=measure-power
SIGNOFF_STEPS_DIR := $(BUILD)/signoff/steps

.PHONY: lane-build top-build check-targets

# The partition to its views and the picture in doc/; then the top, in a
# make of its own once the partition's views exist, to its views.
lane-build:
	$(MAKE) --no-print-directory lane

top-build: lane-build
	$(MAKE) --no-print-directory top top-views

signoff-lane: lane-build
signoff-top: top-build

# Runs make STEPS (words NAME=TARGET+TARGET...) one after another, each in a
# make of its own, and writes one line a step to SUMMARY: PASS, FAIL with the
# exit code, or NOT RUN after a failed step whose name ends in -build or
# -flow. A step named in REPORTS (words NAME:FILE) gets the verdict of the
# signoff report.json FILE on its line. Prints the summary and exits 1
# unless every step passed.
#   $(call run_steps,TITLE,SUMMARY,STEPS,REPORTS)
define run_steps
@mkdir -p $(dir $(2)); rm -f $(2).new; status=0; broken=; \
	for step in $(3); do \
	  name=$${step%%=*}; targets=$${step#*=}; targets=$${targets//+/ }; \
	  if [ -n "$$broken" ]; then \
	    line="NOT RUN $$name (after the failed $$broken)"; status=1; \
	  else \
	    echo "=== $(1), step $$name: make $$targets ($$(date -u +%H:%M:%S))"; start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$targets; code=$$?; secs=$$(( $$(date +%s) - start )); \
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
	$(call run_steps,make signoff-runs,$(SIGNOFF_STEPS_DIR)/2_runs.txt,$(SIGNOFF_RUN_STEPS),$(SIGNOFF_REPORTS))
signoff-scripts:
	$(call run_steps,make signoff-scripts,$(SIGNOFF_STEPS_DIR)/3_scripts.txt,$(SIGNOFF_SCRIPT_STEPS),)
signoff-last:
	$(call run_steps,make signoff-last,$(SIGNOFF_STEPS_DIR)/4_last.txt,$(SIGNOFF_LAST_STEPS),)

# The floorplan and scan targets (scripts/check_targets.py) on the placed
# layouts, with the routed layouts' wires held to the layer limits.
TARGETS_LANES := $(shell sed -n 's/.*localparam[[:space:]]*int[[:space:]]*LANES[[:space:]]*=[[:space:]]*\([0-9]*\).*/\1/p' rtl/mdaq_pkg.sv)
TARGETS_LEFS = $(foreach lef,$(MEASURE_LEFS),--lef $(lef))
check-targets:
	python3 scripts/check_targets.py lane --def $(BUILD)/lane/3_place.def $(TARGETS_LEFS) \
	  --settings flow/lane/config.tcl --settings flow/lane/outline.tcl --settings flow/lane/macros.tcl \
	  --routed-def $(BUILD)/lane/6_final.def
	python3 scripts/check_targets.py top --def $(BUILD)/top/3_place.def $(TARGETS_LEFS) \
	  --lef $(BUILD)/lane/views/mdaq_lane.lef --lanes $(TARGETS_LANES) \
	  --settings flow/lane/config.tcl --settings flow/top/config.tcl \
	  --routed-def $(BUILD)/top/6_final.def
