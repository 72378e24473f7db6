# The layout flow of the top mdaq_top, stage by stage (doc/plan.rst, section
# on the flow). A stage runs again only when the content of its inputs or its
# command changes (flow/common/stage.py).

TOP_DIR := $(BUILD)/top
TOP_STAGE := python3 flow/common/stage.py
TOP_THREADS ?= 4
TOP_PNR_THREADS ?= $(TOP_THREADS)
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_top.json"))["files"]))')
TOP_COMMON := flow/top/config.tcl flow/top/load.tcl $(BUILD)/kit/kit.stamp rtl/mdaq_pkg.sv tools/hooks/pnr_hooks.tcl
TOP_PNR := env MDAQ_THREADS=$(TOP_PNR_THREADS) $(PNR)
# The partition's abstract: its own once the partition flow has written it,
# else the planning abstract (the same rule as mdaq_top_lane_lef in
# flow/top/config.tcl).
TOP_LANE_LEF_BUILT := $(BUILD)/lane/views/mdaq_lane.lef
TOP_LANE_LEF := $(if $(wildcard $(TOP_LANE_LEF_BUILT)),$(TOP_LANE_LEF_BUILT),$(TOP_DIR)/plan/mdaq_lane_plan.lef)
TOP_LANE_LEF_RULE := $(if $(wildcard $(TOP_LANE_LEF_BUILT)),,top-plan-lef)
TOP_LANE_LIB := $(wildcard $(BUILD)/lane/views/mdaq_lane_SS.lib)

TOP_ROUTE_THREADS ?= $(TOP_PNR_THREADS)
TOP_ROUTE_PNR := env MDAQ_THREADS=$(TOP_ROUTE_THREADS) $(PNR)
TOP_LANE_LIBS := $(BUILD)/lane/views/mdaq_lane_SS.lib $(BUILD)/lane/views/mdaq_lane_TT.lib $(BUILD)/lane/views/mdaq_lane_FF.lib
# Inputs of every stage from the clock tree on.
TOP_LATE_SCRIPTS := flow/top/corners.tcl flow/top/report.tcl flow/top/report_late.tcl flow/top/clock.tcl \
	flow/top/late.tcl flow/common/vt_relax.tcl
TOP_LATE_COMMON := $(TOP_COMMON) $(TOP_LANE_LEF) $(TOP_LANE_LIBS) $(TOP_LATE_SCRIPTS) $(TOP_DIR)/lane_latency.txt \
	constraints/mdaq_top/func.sdc

.PHONY: top top-synth top-plan-lef top-floorplan top-grid-ir top-bumps \
	top-bumps-check top-place top-image top-early top-logic top-lane-latency \
	top-cts top-grt top-route top-fill top-eco top-final top-views top-routed-image

top: top-final top-routed-image

# The stages of one build of the top, from its RTL to its views:
#   $(call top_stages,PREFIX,DIR,LANE_DIR,RTL_FILES,DESIGN_JSON,ENV_WORDS,SYNTH_DEPS,
#     LANE_LEF,LANE_LEF_RULE,LANE_SS_LIB,LANE_LATENCY_DEPS)
# PREFIX names the targets (PREFIX-synth ... PREFIX-views), DIR the build
# folder, LANE_DIR the partition's build whose views, layout and GDS the top
# takes; ENV_WORDS go before each tool's command (release 2.0: mk/r2.mk).
define top_stages
$(1)-synth: kit $(7)
	$$(TOP_STAGE) --name $(1)-synth --stamp $(2)/stamps/1_synth \
	  --log $(2)/logs/1_synth.log \
	  --in $(4) $(5) tools/synth/mdaq_top.tcl tools/synth/count_cells.py \
	    $$(TOP_COMMON) constraints/mdaq_top/func.sdc \
	  --out $(2)/1_synth.v $(2)/1_synth.counts \
	  -- sh -c 'env $(6) MDAQ_THREADS=$$(TOP_THREADS) $$(SYNTH) tools/synth/mdaq_top.tcl $(2) $(4) && python3 tools/synth/count_cells.py $(2)/1_synth.stat > $(2)/1_synth.counts && cat $(2)/1_synth.counts'

