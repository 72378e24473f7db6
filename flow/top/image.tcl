# Picture of a stage of mdaq_top, for OpenROAD's GUI renderer:
#
#   QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/top/image.tcl
#   (with MDAQ_IMAGE_DEF and MDAQ_IMAGE_PNG set; MDAQ_IMAGE_WIDTH in pixels)
#
# the router draws no pictures, so OpenROAD reads the stage's DEF. The picture
# shows the partitions, the standard cells and the pins; with
# MDAQ_IMAGE_GRID=1 also the power grid.

source flow/top/config.tcl
set def $::env(MDAQ_IMAGE_DEF)
set png [file normalize $::env(MDAQ_IMAGE_PNG)]
file delete -force $png
set width 1600
if {[info exists ::env(MDAQ_IMAGE_WIDTH)]} {
  set width $::env(MDAQ_IMAGE_WIDTH)
}

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
read_def $def

# The supply nets are hidden unless MDAQ_IMAGE_GRID is 1, so that the cells
# under the grid stay visible.
set options {}
if {![info exists ::env(MDAQ_IMAGE_GRID)] || $::env(MDAQ_IMAGE_GRID) ne "1"} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
# save_image takes the resolution in um a pixel.
set die [[ord::get_db_block] getDieArea]
set die_w [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$die_w / $width}] {*}$options $png
if {![file exists $png]} {
  error "image: $png was not written"
}
if {[info exists ::env(MDAQ_IMAGE_MAX_BYTES)] && [file size $png] > $::env(MDAQ_IMAGE_MAX_BYTES)} {
  set size [file size $png]
  file delete -force $png
  error "image: $png had $size bytes, over $::env(MDAQ_IMAGE_MAX_BYTES)"
}
puts "image: wrote $png ([file size $png] bytes)"
