# make signoff: both levels rebuilt from an empty build/, a whole sign-off
# run at each level, then every measurement and check script of the project
# (README.md, "Commands"). A failed build stops the later steps; any other
# failed step fails make signoff at the end.

SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt
SIGNOFF_REPORTS := signoff-lane:$(BUILD)/signoff/mdaq_lane/report.json \
	signoff-top:$(BUILD)/signoff/mdaq_top/report.json

# One word a step: NAME=TARGET+TARGET..., run in this order.
SIGNOFF_STEPS ?= lane-build=lane-build top-build=top-build bumps=top-bumps-check \
	signoff-lane=signoff-lane signoff-top=signoff-top \
	measure-flat=measure-flat \
	lane-scan-flush=lane-scan-flush top-scan-flush=top-scan-flush \
	lane-xprop=lane-xprop top-xprop=top-xprop \
	measure-clock-slew=measure-clock-slew \
	measure-power=bench-vcd-gl+measure-power \
	measure-mem=bench-vcd+measure-mem \
	measure-gating=measure-gating measure-vt=measure-vt \
	measure-util=measure-util measure-ir=measure-ir \
	pin-order=handoff-pins check-targets=check-targets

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

signoff:
	$(call run_steps,make signoff,$(SIGNOFF_SUMMARY),$(SIGNOFF_STEPS),$(SIGNOFF_REPORTS))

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
