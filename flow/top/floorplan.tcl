# Floorplan of mdaq_top: die, rows, partitions, taps and tracks.
#
#   tools/hooks/pnr.sh flow/top/floorplan.tcl        (from the repository root)
#
# Reads build/top/1_synth.v. The die follows from the partition's abstract:
#
#   x: west edge | LANES partitions in a row, a channel between neighbours |
#      east edge
#   y: south band (execution ports' buffers) | partitions | strip (the top's
#      own logic)
#
# Partition L sits at x = x0 + L * pitch. The pitch is the partition's width
# plus the planned channel, rounded up to TOP_LANE_X_STEP so that every
# partition's pins stay on the top's tracks. The script fails when the
# channel comes out wider than TOP_CHANNEL_MAX or the south band wider than
# TOP_SOUTH_BAND_MAX.
#
# Rows are cut around the partitions with TOP_LANE_HALO, and row pieces
# shorter than 14 um (the channels and the margins beside the outer
# partitions) are removed: the channels are plain routing channels, and a
# short row piece beside a macro gets no tap. Then the scan swap (scan.tcl),
# pins (pins.tcl) and the power grid (pdn.tcl). Saves build/top/2_floorplan.odb and .def, and the
# geometry in build/top/2_floorplan.geometry.tcl for the later stages.

source flow/top/config.tcl
source flow/top/load.tcl
set_thread_count $TOP_THREADS

mdaq_top_read_views
read_verilog $TOP_BUILD/1_synth.v
link_design $TOP_NAME
read_sdc $TOP_SDC
mdaq_top_set_rc

set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster $TOP_LANE_CELL]
set lane_w [mdaq_top_um [$lane_master getWidth]]
set lane_h [mdaq_top_um [$lane_master getHeight]]

proc ceil_to {x step} {
  return [expr {ceil($x / $step - 1e-9) * $step}]
}

# Horizontal plan.
set pitch [ceil_to [expr {$lane_w + $TOP_CHANNEL}] $TOP_LANE_X_STEP]
set channel [expr {$pitch - $lane_w}]
if {$channel > $TOP_CHANNEL_MAX + 1e-6} {
  error "floorplan: channel [format %.3f $channel] um exceeds $TOP_CHANNEL_MAX um"
}
set x0 [ceil_to $TOP_EDGE_WEST $TOP_LANE_X_STEP]
set lanes_end [expr {$x0 + $TOP_LANES * $pitch - $channel}]
set die_w [ceil_to [expr {$lanes_end + $TOP_EDGE_EAST}] $TOP_SITE_W]

# Vertical plan.
set y0 [ceil_to $TOP_SOUTH_BAND $TOP_LANE_Y_STEP]
if {$y0 > $TOP_SOUTH_BAND_MAX + 1e-6} {
  error "floorplan: south band [format %.3f $y0] um exceeds $TOP_SOUTH_BAND_MAX um"
}
set strip_y0 [expr {$y0 + $lane_h}]
set die_h [ceil_to [expr {$strip_y0 + $TOP_STRIP}] $TOP_ROW_H]
set strip_h [expr {$die_h - $strip_y0}]

# The core keeps two sites and two rows from the die edge for the pins.
set core_dx [expr {20 * $TOP_SITE_W}]
set core_dy [expr {4 * $TOP_ROW_H}]
initialize_floorplan -site $TOP_SITE \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_dx $core_dy [expr {$die_w - $core_dx}] [expr {$die_h - $core_dy}]]
source $KIT_PLATFORM/openRoad/make_tracks.tcl

# Partitions: fixed, in a row, lane 0 at the west end, unmirrored (the
# partition's pins face north and south).
set lanes [mdaq_top_lanes_by_index]
for {set l 0} {$l < $TOP_LANES} {incr l} {
  set inst [lindex $lanes $l]
  set lx [expr {$x0 + $l * $pitch}]
  $inst setOrient R0
  $inst setOrigin [mdaq_top_dbu $lx] [mdaq_top_dbu $y0]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: lane %d %s at (%.3f, %.3f)" $l [$inst getName] $lx $y0]
}

# Taps and row cuts. Row pieces under 14 um are removed.
tapcell -distance 25 \
  -tapcell_master $TOP_TAP -endcap_master $TOP_TAP \
  -halo_width_x $TOP_LANE_HALO -halo_width_y $TOP_LANE_HALO \
  -row_min_width 14

# Geometry for the later stages and for the report.
file mkdir $TOP_BUILD
set g [open $TOP_BUILD/2_floorplan.geometry.tcl w]
puts $g "# Written by flow/top/floorplan.tcl. Lengths in um."
foreach name {lane_w lane_h pitch channel x0 y0 strip_y0 strip_h die_w die_h} {
  puts $g [format "set TOP_G_%s %.4f" $name [set $name]]
}
close $g

puts [format "floorplan: partition %.3f x %.3f um (%s)" $lane_w $lane_h [mdaq_top_lane_lef]]
puts [format "floorplan: die %.3f x %.3f um, partitions at x0 %.3f pitch %.3f, channel %.3f um" \
  $die_w $die_h $x0 $pitch $channel]
puts [format "floorplan: south band %.3f um, strip %.3f um (y %.3f to %.3f)" \
  $y0 $strip_h $strip_y0 $die_h]

# Scan flops in place of the plain flops; clock gates open in scan mode.
source flow/top/scan.tcl
set rtl_files [glob rtl/*.sv]
mdaq_top_scan::swap $TOP_SCAN_MAP $TOP_SYNC_STAGES [mdaq_top_scan::sync_count $rtl_files]

source flow/top/pins.tcl
mdaq_top_place_pins

source flow/top/pdn.tcl
mdaq_top_grid

mdaq_top_save 2_floorplan