$(1)-floorplan: $(1)-synth $(9)
	$$(TOP_STAGE) --name $(1)-floorplan --stamp $(2)/stamps/2_floorplan \
	  --log $(2)/logs/2_floorplan.log \
	  --in $(2)/1_synth.v $(8) $(10) flow/top/floorplan.tcl \
	    flow/top/pins.tcl flow/top/pdn.tcl flow/top/scan.tcl flow/lane/pin_order.tcl $$(TOP_COMMON) \
	    constraints/mdaq_top/func.sdc \
	  --out $(2)/2_floorplan.odb $(2)/2_floorplan.def $(2)/2_floorplan.geometry.tcl \
	  -- $(if $(6),env $(6) )$$(TOP_PNR) flow/top/floorplan.tcl

$(1)-grid-ir: $(1)-floorplan
	$$(TOP_STAGE) --name $(1)-grid-ir --stamp $(2)/stamps/grid_ir \
	  --log $(2)/logs/grid_ir.log \
	  --in $(2)/2_floorplan.def $(8) flow/top/grid_ir.tcl flow/top/bumps.tcl \
	    $$(TOP_COMMON) \
	  --out $(2)/grid_ir/grid_ir.rpt $(2)/mdaq_top.bumps.toml \
	  -- env $(6) MDAQ_THREADS=$$(TOP_THREADS) openroad -exit -no_init flow/top/grid_ir.tcl

$(1)-place: $(1)-floorplan
	$$(TOP_STAGE) --name $(1)-place --stamp $(2)/stamps/3_place \
	  --log $(2)/logs/3_place.log \
	  --in $(2)/2_floorplan.odb $(2)/2_floorplan.geometry.tcl $(8) $(10) \
	    flow/top/place.tcl flow/top/scan.tcl flow/top/regions.tcl flow/top/report.tcl \
	    $$(TOP_COMMON) constraints/mdaq_top/func.sdc \
	  --out $(2)/3_place.odb $(2)/3_place.def $(2)/reports/3_place.timing.rpt \
	  -- $(if $(6),env $(6) )$$(TOP_PNR) flow/top/place.tcl

$(1)-lane-latency: kit $(11)
	$$(TOP_STAGE) --name $(1)-lane-latency --stamp $(2)/stamps/lane_latency \
	  --log $(2)/logs/lane_latency.log \
	  --in $(3)/6_final.odb $(3)/views/func_no_driver_SS.sdc \
	    $(3)/views/func_no_driver_TT.sdc $(3)/views/func_no_driver_FF.sdc \
	    flow/top/lane_latency.tcl flow/lane/config.tcl $$(BUILD)/kit/kit.stamp \
	  --out $(2)/lane_latency.txt \
	  -- bash -c 'rm -f $(2)/lane_latency.txt && for c in SS TT FF; do env $(6) MDAQ_CORNER=$$$$c MDAQ_THREADS=$$(TOP_ROUTE_THREADS) $$(PNR) flow/top/lane_latency.tcl || exit 1; done && cat $(2)/lane_latency.txt'

$(1)-cts: $(1)-place $(1)-lane-latency
	$$(TOP_STAGE) --name $(1)-cts --stamp $(2)/stamps/4_cts \
	  --log $(2)/logs/4_cts.log \
	  --in $(2)/3_place.odb flow/top/cts.tcl $$(TOP_COMMON) $(8) $(3)/views/mdaq_lane_SS.lib $(3)/views/mdaq_lane_TT.lib $(3)/views/mdaq_lane_FF.lib $$(TOP_LATE_SCRIPTS) $(2)/lane_latency.txt constraints/mdaq_top/func.sdc \
	  --out $(2)/4_cts.odb $(2)/4_cts.def $(2)/reports/4_cts.summary \
	  -- $(if $(6),env $(6) )$$(TOP_ROUTE_PNR) flow/top/cts.tcl

