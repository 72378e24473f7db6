# =============================================================================
# flow/top/path_classes.tcl: worst path of each class of the top, one corner
# =============================================================================
#   env MDAQ_TOP_BUILD=DIR MDAQ_LANE_BUILD=DIR MDAQ_CORNER=SS|FF \
#     MDAQ_PATH_CLASSES_OUT=FILE tools/hooks/pnr.sh flow/top/path_classes.tcl
# SS: setup (max); FF: hold (min). Read as final_corner.tcl reads the final
# layout (func constraints on extracted wires). scripts/path_budget.py
# splits each path into clock, derate, hold-buffer, wire and logic delay.

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl
source flow/common/path_classes.tcl

set corner $::env(MDAQ_CORNER)
set side [dict get {SS max FF min TT max} $corner]
set out $::env(MDAQ_PATH_CLASSES_OUT)
set_thread_count $TOP_THREADS

mdaq_top_read_final $corner
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
mdaq_top_set_rc
mdaq_top_constrain_extracted constraints/mdaq_top/func.sdc

# Class: name, then the report_checks arguments that select it.
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == mdaq_lane" *]]
set classes [list \
  return_inputs [list -from [get_ports {ret0_* ret1_*}]] \
  credit_outputs [list -to [get_ports rcrd_*]] \
  exl_ready_into_partitions [list -from [get_ports {exl0_ready* exl1_ready*}]] \
  exs_drn_into_partitions [list -from [get_ports {exs_* drn_credit*}]] \
  command_pipeline [list -to [get_cells {u_cmd.* u_rc.*}]] \
  issue_and_requests [list -to [get_cells {u_iss.* u_rq.*}]] \
  strip_to_partitions [list -from [all_registers] -to $lane_pins] \
  partitions_to_strip [list -from $lane_pins -to [all_registers]] \
]
mdaq_path_classes $out "flow/top/path_classes.tcl on $TOP_BUILD/6_final.odb, corner $corner, path_delay $side" $side $classes
