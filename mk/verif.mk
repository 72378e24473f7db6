# Gate-level checks of the final netlists: the flush of the top's five scan
# chains (tests/scan/run_scan_top.sh) and the unknowns on the control
# outputs after each reset (tests/xprop/run_xprop.sh); and the inputs of the
# lane's scan flush (lane-scan-flush in mk/lane.mk, tests/unit/run_scan_lane.sh).
#
# The netlists, the lane's database, the Liberty folder and the output
# folders can be named, for a run on other layouts (make signoff names those
# of ECO 1, mk/signoff.mk); with VERIF_NO_BUILD = 1 nothing is built first.
# A missing input fails the script.

VERIF_LANE_NETLIST ?= $(BUILD)/lane/6_final.v
VERIF_LANE_ODB ?= $(BUILD)/lane/6_final.odb
VERIF_TOP_NETLIST ?= $(BUILD)/top/6_final.v
VERIF_KIT_LIB ?= $(BUILD)/kit/lib
VERIF_THREADS ?= $(THREADS)
VERIF_SCAN_OUT ?= $(BUILD)/top/scan_flush
VERIF_LANE_SCAN_OUT ?= $(BUILD)/lane/scan
VERIF_LANE_XPROP_OUT ?= $(BUILD)/lane/xprop
VERIF_TOP_XPROP_OUT ?= $(BUILD)/top/xprop
# Defines of the lane-level gate benches (+define+MDAQ_LANE_R3: release
# 3.0's partition ports, tests/common/mdaq_lane_dut.svh).
VERIF_LANE_DEFINES ?=

ifeq ($(VERIF_NO_BUILD),1)
VERIF_LANE_DEPS :=
VERIF_TOP_DEPS :=
else
VERIF_LANE_DEPS := kit lane-final
VERIF_TOP_DEPS := kit lane-final top-final
endif

.PHONY: top-scan-flush lane-xprop top-xprop

top-scan-flush: $(VERIF_TOP_DEPS)
	env OUT_DIR=$(VERIF_SCAN_OUT) SCAN_THREADS=$(VERIF_THREADS) \
	  SCAN_TOP_NETLIST=$(VERIF_TOP_NETLIST) SCAN_LANE_NETLIST=$(VERIF_LANE_NETLIST) \
	  SCAN_KIT_LIB=$(VERIF_KIT_LIB) bash tests/scan/run_scan_top.sh

lane-xprop: $(VERIF_LANE_DEPS)
	env OUT_DIR=$(VERIF_LANE_XPROP_OUT) XPROP_THREADS=$(VERIF_THREADS) GL_DEFINES=$(VERIF_LANE_DEFINES) \
	  XPROP_LANE_NETLIST=$(VERIF_LANE_NETLIST) XPROP_KIT_LIB=$(VERIF_KIT_LIB) \
	  bash tests/xprop/run_xprop.sh lane

top-xprop: $(VERIF_TOP_DEPS)
	env OUT_DIR=$(VERIF_TOP_XPROP_OUT) XPROP_THREADS=$(VERIF_THREADS) \
	  XPROP_TOP_NETLIST=$(VERIF_TOP_NETLIST) XPROP_LANE_NETLIST=$(VERIF_LANE_NETLIST) \
	  XPROP_KIT_LIB=$(VERIF_KIT_LIB) bash tests/xprop/run_xprop.sh top

# lane-scan-flush (mk/lane.mk) reads its netlist, database and output folder
# from these; private: the flow stage that it depends on does not see them.
lane-scan-flush: private export SCAN_LANE_NETLIST = $(VERIF_LANE_NETLIST)
lane-scan-flush: private export SCAN_LANE_ODB = $(VERIF_LANE_ODB)
lane-scan-flush: private export OUT_DIR = $(VERIF_LANE_SCAN_OUT)
lane-scan-flush: private export GL_DEFINES = $(VERIF_LANE_DEFINES)