$(1)-grt: $(1)-cts
	$$(TOP_STAGE) --name $(1)-grt --stamp $(2)/stamps/5_1_grt \
	  --log $(2)/logs/5_1_grt.log \
	  --in $(2)/4_cts.odb flow/top/grt.tcl $$(TOP_COMMON) $(8) $(3)/views/mdaq_lane_SS.lib $(3)/views/mdaq_lane_TT.lib $(3)/views/mdaq_lane_FF.lib $$(TOP_LATE_SCRIPTS) $(2)/lane_latency.txt constraints/mdaq_top/func.sdc \
	  --out $(2)/5_1_grt.odb $(2)/reports/5_1_grt.verdict \
	  -- $(if $(6),env $(6) )$$(TOP_ROUTE_PNR) flow/top/grt.tcl

$(1)-route: $(1)-grt
	$$(TOP_STAGE) --name $(1)-route --stamp $(2)/stamps/5_2_route \
	  --log $(2)/logs/5_2_route.log \
	  --in $(2)/5_1_grt.odb flow/top/route.tcl $$(TOP_COMMON) $(8) $(3)/views/mdaq_lane_SS.lib $(3)/views/mdaq_lane_TT.lib $(3)/views/mdaq_lane_FF.lib $$(TOP_LATE_SCRIPTS) $(2)/lane_latency.txt constraints/mdaq_top/func.sdc \
	  --out $(2)/5_2_route.odb $(2)/5_2_route.def $(2)/reports/5_2_route.summary \
	  -- $(if $(6),env $(6) )$$(TOP_ROUTE_PNR) flow/top/route.tcl

$(1)-fill: $(1)-route
	$$(TOP_STAGE) --name $(1)-fill --stamp $(2)/stamps/5_3_fill \
	  --log $(2)/logs/5_3_fill.log \
	  --in $(2)/5_2_route.odb flow/top/fill.tcl $$(TOP_COMMON) $(8) $(3)/views/mdaq_lane_SS.lib $(3)/views/mdaq_lane_TT.lib $(3)/views/mdaq_lane_FF.lib $$(TOP_LATE_SCRIPTS) $(2)/lane_latency.txt constraints/mdaq_top/func.sdc \
	  --out $(2)/5_3_fill.odb $(2)/5_3_fill.def \
	  -- $(if $(6),env $(6) )$$(TOP_ROUTE_PNR) flow/top/fill.tcl

$(1)-eco: $(1)-fill
	$$(TOP_STAGE) --name $(1)-eco --stamp $(2)/stamps/5_4_eco \
	  --log $(2)/logs/5_4_eco.log \
	  --in $(2)/5_3_fill.odb flow/top/eco.tcl flow/top/clock_rcx.tcl flow/common/rcx_spef.tcl flow/common/spef_keep_nets.py $$(TOP_COMMON) $(8) $(3)/views/mdaq_lane_SS.lib $(3)/views/mdaq_lane_TT.lib $(3)/views/mdaq_lane_FF.lib $$(TOP_LATE_SCRIPTS) $(2)/lane_latency.txt constraints/mdaq_top/func.sdc \
	  --out $(2)/5_4_eco.odb $(2)/5_4_eco.def $(2)/reports/5_4_eco.summary \
	  -- $(if $(6),env $(6) )$$(TOP_ROUTE_PNR) flow/top/eco.tcl

