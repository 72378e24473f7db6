# Settings of mdaq_top's stages from the clock tree on (cts.tcl, grt.tcl,
# route.tcl, fill.tcl, eco.tcl, final.tcl, final_corner.tcl, views.tcl).
# Sourced after flow/top/config.tcl. They are kept apart from config.tcl,
# which every stage from synthesis on reads, so that a change here runs
# only the later stages again.

# Clock nets from M4 up, where the wires are less resistive and the rows'
# pins do not crowd them; the partition trunk (clock.tcl) on M6 and M7.
set TOP_CLOCK_LAYERS M4-M7
set TOP_CLOCK_TRUNK_LAYERS M6-M7
# Longest wire between two cells of the partition trunk (um). The wire
# delay of a long piece does not scale with the corner, while the
# partitions' own trees, mostly cells, are 1.6 times as fast at FF as at SS:
# in the first routed run (2026-12-24) the root's 182 um piece took 43 ps at SS and 41 at
# FF, and the trunk, balanced at SS, reached the partitions 15 ps late at
# FF against the strip's registers. With pieces of at most 80 um (two
# repeaters on each of the root's two ways) that fell to 2 to 3 ps, but
# each repeater adds about 27 ps at SS to every clock latency, and the
# inputs into the partitions lose about 10% of the latency to the 5%
# derates, early and late, on the two clock paths: pieces of at most
# 100 um (one repeater on each of the root's ways) are the compromise.
set TOP_CLOCK_TRUNK_SEGMENT 100.0
# Longest wire between two cells of the register tree (cts.tcl), in um.
set TOP_CLOCK_TREE_WIRE 80.0
# Targets of the balance of the two clk_core trees (clock.tcl, balance2):
# the strip registers' mean arrival less the partition registers'
# (partition pins plus insertion delay), in ps, at SS and at FF. The inputs
# into the partitions (TOP_LANE_INPUTS; until 2026-12-24 17:00 the load
# returns, 65% of the period outside, the partition's own 75%) bind both
# ways: setup at SS gains what the strip's registers are early at SS, hold
# at FF what they are late at FF. On a
# routed top of 2026-12-24, with the strip's registers 10.9 ps early at SS,
# every input that failed hold at FF (655 bits, by -0.1 to -6.9 ps) had
# setup to spare at SS for the delay that would mend it; made 4 ps later
# they still all had, made 6 ps later 43 did not. Hence -8 at SS. At FF the
# registers are aimed 4 ps late, which the wire stages of the register
# tree's chain make possible (clock.tcl); the paths out of the partitions
# into the strip's registers lose those 4 ps of hold at FF, and they had
# 40 ps of it on the routed top of 2026-12-24 (sign-off's slack check).
set TOP_CLOCK_BALANCE_PS -8.0
set TOP_CLOCK_BALANCE_FF_PS 4.0
# Input ports wired straight to the partitions' pins, with no register of
# the top between (the load returns go through the top's return registers,
# mdaq_top g_ret): the ECO stage chooses the clock offset that suits them
# (eco.tcl, mdaq_top_eco_offset).
set TOP_LANE_INPUTS {exl0_ready* exl1_ready* exs_valid* exs_data* exs_mask* drn_credit*}
# Inputs whose hold is repaired only in the ECO stage, once, on extracted
# wires (cts.tcl and grt.tcl leave it untimed): those above, and the load
# returns. In the run of 2026-12-24 16:45 the hold of the load returns into
# the top's return registers was repaired at the clock-tree stage and
# again at global routing, on estimates, and the second round stacked 2 to
# 4 more buffers on paths that already held: ret1_slot[0] carried 11
# buffers, 41 ps more hold than it needed at FF, and missed setup at SS by
# 49 ps.
set TOP_ECO_HOLD_INPUTS [concat {ret0_* ret1_*} $TOP_LANE_INPUTS]
# Cells of the register tree (LVT, like the partition's tree).
set TOP_CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set TOP_CLOCK_ROOT BUFx16f_ASAP7_75t_L

# Cap on the hold buffers that one hold repair adds, in percent of the
# cells. Every input port's hold is timed against the early arrival at the
# register nearest the mean and the late arrival at its own register, with
# no common path between them (about 10% of a 230 ps latency at FF), so
# nearly every input bit needs a buffer: about 9,000 in a trial of the CTS
# stage, over the default cap of 20%.
set TOP_HOLD_BUFFER_PERCENT 40

# Global routing: capacity cut on every layer, and the worst setup or hold
# slack (ps) at any corner on the global routes below which detailed
# routing does not start (grt.tcl): 20 ps, 2.7% of the core period. The
# inputs into the partitions end the global-route stage a few ps short on
# one side or the other (-11.5 ps of setup in a run on 2026-12-24), since their
# hold at FF and setup at SS leave a window of a few ps that only the
# balance on extracted wires and the ECO stage's sizes can place them in; a
# run that misses by more is stopped.
set TOP_GRT_ADJUSTMENT 0.25
set TOP_GRT_SLACK_LIMIT -20.0

# Filler cells, LVT and SLVT (each fills beside cells of its own
# threshold), as in the partition. No decap cells: put in after routing,
# they would meet the M1 wires.
set TOP_FILL {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}

# The partition's layout, from the partition flow (mk/lane.mk, lane-final),
# merged into the top's GDS for its instances.
set TOP_LANE_GDS build/lane/6_final.gds

# Buffer sizes that the ECO stage may give a buffer on a path that fails
# hold (eco.tcl, step 3): LVT and SLVT, BUFx2 to BUFx12f.
set TOP_ECO_HOLD_SIZES {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
}

# Delay of the delay and hold buffers at SS over that at FF (BUFx4 with its
# wire: 26 ps and 15 ps in the routed runs), for the ECO stage's choice of
# the clock offset (eco.tcl, mdaq_top_eco_offset).
set TOP_ECO_PAD_RATIO 1.7

# Extra hold uncertainty (ps) of the ECO stage at the partitions' clock
# pins, for the correlation with sign-off's reading of the partition trunk
# (eco.tcl, mdaq_top_eco_lane_hold_margin): 12.5 ps at FF on a routed top
# of 2026-12-24 (10:44), rounded up. With it, sign-off's slack check on
# the top of 2026-12-24 11:27 found 7 inputs 1.1 ps short of hold at FF.
set TOP_ECO_LANE_HOLD_EXTRA 13.0
# Extra hold and setup uncertainty (ps) of the ECO stage at the top's
# return registers and their clock gates (eco.tcl), for the reference
# register that sign-off takes for the port budgets (one corner loaded)
# against this flow's (three corners). It depends on the clock tree, which
# the flow builds the same way each time from the same inputs. On the top
# of 2026-12-24 17:00 sign-off read these ends 9 ps towards setup; on the
# rebuilt top of 19:50, built for that, 13 ps the other way (setup -12.8 ps
# at SS, hold +14.6 ps at FF). With the checks moved 4 ps towards setup
# (20:10) setup held (+2.9 ps) and 24 ends missed hold at FF by up to
# 3.2 ps, each with 21.8 ps or more of setup at SS: hold gets 5 ps more.
set TOP_ECO_RET_HOLD_EXTRA 1.0
set TOP_ECO_RET_SETUP_EXTRA 4.0
