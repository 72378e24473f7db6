# =============================================================================
# flow/top/eco2.tcl: functional ECO 2 of the top, in place
# =============================================================================

source flow/top/config.tcl
source flow/top/late.tcl
source flow/top/load.tcl
source flow/top/scan.tcl
source flow/top/report.tcl
source flow/top/report_late.tcl
source flow/top/eco2_lib.tcl

set start $::env(MDAQ_ECO2_START)
set out $TOP_BUILD
set rpt $out/reports/eco2
file mkdir $out/reports
set_thread_count $TOP_THREADS
set ECO2_PREFIX eco2_
set ECO2_FILL_PREFIX ECO2_FILLER_
set ECO2_HOLD_MARGIN 0.0
set ECO2_DENSITY 0.75

source $out/eco2_plan.tcl

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEF {
  read_lef $lef
}
read_lef [mdaq_top_lane_lef]
source flow/top/corners.tcl
read_db $start/6_final.odb
set ::MDAQ_SCAN_FREE 1
mdaq_top_set_rc
set_dont_use $TOP_DONT_USE
set_routing_layers -signal ${TOP_MIN_LAYER}-${TOP_MAX_LAYER} -clock $TOP_CLOCK_LAYERS

set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------- helpers

# A name of the plan (synthesis form) as the database holds it.
proc eco2_layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The name that a new cell of the plan gets: registers keep the synthesis
# name, which the register-by-register checks follow; logic and clock gates
# take the prefix, since the synthesis numbers them anew.
proc eco2_cell_name {name master} {
  if {[regexp {^(DFF|SDF)} $master]} {
    return [eco2_layout_name $name]
  }
  return "$::ECO2_PREFIX[regsub -all {[^A-Za-z0-9_]} $name _]"
}

proc eco2_find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco2_layout_name $name]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco2: no cell $name in the layout"
  }
  return $inst
}

# The net of a reference of the plan: {new N}, {port P}, {pin INST PIN}.
proc eco2_net {ref} {
  global eco2_new_nets eco2_new_cell
  set block [ord::get_db_block]
  lassign $ref kind a b
  switch -- $kind {
    new {
      if {![dict exists $eco2_new_nets $a]} {
        set net [odb::dbNet_create $block "$::ECO2_PREFIX[regsub -all {[^A-Za-z0-9_]} $a _]"]
        dict set eco2_new_nets $a $net
      }
      return [dict get $eco2_new_nets $a]
    }
    port {
      set bt [$block findBTerm $a]
      if {$bt eq "NULL" || $bt eq ""} {
        error "eco2: no port $a"
      }
      return [$bt getNet]
    }
    pin {
      if {[string match eco2:* $a]} {
        set inst [dict get $eco2_new_cell [string range $a 5 end]]
      } else {
        set inst [eco2_find_inst $a]
      }
      set it [$inst findITerm $b]
      if {$it eq "NULL" || $it eq ""} {
        error "eco2: [$inst getName] has no pin $b"
      }
      set net [$it getNet]
      if {$net eq "NULL" || $net eq ""} {
        if {[string match eco2:* $a]} {
          set net [odb::dbNet_create $block "$::ECO2_PREFIX[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$b"]
          $it connect $net
        } else {
          error "eco2: [$inst getName]/$b is on no net"
        }
      }
      return $net
    }
  }
  error "eco2: cannot read the reference $ref"
}

# A register input that the new logic ties straight to an input port takes
# the port's signal behind the input buffer and the hold buffers that the
# start put on it, as the start's own loads of the port did: with no logic
# between, the path from the port meets hold only through them. Called
# before the logic that the edit leaves without load is removed.
proc eco2_hold_chain_end {net} {
  while {1} {
    set next ""
    foreach it [$net getITerms] {
      set inst [$it getInst]
      if {[$it isInputSignal] && [regexp {^(hold|input)[0-9]} [$inst getName]]
          && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        break
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc eco2_register_input {inst pin ref net} {
  if {[lindex $ref 0] eq "port" && $pin eq "D" && [[$inst getMaster] isSequential]} {
    incr ::eco2_port_loads
    return [eco2_hold_chain_end $net]
  }
  return $net
}

# Clock nets below a clock gate's output, through the clock tree's buffers
# and inverters, that drive a register or a gate: {net x y} each.
proc eco2_gate_leaves {root} {
  set nets [list $root]
  set leaves {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set sinks 0
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} {
        continue
      }
      set inst [$it getInst]
      set m [[$inst getMaster] getName]
      if {[[$it getMTerm] getName] eq "CLK"} {
        incr sinks
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $m]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$sinks > 0} {
      set drv ""
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set drv [$it getInst]
        }
      }
      lassign [eco2_xy $drv] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

proc eco2_nearest {items x y} {
  set best ""
  set dbest 0
  foreach item $items {
    lassign $item obj ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $d < $dbest} {
      set best $obj
      set dbest $d
    }
  }
  return $best
}

# The nearest of ITEMS ({net x y} each) whose net has room for one more
# sink in the dict ROOM (net name -> sinks it may still take); takes that
# room. An error when no net has room.
proc eco2_nearest_room {items x y room_var} {
  upvar $room_var room
  set open {}
  foreach item $items {
    if {[dict get $room [[lindex $item 0] getName]] > 0} {
      lappend open $item
    }
  }
  if {[llength $open] == 0} {
    error "eco2: no clock net of [llength $items] has room for another clock gate"
  }
  set net [eco2_nearest $open $x $y]
  dict incr room [$net getName] -1
  return $net
}

# Figures of the design as timed now.
proc eco2_worst {scene side} {
  set worst 1e9
  foreach p [find_timing_paths -scene $scene -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $p slack])}]
  }
  return $worst
}

