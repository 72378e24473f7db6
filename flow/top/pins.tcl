# Pin placement of mdaq_top, from the data flow (doc/plan.rst, section 9.2):
#
# - Ports of lane L (ret0_*, ret1_*, drn_*, lane L's scan_in and scan_out
#   bits) on the north edge, exl0_*, exl1_*, exs_* on the south edge, each
#   exactly in line with the partition pin that it feeds or comes from, on
#   that pin's layer (M3 or M5). The order is thus the partition's own
#   (flow/lane/pin_order.tcl), and each wire is straight.
# - req_* on the north edge of the west third, on M7, at the centre of the
#   region of the request output register (TOP_REGION_ISSUE).
# - rcrd_* and clk_core at the north centre, on M5, clk_core in the middle.
# - cmd_*, ahb_*, the top's scan ports, scan_en, scan_mode, clk_fab and the
#   resets on the west edge within the strip, on M4 and M6 in turn.
#
# A port is lane L's when its net reaches a pin of partition L and of no
# other partition. Every port of the design must be placed by one of these
# rules, or the script fails. The partition's pins are read from its
# abstract, and each is checked against the partition's own pin table
# (flow/lane/pin_order.tcl: edge, layer and offset); a pin that differs
# fails the script.
#
# Sourced by floorplan.tcl, which sets ::x0, ::pitch, ::die_w, ::die_h and
# ::strip_y0.

# Track offset and pitch (um) of each pin layer, as make_tracks.tcl sets
# them: x for vertical layers, y for horizontal ones.
array set ::TOP_PIN_TRACK {
  M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048}
  M6 {0.016 0.064} M7 {0.016 0.064}
}
# Minimum width of each pin layer (um).
array set ::TOP_PIN_WIDTH {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
# Pin depth from the die edge (um).
set ::TOP_PIN_DEPTH 0.3

proc mdaq_top_snap {layer v} {
  lassign $::TOP_PIN_TRACK($layer) off step
  return [expr {$off + round(($v - $off) / $step) * $step}]
}

# Places one pin with its centre on the edge.
proc mdaq_top_pin {name edge layer pos} {
  set w $::TOP_PIN_WIDTH($layer)
  set d $::TOP_PIN_DEPTH
  switch $edge {
    north { place_pin -pin_name $name -layer $layer -location [list $pos [expr {$::die_h - $d / 2}]] -pin_size [list $w $d] -force_to_die_boundary }
    south { place_pin -pin_name $name -layer $layer -location [list $pos [expr {$d / 2}]] -pin_size [list $w $d] -force_to_die_boundary }
    west  { place_pin -pin_name $name -layer $layer -location [list [expr {$d / 2}] $pos] -pin_size [list $d $w] -force_to_die_boundary }
    default { error "pins: edge $edge" }
  }
}

# Spreads names evenly over [a, b] on the given layers in turn, snapped to
# their tracks; fails when two pins of one layer would share a track.
proc mdaq_top_spread {names edge layers a b} {
  set n [llength $names]
  if {$n == 0} {
    return
  }
  set used {}
  for {set i 0} {$i < $n} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set pos [mdaq_top_snap $layer [expr {$a + ($i + 0.5) * ($b - $a) / $n}]]
    set key "$layer [format %.3f $pos]"
    if {[dict exists $used $key]} {
      error "pins: [lindex $names $i] and [dict get $used $key] on one track of $layer at $edge"
    }
    dict set used $key [lindex $names $i]
    mdaq_top_pin [lindex $names $i] $edge $layer $pos
  }
}

# Bits of a bus port in ascending order: {name[0] name[1] ...}.
proc mdaq_top_bits {pattern} {
  set out {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      if {[regexp {\[(\d+)\]$} $name -> bit]} {
        lappend out [list $bit $name]
      } else {
        lappend out [list -1 $name]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $out] {lindex $pair 1}]
}

