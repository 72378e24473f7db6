# Settings of mdaq_top's stages from the clock tree on (cts.tcl, grt.tcl,
# route.tcl, fill.tcl, eco.tcl, final.tcl, final_corner.tcl, views.tcl).
# Sourced after flow/top/config.tcl. They are kept apart from config.tcl,
# which every stage from synthesis on reads, so that a change here runs
# only the later stages again.

# Clock nets from M4 up, where the wires are less resistive and the rows'
# pins do not crowd them; the partition trunk (clock.tcl) on M6 and M7.
set TOP_CLOCK_LAYERS M4-M7
set TOP_CLOCK_TRUNK_LAYERS M6-M7
# Longest wire between two cells of the partition trunk (um). A long
# piece's wire delay does not scale with the corner while the partitions'
# trees (mostly cells) do, so long pieces make the trunk late at FF; each
# repeater adds latency, of which the derates take about 10% from the
# inputs into the partitions. 100 um (one repeater on each of the root's
# ways) is the compromise (runs/timing_clock_trunk.rst). Release 3.0: 75 um.
# At 100 um the root and each first-level node drive two ways of 76 um
# from one output, and release 3.0's first release layout read 60.5 to
# 62.2 ps of slew at SS at their loads, over the 60 ps of make
# measure-clock-slew. At 75 um each of those ways gets a repeater, so that
# a fork drives two pieces of 38 um; the balance takes out delay stages
# ahead of the trunk for the latency that the repeaters add
# (runs/release_3_0.rst, "Clock slew").
set TOP_CLOCK_TRUNK_SEGMENT [expr {$TOP_R3 ? 75.0 : 100.0}]
# Longest wire between two cells of the register tree (cts.tcl), in um.
# Release 2.0: 50 um. At 80 um a leaf net of the strip's tree (nine
# loads, buffers and two gates, spread along it) reached 68.6 ps of slew
# at SS once routed in the first release run of release 2.0, over the 60
# ps that make measure-clock-slew allows at every corner; a larger driver
# did not help (74.2 ps with a BUFx24: the wire's own delay), so the wire
# is cut shorter.
set TOP_CLOCK_TREE_WIRE [expr {$TOP_R2 ? 50.0 : 80.0}]
# Targets of the balance of the two clk_core trees (clock.tcl, balance2):
# the strip registers' mean arrival less the partition registers'
# (partition pins plus insertion delay), in ps, at SS and at FF. The inputs
# into the partitions (TOP_LANE_INPUTS) bind both ways: setup at SS gains
# what the strip's registers are early at SS, hold at FF what they are
# late at FF. -8 ps at SS leaves every such input the setup that its hold
# delay needs; 4 ps at FF costs the paths out of the partitions 4 ps of
# hold, which they have (runs/timing_clock_balance.rst).
set TOP_CLOCK_BALANCE_PS -8.0
set TOP_CLOCK_BALANCE_FF_PS 4.0
# Input ports wired straight to the partitions' pins, with no register of
# the top between (the load returns go through the top's return registers,
# mdaq_top g_ret): the ECO stage chooses the clock offset that suits them
# (eco.tcl, mdaq_top_eco_offset).
set TOP_LANE_INPUTS {exl0_ready* exl1_ready* exs_valid* exs_data* exs_mask* drn_credit*}
# Inputs whose hold is repaired only in the ECO stage, once, on extracted
# wires (cts.tcl and grt.tcl leave it untimed): those above, and the load
# returns. Repaired on estimates at two stages, they got buffers twice and
# then missed setup at SS (runs/timing_return_registers.rst).
set TOP_ECO_HOLD_INPUTS [concat {ret0_* ret1_*} $TOP_LANE_INPUTS]
# Cells of the register tree (LVT, like the partition's tree).
set TOP_CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set TOP_CLOCK_ROOT BUFx16f_ASAP7_75t_L

# Cap on the hold buffers that one hold repair adds, in percent of the
# cells. Every input port's hold is timed against the early arrival at the
# register nearest the mean and the late arrival at its own register, with
# no common path between them (about 10% of the latency at FF), so nearly
# every input bit needs a buffer, more than the default cap of 20% allows.
set TOP_HOLD_BUFFER_PERCENT 40

