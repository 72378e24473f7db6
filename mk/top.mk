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
TOP_LATE_COMMON := $(TOP_COMMON) $(TOP_LANE_LEF) $(TOP_LANE_LIBS) flow/top/corners.tcl \
	flow/top/report.tcl flow/top/report_late.tcl flow/top/clock.tcl flow/top/late.tcl $(TOP_DIR)/lane_latency.txt constraints/mdaq_top/func.sdc

.PHONY: top top-synth top-plan-lef top-floorplan top-grid-ir top-bumps \
	top-bumps-check top-place top-image top-early top-logic top-lane-latency \
	top-cts top-grt top-route top-fill top-eco top-final top-views top-routed-image

top: top-final top-routed-image

top-synth: kit
	$(TOP_STAGE) --name top-synth --stamp $(TOP_DIR)/stamps/1_synth \
	  --log $(TOP_DIR)/logs/1_synth.log \
	  --in $(TOP_RTL) designs/mdaq_top.json tools/synth/mdaq_top.tcl tools/synth/count_cells.py \
	    $(TOP_COMMON) constraints/mdaq_top/func.sdc \
	  --out $(TOP_DIR)/1_synth.v $(TOP_DIR)/1_synth.counts \
	  -- sh -c 'env MDAQ_THREADS=$(TOP_THREADS) $(SYNTH) tools/synth/mdaq_top.tcl $(TOP_DIR) $(TOP_RTL) && python3 tools/synth/count_cells.py $(TOP_DIR)/1_synth.stat > $(TOP_DIR)/1_synth.counts && cat $(TOP_DIR)/1_synth.counts'

top-plan-lef: kit
	$(TOP_STAGE) --name top-plan-lef --stamp $(TOP_DIR)/stamps/plan_lef \
	  --log $(TOP_DIR)/logs/plan_lef.log \
	  --in rtl/mdaq_lane.sv tools/hooks/ports.sh flow/lane/pin_order.tcl flow/lane/outline.tcl \
	    flow/top/lane_plan_lef.tcl $(TOP_COMMON) \
	  --out $(TOP_DIR)/plan/mdaq_lane_plan.lef \
	  -- sh -c 'mkdir -p $(TOP_DIR)/plan && tools/hooks/ports.sh mdaq_lane $(TOP_DIR)/plan/mdaq_lane.ports.json rtl/mdaq_pkg.sv rtl/mdaq_lane.sv && tclsh flow/top/lane_plan_lef.tcl $(TOP_DIR)/plan/mdaq_lane.ports.json $(TOP_DIR)/plan/mdaq_lane_plan.lef'

top-floorplan: top-synth $(TOP_LANE_LEF_RULE)
	$(TOP_STAGE) --name top-floorplan --stamp $(TOP_DIR)/stamps/2_floorplan \
	  --log $(TOP_DIR)/logs/2_floorplan.log \
	  --in $(TOP_DIR)/1_synth.v $(TOP_LANE_LEF) $(TOP_LANE_LIB) flow/top/floorplan.tcl \
	    flow/top/pins.tcl flow/top/pdn.tcl flow/top/scan.tcl flow/lane/pin_order.tcl $(TOP_COMMON) \
	    constraints/mdaq_top/func.sdc \
	  --out $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.def $(TOP_DIR)/2_floorplan.geometry.tcl \
	  -- $(TOP_PNR) flow/top/floorplan.tcl

top-grid-ir: top-floorplan
	$(TOP_STAGE) --name top-grid-ir --stamp $(TOP_DIR)/stamps/grid_ir \
	  --log $(TOP_DIR)/logs/grid_ir.log \
	  --in $(TOP_DIR)/2_floorplan.def $(TOP_LANE_LEF) flow/top/grid_ir.tcl flow/top/bumps.tcl \
	    $(TOP_COMMON) \
	  --out $(TOP_DIR)/grid_ir/grid_ir.rpt $(TOP_DIR)/mdaq_top.bumps.toml \
	  -- env MDAQ_THREADS=$(TOP_THREADS) openroad -exit -no_init flow/top/grid_ir.tcl