proc eco2_figures {} {
  set setup [eco2_worst ss max]
  set hold [expr {min([eco2_worst ss min], [eco2_worst tt min], [eco2_worst ff min])}]
  set setup_ends [llength [find_timing_paths -scene ss -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  set hold_ends 0
  foreach scene {ss tt ff} {
    incr hold_ends [llength [find_timing_paths -scene $scene -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  }
  return [list $setup $hold $setup_ends $hold_ends \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc eco2_figure_text {f} {
  lassign $f setup hold setup_ends hold_ends slew cap fanout
  return [format "setup_wns_ss_ps %.1f; hold_wns_ps %.1f; setup_ends_under_0 %d;\
    hold_ends_under_0 %d; slew_violations %d; cap_violations %d; fanout_violations %d" \
    $setup $hold $setup_ends $hold_ends $slew $cap $fanout]
}

# ---------------------------------------------------------------- the start

set was_master [dict create]
set was_place [dict create]
foreach inst [$block getInsts] {
  dict set was_master [$inst getName] [[$inst getMaster] getName]
  dict set was_place [$inst getName] [$inst getLocation]
}
set was_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set was_pins [$net getName] [eco2_net_pins $net]
  }
}
# Constraints on the extracted wires, in sign-off's order (flow/top/load.tcl).
mdaq_top_constrain_extracted $TOP_SDC
set before [eco2_figures]
puts "eco2: start: [eco2_figure_text $before]"
set summary [list "start $start/6_final.odb" "plan_changed_points $eco2_changed_points" \
  "start_figures [eco2_figure_text $before]"]
set changes {}

global_route -start_incremental
# The fillers leave, their names, masters and places kept; those that no
# cell covers at the end come back as they were.
set eco2_fillers [eco2_take_fillers $block]

# ---------------------------------------------------------------- edit
# New cells, at the origin until placed.
set eco2_new_nets [dict create]
set eco2_new_cell [dict create]
set eco2_new_cell_names [dict create]
set twin [dict create {*}$TOP_SCAN_MAP]
foreach entry $eco2_cells {
  lassign $entry name master
  if {[dict exists $twin $master]} {
    set master [dict get $twin $master]
  }
  set m [$db findMaster $master]
  if {$m eq "NULL" || $m eq ""} {
    error "eco2: no master $master"
  }
  set lname [eco2_cell_name $name $master]
  if {[$block findInst $lname] ne "NULL"} {
    error "eco2: $lname is in the start already"
  }
  set inst [odb::dbInst_create $block $m $lname]
  dict set eco2_new_cell $name $inst
  dict set eco2_new_cell_names $lname 1
  lappend changes "new cell $lname $master"
}

# Their pins: every output first, so that an input that reads a new
# register finds the register's output net (connected the other way round,
# a new net for the input would stay without a driver).
set eco2_port_loads 0
foreach side {out in} {
  foreach entry $eco2_pins {
    lassign $entry name pin dir ref
    if {$dir ne $side} {
      continue
    }
    set inst [dict get $eco2_new_cell $name]
    set it [$inst findITerm $pin]
    if {$it eq "NULL" || $it eq ""} {
      error "eco2: [$inst getName] has no pin $pin"
    }
    if {$dir eq "out"} {
      set net [eco2_net [list new $ref]]
    } else {
      set net [eco2_register_input $inst $pin $ref [eco2_net $ref]]
    }
    $it connect $net
  }
}

# The changed points of the start take the new logic's nets.
foreach entry $eco2_points {
  lassign $entry name pin ref
  set inst [eco2_find_inst $name]
  set it [$inst findITerm $pin]
  set net [eco2_register_input $inst $pin $ref [eco2_net $ref]]
  $it disconnect
  $it connect $net
  lappend changes "input $name/$pin now from [$net getName]"
}

# Scan: each register that the ECO removes leaves its chain; the chain's
# next stage takes the register's own scan input.
proc eco2_scan_only {net} {
  foreach bt [$net getBTerms] {
    if {![string match scan_out* [$bt getName]]} {
      return 0
    }
  }
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    set pin [[$it getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $m]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $m]} {
      set y [[$inst findITerm Y] getNet]
      if {$y ne "NULL" && $y ne "" && [eco2_scan_only $y]} {
        continue
      }
    }
    return 0
  }
  return 1
}

# The pin that carries a register's chain on from its QN net: the scan
# input of the next register, or the input of the highest buffer below the
# net that serves the chain alone (a hold buffer of the scan path, or the
# buffer of a scan output port).
proc eco2_scan_next_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    set pin [[$it getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $m]} {
      lappend pins $it
    } elseif {[regexp {^(BUF|HB)} $m]} {
      set y [[$inst findITerm Y] getNet]
      if {$y eq "NULL" || $y eq ""} {
        continue
      }
      set below [eco2_scan_next_pins $y]
      if {[llength $below] == 0} {
        continue
      }
      if {[eco2_scan_only $y]} {
        lappend pins $it
      } else {
        set pins [concat $pins $below]
      }
    }
  }
  foreach bt [$net getBTerms] {
    if {[string match scan_out* [$bt getName]]} {
      lappend pins $bt
    }
  }
  return $pins
}