# Global routing: capacity cut on every layer, and the worst setup or hold
# slack (ps) at any corner on the global routes below which detailed
# routing does not start (grt.tcl): 20 ps, 2.7% of the core period. The
# inputs into the partitions may end this stage a few ps short on one side
# or the other, which only the balance on extracted wires and the ECO
# stage's sizes can mend; a run that misses by more is stopped.
set TOP_GRT_ADJUSTMENT 0.25
set TOP_GRT_SLACK_LIMIT -20.0

# Filler cells, LVT and SLVT (each fills beside cells of its own
# threshold), as in the partition. No decap cells: put in after routing,
# they would meet the M1 wires.
set TOP_FILL {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}

# The partition's layout, from the partition flow (mk/lane.mk, lane-final),
# merged into the top's GDS for its instances.
set TOP_LANE_GDS $TOP_LANE_BUILD/6_final.gds

# Buffer sizes that the ECO stage may give a buffer on a path that fails
# hold (eco.tcl, step 3): LVT and SLVT, BUFx2 to BUFx12f.
set TOP_ECO_HOLD_SIZES {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
}

# Release 2.1: the delay cells that hold repair now puts in (HB1xp67 to
# HB4xp67) may take these sizes too, so that a weak HB cell on a long wire
# can become a buffer; no buffer is made an HB cell, whose delay at SS is a
# larger multiple of its delay at FF (trials v11 and v12 lost 10 ps of
# setup at the return registers in the second round of sizes with them,
# runs/release_2_1.rst).
set TOP_ECO_SIZED_MASTERS [expr {$TOP_R21 ? {^(BUFx[0-9]+f?|HB[1-4]xp67)_ASAP7_75t_(L|SL)$} : {^BUFx[0-9]+f?_ASAP7_75t_(L|SL)$}}]

# Delay of the delay and hold buffers at SS over that at FF (a BUFx4 with
# its wire in the routed runs), for the ECO stage's choice of the clock
# offset (eco.tcl, mdaq_top_eco_offset).
set TOP_ECO_PAD_RATIO 1.7

# Extra hold uncertainty (ps) of the ECO stage at the partitions' clock
# pins, for the correlation with sign-off's reading of the partition trunk
# (eco.tcl, mdaq_top_eco_lane_hold_margin): sign-off's extraction reads the
# trunk slower at FF than the flow's, by 12.5 ps on a routed top
# (runs/timing_lane_inputs.rst), rounded up. Release 3.0 reads the clock
# nets with OpenRCX's parasitics in the ECO stage (flow/top/clock_rcx.tcl),
# as sign-off does, which leaves about 1.2 ps between the two readings of
# those inputs at FF (the port references' registers; sign-off the later):
# 1 ps, beside the goal's own 1 ps over sign-off's 5.
set TOP_ECO_LANE_HOLD_EXTRA [expr {$TOP_R3 ? 1.0 : 13.0}]
# Margin (ps) on each side, setup at SS and hold at FF, of the checks at the
# top's return registers in the ECO stage (and of setup at the partitions'
# clock pins, where the inputs into the partitions are captured), over the reading that the stage
# computes for sign-off's port references on the tree at hand (eco.tcl,
# mdaq_top_eco_ret_correlation): for the differences between this stage's
# extraction and sign-off's, and the final routing pass, which moved these
# ends by up to 2 ps (runs/timing_return_registers.rst).
set TOP_ECO_RET_MARGIN_PS 3.0
# The same margin for setup at the partitions' clock pins. Release 3.0:
# none, since the clock nets are read with OpenRCX's parasitics there
# (clock_rcx.tcl) and the goal's own 3 ps over sign-off's 15 ps cover the
# 1.8 ps by which sign-off read those inputs' setup below the flow's on
# release 3.0's first release layout (runs/release_3_0.rst,
# "Correlation"); their window between setup at SS and hold at FF has no
# room for more.
set TOP_ECO_LANE_SETUP_MARGIN_PS [expr {$TOP_R3 ? 0.0 : $TOP_ECO_RET_MARGIN_PS}]