# The final layout, then one session a corner (SPEF, timing, clocks).
$(1)-final: $(1)-eco
	$$(TOP_STAGE) --name $(1)-final --stamp $(2)/stamps/6_final \
	  --log $(2)/logs/6_final.log \
	  --in $(2)/5_4_eco.odb flow/top/final.tcl flow/top/final_corner.tcl flow/top/scan.tcl \
	    constraints/mdaq_top/shift.sdc $(3)/6_final.gds $$(TOP_COMMON) $(8) $(3)/views/mdaq_lane_SS.lib $(3)/views/mdaq_lane_TT.lib $(3)/views/mdaq_lane_FF.lib $$(TOP_LATE_SCRIPTS) $(2)/lane_latency.txt constraints/mdaq_top/func.sdc \
	  --out $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.gds \
	    $(2)/6_final_SS.spef $(2)/6_final_TT.spef $(2)/6_final_FF.spef \
	  -- bash -c '$(if $(6),env $(6) )$$(TOP_ROUTE_PNR) flow/top/final.tcl && for c in SS TT FF; do for m in func shift; do env $(6) MDAQ_CORNER=$$$$c MDAQ_MODE=$$$$m $$(TOP_ROUTE_PNR) flow/top/final_corner.tcl || exit 1; done; done'

# Hand-off views: copies of the final GDS, netlist and SPEF, the abstract
# LEF and a Liberty timing model a corner (views_model.tcl), and the
# constraints of each mode as read on the final layout (write_sdc).
$(1)-views: $(1)-final
	$$(TOP_STAGE) --name $(1)-views --stamp $(2)/stamps/7_views \
	  --log $(2)/logs/7_views.log \
	  --in $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.v \
	    $(2)/6_final_SS.spef $(2)/6_final_TT.spef $(2)/6_final_FF.spef \
	    flow/top/views.tcl flow/top/views_model.tcl constraints/mdaq_top/shift.sdc $$(TOP_COMMON) $(8) $(3)/views/mdaq_lane_SS.lib $(3)/views/mdaq_lane_TT.lib $(3)/views/mdaq_lane_FF.lib $$(TOP_LATE_SCRIPTS) $(2)/lane_latency.txt constraints/mdaq_top/func.sdc \
	  --out $(2)/views/mdaq_top.gds $(2)/views/mdaq_top.v \
	    $(2)/views/mdaq_top.lef $(2)/views/mdaq_top_SS.lib $(2)/views/mdaq_top_TT.lib $(2)/views/mdaq_top_FF.lib \
	    $(2)/views/mdaq_top_SS.spef $(2)/views/mdaq_top_TT.spef $(2)/views/mdaq_top_FF.spef \
	    $(2)/views/mdaq_top_func.sdc $(2)/views/mdaq_top_shift.sdc \
	  -- bash -c 'mkdir -p $(2)/views && cp $(2)/6_final.gds $(2)/views/mdaq_top.gds && cp $(2)/6_final.v $(2)/views/mdaq_top.v && for c in SS TT FF; do cp $(2)/6_final_$$$$c.spef $(2)/views/mdaq_top_$$$$c.spef || exit 1; done && for m in func shift; do env $(6) MDAQ_MODE=$$$$m $$(TOP_ROUTE_PNR) flow/top/views.tcl || exit 1; done && for c in SS TT FF; do env $(6) MDAQ_CORNER=$$$$c $$(TOP_ROUTE_PNR) flow/top/views_model.tcl || exit 1; done && ls -l $(2)/views'
endef

$(eval $(call top_stages,top,$(TOP_DIR),$(BUILD)/lane,$(TOP_RTL),designs/mdaq_top.json,,,$(TOP_LANE_LEF),$(TOP_LANE_LEF_RULE),$(TOP_LANE_LIB),))

