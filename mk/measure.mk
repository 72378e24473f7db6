# The project's own measurements of what sign-off does not measure
# (doc/plan.rst, section 12.4). Each target fails when its figure misses the
# limit (script exit 1) or cannot be measured (exit 2).

MEASURE_DIR := $(BUILD)/measure
MEASURE_PY := python3
# Each recipe runs its body in a subshell, then writes the body's exit code
# (the scripts' 0, 1 or 2) to build/measure/TARGET.status for 'make measure'.
MEASURE_RUN = set -o pipefail; mkdir -p $(MEASURE_DIR); rm -f $(MEASURE_DIR)/$@.status; (
MEASURE_END = ); status=$$?; echo $$status > $(MEASURE_DIR)/$@.status; exit $$status
MEASURE_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
MEASURE_KIT_LIB ?= $(BUILD)/kit/lib
MEASURE_MACRO_LIB ?= $(MEASURE_KIT_LIB)/fakeregfile_128x64.lib
# Liberty patterns; {corner} stands for SS, TT or FF.
MEASURE_LIB_PATTERNS ?= $(MEASURE_KIT_LIB)/*_{corner}_*.lib $(MEASURE_MACRO_LIB)
MEASURE_LANE_VIEW_LIB ?= $(BUILD)/lane/views/mdaq_lane_{corner}.lib
MEASURE_LANES ?= 8

# Netlists of each level for the gating and Vt counts: the flows' final
# netlists (give the synthesized ones, build/lane/synth/1_synth.v and
# build/top/1_synth.v, for an early figure).
MEASURE_LANE_NETLIST ?= $(BUILD)/lane/6_final.v
MEASURE_TOP_NETLIST ?= $(BUILD)/top/6_final.v

# Placed layouts for utilization, channels and bands.
MEASURE_LANE_PLACED ?= $(BUILD)/lane/3_place.def
MEASURE_TOP_PLACED ?= $(BUILD)/top/3_place.def
MEASURE_LANE_LEF ?= $(if $(TOP_LANE_LEF),$(TOP_LANE_LEF),$(BUILD)/lane/views/mdaq_lane.lef)
MEASURE_LEFS ?= $(MEASURE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(MEASURE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(MEASURE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(MEASURE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(MEASURE_PLATFORM)/lef/fakeregfile_128x64.lef

# Sign-off runs: OUT/layout/final.{v,odb}, OUT/parasitics/CORNER.spef,
# OUT/report.json.
MEASURE_SIGNOFF_LANE ?= $(BUILD)/signoff/mdaq_lane
MEASURE_SIGNOFF_TOP ?= $(BUILD)/signoff/mdaq_top

# Bench runs. Memory enables read an RTL or gate-level VCD that dumps the
# macros' ren_in and wen_in; power reads gate-level VCDs of the final
# netlists with the cells' pins (power_run.tcl fails below 90% of the pins
# annotated). Names: LEVEL_RUN.vcd, RUN in idle, partial, workload. make
# bench-vcd writes the RTL ones and make bench-vcd-gl the gate-level ones
# (mk/bench_vcd.mk).
MEASURE_MEM_VCD_DIR ?= $(BUILD)/bench/vcd
MEASURE_POWER_VCD_DIR ?= $(BUILD)/bench/vcd_gl
MEASURE_LANE_SCOPE ?= mdaq_lane_tb/dut
MEASURE_TOP_SCOPE ?= mdaq_tb/dut
MEASURE_RUNS := idle partial workload

# Clock-path slew limit in ps where the SDC sets no set_max_transition
# -clock_path: sign-off's clock-pin slew limit for ASAP7 at the typical
# corner, applied here at every corner.
MEASURE_CLOCK_SLEW_PS ?= 60

MEASURE_TARGETS := measure-gating measure-vt measure-util measure-power measure-mem \
	measure-clock-slew measure-ir measure-flat

.PHONY: measure measure-test $(MEASURE_TARGETS)

measure:
	@mkdir -p $(MEASURE_DIR); rm -f $(MEASURE_DIR)/summary.new; status=0; for target in $(MEASURE_TARGETS); do \
	  $(MAKE) --no-print-directory $$target; \
	  code=$$(cat $(MEASURE_DIR)/$$target.status 2>/dev/null || echo 2); \
	  echo "$$target: exit $$code"; [ $$code -eq 0 ] || status=1; \
	  echo "$$target $$code" >> $(MEASURE_DIR)/summary.new; \
	done; mv -f $(MEASURE_DIR)/summary.new $(MEASURE_DIR)/summary.txt 2>/dev/null; \
	echo "summary: $(MEASURE_DIR)/summary.txt"; exit $$status

measure-test:
	bash tests/unit/run_scripts.sh

measure-gating:
	@$(MEASURE_RUN) status=0; for level in lane top; do \
	  if [ $$level = lane ]; then netlist=$(MEASURE_LANE_NETLIST); else netlist=$(MEASURE_TOP_NETLIST); fi; \
	  $(MEASURE_PY) scripts/gate_share.py --netlist $$netlist \
	    $(foreach lib,$(wildcard $(MEASURE_KIT_LIB)/*_SS_*.lib) $(MEASURE_MACRO_LIB),--lib $(lib)) \
	    | tee $(MEASURE_DIR)/gating_$$level.txt; code=$$?; \
	  [ $$code -le $$status ] || status=$$code; \
	done; exit $$status ; $(MEASURE_END)

measure-vt:
	@$(MEASURE_RUN) status=0; for level in lane top; do \
	  if [ $$level = lane ]; then netlist=$(MEASURE_LANE_NETLIST); else netlist=$(MEASURE_TOP_NETLIST); fi; \
	  $(MEASURE_PY) scripts/vt_share.py $$netlist | tee $(MEASURE_DIR)/vt_$$level.txt; code=$$?; \
	  [ $$code -le $$status ] || status=$$code; \
	done; exit $$status ; $(MEASURE_END)

measure-util:
	@$(MEASURE_RUN) $(MEASURE_PY) scripts/floorplan_figures.py partition --def $(MEASURE_LANE_PLACED) \
	    $(foreach lef,$(MEASURE_LEFS),--lef $(lef)) | tee $(MEASURE_DIR)/util_lane.txt; lane=$$?; \
	$(MEASURE_PY) scripts/floorplan_figures.py top --def $(MEASURE_TOP_PLACED) \
	    $(foreach lef,$(MEASURE_LEFS) $(MEASURE_LANE_LEF),--lef $(lef)) | tee $(MEASURE_DIR)/channels_top.txt; top=$$?; \
	[ $$lane -eq 0 ] && [ $$top -eq 0 ] || exit $$(( lane > top ? lane : top )) ; $(MEASURE_END)

# One report per level and run (openroad, typical corner), then the ratios
# of each level and of the whole design (the top's own cells plus LANES
# copies of the lane). A level whose inputs are missing, or on which
# power_run.tcl fails, is reported as CANNOT MEASURE (exit 2) and its old
# reports are removed; the other level is still measured.
MEASURE_POWER_LIBS = $(subst {corner},TT,$(MEASURE_KIT_LIB)/*_{corner}_*.lib) $(MEASURE_MACRO_LIB)
measure-power:
	@$(MEASURE_RUN) status=0; p=$(MEASURE_DIR)/power; mkdir -p $$p; \
	for level in lane top; do \
	  if [ $$level = lane ]; then out=$(MEASURE_SIGNOFF_LANE); scope=$(MEASURE_LANE_SCOPE); extra=; \
	  else out=$(MEASURE_SIGNOFF_TOP); scope=$(MEASURE_TOP_SCOPE); extra=$(subst {corner},TT,$(MEASURE_LANE_VIEW_LIB)); fi; \
	  rm -f $$p/$${level}_*.rpt; missing=; \
	  for file in $$out/layout/final.odb $$out/parasitics/TT.spef $$extra \
	      $(foreach run,$(MEASURE_RUNS),$(MEASURE_POWER_VCD_DIR)/$${level}_$(run).vcd); do \
	    [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then \
	    echo "CANNOT MEASURE: $$level: missing file:$$missing" | tee $(MEASURE_DIR)/power_$$level.txt; status=2; continue; fi; \
	  code=0; for run in $(MEASURE_RUNS); do \
	    env POWER_LIBS="$$(ls $(MEASURE_POWER_LIBS)) $$extra" POWER_ODB=$$out/layout/final.odb \
	      POWER_SPEF=$$out/parasitics/TT.spef POWER_SDC=constraints/mdaq_$$level/func.sdc \
	      POWER_VCD=$(MEASURE_POWER_VCD_DIR)/$${level}_$$run.vcd POWER_SCOPE=$$scope POWER_RUN=$$run \
	      POWER_OUT=$$p/$${level}_$$run.rpt \
	      openroad -no_init -threads 2 -exit scripts/power_run.tcl || { code=2; break; }; \
	  done; \
	  if [ $$code -ne 0 ]; then \
	    echo "CANNOT MEASURE: $$level: power_run.tcl failed on the $$run run" | tee $(MEASURE_DIR)/power_$$level.txt; \
	    rm -f $$p/$${level}_*.rpt; status=2; continue; fi; \
	  $(MEASURE_PY) scripts/power_ratio.py --full $$p/$${level}_workload.rpt --idle $$p/$${level}_idle.rpt \
	    --partial $$p/$${level}_partial.rpt | tee $(MEASURE_DIR)/power_$$level.txt; code=$$?; \
	  [ $$code -le $$status ] || status=$$code; \
	done; \
	$(MEASURE_PY) scripts/power_ratio.py --full $$p/top_workload.rpt,$(MEASURE_LANES)*$$p/lane_workload.rpt \
	  --idle $$p/top_idle.rpt,$(MEASURE_LANES)*$$p/lane_idle.rpt \
	  --partial $$p/top_partial.rpt,$(MEASURE_LANES)*$$p/lane_partial.rpt | tee $(MEASURE_DIR)/power_design.txt; code=$$?; \
	[ $$code -le $$status ] || status=$$code; exit $$status ; $(MEASURE_END)

measure-mem:
	@$(MEASURE_RUN) status=0; for level in lane top; do \
	  if [ $$level = lane ]; then expect=6; else expect=$$(( 6 * $(MEASURE_LANES) )); fi; \
	  for run in $(MEASURE_RUNS); do \
	    judge=$$run; [ $$run = workload ] && judge=full; \
	    $(MEASURE_PY) scripts/mem_enables.py $(MEASURE_MEM_VCD_DIR)/$${level}_$$run.vcd --run $$judge --expect $$expect \
	      | tee $(MEASURE_DIR)/mem_$${level}_$$run.txt; code=$$?; \
	    [ $$code -le $$status ] || status=$$code; \
	  done; \
	done; exit $$status ; $(MEASURE_END)

measure-clock-slew:
	@$(MEASURE_RUN) status=0; for level in lane top; do \
	  if [ $$level = lane ]; then out=$(MEASURE_SIGNOFF_LANE); extra=; \
	  else out=$(MEASURE_SIGNOFF_TOP); extra="--lib $(MEASURE_LANE_VIEW_LIB)"; fi; \
	  $(MEASURE_PY) scripts/clock_slew.py --netlist $$out/layout/final.v --top mdaq_$$level \
	    --spef "$$out/parasitics/{corner}.spef" $(foreach pattern,$(MEASURE_LIB_PATTERNS),--lib '$(pattern)') $$extra \
	    --mode func=constraints/mdaq_$$level/func.sdc --mode shift=constraints/mdaq_$$level/shift.sdc \
	    --limit $(MEASURE_CLOCK_SLEW_PS) --logs $(MEASURE_DIR)/clock_slew/$$level \
	    | tee $(MEASURE_DIR)/clock_slew_$$level.txt; code=$$?; \
	  [ $$code -le $$status ] || status=$$code; \
	done; exit $$status ; $(MEASURE_END)

measure-ir:
	@$(MEASURE_RUN) $(MEASURE_PY) scripts/ir_scaled.py --level mdaq_lane=$(MEASURE_SIGNOFF_LANE)/report.json \
	  --level mdaq_top=$(MEASURE_SIGNOFF_TOP)/report.json | tee $(MEASURE_DIR)/ir.txt ; $(MEASURE_END)

# Flat timing: one sta session for each corner and mode (about four
# minutes each at LANES = 8), MEASURE_FLAT_JOBS of them at once, two
# threads each.
MEASURE_FLAT_JOBS ?= 2
measure-flat:
	@$(MEASURE_RUN) $(MEASURE_PY) scripts/flat_timing.py --jobs $(MEASURE_FLAT_JOBS) \
	  --top-netlist $(MEASURE_SIGNOFF_TOP)/layout/final.v --top mdaq_top \
	  --block-netlist $(MEASURE_SIGNOFF_LANE)/layout/final.v --block mdaq_lane \
	  --top-spef '$(MEASURE_SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --block-spef '$(MEASURE_SIGNOFF_LANE)/parasitics/{corner}.spef' \
	  $(foreach pattern,$(MEASURE_LIB_PATTERNS),--lib '$(pattern)') \
	  --mode func=constraints/mdaq_top/func.sdc --mode shift=constraints/mdaq_top/shift.sdc \
	  --top-report $(MEASURE_SIGNOFF_TOP)/report.json --top-timing $(MEASURE_SIGNOFF_TOP)/timing \
	  --logs $(MEASURE_DIR)/flat_timing \
	  | tee $(MEASURE_DIR)/flat_timing.txt ; $(MEASURE_END)