# Release 2.0: margins of the ECO stage over the constraints (ps), for the
# sign-off goals of signoff/mdaq_top_r2.toml (setup 15 ps, hold 5 ps) and
# the differences between this stage's reading and sign-off's: every check
# of the stage counts these as extra setup and hold uncertainty. Release
# 1.x: none.
set TOP_ECO_SETUP_GOAL_PS [expr {$TOP_R2 ? 18.0 : 0.0}]
# Release 2.0: setup margin (ps) of the repairs at the tree and global
# route, so that the logic reaches the routed stages nearer the ECO's goal:
# at 5 and 3 ps (release 1.x) counters and credit paths ended 7 to 10 ps
# short of it after routing; at 25 ps the repair took the SLVT share to
# 7.15%, over release 1.3's 6.10%; 15 ps kept it at 5.80%
# (runs/release_2_0.rst).
set TOP_R2_SETUP_MARGIN 15.0
set TOP_ECO_HOLD_GOAL_PS [expr {$TOP_R2 ? 6.0 : 0.0}]

# Release 3.0: hold slack (ps, with the goals' margins) that a hold pad's
# removal must leave at every corner (flow/top/eco.tcl, step 4). 1 ps in
# the first release run, where the stage read the clock nets with the
# router's parasitics; 2 ps with OpenRCX's, for the 1.2 ps that the port
# references still differ by at FF (runs/release_3_0.rst, "Correlation").
set TOP_R3_UNPAD_KEEP_PS 2.0
# Release 3.0: slew (ps) at SS over which the ECO stage gives a buffer of the
# register tree the next size (flow/top/eco.tcl, step 0): 4 ps under the 60
# ps that make measure-clock-slew allows, for the last routing pass.
set TOP_ECO_CLOCK_SLEW_PS 56.0
# Sizes of the partition trunk's cells for that step, smallest first: the
# root and the first-level nodes, BUFx16f as built, each drive two ways of
# 77 um on the row; BUFx24 there read 56.8 to 58.5 ps where BUFx16f read
# 60.5 to 62.2 ps on release 3.0's first release layout (runs/release_3_0.rst,
# "Clock slew"). Built so in the tree stage instead, the larger cells left
# global routing 2 edges over the real tracks.
set TOP_ECO_TRUNK_SIZES {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Largest shift (ps at ss) of the strip registers' clock that the ECO stage
# may choose for the inputs into the partitions (eco.tcl,
# mdaq_top_eco_offset). Release 2.0 keeps the strip near the partitions'
# registers and pads those inputs instead: a later strip adds its delay to
# the clock latency of every port path of the top, whose derates grow with
# it (doc/plan.rst, section on release 2.0).
set TOP_ECO_OFFSET_MAX_PS [expr {$TOP_R2 ? 10.0 : 50.0}]
# Edges over the adjusted capacity that global routing may leave before
# detailed routing starts (grt.tcl; -1: no limit, only the real tracks
# bind). Release 2.0 aimed at none; its trials left 60 to 113, and more
# with the units' boxes moved or the bands thinned (runs/release_2_0.rst,
# "Global routing"), so the limit stays as in release 1.x and the count is
# recorded in the stage's verdict.
set TOP_GRT_ADJUSTED_LIMIT -1

# Release 2.0: hold repair puts in no SLVT buffer (mdaq_top_hold_repair), so
# that hold padding (thousands of buffers at the return registers and the
# inputs into the partitions) stays LVT and the SLVT share stays within
# release 1.3's (6.10% at the top); setup repair may still choose SLVT
# cells. The first runs of release 2.0 padded with SLVT buffers and reached
# 10.7% to 12.8% (runs/release_2_0.rst).
set TOP_HOLD_DONT_USE [expr {$TOP_R2 ? {BUFx*_ASAP7_75t_SL} : {}}]
# Release 2.1: hold repair may also use the LVT delay cells HB1xp67 to
# HB4xp67, which the platform's rule on *xp* cells bars (TOP_DONT_USE). At
# the fast corner an HB4xp67 gives about 31 ps for 0.09 of internal energy
# against a BUFx2's 13 ps for 0.25 (the kit's Liberty, smallest slew and
# load), so the pads' power falls for the same hold (doc/plan.rst, section
# on release 2.1). Release 2.0 padded with buffers: 29,789 at the top,
# 14.2 mW of its 38.1 mW at full load.
set TOP_HOLD_DELAY_CELLS [expr {$TOP_R21 ? {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} : {}}]
# Release 2.1: ports whose hold is padded with buffers alone, as in
# release 2.0, in a second pass of mdaq_top_hold_repair; every other end
# takes the HB delay cells in the first pass. The inputs whose window binds
# both ways (setup at SS after the hold pads that FF needs, doc/plan.rst
# section 15.1): in trial v2 an HB3xp67 driving 108 um to a partition pin
# took 67 ps at SS and exl0_ready missed setup by 61 ps. scan_en and
# scan_mode, whose nets run 300 um: in trial v4 HB pads on scan_en left
# the fabric registers' scan enables 23 ps short at global route
# (runs/release_2_1.rst).
set TOP_R21_BUFFER_PAD_PORTS {ret0_* ret1_* exl0_ready* exl1_ready* exs_valid* scan_en scan_mode}
# Release 2.1: the least setup slack (ps, with the ECO stage's margins) at
# which an SLVT cell may be made LVT in the ECO stage, and the batch size
# (flow/common/vt_relax.tcl); an SLVT-to-LVT swap costs a few ps a cell at
# SS.
set TOP_R21_VT_RELAX_PS 40.0
set TOP_R21_VT_RELAX_BATCH 100
# and the SLVT share at which it ends (the aim is release 1.3's 6.10% at
# most): release 2.1's trial v10 made 1,400 cells LVT with 20 ps, to 4.17%,
# and left an internal path at its floor.
set TOP_R21_VT_SHARE_AIM 5.0
# mdaq_top_hold_repair ?-left_out PORTS? ARGS: repair_timing -hold ARGS.
# PORTS are the ports whose hold the caller has left out by a false path
# (set_false_path -hold -from); they stay left out in both passes.
proc mdaq_top_hold_repair {args} {
  set left_out {}
  if {[lindex $args 0] eq "-left_out"} {
    set left_out [lindex $args 1]
    set args [lrange $args 2 end]
  }
  if {[llength $::TOP_HOLD_DONT_USE] > 0} {
    set_dont_use $::TOP_HOLD_DONT_USE
  }
  if {[llength $::TOP_HOLD_DELAY_CELLS] > 0} {
    set ports [get_ports $::TOP_R21_BUFFER_PAD_PORTS]
    set_false_path -hold -from $ports
    unset_dont_use $::TOP_HOLD_DELAY_CELLS
    repair_timing -hold {*}$args
    set_dont_use $::TOP_HOLD_DELAY_CELLS
    unset_path_exceptions -hold -from $ports
    if {[llength $left_out] > 0} {
      set_false_path -hold -from [get_ports $left_out]
    }
  }
  repair_timing -hold {*}$args
  if {[llength $::TOP_HOLD_DONT_USE] > 0} {
    unset_dont_use $::TOP_HOLD_DONT_USE
  }
}
# The ECO stage's sizes on failing paths (eco.tcl, step 3) may give a buffer
# an SLVT size only on a path that ends at TOP_ECO_SLVT_ENDS, and while the
# SLVT share of the cells stays under TOP_ECO_SLVT_SHARE_MAX (percent):
# release 2.0 keeps it under release 1.3's 6.10%. An SLVT buffer's delay at
# SS is about 1.7 times its delay at FF, an LVT one's 2.1 to 2.4 times, so
# at the return registers (the paths whose window binds, doc/plan.rst
# section 15.1) an SLVT pad costs less setup for the same hold. Release
# 1.x: any path, no limit.
set TOP_ECO_SLVT_ENDS [expr {$TOP_R2 ? {g_ret*} : {*}}]
set TOP_ECO_SLVT_SHARE_MAX [expr {$TOP_R2 ? 5.8 : 100.0}]
# Release 2.1: 6.0%, under release 1.3's 6.10%, after the threshold voltage
# recovery has brought the share to TOP_R21_VT_SHARE_AIM: in trial v14 the
# sizes reached 5.8% with three return registers of lane 0 still 1 ps short
# of the 15 ps goal at sign-off (runs/release_2_1.rst).
if {$TOP_R21} {
  set TOP_ECO_SLVT_SHARE_MAX 6.0
}

# SLVT cells of the layout, of all its cells but fillers, taps and the
# partitions: "SLVT of ALL".
proc mdaq_top_vt_count {} {
  lassign [mdaq_vt_counts] slvt cells
  return "$slvt of $cells"
}

# Release 2.1: threshold voltage recovery in the ECO stage
# (flow/common/vt_relax.tcl).
source flow/common/vt_relax.tcl
