# =============================================================================
# flow/top/eco2_lib.tcl: procedures of the top's ECO 2 sessions
# =============================================================================

proc eco2_is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc eco2_net_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
  }
  foreach bt [$net getBTerms] {
    lappend pins [$bt getName]
  }
  return [lsort $pins]
}

proc eco2_xy {inst} {
  set b [$inst getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}


# Cells of the start held in place while new cells move.
proc eco2_hold_start {block was_master} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $was_master [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc eco2_free_start {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}


# Nets whose pins changed since WAS_PINS, or new ones.
proc eco2_touched {block was_pins} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $was_pins $name] || [dict get $was_pins $name] ne [eco2_net_pins $net]} {
      lappend touched $name
    }
  }
  return [lsort $touched]
}

# The clock trunk: the clock nets under the non-default rule clk_trunk,
# which flow/top/cts.tcl makes for the trunk (twice the width and spacing);
# the leaves' rule (CTS_NDR_0) is not the trunk's. Returns
# {corridors below}: the boxes around the trunk's wire segments longer than
# EXTENT (dbu), grown by MARGIN (dbu), and the routing layer just below the
# lowest layer that those segments use.
proc eco2_trunk_corridors {block margin extent} {
  set tech [[ord::get_db] getTech]
  set boxes {}
  set lowest 1000
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] ne "CLOCK" || $rule eq "NULL" || [$rule getName] ne "clk_trunk"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    set it [odb::dbWireShapeItr]
    $it begin $wire
    set shape [odb::dbShape]
    while {[$it next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {max($x1 - $x0, $y1 - $y0) < $extent} {
        continue
      }
      set lowest [expr {min($lowest, [[$shape getTechLayer] getRoutingLevel])}]
      lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  set below ""
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $lowest - 1} {
      set below [$layer getName]
    }
  }
  return [list $boxes $below]
}

# The ECO's signal wires keep off the clock trunk's layers where they pass
# near it: a routed signal net whose pins' box meets a corridor of 1 um
# around a trunk segment longer than 2 um is routed below the trunk's
# layers. The first build of release 1.3 laid new wires beside the trunk on
# M6 (from 124 um to 216 um of wire within 0.2 um of its longest net), and
# the extra coupling raised the trunk's slew at SS from 56.7 ps to 64.2 ps
# at sign-off, over the 60 ps limit (runs/release_1_3.rst). Clock nets keep
# their own layers (M4 to M7): the new gates' leaves span up to 65 um, and
# kept below the trunk they reached 69.5 ps (on M2 to M5) and 77.8 ps (on
# M4 and M5) at SS in trials, against 54 to 57 ps on their own layers; a
# bound to M2 to M4 for the signal nets took the trunk's own figure no
# lower than M2 to M5 did. Returns the number of nets so bounded.
proc eco2_keep_off_trunk {block names} {
  if {![info exists ::eco2_trunk]} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set ::eco2_trunk [eco2_trunk_corridors $block [expr {1 * $dbu}] [expr {2 * $dbu}]]
    puts "eco2: clock trunk: [llength [lindex $::eco2_trunk 0]] segments; signal nets near them routed up to\
      [lindex $::eco2_trunk 1]"
  }
  lassign $::eco2_trunk boxes below
  if {$below eq "" || [llength $boxes] == 0} {
    error "eco2: no clock trunk found to keep the ECO's wires off"
  }
  set bounded {}
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    set b [$net getTermBBox]
    set x0 [$b xMin]
    set y0 [$b yMin]
    set x1 [$b xMax]
    set y1 [$b yMax]
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        set found [get_nets -quiet $name]
        if {[llength $found] != 1} {
          error "eco2: the timer finds [llength $found] nets named $name"
        }
        lappend bounded $found
        break
      }
    }
  }
  if {[llength $bounded] > 0} {
    set_net_routing -layers ${::TOP_MIN_LAYER}-$below $bounded
  }
  return [llength $bounded]
}

# Removes the wires of the nets whose pins changed since PINS_BEFORE (or
# that are new) and routes them globally, those near the clock trunk below
# its layers; returns their names.
proc eco2_global_route {block pins_before args} {
  set nets [eco2_touched $block $pins_before]
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  set near [eco2_keep_off_trunk $block $nets]
  puts "eco2: [llength $nets] nets to route, $near of them near the clock trunk"
  global_route -end_incremental {*}$args
  return $nets
}


