# PNG of a lane layout, drawn by openroad (the router draws no pictures):
#   QT_QPA_PLATFORM=offscreen LANE_DEF=X.def LANE_PNG=X.png [LANE_RES=um_per_pixel] \
#     openroad -exit flow/lane/image.tcl
# The picture shows cells, macros and pins; the supply nets are hidden, as
# their rails would cover the cells. LANE_RES is the size of a pixel in um
# (0.06 by default).

source flow/lane/config.tcl
foreach lef $LANE_LEFS {
  read_lef $lef
}
read_def $::env(LANE_DEF)
set res 0.06
if {[info exists ::env(LANE_RES)]} {
  set res $::env(LANE_RES)
}
save_image -resolution $res -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(LANE_PNG)
