# The four tools of this machine that the flow calls by name: synthesis,
# the router (place and route), the simulator and the equivalence checker.
# Every other file reaches them through these variables or the hooks beside
# this file, so that another installation changes only tools/.
SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy
EQUIV := eqcheck
