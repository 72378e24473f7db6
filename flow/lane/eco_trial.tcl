# The ECO stage (flow/lane/eco.tcl) is shown to find and clear violations
# on a copy of the routed lane with a few cells changed and nothing else.
# Only cells no wider than before are taken, so that no cell overlaps
# another.

source flow/lane/config.tcl

set out $LANE_BUILD
set trial $::env(LANE_ECO_TRIAL)
file mkdir $trial
set_thread_count $LANE_THREADS

foreach lef $LANE_LEFS {
  read_lef $lef
}
source flow/lane/corners.tcl
read_db $out/5_route.odb
set ::MDAQ_SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $LANE_SDC
set_propagated_clock [all_clocks]
source $KIT_PLATFORM/setRC.tcl
set_extraction_rules_file $KIT_PLATFORM/rcx_patterns.rules
set_routing_layers -signal ${LANE_MIN_LAYER}-${LANE_MAX_LAYER} -clock M4-${LANE_MAX_LAYER}
read_spef -corner ss $out/5_route.spef
read_spef -corner ff $out/5_route.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Masters by function: NAND2x1_ASAP7_75t_L and NAND2x2_ASAP7_75t_SL -> NAND2.
proc family {name} {
  if {[regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-zA-Z]*)_ASAP7_75t_(L|SL)$} $name -> fn drive vt]} {
    return $fn
  }
  return {}
}
set by_family [dict create]
foreach lib [$db getLibs] {
  foreach m [$lib getMasters] {
    set f [family [$m getName]]
    if {$f ne ""} {
      dict lappend by_family $f $m
    }
  }
}

# The smallest LVT master of the same function, with the same pins, no
# wider than the cell, and not barred; "" when there is none or when it is
# the cell's own.
proc weakest {inst} {
  global by_family LANE_DONT_USE
  set m [$inst getMaster]
  set f [family [$m getName]]
  if {$f eq "" || ![dict exists $by_family $f]} {
    return ""
  }
  set pins [lsort [lmap t [$m getMTerms] {$t getName}]]
  set best ""
  foreach c [dict get $by_family $f] {
    set barred 0
    foreach p $LANE_DONT_USE {
      if {[string match $p [$c getName]]} {
        set barred 1
      }
    }
    if {$barred || [$c getWidth] > [$m getWidth] || ![string match *_L [$c getName]]} {
      continue
    }
    if {[lsort [lmap t [$c getMTerms] {$t getName}]] ne $pins} {
      continue
    }
    if {$best eq "" || [$c getWidth] < [$best getWidth] ||
        ([$c getWidth] == [$best getWidth] && [$c getName] < [$best getName])} {
      set best $c
    }
  }
  if {$best eq "" || [$best getName] eq [$m getName]} {
    return ""
  }
  return $best
}

proc plain_logic {inst} {
  set m [$inst getMaster]
  set name [$m getName]
  if {[$m isBlock] || [$m isSequential] || [string match ICG* $name]} {
    return 0
  }
  if {[string match clkbuf* [$inst getName]] || [string match input* [$inst getName]] ||
      [string match output* [$inst getName]]} {
    return 0
  }
  return 1
}

set changed [dict create]
set lines {}

# 1. Setup violations: twelve cells on the worst setup paths at the slow
#    corner that are not registers, clock cells or port buffers become the
#    smallest cell of the same function, in LVT.
set count 0
foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 500 \
    -endpoint_path_count 1] {
  if {$count >= 12} {
    break
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [dict exists $changed [$inst getName]] || ![plain_logic $inst]} {
      continue
    }
    set w [weakest $inst]
    if {$w ne ""} {
      lappend lines "eco_trial: setup path: [$inst getName] [[$inst getMaster] getName] -> [$w getName]"
      dict set changed [$inst getName] $w
      incr count
    }
  }
}

# 2. Capacitance and slew violations: the buffers that drive the three
#    data nets with the most pins become the delay cell HB1xp67, whose
#    capacitance limit is 23 fF.
set loads {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set n [llength [$net getITerms]]
  lappend loads [list $n $net]
}
set picked 0
foreach row [lsort -integer -decreasing -index 0 $loads] {
  if {$picked >= 3} {
    break
  }
  set net [lindex $row 1]
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} {
      continue
    }
    set inst [$it getInst]
    if {[dict exists $changed [$inst getName]] || ![plain_logic $inst] ||
        ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set w [$db findMaster HB1xp67_ASAP7_75t_L]
    if {[$w getWidth] <= [[$inst getMaster] getWidth]} {
      lappend lines "eco_trial: load [lindex $row 0] pins: [$inst getName] [[$inst getMaster] getName] -> [$w getName]"
      dict set changed [$inst getName] $w
      incr picked
    }
  }
}

# 3. Hold violations: twelve delay cells (HB*) that hold repair put on the
#    worst hold paths at the fast corner become SLVT BUFx2 cells, which are
#    far faster.
set fast [$db findMaster BUFx2_ASAP7_75t_SL]
set count 0
foreach path [find_timing_paths -corner ff -path_delay min -group_path_count 2000 \
    -endpoint_path_count 1] {
  if {$count >= 12} {
    break
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [dict exists $changed [$inst getName]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match HB* $name] && [$fast getWidth] <= [[$inst getMaster] getWidth]} {
      lappend lines "eco_trial: hold path: [$inst getName] $name -> [$fast getName]"
      dict set changed [$inst getName] $fast
      incr count
    }
  }
}

if {[dict size $changed] == 0} {
  error "eco_trial: no cell could be changed"
}

# Swap, then route the nets of the changed cells again and extract the
# copy, so that its wires and parasitics fit its cells.
global_route -start_incremental
set nets [dict create]
dict for {name master} $changed {
  set inst [$block findInst $name]
  $inst swapMaster $master
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 0
check_placement

foreach line $lines {
  puts $line
}
puts "eco_trial: [dict size $changed] cells changed, [dict size $nets] nets routed again"
write_db $trial/degraded.odb
mdaq_pnr::extract
write_spef $trial/degraded.spef
puts "eco_trial: done"