top-plan-lef: kit
	$(TOP_STAGE) --name top-plan-lef --stamp $(TOP_DIR)/stamps/plan_lef \
	  --log $(TOP_DIR)/logs/plan_lef.log \
	  --in rtl/mdaq_lane.sv tools/hooks/ports.sh flow/lane/pin_order.tcl flow/lane/outline.tcl \
	    flow/top/lane_plan_lef.tcl $(TOP_COMMON) \
	  --out $(TOP_DIR)/plan/mdaq_lane_plan.lef \
	  -- sh -c 'mkdir -p $(TOP_DIR)/plan && tools/hooks/ports.sh mdaq_lane $(TOP_DIR)/plan/mdaq_lane.ports.json rtl/mdaq_pkg.sv rtl/mdaq_lane.sv && tclsh flow/top/lane_plan_lef.tcl $(TOP_DIR)/plan/mdaq_lane.ports.json $(TOP_DIR)/plan/mdaq_lane_plan.lef'

top-bumps: top-grid-ir
	cp $(TOP_DIR)/mdaq_top.bumps.toml signoff/mdaq_top.bumps.toml

top-bumps-check: top-grid-ir
	cmp $(TOP_DIR)/mdaq_top.bumps.toml signoff/mdaq_top.bumps.toml

# The picture of the placement stays in the build; the document's picture is
# the routed one (top-routed-image).
top-image: top-place
	$(TOP_STAGE) --name top-image --stamp $(TOP_DIR)/stamps/3_image \
	  --log $(TOP_DIR)/logs/3_image.log \
	  --in $(TOP_DIR)/3_place.def $(TOP_LANE_LEF) flow/top/image.tcl flow/top/config.tcl \
	  --out $(TOP_DIR)/3_place.png \
	  -- sh -c 'env QT_QPA_PLATFORM=offscreen MDAQ_IMAGE_DEF=$(TOP_DIR)/3_place.def MDAQ_IMAGE_PNG=$(TOP_DIR)/3_place.png MDAQ_IMAGE_WIDTH=2400 openroad -exit -no_init flow/top/image.tcl'

top-early: top-place
	signoff run signoff/mdaq_top.toml --early $(TOP_DIR)/3_place.def \
	  --out $(TOP_DIR)/signoff_early

# signoff's size, structure and crossings checks on the placed layout, while
# the later stages are not written yet.
top-logic: top-place
	signoff run signoff/mdaq_top.toml --only size,structure,crossings -D stage=3_place \
	  --out $(TOP_DIR)/signoff_logic

# The picture of the routed top, drawn from the final DEF at 2400 pixels,
# and its copy in doc/images/ scaled to 800 pixels in 128 colours by
# ImageMagick, with a note that names the run (flow/lane/png_note.tcl); at
# most 300,000 bytes.
TOP_IMAGE_NOTE := mdaq_top after routing (build/top/6_final.def), drawn by make top-routed-image: flow/top/image.tcl, openroad save_image at 2400 pixels, scaled to 800 by ImageMagick. Generated file.
top-routed-image: top-final
	$(TOP_STAGE) --name top-routed-image --stamp $(TOP_DIR)/stamps/6_image \
	  --log $(TOP_DIR)/logs/6_image.log \
	  --in $(TOP_DIR)/6_final.def $(TOP_LANE_LEF) flow/top/image.tcl flow/top/config.tcl flow/lane/png_note.tcl \
	  --out $(TOP_DIR)/6_final.png doc/images/mdaq_top_routed.png \
	  -- sh -c 'mkdir -p doc/images && env QT_QPA_PLATFORM=offscreen MDAQ_IMAGE_DEF=$(TOP_DIR)/6_final.def MDAQ_IMAGE_PNG=$(TOP_DIR)/6_final.png MDAQ_IMAGE_WIDTH=2400 openroad -exit -no_init flow/top/image.tcl && convert $(TOP_DIR)/6_final.png -resize 800x -strip -colors 128 PNG8:doc/images/mdaq_top_routed.png && env PNG_MAX_BYTES=300000 tclsh flow/lane/png_note.tcl doc/images/mdaq_top_routed.png "$(TOP_IMAGE_NOTE)" || { rm -f doc/images/mdaq_top_routed.png; exit 1; }'
