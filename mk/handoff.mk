# =============================================================================
# mk/handoff.mk: hand-off views, pin orders, power and IR reports
# =============================================================================

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUNS ?= runs/handoff
HANDOFF_LANE ?= $(BUILD)/lane
HANDOFF_TOP ?= $(BUILD)/top
HANDOFF_KIT_LIB ?= $(BUILD)/kit/lib
HANDOFF_SIGNOFF_LANE ?= $(BUILD)/signoff/mdaq_lane
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/mdaq_top
HANDOFF_MEM_VCD_DIR ?= $(BUILD)/bench/vcd
HANDOFF_POWER_VCD_DIR ?= $(BUILD)/bench/vcd_gl
HANDOFF_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_LANES ?= 8
HANDOFF_THREADS ?= 3
# Python with the KLayout module, for the check of the top's GDS.
HANDOFF_PY_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
# The flow targets that write the inputs of handoff-views; empty when the
# inputs come from another build.
# top-grid-ir writes the bump map (build/top/bumps.txt) that the top's views
# carry. ECO 1 does not change the top's grid or bumps: its views carry the
# release's map (HANDOFF_BUMPS).
HANDOFF_VIEW_DEPS ?= lane-views top-views top-grid-ir
HANDOFF_BUMPS ?= $(HANDOFF_TOP)/bumps.txt
# Words about the inputs, written into every excerpt (for example which
# build and commit they come from).
HANDOFF_INPUTS_NOTE ?= the flow's build at the checkout's commit
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)
HANDOFF_HEADER = python3 scripts/handoff_header.py --target $@ --commit $(HANDOFF_COMMIT) \
	--inputs "$(HANDOFF_INPUTS_NOTE)"

# Environment of the pin-order checks (MDAQ_RELEASE=3 selects release
# 3.0's partition ports in flow/lane/pin_order.tcl).
HANDOFF_PIN_ENV ?=
HANDOFF_PIN_CMD = $(if $(HANDOFF_PIN_ENV),env $(HANDOFF_PIN_ENV) )python3

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RUN_NAMES := idle partial workload

.PHONY: handoff handoff-release handoff-views handoff-views-lane handoff-views-top handoff-pins \
	handoff-power handoff-mem handoff-ir handoff-test

handoff: handoff-views handoff-pins handoff-power handoff-mem handoff-ir

# The same for the current release (3.0), on its layouts, sign-off runs
# and VCDs (after make signoff; SIGNOFF_VARS, mk/signoff.mk); the
# partition views first, as make views does (Makefile).
handoff-release:
	$(MAKE) --no-print-directory lane-r3-views
	$(MAKE) --no-print-directory handoff $(SIGNOFF_VARS)

handoff-views: handoff-views-lane handoff-views-top

