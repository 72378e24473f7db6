# Drawn by openroad: the router draws no pictures.
source flow/lane/config.tcl
foreach lef $LANE_LEFS {
  read_lef $lef
}
read_def $::env(LANE_DEF)
# Size of a pixel in um.
set res 0.06
if {[info exists ::env(LANE_RES)]} {
  set res $::env(LANE_RES)
}
# The supply nets are hidden, as their rails would cover the cells.
save_image -resolution $res -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(LANE_PNG)
