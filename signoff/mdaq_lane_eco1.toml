# Sign-off configuration of the partition after ECO 1 (release 1.2): the
# lane's store release at the drain row, made as a functional ECO on the
# routed database of release 1.1 (eco/eco1/, mk/eco1.mk,
# flow/lane/eco1.tcl; runs/eco1_store_release.rst). The specification's
# limits are in signoff/mdaq_lane_eco1.limits.toml (those of mdaq_lane,
# unchanged); the settings shared with the release configuration in
# mdaq_lane.impl.toml.
include = ["signoff/mdaq_lane_eco1.limits.toml", "signoff/mdaq_lane.impl.toml"]
design = "designs/mdaq_lane_eco1.json"

# files.synth is the patched RTL synthesized for equivalence; the layout is
# the release database with the change made in place.
[files]
synth = "build/lane_eco1/synth/1_synth.v"
def = "build/lane_eco1/6_final.def"
gds = "build/lane_eco1/6_final.gds"

# The start is the release 1.1 layout, rebuilt by make lane from the frozen
# RTL and scripts. The partition keeps its ports, pin shapes, pin order and
# outline, so the top's abstract of it keeps its pins, and every cell of the
# start keeps its place (the ECO only adds cells; the fill cells where they
# stand are taken out, which sign-off does not count).
[frozen]
start = "build/lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets, set before the run from the change's estimate
# (runs/eco1_store_release.rst, "Estimate"): seven flops of the second
# release stage and seven inverters in front of them (the scan flops have
# QN only), and up to two hold buffers on each of the seven new D inputs:
# at most 28 cells, 40 allowed. No cell of the start moves. The nets routed
# again: the 21 new ones (inverter input side, D, QN of each new flop),
# those whose pins change (the seven QN nets of amt_sdq_q and fin_sdq_q, the
# clock leaf and scan-enable nets that gain a pin) and those of the hold
# buffers: about 45, 80 allowed. Fill cells, which the ECO takes out where
# a new cell stands and adds in the gaps left, are not counted by sign-off.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