# mdaq_lane: the partition flow writes the GDS, netlist and one SPEF
# (build/lane/6_final.*) and the LEF and Liberty a corner (lane-views). Here:
# copies of those, one SPEF extracted a corner and the SDC of each mode as
# read on the final layout (scripts/handoff_views.tcl, one session each, in
# the router, which wrote the database: the schema of build/lane/6_final.odb
# is newer than the one that the installed openroad reads).
HANDOFF_LANE_OUT = $(HANDOFF_DIR)/mdaq_lane
handoff-views-lane: $(HANDOFF_VIEW_DEPS)
	@set -e; o=$(HANDOFF_LANE_OUT); rm -rf $$o; mkdir -p $$o/logs; \
	for f in $(HANDOFF_LANE)/6_final.odb $(HANDOFF_LANE)/6_final.gds $(HANDOFF_LANE)/6_final.v \
	    $(HANDOFF_LANE)/views/mdaq_lane.lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/views/mdaq_lane_$(c).lib) \
	    $(HANDOFF_PLATFORM)/rcx_patterns.rules $(HANDOFF_KIT_LIB)/fakeregfile_128x64.lib; do \
	  [ -s $$f ] || { echo "handoff-views-lane: missing input $$f"; exit 2; }; done; \
	cp $(HANDOFF_LANE)/6_final.gds $$o/mdaq_lane.gds; cp $(HANDOFF_LANE)/6_final.v $$o/mdaq_lane.v; \
	cp $(HANDOFF_LANE)/views/mdaq_lane.lef $$o/mdaq_lane.lef; \
	for c in $(HANDOFF_CORNERS); do cp $(HANDOFF_LANE)/views/mdaq_lane_$$c.lib $$o/mdaq_lane_$$c.lib; done; \
	for c in $(HANDOFF_CORNERS); do \
	  env HANDOFF_TASK=spef HANDOFF_CORNER=$$c HANDOFF_ODB=$(HANDOFF_LANE)/6_final.odb \
	    HANDOFF_LIBS="$$(ls $(HANDOFF_KIT_LIB)/*_$${c}_*.lib) $(HANDOFF_KIT_LIB)/fakeregfile_128x64.lib" \
	    HANDOFF_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules HANDOFF_OUT=$$o/mdaq_lane_$$c.spef \
	    env MDAQ_THREADS=$(HANDOFF_THREADS) $(PNR) scripts/handoff_views.tcl > $$o/logs/spef_$$c.log 2>&1 \
	    || { tail -20 $$o/logs/spef_$$c.log; exit 1; }; done; \
	for m in $(HANDOFF_MODES); do \
	  env HANDOFF_TASK=sdc HANDOFF_MODE=$$m HANDOFF_ODB=$(HANDOFF_LANE)/6_final.odb \
	    HANDOFF_LIBS="$$(ls $(HANDOFF_KIT_LIB)/*_SS_*.lib) $(HANDOFF_KIT_LIB)/fakeregfile_128x64.lib" \
	    HANDOFF_SPEF=$$o/mdaq_lane_SS.spef HANDOFF_SDC=constraints/mdaq_lane/$$m.sdc \
	    HANDOFF_OUT=$$o/mdaq_lane_$$m.sdc \
	    env MDAQ_THREADS=$(HANDOFF_THREADS) $(PNR) scripts/handoff_views.tcl > $$o/logs/sdc_$$m.log 2>&1 \
	    || { tail -20 $$o/logs/sdc_$$m.log; exit 1; }; done; \
	$(HANDOFF_PY_KLAYOUT) scripts/handoff_manifest.py --level mdaq_lane --dir $$o --inputs "$(HANDOFF_INPUTS_NOTE)" \
	  --commit $(HANDOFF_COMMIT) --report-empty fakeregfile_128x64; \
	mkdir -p $(HANDOFF_RUNS); cp $$o/MANIFEST.txt $(HANDOFF_RUNS)/views_mdaq_lane.txt

# mdaq_top: top-views writes every view (build/top/views/); here they are
# collected with the bump map (HANDOFF_BUMPS, build/top/bumps.txt written by
# flow/top/bumps.tcl), and the GDS is checked to hold the partition's layout.
HANDOFF_TOP_OUT = $(HANDOFF_DIR)/mdaq_top
HANDOFF_TOP_VIEWS := mdaq_top.gds mdaq_top.v mdaq_top.lef \
	$(foreach c,$(HANDOFF_CORNERS),mdaq_top_$(c).lib mdaq_top_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),mdaq_top_$(m).sdc)
