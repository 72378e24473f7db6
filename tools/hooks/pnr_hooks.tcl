# The router's own commands that the layout scripts use, behind procedures
# with the project's names. Every other command in flow/ is OpenROAD's.
# Sourced by flow/lane/config.tcl and flow/top/config.tcl; the procedures
# are looked up only when a stage calls them.

namespace eval mdaq_pnr {}

# Number of open or dangling connections of the routed design.
proc mdaq_pnr::count_opens {} {
  return [::check_wiring]
}

# Routes the markers that detailed routing left; returns how many are left.
proc mdaq_pnr::finish_route {} {
  return [::finish_route]
}

# Setup and hold repair on a routed design: each round edits, routes the
# touched nets again and extracts again (with RULES), and a round that makes
# timing worse is undone. Margins in ps; BUFFER_PCT bounds the hold buffers.
proc mdaq_pnr::repair_routed {setup_margin hold_margin buffer_pct min_layer max_layer rules} {
  ::repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -max_buffer_percent $buffer_pct -allow_setup_violations] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer] \
    -extract_args [list -ext_model_file $rules -exact]
}

# Effort of placement and repair: low, normal or high.
proc mdaq_pnr::set_effort {level} {
  ::set_effort $level
}

# Keeps a net's routing on LAYERS (a list of layer names).
proc mdaq_pnr::route_net_on_layers {layers net} {
  ::set_net_routing -layers $layers $net
}

# GDS of the design with the cells' layouts from CELL_GDS (a list); masters
# named in EMPTY_MASTERS may have no layout (the SRAM's abstract).
proc mdaq_pnr::write_gds {layer_map cell_gds empty_masters out} {
  ::write_gds -tech $layer_map -cells $cell_gds -allow_empty $empty_masters $out
}

# The router's design-rule check of the routed design, without routing;
# the markers go to FILE.
proc mdaq_pnr::check_drc {file} {
  ::detailed_route -check_only -output_drc $file
}

# Parasitics of the routed design for timing, from the rules file that
# set_extraction_rules_file gave.
proc mdaq_pnr::extract {} {
  ::extract_parasitics -for_timing
}

# Global placement with a fixed seed, so that runs repeat.
proc mdaq_pnr::global_place {seed args} {
  ::global_placement {*}$args -random_seed $seed
}

# Timing repair that sizes and buffers but moves no placed cell, so that the
# clock tree and the routed wires stay. ARGS: -setup or -hold with margins.
proc mdaq_pnr::repair_in_place {args} {
  ::repair_timing {*}$args -skip_cell_moves
}

# Hold repair only at the ends that miss hold by the margin (not at the
# ends that meet it narrowly).
proc mdaq_pnr::repair_hold_missed {margin} {
  ::repair_timing -hold -skip_cell_moves -hold_margin $margin -hold_missed_only
}

# Keeps the buffers that placement put on the ports through later repair.
proc mdaq_pnr::keep_port_buffers {} {
  ::set_opt_config -keep_port_buffers 1
}

# Clock tree with a skew and a slew bound (ps) besides OpenROAD's options.
proc mdaq_pnr::clock_tree {max_skew max_slew args} {
  ::clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# Power report at one corner (by its name in define_corners); ARGS may
# redirect it ('> FILE').
proc mdaq_pnr::report_power_at {corner args} {
  ::report_power -corner $corner {*}$args
}
