# Flow of the top mdaq_top, included by the project Makefile.
#
#   make top-synth       gatesyn, the partitions as black boxes:
#                        build/top/1_synth.v and 1_synth.counts
#   make top-plan-lef    planning abstract of the partition, used until
#                        build/lane/views/mdaq_lane.lef exists
#   make top-floorplan   die, partitions, rows, taps, pins, power grid:
#                        build/top/2_floorplan.odb and .def
#   make top-grid-ir     bump feed points and the grid-only static drop at
#                        the planned density: build/top/grid_ir/grid_ir.rpt,
#                        build/top/mdaq_top.bumps.toml
#   make top-bumps       copies the feed points to signoff/mdaq_top.bumps.toml
#                        (a generated file that is committed)
#   make top-bumps-check fails when signoff/mdaq_top.bumps.toml differs from
#                        the feed points of the present grid
#   make top-place       placement of the top's logic, repair and placed
#                        timing: build/top/3_place.odb and .def, reports
#   make top-image       PNG of the placement: build/top/3_place.png (OpenROAD,
#                        2400 pixels wide) and the copy scaled down to 800
#                        pixels by ImageMagick, doc/images/mdaq_top_placed.png
#                        (fails above 300,000 bytes)
#   make top-early       signoff --early on the placed DEF
#   make top-logic       signoff's size, structure and crossings checks on the
#                        placed layout
#
# Each stage keeps a SHA-256 stamp of the content of its inputs and of its
# command (flow/common/stage.py), and runs again only when that content
# changes. Each stage depends on the one before.
# Threads: TOP_THREADS (4) for synthesis and the grid, TOP_PNR_THREADS for
# placement.

TOP_DIR := $(BUILD)/top
TOP_STAGE := python3 flow/common/stage.py
TOP_THREADS ?= 4
TOP_PNR_THREADS ?= $(TOP_THREADS)
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_top.json"))["files"]))')
TOP_COMMON := flow/top/config.tcl flow/top/load.tcl $(BUILD)/kit/kit.stamp rtl/mdaq_pkg.sv
TOP_PNR := env MDAQ_THREADS=$(TOP_PNR_THREADS) laypnr -exit
# The partition's abstract: its own once the partition flow has written it,
# else the planning abstract (the same rule as mdaq_top_lane_lef in
# flow/top/config.tcl).
TOP_LANE_LEF_BUILT := $(BUILD)/lane/views/mdaq_lane.lef
TOP_LANE_LEF := $(if $(wildcard $(TOP_LANE_LEF_BUILT)),$(TOP_LANE_LEF_BUILT),$(TOP_DIR)/plan/mdaq_lane_plan.lef)
TOP_LANE_LEF_RULE := $(if $(wildcard $(TOP_LANE_LEF_BUILT)),,top-plan-lef)
TOP_LANE_LIB := $(wildcard $(BUILD)/lane/views/mdaq_lane_SS.lib)

.PHONY: top top-synth top-plan-lef top-floorplan top-grid-ir top-bumps \
	top-bumps-check top-place top-image top-early top-logic

top: top-place

top-synth: kit
	$(TOP_STAGE) --name top-synth --stamp $(TOP_DIR)/stamps/1_synth \
	  --log $(TOP_DIR)/logs/1_synth.log \
	  --in $(TOP_RTL) designs/mdaq_top.json flow/top/synth.tcl flow/top/count_cells.py \
	    $(TOP_COMMON) constraints/mdaq_top/func.sdc \
	  --out $(TOP_DIR)/1_synth.v $(TOP_DIR)/1_synth.counts \
	  -- sh -c 'env MDAQ_THREADS=$(TOP_THREADS) gatesyn flow/top/synth.tcl $(TOP_DIR) $(TOP_RTL) && python3 flow/top/count_cells.py $(TOP_DIR)/1_synth.stat > $(TOP_DIR)/1_synth.counts && cat $(TOP_DIR)/1_synth.counts'

top-plan-lef: kit
	$(TOP_STAGE) --name top-plan-lef --stamp $(TOP_DIR)/stamps/plan_lef \
	  --log $(TOP_DIR)/logs/plan_lef.log \
	  --in rtl/mdaq_lane.sv flow/lane/pin_order.tcl flow/lane/outline.tcl \
	    flow/top/lane_plan_lef.tcl $(TOP_COMMON) \
	  --out $(TOP_DIR)/plan/mdaq_lane_plan.lef \
	  -- sh -c 'mkdir -p $(TOP_DIR)/plan && gatesyn ports --top mdaq_lane -o $(TOP_DIR)/plan/mdaq_lane.ports.json rtl/mdaq_pkg.sv rtl/mdaq_lane.sv && tclsh flow/top/lane_plan_lef.tcl $(TOP_DIR)/plan/mdaq_lane.ports.json $(TOP_DIR)/plan/mdaq_lane_plan.lef'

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

top-image: top-place
	$(TOP_STAGE) --name top-image --stamp $(TOP_DIR)/stamps/3_image \
	  --log $(TOP_DIR)/logs/3_image.log \
	  --in $(TOP_DIR)/3_place.def $(TOP_LANE_LEF) flow/top/image.tcl flow/top/config.tcl \
	  --out $(TOP_DIR)/3_place.png doc/images/mdaq_top_placed.png \
	  -- sh -c 'mkdir -p doc/images && env QT_QPA_PLATFORM=offscreen MDAQ_IMAGE_DEF=$(TOP_DIR)/3_place.def MDAQ_IMAGE_PNG=$(TOP_DIR)/3_place.png MDAQ_IMAGE_WIDTH=2400 openroad -exit -no_init flow/top/image.tcl && convert $(TOP_DIR)/3_place.png -resize 800x doc/images/mdaq_top_placed.png && size=$$(stat -c %s doc/images/mdaq_top_placed.png) && echo "image: doc/images/mdaq_top_placed.png $$size bytes" && if [ $$size -gt 300000 ]; then rm -f doc/images/mdaq_top_placed.png; echo "image: over 300000 bytes"; exit 1; fi'

top-early: top-place
	signoff run signoff/mdaq_top.toml --early $(TOP_DIR)/3_place.def \
	  --out $(TOP_DIR)/signoff_early

# signoff's size, structure and crossings checks on the placed layout, while
# the later stages are not written yet.
top-logic: top-place
	signoff run signoff/mdaq_top.toml --only size,structure,crossings -D stage=3_place \
	  --out $(TOP_DIR)/signoff_logic
