# Settings of the top's flow, for the tests of scripts/check_targets.py.
set TOP_MAX_LAYER M7
set TOP_CHANNEL 6.0
set TOP_CHANNEL_MAX 12.0
set TOP_LANE_HALO 1.0
set TOP_SYNC_STAGES {\.u_\w+_sync\.(meta|q)\$}