# The nets touched since PINS_BEFORE, routed globally and in detail; the
# layout extracted and constrained again.
proc eco2_route {block pins_before} {
  set nets [eco2_global_route $block $pins_before]
  detailed_route -bottom_routing_layer $::TOP_MIN_LAYER -top_routing_layer $::TOP_MAX_LAYER -verbose 0
  mdaq_top_constrain_extracted $::TOP_SDC
  return $nets
}

# Signal nets and their pins, to find the nets that an edit touches.
proc eco2_pins_now {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [eco2_net_pins $net]
    }
  }
  return $pins
}

# Takes the fillers out; returns {name master location orient} of each.
proc eco2_take_fillers {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[eco2_is_filler $inst]} {
      lappend fillers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fillers
}

# Puts back, with its name and place, each filler that no new, resized or
# moved cell covers, then fills the gaps left with new fillers (PREFIX).
# Returns the names of the fillers left out.
proc eco2_restore_fillers {block fillers was_master was_place prefix} {
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $was_master $name] || [[$inst getMaster] getName] ne [dict get $was_master $name]
        || [$inst getLocation] ne [dict get $was_place $name]} {
      set b [$inst getBBox]
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set dropped {}
  foreach f $fillers {
    lassign $f name master loc orient
    lassign $loc x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $prefix $::TOP_FILL
  global_connect
  return $dropped
}

# The router's rules (its finishing pass up to three times), the wiring
# and the scan chains of the saved layout; fails on what is left.
proc eco2_finish {rpt tag} {
  check_placement -verbose -report_file_name $rpt.check
  detailed_route -bottom_routing_layer $::TOP_MIN_LAYER -top_routing_layer $::TOP_MAX_LAYER \
    -output_drc $rpt.drc.rpt -verbose 0
  for {set i 1} {$i <= 3} {incr i} {
    mdaq_pnr::check_drc $rpt.drc.rpt
    set n [mdaq_top_report::drc_count $rpt.drc.rpt]
    puts "$tag: the router's check finds $n markers"
    if {$n == 0} {
      break
    }
    set left [mdaq_pnr::finish_route]
    puts "$tag: the router's finishing pass left $left markers"
  }
  if {$n > 0} {
    error "$tag: the router left $n markers ($rpt.drc.rpt)"
  }
  set opens [mdaq_pnr::count_opens]
  if {$opens != 0} {
    error "$tag: the wiring check found $opens faults"
  }
  mdaq_top_scan::check $::TOP_LANES 4
}

# The cells of the start (name, master, place), written by the edit's
# session for the later ones.
proc eco2_write_start {file was_master was_place} {
  set f [open $file w]
  puts $f "# The top's cells at the start of ECO 2 (written by flow/top/eco2.tcl)."
  dict for {name master} $was_master {
    puts $f [join [list $name $master {*}[dict get $was_place $name]] \t]
  }
  close $f
}

proc eco2_read_start {file} {
  set was_master [dict create]
  set was_place [dict create]
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [split $line \t] name master x y
    dict set was_master $name $master
    dict set was_place $name [list $x $y]
  }
  close $f
  return [list $was_master $was_place]
}

# Cells added (and fillers added), removed, resized and moved against the
# start; lines for the record of changes in CHANGES_VAR.
proc eco2_count {block was_master was_place fill_prefix new_names changes_var} {
  upvar $changes_var changes
  set added 0
  set added_fill 0
  set resized 0
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $was_master $name]} {
      if {[string match ${fill_prefix}* $name]} {
        incr added_fill
      } else {
        incr added
        if {![dict exists $new_names $name]} {
          lappend changes "repair cell $name $master"
        }
      }
      continue
    }
    if {$master ne [dict get $was_master $name]} {
      incr resized
      lappend changes "resized $name [dict get $was_master $name] -> $master"
    }
    if {[$inst getLocation] ne [dict get $was_place $name]} {
      lappend moved $name
      lappend changes "moved $name from [dict get $was_place $name] to [$inst getLocation]"
    }
  }
  set removed [expr {[dict size $was_master] - ([llength [$block getInsts]] - $added - $added_fill)}]
  return [list $added $added_fill $removed $resized $moved]
}
