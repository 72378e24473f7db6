# Equivalence of the final netlists with the RTL, by the equivalence
# checker (tools/equiv/run_equiv.py, the job templates beside it, and
# tools/README.rst). Each target writes into EQUIV_DIR/NAME: the reference,
# the netlist's copy with the scan outputs taken off, the job, the checker's
# log and report, and verdict.txt, one line that is also printed. A target
# passes only on a proof (or, for the checks of the check, only on a
# difference found); no answer, a refused input or a time-out fails it.
#
#   lane-equiv            release lane: build/lane/6_final.v against rtl/
#   lane-eco1-equiv       ECO lane: build/lane_eco1/6_final.v against the
#                         patched RTL (build/eco1/src/rtl)
#   top-equiv             release top: build/top/6_final.v against the top's
#                         RTL, each mdaq_lane a black box compared at its
#                         pins, in two steps: the RTL against the top's
#                         synthesized netlist, then that against the final
#                         one (tools/equiv/top.yaml says why)
#   top-eco1-equiv        ECO top: build/top_eco1/6_final.v against the
#                         patched top RTL, mdaq_lane a black box, through the
#                         release's synthesized netlist (the top's own logic
#                         does not change in the ECO)
#   equiv-check-fails     the release lane's job on a copy of its netlist
#                         with one gate's function changed: passes only if
#                         the checker finds the difference
#   top-equiv-check-fails the top's two steps on a copy of its final netlist
#                         with one gate's function changed: passes only if
#                         the second step finds the difference
#   lane-eco1-equiv-sees-change
#                         the release lane netlist against the patched RTL:
#                         passes only if the checker finds the difference
#   lane-eco1-synth-equiv the patched RTL's synthesis (build/lane_eco1/synth/
#                         1_synth.v, before scan) against the patched RTL

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
# The slow-corner Liberty of the kit's run-time copies (LVT, SLVT, then the
# macro), as synthesis reads them; expanded when a recipe runs, after kit.
EQUIV_LIBS = $(foreach l,$(sort $(wildcard $(BUILD)/kit/lib/*_LVT_SS_*.lib)) \
	$(sort $(wildcard $(BUILD)/kit/lib/*_SLVT_SS_*.lib)) $(BUILD)/kit/lib/fakeregfile_128x64.lib,--lib $(l))
EQUIV_RUN = env SYNTH=$(firstword $(SYNTH)) EQUIV=$(firstword $(EQUIV)) \
	python3 tools/equiv/run_equiv.py --threads $(EQUIV_THREADS) $(EQUIV_LIBS)
# The scan outputs: the RTL ties them to 0, layout stitches the chains to
# them (flow/lane/scan.tcl, flow/top/scan.tcl).
EQUIV_SCAN := --drop-output scan_out

.PHONY: lane-equiv lane-eco1-equiv top-equiv top-eco1-equiv equiv-check-fails \
	top-equiv-check-fails lane-eco1-equiv-sees-change lane-eco1-synth-equiv equiv

equiv: lane-equiv lane-eco1-equiv top-equiv top-eco1-equiv equiv-check-fails \
	top-equiv-check-fails lane-eco1-equiv-sees-change lane-eco1-synth-equiv

lane-equiv: lane-final
	$(EQUIV_RUN) --name lane-equiv --design designs/mdaq_lane.json \
	  --netlist $(LANE_DIR)/6_final.v --hints $(LANE_DIR)/synth/hints \
	  --template tools/equiv/lane.yaml $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --work $(EQUIV_DIR)/lane

lane-eco1-equiv: lane-eco1
	$(EQUIV_RUN) --name lane-eco1-equiv --design designs/mdaq_lane_eco1.json \
	  --netlist $(LANE_ECO1_DIR)/6_final.v --hints $(LANE_ECO1_DIR)/synth/hints \
	  --template tools/equiv/lane.yaml $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --work $(EQUIV_DIR)/lane_eco1

top-equiv: top-final
	$(EQUIV_RUN) --name top-equiv --design designs/mdaq_top.json \
	  --netlist $(TOP_DIR)/6_final.v --via $(TOP_DIR)/1_synth.v --hints $(TOP_DIR)/hints \
	  --template tools/equiv/top.yaml --require-box mdaq_lane $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --work $(EQUIV_DIR)/top

top-eco1-equiv: top-eco1
	$(EQUIV_RUN) --name top-eco1-equiv --design designs/mdaq_top_eco1.json \
	  --netlist $(TOP_ECO1_DIR)/6_final.v --via $(TOP_DIR)/1_synth.v --hints $(TOP_DIR)/hints \
	  --template tools/equiv/top.yaml --require-box mdaq_lane $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --work $(EQUIV_DIR)/top_eco1

# The first NAND2x1 of the release lane's netlist becomes an AND2x2 (same
# pins, the output inverted).
equiv-check-fails: lane-final
	$(EQUIV_RUN) --name equiv-check-fails --design designs/mdaq_lane.json \
	  --netlist $(LANE_DIR)/6_final.v --hints $(LANE_DIR)/synth/hints \
	  --template tools/equiv/lane.yaml $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --swap-first NAND2x1_ASAP7_75t_L:AND2x2_ASAP7_75t_L --expect fail \
	  --work $(EQUIV_DIR)/lane_broken

top-equiv-check-fails: top-final
	$(EQUIV_RUN) --name top-equiv-check-fails --design designs/mdaq_top.json \
	  --netlist $(TOP_DIR)/6_final.v --via $(TOP_DIR)/1_synth.v --hints $(TOP_DIR)/hints \
	  --template tools/equiv/top.yaml --require-box mdaq_lane $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --swap-first NAND2x1_ASAP7_75t_L:AND2x2_ASAP7_75t_L --expect fail \
	  --work $(EQUIV_DIR)/top_broken

lane-eco1-equiv-sees-change: lane-final lane-eco1-synth
	$(EQUIV_RUN) --name lane-eco1-equiv-sees-change --design designs/mdaq_lane_eco1.json \
	  --netlist $(LANE_DIR)/6_final.v --hints $(LANE_ECO1_DIR)/synth/hints \
	  --template tools/equiv/lane.yaml $(EQUIV_SCAN) --wall $(EQUIV_WALL_S) \
	  --expect fail --work $(EQUIV_DIR)/lane_release_vs_eco1

# The patched RTL's own synthesis (no scan yet) against the patched RTL.
lane-eco1-synth-equiv: lane-eco1-synth
	$(EQUIV_RUN) --name lane-eco1-synth-equiv --design designs/mdaq_lane_eco1.json \
	  --netlist $(LANE_ECO1_DIR)/synth/1_synth.v --hints $(LANE_ECO1_DIR)/synth/hints \
	  --template tools/equiv/lane.yaml --wall $(EQUIV_WALL_S) \
	  --work $(EQUIV_DIR)/lane_eco1_synth
