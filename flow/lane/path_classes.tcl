# =============================================================================
# flow/lane/path_classes.tcl: worst path of each class of the lane, one corner
# =============================================================================
#   env MDAQ_LANE_BUILD=DIR MDAQ_CORNER=SS|FF MDAQ_PATH_CLASSES_OUT=FILE \
#     tools/hooks/pnr.sh flow/lane/path_classes.tcl
# SS: setup (max); FF: hold (min); func constraints as sign-off reads them,
# on the final layout's parasitics (6_final.spef). scripts/path_budget.py
# splits each path into its parts.

source flow/lane/config.tcl
source flow/common/path_classes.tcl

set corner $::env(MDAQ_CORNER)
set side [dict get {SS max FF min TT max} $corner]
set out $::env(MDAQ_PATH_CLASSES_OUT)
set_thread_count $LANE_THREADS

foreach lef $LANE_LEFS {
  read_lef $lef
}
foreach lib [set LANE_LIBS_$corner] {
  read_liberty $lib
}
read_db $LANE_BUILD/6_final.odb
read_spef $LANE_BUILD/6_final.spef
set ::clock_tree_built 1
read_sdc $LANE_SDC
set_propagated_clock [all_clocks]
read_spef $LANE_BUILD/6_final.spef

set classes [list \
  lane_registers [list -from [all_registers] -to [all_registers]] \
  lane_return_inputs [list -from [get_ports {ret0_* ret1_*}]] \
  lane_other_inputs [list -from [get_ports {alc_* exl0_ready exl1_ready exs_* drn_credit cfg_*}]] \
  lane_outputs [list -to [all_outputs]] \
]
mdaq_path_classes $out "flow/lane/path_classes.tcl on $LANE_BUILD/6_final.odb, corner $corner, path_delay $side" $side $classes
