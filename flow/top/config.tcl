# Settings common to every stage of the mdaq_top flow: the synthesis script
# (tools/synth/mdaq_top.tcl), the layout stages and the tclsh scripts. Plain
# Tcl, read from the repository root. The kit's run-time copies come from
# flow/common/prepare_kit.py (build/kit/kit.tcl); the router's own commands
# stand behind the procedures of tools/hooks/pnr_hooks.tcl.
#
# The top holds LANES hardened mdaq_lane partitions in a row under a strip
# of its own logic (doc/plan.rst ("Madagascar-DAQ: specification, floorplan and clocking"), section 9.2). The numbers below are the planned
# ones; the floorplan script derives the die from the lane's abstract.

source tools/hooks/pnr_hooks.tcl

set TOP_NAME mdaq_top
# The build folder; MDAQ_TOP_BUILD names another one for a trial run that
# must not overwrite the flow's results.
set TOP_BUILD build/top
if {[info exists ::env(MDAQ_TOP_BUILD)] && $::env(MDAQ_TOP_BUILD) ne ""} {
  set TOP_BUILD $::env(MDAQ_TOP_BUILD)
}

# MDAQ_RELEASE 2 selects the settings of release 2.0 (doc/plan.rst, section
# on release 2.0); release 1.x builds run without it and are unchanged.
set TOP_R2 [expr {[info exists ::env(MDAQ_RELEASE)] && $::env(MDAQ_RELEASE) >= 2}]
# MDAQ_RELEASE 2.1 adds release 2.1's settings to release 2.0's (doc/plan.rst,
# section on release 2.1); release 2.0 builds run with 2 and are unchanged.
set TOP_R21 [expr {[info exists ::env(MDAQ_RELEASE)] && $::env(MDAQ_RELEASE) >= 2.1}]
# MDAQ_RELEASE 3 adds release 3.0's ECO step (pads taken out of ends short
# of setup whose hold has room, flow/top/eco.tcl step 4) to release 2.1's
# settings; release 2.1 builds run with 2.1 and are unchanged.
set TOP_R3 [expr {[info exists ::env(MDAQ_RELEASE)] && $::env(MDAQ_RELEASE) >= 3}]

set TOP_THREADS 4
if {[info exists ::env(MDAQ_THREADS)] && $::env(MDAQ_THREADS) ne ""} {
  set TOP_THREADS $::env(MDAQ_THREADS)
}

source build/kit/kit.tcl

# LANES, as the package mdaq_pkg sets it (rtl/mdaq_pkg.sv).
proc mdaq_top_lanes {} {
  set f [open rtl/mdaq_pkg.sv r]
  set text [read $f]
  close $f
  if {![regexp {localparam\s+int\s+LANES\s*=\s*(\d+)\s*;} $text -> lanes]} {
    error "config: LANES not found in rtl/mdaq_pkg.sv"
  }
  return $lanes
}
set TOP_LANES [mdaq_top_lanes]

# Liberty at the slow corner, LVT first (the first file sets the units, and
# flops and clock cells are LVT); SLVT cells are allowed for logic.
set TOP_LIBS_SS [concat \
  [lsearch -all -inline $KIT_LIB_SS *_LVT_*] \
  [lsearch -all -inline $KIT_LIB_SS *_SLVT_*]]
set TOP_LIBS_TT [concat \
  [lsearch -all -inline $KIT_LIB_TT *_LVT_*] \
  [lsearch -all -inline $KIT_LIB_TT *_SLVT_*]]
set TOP_LIBS_FF [concat \
  [lsearch -all -inline $KIT_LIB_FF *_LVT_*] \
  [lsearch -all -inline $KIT_LIB_FF *_SLVT_*]]
set TOP_LEFS [concat [list $KIT_TECH_LEF] $KIT_CELL_LEF]

# Cells that synthesis and repair do not use. The same list as the
# partition's (flow/lane/config.tcl), with one difference: the top keeps
# DFFASRHQNx1, the flop with asynchronous set and reset, for the stages of
# its two-flop synchronizers (mdaq_sync2), which stay out of the scan chains.
# - the fractional-drive cells, as the platform bars them;
# - every other flop without a scan twin: DFFHQx4 (Q output; the scan flops
#   have QN), the falling-edge flops, latches;
# - the scan flops, which the scan swap puts in after the floorplan;
# - every clock gate but the LVT ICGx2 (TOP_CLOCK_GATE);
# - SLVT flops and clock gates: sequential cells stay LVT.
set TOP_DONT_USE {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_SL
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICGx1_ASAP7_75t_* ICGx2p67DC_ASAP7_75t_* ICGx3_ASAP7_75t_*
  ICGx4*_ASAP7_75t_* ICGx5*_ASAP7_75t_* ICGx6p67DC_ASAP7_75t_*
  ICGx8DC_ASAP7_75t_* ICGx2_ASAP7_75t_SL
  DFFHQNx*_ASAP7_75t_SL
}
set TOP_CLOCK_GATE ICGx2_ASAP7_75t_L

