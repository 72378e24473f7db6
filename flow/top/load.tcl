# Reads the libraries and views that every layout stage of mdaq_top needs.
# Sourced from the repository root after flow/top/config.tcl.
#
# The partition's abstract is build/lane/mdaq_lane.lef once the partition
# flow has written it, else the planning abstract. Its slow-corner timing
# view is read when it exists; without it, paths into and out of the
# partitions are not timed (each stage says so in its log).

proc mdaq_top_read_views {} {
  read_lef $::KIT_TECH_LEF
  foreach lef $::KIT_CELL_LEF {
    read_lef $lef
  }
  set lane_lef [mdaq_top_lane_lef]
  if {![file exists $lane_lef]} {
    error "load: no abstract of $::TOP_LANE_CELL: $lane_lef is missing"
  }
  puts "load: partition abstract $lane_lef"
  read_lef $lane_lef
  foreach lib $::TOP_LIBS_SS {
    read_liberty $lib
  }
  set lane_lib [dict get $::TOP_LANE_LIB_BUILT slow]
  if {[file exists $lane_lib]} {
    puts "load: partition timing view $lane_lib"
    read_liberty $lane_lib
  } else {
    puts "load: NOTE no timing view of $::TOP_LANE_CELL ($lane_lib is missing):\
      paths into and out of the partitions are not timed"
  }
}

# Reads the final layout for the timing of one corner (SS, TT or FF): the
# kit's and the partition's LEF, the kit's Liberty of that corner, the
# partition's timing view of the same corner
# (build/lane/views/mdaq_lane_CORNER.lib), then build/top/6_final.odb. The
# sessions after the final layout (final_corner.tcl, views.tcl,
# views_model.tcl) load one corner each, as sign-off times them.
proc mdaq_top_read_final {corner} {
  if {$corner ni {SS TT FF}} {
    error "load: the corner must be SS, TT or FF, not $corner"
  }
  read_lef $::KIT_TECH_LEF
  foreach lef $::KIT_CELL_LEF {
    read_lef $lef
  }
  read_lef [mdaq_top_lane_lef]
  foreach lib [set ::TOP_LIBS_$corner] {
    read_liberty $lib
  }
  read_liberty $::TOP_LANE_BUILD/views/mdaq_lane_$corner.lib
  read_db $::TOP_BUILD/6_final.odb
}

# Reads a mode's constraints again on the extracted wires, in the order in
# which sign-off reads them: parasitics first, so that the port budgets
# (at_mean_arrival) count from the register nearest the mean arrival of
# the extracted clock tree; then the parasitics once more, since a net's
# delay model, once timed, does not see a later set_load. Read before the
# parasitics, as the stages did up to release 1.0, the constraints took
# their reference from unannotated arrivals: a register 3 ps later at SS
# than sign-off's, which made the flow read the inputs into the
# partitions 3 ps better than sign-off did (runs/timing_port_reference.rst).
proc mdaq_top_constrain_extracted {sdc} {
  set ::clock_tree_built 1
  mdaq_pnr::extract
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  mdaq_pnr::extract
}

# The layer and via resistances of the platform (setRC.tcl), with M8 and M9
# given M7's figure per um of their minimum width; the tool's own drop
# analysis stops on a layer without resistance (PSM-0021).
proc mdaq_top_set_rc {} {
  source $::KIT_PLATFORM/setRC.tcl
  set_layer_rc -layer M8 -resistance 1.0025E-02 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 1.0025E-02 -capacitance 1.47030E-01
}

# Every supply pin of every cell and partition on VDD or VSS.
proc mdaq_top_connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# The partitions of the design, by lane index. The index of a partition is
# the bit of exs_valid that its exs_valid pin carries (the port reaches the
# partition's pin directly; ret0_valid now goes through the top's return
# register).
proc mdaq_top_lanes_by_index {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::TOP_LANE_CELL} {
      continue
    }
    set iterm [$inst findITerm exs_valid]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "load: [$inst getName] has no net on exs_valid"
    }
    set index ""
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[regexp {^exs_valid\[(\d+)\]$} [$bterm getName] -> index]} {
        break
      }
    }
    if {$index eq ""} {
      error "load: exs_valid of [$inst getName] reaches no port exs_valid\[L\]"
    }
    if {[dict exists $found $index]} {
      error "load: two partitions on exs_valid\[$index\]"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $::TOP_LANES} {
    error "load: [dict size $found] partitions found, LANES is $::TOP_LANES"
  }
  set out {}
  for {set l 0} {$l < $::TOP_LANES} {incr l} {
    if {![dict exists $found $l]} {
      error "load: no partition on exs_valid\[$l\]"
    }
    lappend out [dict get $found $l]
  }
  return $out
}

