# The layout flow of the partition mdaq_lane, stage by stage (doc/plan.rst,
# section on the flow). A stage runs again only when the content of its
# inputs or its command changes (flow/common/stage.py).

LANE_DIR := $(BUILD)/lane
LANE_STAGE := python3 flow/common/stage.py
LANE_THREADS ?= 4
LANE_PNR_THREADS ?= $(LANE_THREADS)
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_lane.json"))["files"]))')
LANE_COMMON := flow/lane/config.tcl $(BUILD)/kit/kit.stamp tools/hooks/pnr_hooks.tcl
LANE_PNR := env MDAQ_THREADS=$(LANE_PNR_THREADS) $(PNR)

.PHONY: lane lane-synth lane-floorplan lane-place lane-cts lane-route \
	lane-eco lane-final lane-views lane-image lane-doc-image lane-early \
	lane-clock-slew lane-scan-flush

lane: lane-views lane-doc-image

# The stages of one build of the partition, from its RTL to its views:
#   $(call lane_stages,PREFIX,DIR,RTL_FILES,DESIGN_JSON,ENV_WORDS,SYNTH_DEPS)
# PREFIX names the targets (PREFIX-synth ... PREFIX-views), DIR the build
# folder; ENV_WORDS go before each tool's command (release 2.0 names its
# folder and release there: mk/r2.mk).
define lane_stages
$(1)-synth: kit $(6)
	$$(LANE_STAGE) --name $(1)-synth --stamp $(2)/stamps/1_synth \
	  --log $(2)/logs/1_synth.log \
	  --in $(3) $(4) \
	    tools/synth/mdaq_lane.tcl $$(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(2)/synth/1_synth.v \
	  -- env $(5) MDAQ_THREADS=$$(LANE_THREADS) $$(SYNTH) tools/synth/mdaq_lane.tcl $(2)/synth $(3)

$(1)-floorplan: $(1)-synth
	$$(LANE_STAGE) --name $(1)-floorplan --stamp $(2)/stamps/2_floorplan \
	  --log $(2)/logs/2_floorplan.log \
	  --in $(2)/synth/1_synth.v flow/lane/floorplan.tcl flow/lane/outline.tcl \
	    flow/lane/pin_order.tcl flow/lane/macros.tcl flow/lane/pdn.tcl \
	    flow/lane/scan.tcl $$(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(2)/2_floorplan.odb $(2)/2_floorplan.def \
	  -- $(if $(5),env $(5) )$$(LANE_PNR) flow/lane/floorplan.tcl

$(1)-place: $(1)-floorplan
	$$(LANE_STAGE) --name $(1)-place --stamp $(2)/stamps/3_place \
	  --log $(2)/logs/3_place.log \
	  --in $(2)/2_floorplan.odb flow/lane/place.tcl flow/lane/outline.tcl flow/lane/scan.tcl \
	    flow/lane/report.tcl flow/lane/corners.tcl $$(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(2)/3_place.odb $(2)/3_place.def \
	  -- $(if $(5),env $(5) )$$(LANE_PNR) flow/lane/place.tcl

$(1)-cts: $(1)-place
	$$(LANE_STAGE) --name $(1)-cts --stamp $(2)/stamps/4_cts \
	  --log $(2)/logs/4_cts.log \
	  --in $(2)/3_place.odb flow/lane/cts.tcl flow/lane/report.tcl flow/lane/corners.tcl \
	    $$(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(2)/4_cts.odb $(2)/4_cts.def \
	  -- $(if $(5),env $(5) )$$(LANE_PNR) flow/lane/cts.tcl

$(1)-route: $(1)-cts
	$$(LANE_STAGE) --name $(1)-route --stamp $(2)/stamps/5_route \
	  --log $(2)/logs/5_route.log \
	  --in $(2)/4_cts.odb flow/lane/route.tcl flow/lane/report.tcl flow/lane/corners.tcl \
	    $$(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(2)/5_route.odb $(2)/5_route.def $(2)/5_route.spef \
	  -- $(if $(5),env $(5) )$$(LANE_PNR) flow/lane/route.tcl

$(1)-eco: $(1)-route
	$$(LANE_STAGE) --name $(1)-eco --stamp $(2)/stamps/5_eco \
	  --log $(2)/logs/5_eco.log \
	  --in $(2)/5_route.odb $(2)/5_route.spef flow/lane/eco.tcl flow/lane/report.tcl \
	    flow/lane/corners.tcl flow/common/vt_relax.tcl $$(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(2)/5_eco.odb $(2)/5_eco.def \
	  -- $(if $(5),env $(5) )$$(LANE_PNR) flow/lane/eco.tcl

$(1)-final: $(1)-eco
	$$(LANE_STAGE) --name $(1)-final --stamp $(2)/stamps/6_final \
	  --log $(2)/logs/6_final.log \
	  --in $(2)/5_eco.odb flow/lane/final.tcl flow/lane/report.tcl flow/lane/corners.tcl flow/lane/scan.tcl \
	    $$(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.gds $(2)/6_final.v \
	    $(2)/6_final.spef $(2)/reports/6_final.scan_gates \
	  -- $(if $(5),env $(5) )$$(LANE_PNR) flow/lane/final.tcl

$(1)-views: $(1)-final
	$$(LANE_STAGE) --name $(1)-views --stamp $(2)/stamps/7_views \
	  --log $(2)/logs/7_views.log \
	  --in $(2)/6_final.odb flow/lane/views.tcl \
	    $$(LANE_COMMON) constraints/mdaq_lane/func.sdc \
	  --out $(2)/views/mdaq_lane.lef $(2)/views/mdaq_lane_SS.lib $(2)/views/mdaq_lane_TT.lib $(2)/views/mdaq_lane_FF.lib \
	  -- bash -c 'for c in SS TT FF; do env $(5) LANE_VIEW_CORNER=$$$$c MDAQ_THREADS=$$(LANE_PNR_THREADS) $$(PNR) flow/lane/views.tcl || exit 1; done'
endef

$(eval $(call lane_stages,lane,$(LANE_DIR),$(LANE_RTL),designs/mdaq_lane.json,,))

lane-image: lane-place
	$(LANE_STAGE) --name lane-image --stamp $(LANE_DIR)/stamps/3_image \
	  --log $(LANE_DIR)/logs/3_image.log \
	  --in $(LANE_DIR)/3_place.def flow/lane/image.tcl $(LANE_COMMON) \
	  --out $(LANE_DIR)/3_place.png \
	  -- env QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE_DIR)/3_place.def LANE_PNG=$(LANE_DIR)/3_place.png openroad -exit flow/lane/image.tcl

# The copy in doc/ is drawn at 0.26 um per pixel and carries a note that
# names the run that made it; png_note.tcl fails above 300,000 bytes.
lane-doc-image: lane-place
	mkdir -p doc/images
	$(LANE_STAGE) --name lane-doc-image --stamp $(LANE_DIR)/stamps/3_doc_image \
	  --log $(LANE_DIR)/logs/3_doc_image.log \
	  --in $(LANE_DIR)/3_place.def flow/lane/image.tcl flow/lane/png_note.tcl $(LANE_COMMON) \
	  --out doc/images/mdaq_lane_placed.png \
	  -- bash -c 'env QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE_DIR)/3_place.def LANE_PNG=doc/images/mdaq_lane_placed.png LANE_RES=0.26 openroad -exit flow/lane/image.tcl && env PNG_MAX_BYTES=300000 tclsh flow/lane/png_note.tcl doc/images/mdaq_lane_placed.png "mdaq_lane after placement (build/lane/3_place.def), drawn by make lane-doc-image: flow/lane/image.tcl, openroad save_image at 0.26 um per pixel. Generated file."'

lane-early: lane-place
	signoff run signoff/mdaq_lane.toml --early $(LANE_DIR)/3_place.def \
	  --out $(LANE_DIR)/signoff_early

# Clock-path slew on the final layout (requirements: where the SDC sets
# set_max_transition -clock_path, the project measures it at each corner and
# mode, and make signoff fails where a pin is over). scripts/clock_slew.py
# reads every clock-network pin at SS, TT and FF in func and shift, with the
# parasitics that the final stage extracted (ASAP7 has one set of extraction
# rules, so the one SPEF serves the three corners), and takes each pin's
# limit from the SDC's set_max_transition -clock_path (60 ps on clk_core).
# A pin that carries no clock in a mode has no SDC limit: in shift, 54 pins
# of the macros' clock branches, whose gates scan_mode holds closed. Those
# get LANE_CLOCK_SLEW_PS, the same 60 ps (the script cannot measure without
# it). Exit 1 when a pin is over, 2 when it cannot measure.
LANE_SLEW_DIR := $(LANE_DIR)/clock_slew
LANE_CLOCK_SLEW_PS := 60
lane-clock-slew: lane-final
	mkdir -p $(LANE_SLEW_DIR)
	set -o pipefail; python3 scripts/clock_slew.py --netlist $(LANE_DIR)/6_final.v --top mdaq_lane \
	  --spef $(LANE_DIR)/6_final.spef \
	  --lib '$(BUILD)/kit/lib/*_{corner}_*.lib' --lib $(BUILD)/kit/lib/fakeregfile_128x64.lib \
	  --mode func=constraints/mdaq_lane/func.sdc --mode shift=constraints/mdaq_lane/shift.sdc \
	  --corner SS --corner TT --corner FF --limit $(LANE_CLOCK_SLEW_PS) --worst 5 --logs $(LANE_SLEW_DIR) \
	  | tee $(LANE_SLEW_DIR)/clock_slew.txt

# make signoff (signoff-lane in the Makefile) fails when a clock pin is over.
signoff-lane: lane-clock-slew

# Scan flush of the final netlist and the clock gates' test pins.
lane-scan-flush: lane-final
	env SCAN_NO_BUILD=1 bash tests/unit/run_scan_lane.sh