set removed_regs 0
foreach name $eco2_remove_registers {
  set inst [eco2_find_inst $name]
  set si [[$inst findITerm SI] getNet]
  set qn [[$inst findITerm QN] getNet]
  foreach p [eco2_scan_next_pins $qn] {
    $p disconnect
    $p connect $si
  }
  lappend changes "removed register $name"
  odb::dbInst_destroy $inst
  incr removed_regs
}
foreach name $eco2_remove_gates {
  set inst [eco2_find_inst $name]
  lappend changes "removed clock gate $name"
  odb::dbInst_destroy $inst
}

# Logic that drives nothing any more goes, down its cones, with the clock
# buffers that feed no sink.
set swept 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m getType] ne "CORE" || [eco2_is_filler $inst]} {
      continue
    }
    if {[string match TAPCELL* [$m getName]]} {
      continue
    }
    set outs 0
    set used 0
    foreach it [$inst getITerms] {
      if {![$it isOutputSignal]} {
        continue
      }
      incr outs
      set net [$it getNet]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr used
        continue
      }
      foreach o [$net getITerms] {
        if {[$o isInputSignal]} {
          incr used
          break
        }
      }
    }
    if {$outs > 0 && $used == 0 && ![$m isSequential]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    if {[dict exists $was_master [$inst getName]]} {
      lappend changes "removed [$inst getName] [[$inst getMaster] getName] (drives nothing)"
      incr swept
    }
    odb::dbInst_destroy $inst
  }
}
# Nets left with no pin go.
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
lappend summary "register_inputs_behind_port_hold_buffers $eco2_port_loads" "removed_registers $removed_regs" "removed_gates [llength $eco2_remove_gates]" \
  "removed_logic $swept"