handoff-views-top: $(HANDOFF_VIEW_DEPS)
	@set -e; o=$(HANDOFF_TOP_OUT); rm -rf $$o; mkdir -p $$o; \
	for f in $(HANDOFF_TOP_VIEWS); do \
	  [ -s $(HANDOFF_TOP)/views/$$f ] || { echo "handoff-views-top: missing input $(HANDOFF_TOP)/views/$$f"; exit 2; }; \
	  cp $(HANDOFF_TOP)/views/$$f $$o/$$f; done; \
	[ -s $(HANDOFF_BUMPS) ] || { echo "handoff-views-top: missing input $(HANDOFF_BUMPS)"; exit 2; }; \
	cp $(HANDOFF_BUMPS) $$o/mdaq_top.bumps.txt; \
	$(HANDOFF_PY_KLAYOUT) scripts/handoff_manifest.py --level mdaq_top --dir $$o --inputs "$(HANDOFF_INPUTS_NOTE)" \
	  --commit $(HANDOFF_COMMIT) --merged-gds mdaq_lane --merged-count $(HANDOFF_LANES) \
	  --report-empty fakeregfile_128x64; \
	mkdir -p $(HANDOFF_RUNS); cp $$o/MANIFEST.txt $(HANDOFF_RUNS)/views_mdaq_top.txt

# Pin orders from the final DEFs, checked against the floorplan scripts'
# own tables and rules (flow/lane/pin_order.tcl, flow/top/pins.tcl).
HANDOFF_LANE_DEF ?= $(HANDOFF_LANE)/6_final.def
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP)/6_final.def
HANDOFF_LANE_LEF ?= $(HANDOFF_LANE)/views/mdaq_lane.lef
handoff-pins:
	@set -o pipefail; mkdir -p $(HANDOFF_DIR)/pins $(HANDOFF_RUNS); \
	$(HANDOFF_PIN_CMD) scripts/pin_order.py lane --def $(HANDOFF_LANE_DEF) \
	  --out $(HANDOFF_DIR)/pins/mdaq_lane.pins --header "$$($(HANDOFF_HEADER) --script scripts/pin_order.py)" \
	  | tee $(HANDOFF_DIR)/pins/check_lane.txt; lane=$$?; \
	$(HANDOFF_PIN_CMD) scripts/pin_order.py top --def $(HANDOFF_TOP_DEF) --lane-lef $(HANDOFF_LANE_LEF) --lanes $(HANDOFF_LANES) \
	  --out $(HANDOFF_DIR)/pins/mdaq_top.pins --header "$$($(HANDOFF_HEADER) --script scripts/pin_order.py)" \
	  | tee $(HANDOFF_DIR)/pins/check_top.txt; top=$$?; \
	[ $$lane -eq 0 ] && [ $$top -eq 0 ] || exit $$(( lane > top ? lane : top )); \
	cp $(HANDOFF_DIR)/pins/mdaq_lane.pins $(HANDOFF_DIR)/pins/mdaq_top.pins $(HANDOFF_RUNS)/; \
	{ $(HANDOFF_HEADER) --script scripts/pin_order.py; cat $(HANDOFF_DIR)/pins/check_lane.txt $(HANDOFF_DIR)/pins/check_top.txt; } \
	  > $(HANDOFF_RUNS)/pin_check.txt

# The checks of the hand-off scripts seen to fail on bad inputs, on the same
# final DEFs as handoff-pins; the log goes to HANDOFF_RUNS.
handoff-test:
	@set -o pipefail; mkdir -p $(HANDOFF_DIR)/tests $(HANDOFF_RUNS); \
	env $(HANDOFF_PIN_ENV) SCRIPTS_OUT=$(HANDOFF_DIR)/tests PINS_LANE_DEF=$(HANDOFF_LANE_DEF) PINS_TOP_DEF=$(HANDOFF_TOP_DEF) \
	  PINS_LANE_LEF=$(HANDOFF_LANE_LEF) bash tests/scripts/test_pin_order.sh | tee $(HANDOFF_DIR)/tests/test_pin_order.txt; s=$$?; \
	{ $(HANDOFF_HEADER) --script tests/scripts/test_pin_order.sh; echo "# final DEFs: $(HANDOFF_LANE_DEF), $(HANDOFF_TOP_DEF)"; \
	  cat $(HANDOFF_DIR)/tests/test_pin_order.txt; } > $(HANDOFF_RUNS)/test_pin_order.txt; exit $$s

