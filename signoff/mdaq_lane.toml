# Sign-off configuration of the partition mdaq_lane: the implementation's
# part. The specification's limits are in signoff/mdaq_lane.limits.toml;
# the settings shared with the ECO's configuration in mdaq_lane.impl.toml.
include = ["signoff/mdaq_lane.limits.toml", "signoff/mdaq_lane.impl.toml"]
design = "designs/mdaq_lane.json"

[files]
synth = "build/lane/synth/1_synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"