top-bumps: top-grid-ir
	cp $(TOP_DIR)/mdaq_top.bumps.toml signoff/mdaq_top.bumps.toml

top-bumps-check: top-grid-ir
	cmp $(TOP_DIR)/mdaq_top.bumps.toml signoff/mdaq_top.bumps.toml

top-place: top-floorplan
	$(TOP_STAGE) --name top-place --stamp $(TOP_DIR)/stamps/3_place \
	  --log $(TOP_DIR)/logs/3_place.log \
	  --in $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.geometry.tcl $(TOP_LANE_LEF) $(TOP_LANE_LIB) \
	    flow/top/place.tcl flow/top/scan.tcl flow/top/regions.tcl flow/top/report.tcl \
	    $(TOP_COMMON) constraints/mdaq_top/func.sdc \
	  --out $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/reports/3_place.timing.rpt \
	  -- $(TOP_PNR) flow/top/place.tcl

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

top-lane-latency: kit
	$(TOP_STAGE) --name top-lane-latency --stamp $(TOP_DIR)/stamps/lane_latency \
	  --log $(TOP_DIR)/logs/lane_latency.log \
	  --in $(BUILD)/lane/6_final.odb $(BUILD)/lane/views/func_no_driver_SS.sdc \
	    $(BUILD)/lane/views/func_no_driver_TT.sdc $(BUILD)/lane/views/func_no_driver_FF.sdc \
	    flow/top/lane_latency.tcl flow/lane/config.tcl $(BUILD)/kit/kit.stamp \
	  --out $(TOP_DIR)/lane_latency.txt \
	  -- bash -c 'rm -f $(TOP_DIR)/lane_latency.txt && for c in SS TT FF; do env MDAQ_CORNER=$$c MDAQ_THREADS=$(TOP_ROUTE_THREADS) $(PNR) flow/top/lane_latency.tcl || exit 1; done && cat $(TOP_DIR)/lane_latency.txt'

