# Libraries of mdaq_top's stages after placement, at three corners: ss (SS,
# 0.63 V, 100 C) for setup, ff (FF) for hold, and tt (TT), at which sign-off
# reads the clock slew. Each corner reads the partition's own timing view of
# that corner (build/lane/views/mdaq_lane_CORNER.lib), so that repair sees
# the paths into and out of the partitions at every corner. Source after
# config.tcl and the LEFs, before read_db.

define_corners ss tt ff
foreach {corner kit_corner} {ss SS tt TT ff FF} {
  foreach lib [set TOP_LIBS_$kit_corner] {
    read_liberty -corner $corner $lib
  }
  set lane_lib $TOP_LANE_BUILD/views/mdaq_lane_$kit_corner.lib
  if {![file exists $lane_lib]} {
    error "corners: $lane_lib is missing (make lane-views writes it)"
  }
  read_liberty -corner $corner $lane_lib
}