proc mdaq_top_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc mdaq_top_dbu {um} {
  return [expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Saves a stage: database and DEF.
proc mdaq_top_save {stem} {
  write_db $::TOP_BUILD/$stem.odb
  write_def $::TOP_BUILD/$stem.def
  puts "saved $::TOP_BUILD/$stem.odb and $::TOP_BUILD/$stem.def"
}

# Release 2.0: each port of PATTERNS (the return valids) feeds its clock-gate
# enables through a buffer of the size SIZE of their own, next to the
# port's input buffer (which keeps the port's other loads, the valid flop),
# and that buffer drives one buffer of the size EACH for every gate. The
# wire from the port, the common buffer and the net behind it are kept as
# they are; hold repair may pad each gate's own net and the valid flop's
# branch, each by what it needs: the nine gates of a stream were clocked up
# to 57 ps apart at SS (lane 0 in one run), so that a pad shared by all of
# them cost the earliest gate's setup what the latest gate's hold needed (runs/release_2_0.rst,
# "Return valids"). The gates take the cell GATE. Returns the number of
# gates.
proc mdaq_top_ret_valid_buffers {patterns size each gate} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $size]
  set each_master [[ord::get_db] findMaster $each]
  set gate_master [[ord::get_db] findMaster $gate]
  set done 0
  foreach port [get_ports $patterns] {
    set pname [get_full_name $port]
    set bterm [$block findBTerm $pname]
    set net [$bterm getNet]
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} {
        lappend loads $it
      }
    }
    if {[llength $loads] != 1} {
      error "load: port $pname drives [llength $loads] pins, not one input buffer"
    }
    set buf [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buf getMaster] getName]]} {
      error "load: port $pname drives [$buf getName], not a buffer"
    }
    set mid [[$buf findITerm Y] getNet]
    set enables {}
    foreach it [$mid getITerms] {
      if {[$it isInputSignal] && [[$it getMTerm] getName] eq "ENA"} {
        lappend enables $it
      }
    }
    if {[llength $enables] == 0 || [llength $enables] == [llength [$mid getITerms]] - 1} {
      error "load: port $pname does not reach both clock-gate enables and other loads through [$buf getName]"
    }
    set stem "ret_valid_gates_[regsub -all {[^A-Za-z0-9]} $pname _]"
    set first [odb::dbInst_create $block $master $stem]
    set between [odb::dbNet_create $block ${stem}_out]
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $between
    set k 0
    foreach it $enables {
      set name "ret_valid_gate_[regsub -all {[^A-Za-z0-9]} $pname _]_$k"
      set drv [odb::dbInst_create $block $each_master $name]
      set out [odb::dbNet_create $block ${name}_out]
      [$drv findITerm A] connect $between
      [$drv findITerm Y] connect $out
      $it disconnect
      $it connect $out
      [$it getInst] swapMaster $gate_master
      # Next to its gate, so that the gates' common net fans out as the
      # port's net did and each gate's own net stays short. Left free for
      # the repairs' sizes (the ECO stage's sizes take single-load buffers
      # on a failing path): held, it kept lane 0's earliest gate at +13.2 ps
      # of setup in the release run of a0a06d0.
      $drv setLocation {*}[[$it getInst] getLocation]
      $drv setPlacementStatus PLACED
      incr k
      incr done
    }
    $first setLocation {*}[$buf getLocation]
    $first setPlacementStatus PLACED
    $first setDoNotTouch 1
    $net setDoNotTouch 1
    $between setDoNotTouch 1
  }
  if {$done == 0} {
    error "load: no port matches $patterns"
  }
  return $done
}

# Release 2.0: the clock gates behind the return valids' own drivers
# (mdaq_top_ret_valid_buffers) take the cell GATE again: the tree builder
# sizes clock gates and put 78 of the 144 back to the LVT cell in the first
# run that swapped them at placement. Returns the number of gates.
proc mdaq_top_ret_valid_gates {gate} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate]
  set n 0
  foreach inst [$block getInsts] {
    if {![string match ret_valid_gate_* [$inst getName]] || [string match ret_valid_gates_* [$inst getName]]} {
      continue
    }
    foreach it [[[$inst findITerm Y] getNet] getITerms] {
      if {[$it isInputSignal] && [[$it getMTerm] getName] eq "ENA"} {
        [$it getInst] swapMaster $gate_master
        incr n
      }
    }
  }
  if {$n == 0} {
    error "load: no clock gate behind a return valid's driver"
  }
  return $n
}