# ---------------------------------------------------------------- place
# Each new cell starts at the mean place of the cells of the start that
# share its nets; cells that reach only new cells take the mean of those,
# in rounds.
set new_insts [dict values $eco2_new_cell]
set pos [dict create]
foreach inst $new_insts {
  dict set pos [$inst getName] {}
}
for {set round 0} {$round < 12} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach o [$net getITerms] {
        set other [$o getInst]
        if {$other eq $inst} {
          continue
        }
        set oname [$other getName]
        if {[dict exists $pos $oname]} {
          set p [dict get $pos $oname]
          if {$p eq ""} {
            continue
          }
          lassign $p x y
        } else {
          lassign [eco2_xy $other] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n > 0} {
      dict set next [$inst getName] [list [expr {$sx / $n}] [expr {$sy / $n}]]
    } else {
      dict set next [$inst getName] [dict get $pos [$inst getName]]
    }
  }
  set pos $next
}
set core [$block getCoreArea]
foreach inst $new_insts {
  set p [dict get $pos [$inst getName]]
  if {$p eq ""} {
    error "eco2: [$inst getName] has no neighbour to be placed by"
  }
  lassign $p x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# The new cells are spread where the strip has room, every cell of the
# start held: near the compare logic the strip is up to 85% full
# (runs/eco2_decision_queue.rst, "Placement"), and cells put on the nearest
# free sites there left the router short of tracks.
set held [eco2_hold_start $block $was_master]
mdaq_pnr::global_place 1 -incremental -density $ECO2_DENSITY -routability_driven -timing_driven
detailed_placement
eco2_free_start $held

# A new clock gate stands at the centre of the registers that it gates, so
# that its buffer's wires to them stay short: placed by their logic alone,
# the gates left the new registers' clock 70 to 100 ps behind their
# neighbours' (runs/eco2_decision_queue.rst).
set gate_sinks [dict create]
foreach entry $eco2_clocks {
  lassign $entry name kind src
  if {$kind eq "newgate"} {
    lassign [eco2_xy [dict get $eco2_new_cell $name]] x y
    dict lappend gate_sinks $src [list $x $y]
  }
}
dict for {gname points} $gate_sinks {
  set sx 0
  set sy 0
  foreach pt $points {
    lassign $pt x y
    incr sx $x
    incr sy $y
  }
  set g [dict get $eco2_new_cell $gname]
  $g setLocation [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# Clocks of the new registers and gates: the nearest leaf of their gate's
# tree in the start, or a new gate's output.
set gate_leaves [dict create]
set leaf_room [dict create]
foreach entry $eco2_clocks {
  lassign $entry name kind src
  set inst [dict get $eco2_new_cell $name]
  lassign [eco2_xy $inst] x y
  switch -- $kind {
    gate {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        # A new clock gate hangs where the start's gates of the same tree
        # hang: on the clock input net of the nearest of them that drives
        # no clock buffer (a buffer there would carry the new load down its
        # own tree) and that has room. A net has room while its sinks stay
        # within the most that the tree builder gave any such net of the
        # tree. The first build of release 1.3 hung 14 new gates on one net
        # of 6 sinks (69.8 ps of slew at SS); leaves of their own for the
        # new gates, tried next, needed up to three new buffers on one net
        # of the tree near them, which then reached 62 ps
        # (runs/release_1_3.rst).
        if {![dict exists $gate_leaves gates:$src]} {
          set root [[[eco2_find_inst $src] findITerm GCLK] getNet]
          set inputs {}
          set leaf_sinks [dict create]
          foreach item [eco2_gate_leaves $root] {
            set leaf [lindex $item 0]
            set sinks 0
            set buffers 0
            foreach it [$leaf getITerms] {
              if {[$it isInputSignal]} {
                incr sinks
                if {[regexp {^(BUF|INV|HB|CKINV)} [[[$it getInst] getMaster] getName]]} {
                  incr buffers
                }
              }
            }
            if {$buffers > 0} {
              continue
            }
            set gates {}
            foreach it [$leaf getITerms] {
              set g [$it getInst]
              if {[$it isInputSignal] && [[$it getMTerm] getName] eq "CLK"
                  && [string match ICG* [[$g getMaster] getName]]
                  && [dict exists $was_master [$g getName]]} {
                lassign [eco2_xy $g] gx gy
                lappend gates [list $leaf $gx $gy]
              }
            }
            if {[llength $gates] > 0} {
              lappend inputs {*}$gates
              dict set leaf_sinks [$leaf getName] $sinks
            }
          }
          if {[llength $inputs] == 0} {
            error "eco2: the tree of $src has no clock net of gates without a buffer"
          }
          set most [tcl::mathfunc::max {*}[dict values $leaf_sinks]]
          foreach {leaf_name leaf_count} $leaf_sinks {
            dict set leaf_room $leaf_name [expr {$most - $leaf_count}]
          }
          lappend summary "clock_gate_nets_of_${src} [dict size $leaf_sinks] most_sinks $most"
          dict set gate_leaves gates:$src $inputs
        }
        set net [eco2_nearest_room [dict get $gate_leaves gates:$src] $x $y leaf_room]
        lappend changes "clock of new gate $name from [$net getName]"
      } else {
        if {![dict exists $gate_leaves $src]} {
          dict set gate_leaves $src [eco2_gate_leaves [[[eco2_find_inst $src] findITerm GCLK] getNet]]
        }
        set net [eco2_nearest [dict get $gate_leaves $src] $x $y]
      }
    }
    port {
      if {![dict exists $gate_leaves port:$src]} {
        dict set gate_leaves port:$src [eco2_gate_leaves [[$block findBTerm $src] getNet]]
      }
      set net [eco2_nearest [dict get $gate_leaves port:$src] $x $y]
    }
    newgate {
      set g [dict get $eco2_new_cell $src]
      set net [[$g findITerm GCLK] getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "$ECO2_PREFIX[regsub -all {[^A-Za-z0-9_]} [$g getName] _]_gclk"]
        [$g findITerm GCLK] connect $net
      }
    }
  }
  [$inst findITerm CLK] connect $net
  $net setSigType CLOCK
}

# Each new clock gate drives its registers through one clock buffer at their
# centre, as each gate of the start does (the tree builder put a BUFx16f
# after every register-bank gate), so that their clock arrives with their
# neighbours'.
set ECO2_GATE_BUFFER BUFx16f_ASAP7_75t_L
set gate_buffers 0
foreach entry $eco2_cells {
  lassign $entry name master
  if {![string match ICG* $master]} {
    continue
  }
  set g [dict get $eco2_new_cell $name]
  set gclk [[$g findITerm GCLK] getNet]
  if {$gclk eq "NULL" || $gclk eq ""} {
    continue
  }
  set sinks {}
  set sx 0
  set sy 0
  foreach it [$gclk getITerms] {
    if {[$it isInputSignal]} {
      lappend sinks $it
      lassign [eco2_xy [$it getInst]] x y
      incr sx $x
      incr sy $y
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set buf [odb::dbInst_create $block [$db findMaster $ECO2_GATE_BUFFER] "[$g getName]_clkbuf"]
  set leaf [odb::dbNet_create $block "[$g getName]_leaf"]
  foreach it $sinks {
    $it disconnect
    $it connect $leaf
  }
  [$buf findITerm A] connect $gclk
  [$buf findITerm Y] connect $leaf
  $leaf setSigType CLOCK
  $buf setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
  $buf setPlacementStatus PLACED
  lappend new_insts $buf
  dict set eco2_new_cell_names [$buf getName] 1
  incr gate_buffers
}
lappend summary "clock_buffers_after_new_gates $gate_buffers"

# Scan enable and test enable from the nearest register or gate of the start.
set old_flops {}
set old_gates {}
foreach inst [$block getInsts] {
  if {[dict exists $was_master [$inst getName]]} {
    set m [[$inst getMaster] getName]
    if {[string match SDFH* $m]} {
      lassign [eco2_xy $inst] x y
      lappend old_flops [list $inst $x $y]
    } elseif {[string match ICG* $m]} {
      lassign [eco2_xy $inst] x y
      lappend old_gates [list $inst $x $y]
    }
  }
}
foreach inst $new_insts {
  set m [[$inst getMaster] getName]
  lassign [eco2_xy $inst] x y
  if {[string match SDFH* $m]} {
    set near [eco2_nearest $old_flops $x $y]
    [$inst findITerm SE] connect [[$near findITerm SE] getNet]
  } elseif {[string match ICG* $m]} {
    set near [eco2_nearest $old_gates $x $y]
    [$inst findITerm SE] connect [[$near findITerm SE] getNet]
  }
}
global_connect


# A new cell's input on a net of the start takes the nearest copy of that
# net behind the start's non-inverting buffers (not its hold buffers), so
# that the new loads share the buffer trees that the start built.
proc eco2_copies {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach it [[lindex $nets $i] getITerms] {
      if {![$it isInputSignal]} {
        continue
      }
      set inst [$it getInst]
      set m [[$inst getMaster] getName]
      if {[regexp {^BUFx} $m] && ![string match hold* [$inst getName]]} {
        set y [[$inst findITerm Y] getNet]
        if {$y ne "NULL" && $y ne "" && [llength [$y getBTerms]] == 0} {
          lappend nets $y
        }
      }
    }
  }
  set out {}
  foreach n $nets {
    foreach it [$n getITerms] {
      if {[$it isOutputSignal]} {
        lassign [eco2_xy [$it getInst]] x y
        lappend out [list $n $x $y]
      }
    }
    if {[llength [$n getBTerms]] > 0 && [llength $out] == 0} {
      lassign [[lindex [$n getBTerms] 0] getFirstPinLocation] ok x y
      lappend out [list $n $x $y]
    }
  }
  return $out
}

set copies [dict create]
set moved_loads 0
foreach inst $new_insts {
  lassign [eco2_xy $inst] x y
  foreach it [$inst getITerms] {
    if {![$it isInputSignal] || [[$it getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$it getNet]
    if {$net eq "NULL" || $net eq "" || ![dict exists $was_pins [$net getName]]} {
      continue
    }
    if {![dict exists $copies [$net getName]]} {
      dict set copies [$net getName] [eco2_copies $net]
    }
    set best [eco2_nearest [dict get $copies [$net getName]] $x $y]
    if {$best ne "" && $best ne $net} {
      $it disconnect
      $it connect $best
      incr moved_loads
    }
  }
}
lappend summary "new_inputs_on_nearer_buffer_copies $moved_loads"


# Slew, capacitance and fanout of the edited nets on estimated wires, the
# cells of the start held in place (their sizes may change), then legal
# sites for the buffers that repair added.
set held [eco2_hold_start $block $was_master]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
eco2_free_start $held

# Scan: the new registers form four runs, ordered by their clock (the leaf
# net of their gate) and then from west to east, so that neighbours on a run
# share a clock and need no hold delay between them. Run c joins core chain
# c after the register of that chain nearest to the run's first register.
proc eco2_chain {bit} {
  set block [ord::get_db_block]
  set net [mdaq_top_scan::through_buffer [[$block findBTerm "scan_in\[$bit\]"] getNet] fwd]
  set flops {}
  while {1} {
    set next [mdaq_top_scan::next_flop $net]
    if {$next eq ""} {
      break
    }
    lassign [eco2_xy $next] x y
    lappend flops [list $next $x $y]
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

set runs_in {}
foreach inst $new_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [eco2_xy $inst] x y
    lappend runs_in [list [[[$inst findITerm CLK] getNet] getName] $x $y $inst]
  }
}
set runs_in [lsort -index 0 [lsort -integer -index 1 $runs_in]]
set n_new [llength $runs_in]
set spliced 0
for {set c 0} {$c < 4} {incr c} {
  set part [lrange $runs_in [expr {($c * $n_new) / 4}] [expr {(($c + 1) * $n_new) / 4 - 1}]]
  if {[llength $part] == 0} {
    continue
  }
  lassign [lindex $part 0] clk x y
  set prev [eco2_nearest [eco2_chain [expr {8 * $TOP_LANES + $c}]] $x $y]
  set pq [[$prev findITerm QN] getNet]
  set next_pins [eco2_scan_next_pins $pq]
  foreach item $part {
    set inst [lindex $item 3]
    [$inst findITerm SI] connect $pq
    set pq [[$inst findITerm QN] getNet]
    incr spliced
  }
  foreach p $next_pins {
    $p disconnect
    $p connect $pq
  }
  lappend summary "scan_run_$c [llength $part] registers after [$prev getName]"
}
mdaq_top_scan::check $TOP_LANES 4
lappend summary "new_registers_on_chains $spliced"

mdaq_top_save eco2_1_place

# Global route of the edit, then timing repair, the cells of the start held
# in place: setup first, then hold where setup allows; the buffers get legal
# sites and their nets a global route. The nets that the edit left alone
# keep the start's extracted parasitics; the timer estimates the others
# from their placement.
set routed [eco2_global_route $block $was_pins -congestion_report_file $rpt.grt_congestion.rpt]
set f [eco2_figures]
puts "eco2: at the global route ([llength $routed] nets): [eco2_figure_text $f]"
lappend summary "global_route_figures [eco2_figure_text $f]"
# The ends that miss before repair, by register group and pin.
proc eco2_miss_groups {file} {
  set f [open $file w]
  foreach {scene side} {ss max ff min} {
    set groups [dict create]
    foreach p [find_timing_paths -scene $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set e [get_full_name [get_property $p endpoint]]
      regsub -all {\[[0-9]+\]} $e {[N]} k
      dict incr groups $k
      set sl [get_property $p slack]
      if {![info exists worst($k)] || $sl < $worst($k)} {
        set worst($k) $sl
      }
    }
    foreach {k v} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
      puts $f [format "%s %s %d %s worst %.1f" $scene $side $v $k $worst($k)]
    }
    array unset worst
  }
  close $f
}
eco2_miss_groups $rpt.grt_misses
foreach scene {ss tt ff} {
  puts "eco2: hold ends under 0 at $scene: [llength [find_timing_paths -scene $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]"
}
report_checks -path_delay min -scene ff -group_path_count 3 -fields {fanout cap slew} -digits 1 > $rpt.grt_hold_paths.rpt
set pins_grt [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_grt [$net getName] [eco2_net_pins $net]
  }
}
global_route -start_incremental
set held [eco2_hold_start $block $was_master]
repair_design
mdaq_pnr::repair_in_place -setup -setup_margin 0
mdaq_pnr::repair_hold_missed 0
detailed_placement
eco2_free_start $held
set routed [lsort -unique [concat $routed [eco2_global_route $block $pins_grt]]]
set f [eco2_figures]
puts "eco2: at the global route after repair ([llength $routed] nets): [eco2_figure_text $f]"
lappend summary "global_route_repaired_figures [eco2_figure_text $f]"
report_checks -path_delay max -scene ss -group_path_count 5 -fields {fanout cap slew} -digits 1 > $rpt.grt_paths.rpt
eco2_miss_groups $rpt.grt_repaired_misses

# A trial run may stop here.
if {[info exists ::env(MDAQ_ECO2_STOP)] && $::env(MDAQ_ECO2_STOP) eq "grt"} {
  mdaq_top_save eco2_grt
  exit 0
}
detailed_route -bottom_routing_layer $TOP_MIN_LAYER -top_routing_layer $TOP_MAX_LAYER -verbose 0
mdaq_top_constrain_extracted $TOP_SDC
mdaq_top_save eco2_2_route
set edited [eco2_figures]
puts "eco2: after the edit: [eco2_figure_text $edited]"
lappend summary "edit_figures [eco2_figure_text $edited]"

# ---------------------------------------------------------------- repair
set now $edited
set rerouted $routed
for {set round 1} {$round <= 2} {incr round} {
  lassign $now setup hold setup_ends hold_ends slew cap fanout
  if {$setup >= 0.0 && $hold >= 0.0 && $slew == 0 && $cap == 0 && $fanout == 0} {
    break
  }
  set pins_now [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_now [$net getName] [eco2_net_pins $net]
    }
  }
  # Design rules, setup (2 ps in hand for the wires to come) and hold
  # (ends that miss only), the start's cells held; then the touched nets
  # are routed again. The router's own routed-repair command padded 11
  # ends that miss hold by at most 14 ps with 4,166 buffers in a trial
  # (runs/eco2_decision_queue.rst), so it is not used here.
  set held [eco2_hold_start $block $was_master]
  global_route -start_incremental
  if {$slew > 0 || $cap > 0 || $fanout > 0} {
    repair_design
    lappend summary "round $round: repair_design"
  }
  if {$setup < 0.0} {
    mdaq_pnr::repair_in_place -setup -setup_margin 2
    lappend summary "round $round: setup repair"
  }
  if {$hold < 0.0} {
    mdaq_pnr::repair_hold_missed $ECO2_HOLD_MARGIN
    lappend summary "round $round: hold repair"
  }
  detailed_placement
  eco2_free_start $held
  set rerouted [lsort -unique [concat $rerouted [eco2_route $block $pins_now]]]
  set now [eco2_figures]
  puts "eco2: after round $round: [eco2_figure_text $now]"
  lappend summary "round_${round}_figures [eco2_figure_text $now]"
}

# ---------------------------------------------------------------- trunk
# A clock trunk net that reaches a sink more than ECO2_TRUNK_REACH from its
# driver gets a repeater of the driver's master for that sink, at the point
# of the net's longest wire segment nearest to the middle between them. In
# the top this is the trunk's branch to the strip's own tree (126 um, a
# wire made long on purpose by the clock stage to delay that branch): its
# far end read 56.7 ps of slew at SS in release 1.2 and 60.7 ps to 64.2 ps
# with ECO 2's wires near it, against the 60 ps limit; with the repeater
# 25.6 ps in a trial (runs/release_1_3.rst). The repeater adds delay to
# the branch, so the delay buffer behind the far sink (the trunk's cell
# between it and the first cell of the tree below) is replaced by a new
# cell of the buffer master, or left out with the far sink resized, so
# that the arrival at that tree's first output comes nearest to what it was
# before the edit. The trunk's cells and nets are
# marked dont_touch by the clock stage; the ones edited here are freed for
# the edit and marked again after it.
set ECO2_TRUNK_REACH [expr {100 * [$block getDbUnitsPerMicron]}]
set ECO2_TRUNK_DELAYS {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc eco2_is_trunk {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq "clk_trunk"}]
}
set trunk_edits {}
foreach net [$block getNets] {
  if {![eco2_is_trunk $net]} {
    continue
  }
  set drv [[$net getFirstDriverTerm] getInst]
  lassign [eco2_xy $drv] dx dy
  set far ""
  set reach 0
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      lassign [eco2_xy [$it getInst]] x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $reach} {
        set reach $d
        set far $it
      }
    }
  }
  if {$reach > $ECO2_TRUNK_REACH} {
    lappend trunk_edits [list $net $drv $far]
  }
}
foreach edit $trunk_edits {
  lassign $edit net drv far
  set far_inst [$far getInst]
  # The delay buffer behind the far sink (the last buffer of the trunk,
  # one whose output net is the trunk's) and the tree input behind it.
  set delay ""
  set target ""
  set below [[$far_inst findITerm Y] getNet]
  while {$target eq ""} {
    set sinks {}
    foreach it [$below getITerms] {
      if {[$it isInputSignal]} {
        lappend sinks $it
      }
    }
    if {[llength $sinks] != 1} {
      error "eco2: the trunk behind [$far_inst getName] fans out before a tree starts"
    }
    set it [lindex $sinks 0]
    set next [$it getInst]
    set next_out [$next findITerm Y]
    if {[regexp {^BUF} [[$next getMaster] getName]] && $next_out ne "NULL" && [eco2_is_trunk [$next_out getNet]]} {
      set delay $next
      set below [$next_out getNet]
    } else {
      set target $it
    }
  }
  if {$delay eq ""} {
    error "eco2: no delay buffer of the trunk behind [$far_inst getName]"
  }
  # The arrival is read at the tree's first output, which also takes in
  # the slew at its input: matched at that cell's input in a trial, the
  # paths from ports to the partitions lost up to 14 ps of setup slack,
  # since the ports' budgets count from the mean clock arrival at the
  # strip's registers (runs/release_1_3.rst).
  set target_out [[$target getInst] getFirstOutput]
  if {$target_out eq "NULL" || $target_out eq ""} {
    error "eco2: the tree's first cell [[$target getInst] getName] has no output"
  }
  set target_pin "[[$target getInst] getName]/[[$target_out getMTerm] getName]"
  set arrival_before [get_property [get_pins $target_pin] arrival_max_rise]
  # The point: on the longest wire segment, nearest to the middle.
  lassign [eco2_xy $drv] dx dy
  lassign [eco2_xy $far_inst] fx fy
  set mx [expr {($dx + $fx) / 2}]
  set my [expr {($dy + $fy) / 2}]
  set it [odb::dbWireShapeItr]
  $it begin [$net getWire]
  set shape [odb::dbShape]
  set longest 0
  while {[$it next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set len [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    if {$len > $longest} {
      set longest $len
      set px [expr {min(max($mx, [$shape xMin]), [$shape xMax])}]
      set py [expr {min(max($my, [$shape yMin]), [$shape yMax])}]
    }
  }
  set pins_before [eco2_pins_now $block]
  global_route -start_incremental
  foreach obj [list $net $far_inst $delay [[$delay findITerm A] getNet] [[$delay findITerm Y] getNet]] {
    $obj setDoNotTouch 0
  }
  set rep [odb::dbInst_create $block [$drv getMaster] "${ECO2_PREFIX}trunk_repeater_[llength $changes]"]
  set rep_net [odb::dbNet_create $block "[$rep getName]_net"]
  $rep_net setSigType CLOCK
  $rep_net setNonDefaultRule [$net getNonDefaultRule]
  $far disconnect
  $far connect $rep_net
  [$rep findITerm A] connect $net
  [$rep findITerm Y] connect $rep_net
  $rep setLocation $px $py
  $rep setPlacementStatus PLACED
  dict set eco2_new_cell_names [$rep getName] 1
  # The delay buffer: a new cell in its place, first of its own master.
  set din [[$delay findITerm A] getNet]
  set dout [[$delay findITerm Y] getNet]
  set dloc [$delay getLocation]
  set dmaster [[$delay getMaster] getName]
  set dname [$delay getName]
  odb::dbInst_destroy $delay
  set newdelay [odb::dbInst_create $block [$db findMaster $dmaster] "${ECO2_PREFIX}trunk_delay_[llength $changes]"]
  [$newdelay findITerm A] connect $din
  [$newdelay findITerm Y] connect $dout
  $newdelay setLocation {*}$dloc
  $newdelay setPlacementStatus PLACED
  dict set eco2_new_cell_names [$newdelay getName] 1
  set held [eco2_hold_start $block $was_master]
  detailed_placement
  eco2_free_start $held
  set rerouted [lsort -unique [concat $rerouted [eco2_route $block $pins_before]]]
  # Choices for the branch's delay: the new delay buffer of each master,
  # or no delay buffer and the far sink of each master no wider than its
  # own (it stays where it is); the one nearest the arrival before wins.
  set trunk_name [$net getName]
  set rep_name [$rep getName]
  set rep_net_name [$rep_net getName]
  set delay_name [$newdelay getName]
  set din_name [$din getName]
  set dout_name [$dout getName]
  set far_name [$far_inst getName]
  set far_master [[$far_inst getMaster] getName]
  set far_width [[$far_inst getMaster] getWidth]
  set target_inst [[$target getInst] getName]
  set target_term [[$target getMTerm] getName]
  set keep_best ""
  foreach m $ECO2_TRUNK_DELAYS {
    replace_cell $delay_name $m
    set a [get_property [get_pins $target_pin] arrival_max_rise]
    puts [format "eco2: trunk delay %s: arrival at %s %.2f ps (before the edit %.2f)" $m $target_pin $a $arrival_before]
    if {$keep_best eq "" || abs($a - $arrival_before) < $keep_gap} {
      set keep_best $m
      set keep_gap [expr {abs($a - $arrival_before)}]
    }
  }
  replace_cell $delay_name $dmaster
  proc eco2_trunk_merge {block delay_name dout_name din_name target_inst target_term} {
    set t [[$block findInst $target_inst] findITerm $target_term]
    $t disconnect
    $t connect [$block findNet $din_name]
    odb::dbInst_destroy [$block findInst $delay_name]
    odb::dbNet_destroy [$block findNet $dout_name]
  }
  begin_trial
  set pins_trial [eco2_pins_now $block]
  global_route -start_incremental
  eco2_trunk_merge $block $delay_name $dout_name $din_name $target_inst $target_term
  eco2_route $block $pins_trial
  set merge_best ""
  foreach m $ECO2_TRUNK_DELAYS {
    if {[[$db findMaster $m] getWidth] > $far_width} {
      continue
    }
    replace_cell $far_name $m
    set a [get_property [get_pins $target_pin] arrival_max_rise]
    puts [format "eco2: no trunk delay, far sink %s: arrival at %s %.2f ps (before the edit %.2f)" $m $target_pin $a $arrival_before]
    if {$merge_best eq "" || abs($a - $arrival_before) < $merge_gap} {
      set merge_best $m
      set merge_gap [expr {abs($a - $arrival_before)}]
    }
  }
  end_trial -undo
  set pins_before [eco2_pins_now $block]
  global_route -start_incremental
  if {$merge_best ne "" && $merge_gap < $keep_gap} {
    eco2_trunk_merge $block $delay_name $dout_name $din_name $target_inst $target_term
    replace_cell $far_name $merge_best
    set choice "delay buffer $dname ($dmaster) removed; $far_name $far_master -> $merge_best"
  } else {
    replace_cell $delay_name $keep_best
    set choice "delay buffer $dname ($dmaster) replaced by $delay_name ($keep_best)"
    dict set eco2_new_cell_names $delay_name 1
  }
  if {[$block findInst $delay_name] eq "NULL"} {
    dict unset eco2_new_cell_names $delay_name
  }
  set held [eco2_hold_start $block $was_master]
  detailed_placement
  eco2_free_start $held
  set rerouted [lsort -unique [concat $rerouted [eco2_route $block $pins_before]]]
  set arrival_after [get_property [get_pins $target_pin] arrival_max_rise]
  foreach name [list $din_name $trunk_name $rep_net_name] {
    [$block findNet $name] setDoNotTouch 1
  }
  foreach name [list $rep_name $far_name $delay_name] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  set rep [$block findInst $rep_name]
  lappend changes "trunk repeater $rep_name ([[$rep getMaster] getName]) for $far_name at [$rep getLocation]; $choice"
  lappend summary [format "trunk_repeater %s for %s: %s; arrival at %s %.2f ps, before %.2f ps" \
    $rep_name $far_name $choice $target_pin $arrival_after $arrival_before]
  puts "eco2: [lindex $summary end]"
}
set now [eco2_figures]
puts "eco2: after the trunk's repeaters: [eco2_figure_text $now]"
lappend summary "trunk_figures [eco2_figure_text $now]"

# ---------------------------------------------------------------- fill
foreach name [eco2_restore_fillers $block $eco2_fillers $was_master $was_place $ECO2_FILL_PREFIX] {
  lappend changes "removed filler $name (a new or changed cell stands there)"
}
eco2_finish $rpt eco2

# ---------------------------------------------------------------- figures
lassign [eco2_count $block $was_master $was_place $ECO2_FILL_PREFIX $eco2_new_cell_names changes] \
  added added_fill removed resized moved
foreach name $rerouted {
  lappend changes "routed $name"
}
lappend summary "cells_added $added (logic and registers; and $added_fill new fillers)" \
  "cells_removed $removed (logic, registers and fillers)" "cells_resized $resized" \
  "cells_moved [llength $moved]" "nets_routed [llength $rerouted]"
puts "eco2: $added cells added, $added_fill fillers added, $removed cells removed, $resized resized,\
  [llength $moved] moved; [llength $rerouted] nets routed"
if {[llength $moved] > 0} {
  error "eco2: [llength $moved] cells of the start moved: [join [lrange $moved 0 9] {, }]"
}
eco2_write_start $out/eco2_start.tsv $was_master $was_place
set f [open $out/eco2_new_cells.txt w]
puts $f [join [dict keys $eco2_new_cell_names] \n]
close $f
set f [open $out/eco2_routed.txt w]
puts $f [join $rerouted \n]
close $f

mdaq_top_save eco2_3_edit
mdaq_top_save 5_4_eco
mdaq_top_constrain_extracted $TOP_SDC
set after [eco2_figures]
puts "eco2: final: [eco2_figure_text $after]"
lappend summary "final_figures [eco2_figure_text $after]"
set f [open $rpt.summary w]
puts $f [join $summary \n]
close $f
set f [open $rpt.changes w]
puts $f [join $changes \n]
close $f
mdaq_top_report::paths $rpt.paths 20
puts "eco2: done"