# Power of both levels with each run's gate-level activity (scripts/power_run.tcl
# at the typical corner on the signed-off layout and its SPEF), by group, and
# the ratios of standard-cell power to full load (scripts/power_ratio.py),
# each level and the whole design (the top's own cells plus LANES lanes).
HANDOFF_POWER_LIBS = $(wildcard $(HANDOFF_KIT_LIB)/*_TT_*.lib) $(HANDOFF_KIT_LIB)/fakeregfile_128x64.lib
HANDOFF_LANE_VIEW_TT ?= $(HANDOFF_LANE)/views/mdaq_lane_TT.lib
handoff-power:
	@set -o pipefail; p=$(HANDOFF_DIR)/power; rm -rf $$p; mkdir -p $$p $(HANDOFF_RUNS); \
	for level in lane top; do \
	  if [ $$level = lane ]; then out=$(HANDOFF_SIGNOFF_LANE); scope=mdaq_lane_tb/dut; extra=; \
	  else out=$(HANDOFF_SIGNOFF_TOP); scope=mdaq_tb/dut; extra=$(HANDOFF_LANE_VIEW_TT); fi; \
	  for f in $$out/layout/final.odb $$out/parasitics/TT.spef $$extra \
	      $(foreach r,$(HANDOFF_RUN_NAMES),$(HANDOFF_POWER_VCD_DIR)/$${level}_$(r).vcd); do \
	    [ -s $$f ] || { echo "handoff-power: missing input $$f"; exit 2; }; done; \
	  for run in $(HANDOFF_RUN_NAMES); do \
	    env POWER_LIBS="$(HANDOFF_POWER_LIBS) $$extra" POWER_ODB=$$out/layout/final.odb \
	      POWER_SPEF=$$out/parasitics/TT.spef POWER_SDC=constraints/mdaq_$$level/func.sdc \
	      POWER_VCD=$(HANDOFF_POWER_VCD_DIR)/$${level}_$$run.vcd POWER_SCOPE=$$scope POWER_RUN=$$run \
	      POWER_OUT=$$p/$${level}_$$run.rpt \
	      openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/power_run.tcl > $$p/$${level}_$$run.log 2>&1 \
	      || { tail -5 $$p/$${level}_$$run.log; exit 2; }; \
	  done; \
	done; \
	python3 scripts/power_groups.py --lanes $(HANDOFF_LANES) --macros lane=6 --macros top=0 \
	  $(foreach r,$(HANDOFF_RUN_NAMES),--report lane:$(r)=$$p/lane_$(r).rpt --report top:$(r)=$$p/top_$(r).rpt) \
	  | tee $$p/groups.txt; g=$$?; \
	for level in lane top; do \
	  python3 scripts/power_ratio.py --full $$p/$${level}_workload.rpt --idle $$p/$${level}_idle.rpt \
	    --partial $$p/$${level}_partial.rpt | tee $$p/ratio_$$level.txt; done; \
	python3 scripts/power_ratio.py --full $$p/top_workload.rpt,$(HANDOFF_LANES)*$$p/lane_workload.rpt \
	  --idle $$p/top_idle.rpt,$(HANDOFF_LANES)*$$p/lane_idle.rpt \
	  --partial $$p/top_partial.rpt,$(HANDOFF_LANES)*$$p/lane_partial.rpt | tee $$p/ratio_design.txt; d=$$?; \
	{ $(HANDOFF_HEADER) --script "scripts/power_run.tcl, scripts/power_groups.py, scripts/power_ratio.py"; \
	  echo "# layouts and SPEF: $(HANDOFF_SIGNOFF_LANE), $(HANDOFF_SIGNOFF_TOP) (layout/final.odb, parasitics/TT.spef); activity: $(HANDOFF_POWER_VCD_DIR)/LEVEL_RUN.vcd"; \
	  cat $$p/groups.txt; for f in ratio_lane ratio_top ratio_design; do echo "== $$f"; cat $$p/$$f.txt; done; } \
	  > $(HANDOFF_RUNS)/power.txt; \
	[ $$g -eq 0 ] && grep -q 'RESULT power_ratio: MET' $$p/ratio_lane.txt && grep -q 'RESULT power_ratio: MET' $$p/ratio_top.txt && [ $$d -eq 0 ]

# Memory enables per macro in each run (scripts/mem_enables.py on the RTL
# benches' VCDs, which dump every macro's ren_in and wen_in).
handoff-mem:
	@set -o pipefail; m=$(HANDOFF_DIR)/mem; rm -rf $$m; mkdir -p $$m $(HANDOFF_RUNS); status=0; \
	for level in lane top; do \
	  if [ $$level = lane ]; then expect=6; else expect=$$(( 6 * $(HANDOFF_LANES) )); fi; \
	  for run in $(HANDOFF_RUN_NAMES); do \
	    judge=$$run; [ $$run = workload ] && judge=full; \
	    python3 scripts/mem_enables.py $(HANDOFF_MEM_VCD_DIR)/$${level}_$$run.vcd --run $$judge --expect $$expect \
	      > $$m/$${level}_$$run.txt; code=$$?; cat $$m/$${level}_$$run.txt; \
	    [ $$code -le $$status ] || status=$$code; \
	  done; \
	done; \
	{ $(HANDOFF_HEADER) --script scripts/mem_enables.py; echo "# VCDs: $(HANDOFF_MEM_VCD_DIR)/LEVEL_RUN.vcd"; \
	  for level in lane top; do for run in $(HANDOFF_RUN_NAMES); do echo "== $$level $$run"; cat $$m/$${level}_$$run.txt; done; done; } \
	  > $(HANDOFF_RUNS)/mem_enables.txt; exit $$status

# Static IR: sign-off's drop per rail at full load, scaled to 1.25 times
# (scripts/ir_scaled.py), and the drop maps of both rails of each level
# drawn from sign-off's voltage files (scripts/ir_map.py), at 1.25 times.
handoff-ir:
	@set -o pipefail; i=$(HANDOFF_DIR)/ir; rm -rf $$i; mkdir -p $$i $(HANDOFF_RUNS); \
	python3 scripts/ir_scaled.py --level mdaq_lane=$(HANDOFF_SIGNOFF_LANE)/report.json \
	  --level mdaq_top=$(HANDOFF_SIGNOFF_TOP)/report.json | tee $$i/ir_scaled.txt; s=$$?; \
	for level in mdaq_lane mdaq_top; do \
	  if [ $$level = mdaq_lane ]; then d=$(HANDOFF_SIGNOFF_LANE); else d=$(HANDOFF_SIGNOFF_TOP); fi; \
	  python3 scripts/ir_map.py --level $$level --ir-dir $$d/ir --scale 1.25 --out $$i/$${level}_ir.png \
	    --note "$$($(HANDOFF_HEADER) --script scripts/ir_map.py | tr '\n' ' ')" | tee $$i/$${level}_map.txt \
	    || exit 2; \
	done; \
	cp $$i/mdaq_lane_ir.png $$i/mdaq_top_ir.png $(HANDOFF_RUNS)/; \
	{ $(HANDOFF_HEADER) --script "scripts/ir_scaled.py, scripts/ir_map.py"; \
	  echo "# sign-off outputs: $(HANDOFF_SIGNOFF_LANE), $(HANDOFF_SIGNOFF_TOP) (report.json, ir/NET.voltage.csv)"; \
	  cat $$i/ir_scaled.txt $$i/mdaq_lane_map.txt $$i/mdaq_top_map.txt; } > $(HANDOFF_RUNS)/ir.txt; exit $$s
