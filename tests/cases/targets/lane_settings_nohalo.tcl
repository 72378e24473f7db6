# Settings of a partition's flow, for the tests of scripts/check_targets.py.
set LANE_MAX_LAYER M6
set LANE_SCAN_CHAINS 1
set LANE_UTIL_PLACED_MAX 0.63
namespace eval halo {
  variable HALO_X 0.5
}
