# Two corners, ss (SS, 0.63 V, 100 C) for setup and ff (FF) for hold, so
# that repair sees both. The macro has a typical view only, which serves
# both corners (the SDC derates it by 10%).

define_corners ss ff
foreach lib $LANE_LIBS_SS {
  read_liberty -corner ss $lib
}
foreach lib $LANE_LIBS_FF {
  read_liberty -corner ff $lib
}