# Scan swap: each plain flop and its scan twin (same drive, QN output).
set TOP_SCAN_MAP {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# The stages of each two-flop synchronizer (mdaq_sync2 instances, all named
# u_*_sync in the RTL): by register name in the flat netlist. They stay out
# of the scan chains.
set TOP_SYNC_STAGES {\.u_\w+_sync\.(meta|q)\$}

# Physical cells.
set TOP_SITE asap7sc7p5t
set TOP_TAP TAPCELL_ASAP7_75t_L
set TOP_PORT_BUFFER BUFx4_ASAP7_75t_L

# Constraints read by the flow: the functional mode (with scan_en and
# scan_mode free, ::MDAQ_SCAN_FREE). Sign-off reads shift.sdc as well.
set TOP_SDC constraints/mdaq_top/func.sdc

# Routing (locked): signals on M2 to M7; M8 and M9 carry the grid only.
set TOP_MIN_LAYER M2
set TOP_MAX_LAYER M7

# ---------------------------------------------------------------------------
# The lane's views
# ---------------------------------------------------------------------------
# The partition flow writes its abstract and timing views under
# build/lane/views/ (mk/lane.mk, lane-views). Until the abstract exists, the
# top plans with a planning abstract written by flow/top/lane_plan_lef.tcl:
# the partition's outline (flow/lane/outline.tcl), its pins where its own
# pin table puts them (flow/lane/pin_order.tcl) and supply pins on M6 at the
# pitch of its grid (flow/lane/pdn.tcl).
# MDAQ_LANE_BUILD names another partition build than build/lane: the ECO's
# final stage of the top takes the ECO partition's views and GDS from
# build/lane_eco1 (mk/eco1.mk).
set TOP_LANE_BUILD build/lane
if {[info exists ::env(MDAQ_LANE_BUILD)] && $::env(MDAQ_LANE_BUILD) ne ""} {
  set TOP_LANE_BUILD $::env(MDAQ_LANE_BUILD)
}
set TOP_LANE_CELL mdaq_lane
set TOP_LANE_LEF_BUILT $TOP_LANE_BUILD/views/mdaq_lane.lef
set TOP_LANE_LIB_BUILT [list slow $TOP_LANE_BUILD/views/mdaq_lane_SS.lib typical $TOP_LANE_BUILD/views/mdaq_lane_TT.lib fast $TOP_LANE_BUILD/views/mdaq_lane_FF.lib]
set TOP_LANE_LEF_PLAN $TOP_BUILD/plan/mdaq_lane_plan.lef
# The partition's M6 supply straps (flow/lane/pdn.tcl: width 0.288 um,
# 0.096 um between VDD and VSS, pairs every 5.4 um, 0.8 um above its core,
# whose south edge is 1.08 um above the partition's).
set TOP_LANE_M6_WIDTH 0.288
set TOP_LANE_M6_PITCH 5.4
set TOP_LANE_M6_OFFSET 1.88
set TOP_LANE_M6_SPACING 0.096

proc mdaq_top_lane_lef {} {
  if {[file exists $::TOP_LANE_LEF_BUILT]} {
    return $::TOP_LANE_LEF_BUILT
  }
  return $::TOP_LANE_LEF_PLAN
}

# ---------------------------------------------------------------------------
# Floorplan plan (um)
# ---------------------------------------------------------------------------
# Channel between partitions (planned 6, at most 12).
set TOP_CHANNEL 6.0
set TOP_CHANNEL_MAX 12.0
# Band under the partitions for the execution ports' buffers (at most 12).
set TOP_SOUTH_BAND 10.0
set TOP_SOUTH_BAND_MAX 12.0
# Strip above the partitions for the top's own logic.
set TOP_STRIP 30.0
# Space between the die's west and east edges and the outer partitions.
set TOP_EDGE_WEST 8.0
set TOP_EDGE_EAST 8.0
# A partition's origin lies on a multiple of this step, so that its M3 and
# M5 pin tracks (0.036 and 0.048 um) and the 0.054 um site stay on the
# top's tracks (flow/lane/pin_order.tcl).
set TOP_LANE_X_STEP 0.432
# Rows are 0.27 um; partitions start on a multiple of 8 rows (2.16 um),
# which is also a multiple of the 0.048 um M4 pitch.
set TOP_ROW_H 0.27
set TOP_LANE_Y_STEP 2.16
set TOP_SITE_W 0.054
# Halo around each partition in which no standard cell of the top is placed.
set TOP_LANE_HALO 1.0

# Placement regions of the units in the strip (regions.tcl), as shares of
# the die width from the west edge: the command path, range check, AHB-Lite
# registers, crossing and resets at the west end; issue, request output and
# counters in the west third; the credit summary at the centre. Stages of
# mdaq_pipe get boxes TOP_REGION_STAGE_HALF um either side of their place.
# The west end was 0.26 of the width until the run of 2026-12-24 19:20,
# whose west box was 92% full; global routing then overflowed the real
# tracks on one edge over lane 0's north pins (x 50 to 67 um, y 151 to
# 165 um), where the load returns leave the strip. 0.28 leaves it about
# 85% full.
set TOP_REGION_WEST_END 0.28
set TOP_REGION_ISSUE {0.28 0.40}
set TOP_REGION_CENTRE 0.10
set TOP_REGION_STAGE_HALF 12.0
# 1: every box is a fence for global placement (regions.tcl, apply), then
# released; 0: global placement is free. In both cases the report after
# placement measures every unit against its box. TOP_FENCED_UNITS get boxes
# over the middle of the strip's height, between a band of TOP_FENCE_FOOT um
# at its foot and one of TOP_FENCE_HEAD um at its top; the other pipe
# stages get boxes in the foot band, next to the partitions' pins.
set TOP_PLACE_FENCES 1
set TOP_FENCED_UNITS {west_end issue rcrd}
set TOP_FENCE_FOOT 4.0
# 1: stage 1 of each lane's rel_ stages is fenced over its lane, as
# doc/plan.rst section 3.1 places it; 0: it is free (its path to the credit summary at the centre is
# the longest wire of that cycle).
# Release 2.0 leaves it free too: fenced over its lane, it lowered the
# global-route overflow (113 to 72 edges in one pair of trials) but the
# stage's own clock gate then took its enable over 305 um of wire, 24 ps
# short of setup at SS (runs/release_2_0.rst).
if {![info exists ::env(MDAQ_FENCE_REL0)]} { set TOP_FENCE_REL0 0 } else { set TOP_FENCE_REL0 $::env(MDAQ_FENCE_REL0) }
set TOP_FENCE_HEAD 2.0
# Height of the band along the top of the strip (um) that holds the return
# registers of each lane (mdaq_top g_ret) over their lane: about 150 um2 of
# cells a lane (272 flops, 18 clock gates and the ports' input buffers) in
# 71 um x 8 um, under half full.
set TOP_FENCE_RET 8.0
# Target density of global placement (cells over free rows).
set TOP_PLACE_DENSITY 0.60
# Release 2.0: the timing-driven placement also swells cells where the
# global routes crowd (the strip's horizontal layers over the credit
# arithmetic and the west end, runs/top_grt_overflow.rst).
set TOP_R2_PLACE_ROUTABILITY 1
# Release 2.0: each port that opens the return registers' clock gates
# (ret0_valid, ret1_valid: nine gates and the valid flop each) feeds the
# gates through a buffer of their own and one buffer for each gate
# (flow/top/load.tcl, mdaq_top_ret_valid_buffers), so that hold repair pads
# each gate and the valid flop apart.
set TOP_R2_RET_VALID_PORTS {ret0_valid* ret1_valid*}
set TOP_R2_RET_VALID_BUFFER BUFx6f_ASAP7_75t_L
set TOP_R2_RET_VALID_EACH BUFx2_ASAP7_75t_L
# Those gates become the SLVT ICGx2 (same pins and footprint), whose setup
# time at SS is about 10 ps shorter, as the partition's gates with an
# enable from a port do (flow/lane/cts.tcl): 144 cells, 0.2% of the top's.
set TOP_R2_RET_VALID_GATE ICGx2_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Power grid and bumps (um)
# ---------------------------------------------------------------------------
# Bumps: a 50 um array over the whole outline, alternating VDD and VSS.
set TOP_BUMP_PITCH 50.0
# Side of each bump's pad (an assumption of this flow: the requirements give
# the pitch only). Feed points cover the pad.
set TOP_BUMP_PAD 16.0
# Feed points along each strap under a pad.
set TOP_BUMP_POINT_STEP 2.0
# Straps: width, spacing between the VDD and VSS strap of a pair, pitch of
# a pair.
set TOP_M9_WIDTH 1.6
set TOP_M9_SPACING 1.0
set TOP_M9_PITCH 5.2
set TOP_M8_WIDTH 1.6
set TOP_M8_SPACING 1.0
set TOP_M8_PITCH 5.2
set TOP_M7_WIDTH 0.544
set TOP_M7_SPACING 1.616
set TOP_M7_PITCH 4.32
set TOP_M6_WIDTH 0.288
set TOP_M6_SPACING 0.096
set TOP_M6_PITCH 4.32
set TOP_M5_WIDTH 0.12
set TOP_M5_SPACING 0.072
set TOP_M5_PITCH 2.16
# Via cut pitches above M6 (signoff help closing, asap7): V6 and V7 cuts at
# 0.078 um, V8 cuts at 0.114 um.
set TOP_CUT_PITCH_M6_M7 0.078
set TOP_CUT_PITCH_M7_M8 0.078
set TOP_CUT_PITCH_M8_M9 0.114

# Supply and the top's share of the static drop.
set TOP_VDD 0.63
set TOP_IR_SHARE_PCT 2.0
# Planned power density for the grid-only drop run (W/mm2).
set TOP_PLAN_W_PER_MM2 2.0

# Sheet resistance (ohm a square) and cut resistance (ohm) for the top's
# own drop runs: the figures that signoff uses for ASAP7, whose technology
# LEF has none. They are the platform's setRC.tcl values times each layer's
# width; M8 and M9 take M7's, as signoff does.
set TOP_SHEET_OHMS {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
  M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