top-cts: top-place top-lane-latency
	$(TOP_STAGE) --name top-cts --stamp $(TOP_DIR)/stamps/4_cts \
	  --log $(TOP_DIR)/logs/4_cts.log \
	  --in $(TOP_DIR)/3_place.odb flow/top/cts.tcl $(TOP_LATE_COMMON) \
	  --out $(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def $(TOP_DIR)/reports/4_cts.summary \
	  -- $(TOP_ROUTE_PNR) flow/top/cts.tcl

top-grt: top-cts
	$(TOP_STAGE) --name top-grt --stamp $(TOP_DIR)/stamps/5_1_grt \
	  --log $(TOP_DIR)/logs/5_1_grt.log \
	  --in $(TOP_DIR)/4_cts.odb flow/top/grt.tcl $(TOP_LATE_COMMON) \
	  --out $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/reports/5_1_grt.verdict \
	  -- $(TOP_ROUTE_PNR) flow/top/grt.tcl

top-route: top-grt
	$(TOP_STAGE) --name top-route --stamp $(TOP_DIR)/stamps/5_2_route \
	  --log $(TOP_DIR)/logs/5_2_route.log \
	  --in $(TOP_DIR)/5_1_grt.odb flow/top/route.tcl $(TOP_LATE_COMMON) \
	  --out $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.def $(TOP_DIR)/reports/5_2_route.summary \
	  -- $(TOP_ROUTE_PNR) flow/top/route.tcl

top-fill: top-route
	$(TOP_STAGE) --name top-fill --stamp $(TOP_DIR)/stamps/5_3_fill \
	  --log $(TOP_DIR)/logs/5_3_fill.log \
	  --in $(TOP_DIR)/5_2_route.odb flow/top/fill.tcl $(TOP_LATE_COMMON) \
	  --out $(TOP_DIR)/5_3_fill.odb $(TOP_DIR)/5_3_fill.def \
	  -- $(TOP_ROUTE_PNR) flow/top/fill.tcl

top-eco: top-fill
	$(TOP_STAGE) --name top-eco --stamp $(TOP_DIR)/stamps/5_4_eco \
	  --log $(TOP_DIR)/logs/5_4_eco.log \
	  --in $(TOP_DIR)/5_3_fill.odb flow/top/eco.tcl $(TOP_LATE_COMMON) \
	  --out $(TOP_DIR)/5_4_eco.odb $(TOP_DIR)/5_4_eco.def $(TOP_DIR)/reports/5_4_eco.summary \
	  -- $(TOP_ROUTE_PNR) flow/top/eco.tcl

# The final layout, then one session a corner (SPEF, timing, clocks).
top-final: top-eco
	$(TOP_STAGE) --name top-final --stamp $(TOP_DIR)/stamps/6_final \
	  --log $(TOP_DIR)/logs/6_final.log \
	  --in $(TOP_DIR)/5_4_eco.odb flow/top/final.tcl flow/top/final_corner.tcl flow/top/scan.tcl \
	    constraints/mdaq_top/shift.sdc $(BUILD)/lane/6_final.gds $(TOP_LATE_COMMON) \
	  --out $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.gds \
	    $(TOP_DIR)/6_final_SS.spef $(TOP_DIR)/6_final_TT.spef $(TOP_DIR)/6_final_FF.spef \
	  -- bash -c '$(TOP_ROUTE_PNR) flow/top/final.tcl && for c in SS TT FF; do for m in func shift; do env MDAQ_CORNER=$$c MDAQ_MODE=$$m $(TOP_ROUTE_PNR) flow/top/final_corner.tcl || exit 1; done; done'

# Hand-off views: copies of the final GDS, netlist and SPEF, the abstract
# LEF and a Liberty timing model a corner (views_model.tcl), and the
# constraints of each mode as read on the final layout (write_sdc).
top-views: top-final
	$(TOP_STAGE) --name top-views --stamp $(TOP_DIR)/stamps/7_views \
	  --log $(TOP_DIR)/logs/7_views.log \
	  --in $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v \
	    $(TOP_DIR)/6_final_SS.spef $(TOP_DIR)/6_final_TT.spef $(TOP_DIR)/6_final_FF.spef \
	    flow/top/views.tcl flow/top/views_model.tcl constraints/mdaq_top/shift.sdc $(TOP_LATE_COMMON) \
	  --out $(TOP_DIR)/views/mdaq_top.gds $(TOP_DIR)/views/mdaq_top.v \
	    $(TOP_DIR)/views/mdaq_top.lef $(TOP_DIR)/views/mdaq_top_SS.lib $(TOP_DIR)/views/mdaq_top_TT.lib $(TOP_DIR)/views/mdaq_top_FF.lib \
	    $(TOP_DIR)/views/mdaq_top_SS.spef $(TOP_DIR)/views/mdaq_top_TT.spef $(TOP_DIR)/views/mdaq_top_FF.spef \
	    $(TOP_DIR)/views/mdaq_top_func.sdc $(TOP_DIR)/views/mdaq_top_shift.sdc \
	  -- bash -c 'mkdir -p $(TOP_DIR)/views && cp $(TOP_DIR)/6_final.gds $(TOP_DIR)/views/mdaq_top.gds && cp $(TOP_DIR)/6_final.v $(TOP_DIR)/views/mdaq_top.v && for c in SS TT FF; do cp $(TOP_DIR)/6_final_$$c.spef $(TOP_DIR)/views/mdaq_top_$$c.spef || exit 1; done && for m in func shift; do env MDAQ_MODE=$$m $(TOP_ROUTE_PNR) flow/top/views.tcl || exit 1; done && for c in SS TT FF; do env MDAQ_CORNER=$$c $(TOP_ROUTE_PNR) flow/top/views_model.tcl || exit 1; done && ls -l $(TOP_DIR)/views'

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