# The partition's pin table, by pin name: {edge layer x_offset}.
proc mdaq_top_lane_pin_table {width} {
  source flow/lane/pin_order.tcl
  set out {}
  foreach row [mdaq_lane_pins::table $width] {
    lassign $row name edge layer x
    dict set out $name [list $edge $layer $x]
  }
  return $out
}

# The place of a lane port in line with a partition pin: {edge layer x}, x
# in um, for pin mterm of partition inst; checked against the order of
# flow/lane/pin_order.tcl (pin_table).
proc mdaq_top_lane_pin_place {inst mterm pin_table} {
  set box ""
  foreach mpin [$mterm getMPins] {
    foreach geom [$mpin getGeometry] {
      set box $geom
      break
    }
  }
  if {$box eq ""} {
    error "pins: [$mterm getName] of $::TOP_LANE_CELL has no shape"
  }
  set layer [[$box getTechLayer] getName]
  lassign [$inst getOrigin] ox oy
  set cx [mdaq_top_um [expr {$ox + ([$box xMin] + [$box xMax]) / 2}]]
  set cy [mdaq_top_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set lane_h [mdaq_top_um [[$inst getMaster] getHeight]]
  set edge [expr {$cy > $lane_h / 2 ? "north" : "south"}]
  set pin [$mterm getName]
  set offset [expr {$cx - [mdaq_top_um $ox]}]
  if {![dict exists $pin_table $pin]} {
    error "pins: partition pin $pin is not in flow/lane/pin_order.tcl"
  }
  lassign [dict get $pin_table $pin] t_edge t_layer t_x
  if {$t_edge ne $edge || $t_layer ne $layer || abs($t_x - $offset) > 0.001} {
    error [format "pins: partition pin %s is %s %s %.3f in the abstract, %s %s %.3f in flow/lane/pin_order.tcl" \
      $pin $edge $layer $offset $t_edge $t_layer $t_x]
  }
  return [list $edge $layer $cx]
}

proc mdaq_top_place_pins {} {
  set block [ord::get_db_block]
  set lanes [mdaq_top_lanes_by_index]
  set lane_w [mdaq_top_um [[[lindex $lanes 0] getMaster] getWidth]]
  set pin_table [mdaq_top_lane_pin_table $lane_w]
  array set lane_of {}
  for {set l 0} {$l < [llength $lanes]} {incr l} {
    set lane_of([[lindex $lanes $l] getName]) $l
  }
  set placed {}

  # Lane ports: in line with the partition pin of the same net.
  set lane_count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set hits {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists lane_of([$inst getName])]} {
        lappend hits $iterm
      }
    }
    set lanes_hit [lsort -unique [lmap it $hits {[$it getInst] getName}]]
    if {[llength $lanes_hit] != 1} {
      continue
    }
    set iterm [lindex $hits 0]
    lassign [mdaq_top_lane_pin_place [$iterm getInst] [$iterm getMTerm] $pin_table] edge layer cx
    mdaq_top_pin [$bterm getName] $edge $layer $cx
    dict set placed [$bterm getName] 1
    incr lane_count
  }
  puts "pins: $lane_count lane ports in line with their partition pins"

  # Load-return ports: they reach the partition through the top's return
  # register (mdaq_top, g_ret), and sit in line with the partition pin of
  # the same bit: retS_valid[L], retS_slot[7*L+i], retS_data[128*L+i] over
  # lane L's retS_valid, retS_slot[i], retS_data[i].
  set ret_count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(ret[01]_(valid|slot|data))(\[(\d+)\])?$} [$bterm getName] -> base field - bit]} {
      continue
    }
    if {[dict exists $placed [$bterm getName]]} {
      continue
    }
    set width [dict get {valid 1 slot 7 data 128} $field]
    set l [expr {$bit / $width}]
    set i [expr {$bit % $width}]
    set inst [lindex $lanes $l]
    set name [expr {$width == 1 ? $base : "$base\[$i\]"}]
    set mterm [[$inst getMaster] findMTerm $name]
    if {$mterm eq "NULL"} {
      error "pins: $::TOP_LANE_CELL has no pin $name for port [$bterm getName]"
    }
    lassign [mdaq_top_lane_pin_place $inst $mterm $pin_table] edge layer cx
    mdaq_top_pin [$bterm getName] $edge $layer $cx
    dict set placed [$bterm getName] 1
    incr ret_count
  }
  puts "pins: $ret_count load-return ports in line with their partition pins"

  # The rest, by rule.
  set rest {}
  foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
      lappend rest [$bterm getName]
    }
  }
  proc take {pattern} {
    upvar rest rest placed placed
    set got {}
    foreach name [mdaq_top_bits $pattern] {
      if {$name in $rest && ![dict exists $placed $name]} {
        lappend got $name
        dict set placed $name 1
      }
    }
    return $got
  }

  # North, west third: the request stream, on M7 over the request output
  # register's region.
  set req [concat [take req_valid] [take req_ready] [take req_last] [take req_data*]]
  set req_c [expr {([lindex $::TOP_REGION_ISSUE 0] + [lindex $::TOP_REGION_ISSUE 1]) / 2.0 * $::die_w}]
  set req_span [expr {[llength $req] * 3 * 0.064}]
  mdaq_top_spread $req north {M7} [expr {$req_c - $req_span / 2}] [expr {$req_c + $req_span / 2}]

  # North centre: return credits around the core clock, on M5.
  set mid [expr {$::die_w / 2}]
  set clk_x [mdaq_top_snap M5 $mid]
  mdaq_top_pin clk_core north M5 $clk_x
  dict set placed clk_core 1
  set rcrd [concat [take rcrd_rst] [take rcrd_cnt0*] [take rcrd_cnt1*]]
  set half [expr {[llength $rcrd] / 2}]
  set west [lrange $rcrd 0 [expr {$half - 1}]]
  set east [lrange $rcrd $half end]
  set step [expr {5 * 0.048}]
  mdaq_top_spread $west north {M5} [expr {$clk_x - ($half + 0.5) * $step}] [expr {$clk_x - 0.5 * $step}]
  mdaq_top_spread $east north {M5} [expr {$clk_x + 0.5 * $step}] [expr {$clk_x + ([llength $east] + 0.5) * $step}]

  # West edge, within the strip, from the top down: command, test and
  # resets, fabric clock, AHB-Lite.
  set west_list [concat \
    [take cmd_valid] [take cmd_ready] [take cmd_data*] \
    [take rst_core_n] [take rst_fab_n] [take scan_mode] [take scan_en] \
    [take scan_in*] [take scan_out*] \
    [take clk_fab] \
    [take ahb_hsel] [take ahb_hready] [take ahb_htrans*] [take ahb_hwrite] \
    [take ahb_hsize*] [take ahb_hburst*] [take ahb_hprot*] [take ahb_haddr*] \
    [take ahb_hwdata*] [take ahb_hreadyout] [take ahb_hresp] [take ahb_hrdata*]]
  set top_y [expr {$::die_h - 1.0}]
  set low_y [expr {$::strip_y0 + 1.0}]
  # Listed from the top down: spread from the top.
  set n [llength $west_list]
  set i 0
  set used {}
  foreach name $west_list {
    set layer [expr {$i % 2 ? "M6" : "M4"}]
    set pos [mdaq_top_snap $layer [expr {$top_y - ($i + 0.5) * ($top_y - $low_y) / $n}]]
    set key "$layer [format %.3f $pos]"
    if {[dict exists $used $key]} {
      error "pins: $name and [dict get $used $key] on one track of $layer at west"
    }
    dict set used $key $name
    mdaq_top_pin $name west $layer $pos
    incr i
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: no rule places [llength $missing] ports: [lrange $missing 0 20]"
  }
  puts "pins: [dict size $placed] ports placed, req_* [llength $req], rcrd_* [llength $rcrd], west [llength $west_list]"
}
