# Placement regions of the top's units, from the data flow (doc/plan.rst,
# sections 3.1 and 9.2). Each unit has a planned box in the strip above the
# partitions:
#
#   west end      mdaq_cmd_in, mdaq_range_check (the command path and the
#                 loop that pipelining cannot break), mdaq_ahb_regs,
#                 mdaq_cdc, mdaq_rst: next to the command and AHB-Lite pins
#   west third    mdaq_issue, mdaq_req_out, mdaq_counters and the issue
#                 clock gate: next to the request pins
#   centre        mdaq_rcrd: next to the rcrd_ pins
#   over lane L   the return registers of lane L (mdaq_top g_ret[L]), in a
#                 band of TOP_FENCE_RET um along the top of the strip under
#                 the ret ports; the last alc_ stage of lane L (mdaq_pipe
#                 g_alc[L]); stage
#                 1 of its rel_ and evt_ stages (g_rel[L] index 0) is
#                 measured against the lane but fenced only with
#                 TOP_FENCE_REL0 (config.tcl)
#   along strip   the later rel_/evt_ stages of lane L, spread evenly from
#                 over lane L to the west third; the alc_ trunk stages,
#                 spread evenly from the west third to the last lane
#
# apply turns the boxes into fences for global placement (a region and a
# group each, with the unit's registers, the clock gates that clock only
# them and the logic of their cones); release removes them before repair,
# so that repair buffers and legalization work freely around the placed
# units. report measures each unit against its box after placement. A
# pattern that matches no register fails the script, so the table stays
# true to the netlist.

namespace eval mdaq_top_regions {
  variable table {}

  # Register instances whose names (escapes removed) match the regexp.
  proc match {re} {
    set out {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      if {[regexp -- $re [string map {\\ {}} [$inst getName]]]} {
        lappend out $inst
      }
    }
    return $out
  }

  # One region: name, regexp of its registers, x range in um, and whether
  # placement fences it (1) or the report only measures it (0).
  proc add {name re x0 x1 {fence 1}} {
    variable table
    lappend table [list $name $re $x0 $x1 $fence]
  }

  # Regexp of the registers of stage k of lane l's rel_ and evt_ stages in
  # mdaq_pipe (stages in all): r_en[k] (k >= 1) and the bits of stage k in
  # the packed arrays r_st and e_st. A flop carries the array's flat bit
  # index, stage k holding bits k*W to k*W+W-1, where W is the array's
  # highest index plus one over the stages.
  proc stage_re {l k stages} {
    set pre "^u_pipe\\.g_rel\\\[$l\\\]\\."
    set alts {}
    foreach name {r_st e_st} {
      set top -1
      foreach inst [match "${pre}${name}\\\[\\d+\\\]"] {
        regexp "${name}\\\[(\\d+)\\\]" [string map {\\ {}} [$inst getName]] -> bit
        set top [expr {max($top, $bit)}]
      }
      if {$top < 0 || ($top + 1) % $stages != 0} {
        error "regions: g_rel\[$l\].$name ends at bit $top, not a whole number of $stages stages"
      }
      set w [expr {($top + 1) / $stages}]
      set bits {}
      for {set b [expr {$k * $w}]} {$b < ($k + 1) * $w} {incr b} {
        lappend bits $b
      }
      lappend alts "${name}\\\[([join $bits |])\\\]"
    }
    if {$k > 0} {
      lappend alts "r_en\\\[$k\\\]"
    }
    return "${pre}([join $alts |])"
  }

  # The table, from the floorplan's geometry (TOP_G_* of
  # 2_floorplan.geometry.tcl) and the region shares of config.tcl.
  proc build {lanes} {
    variable table
    set table {}
    set w $::TOP_G_die_w
    set west [expr {$::TOP_REGION_WEST_END * $w}]
    lassign $::TOP_REGION_ISSUE i0 i1
    set i0 [expr {$i0 * $w}]
    set i1 [expr {$i1 * $w}]
    set c0 [expr {(0.5 - $::TOP_REGION_CENTRE / 2.0) * $w}]
    set c1 [expr {(0.5 + $::TOP_REGION_CENTRE / 2.0) * $w}]
    add west_end {^u_(cmd|rc|ahb|cdc|rst)\.} 0.0 $west
    add issue {^(u_(iss|rq|cnt)\.|u_gate_iss)} $i0 $i1
    add rcrd {^u_rcrd\.} $c0 $c1
    set half $::TOP_REGION_STAGE_HALF
    set x_dest [expr {($i0 + $i1) / 2.0}]
    set stages_max 1
    for {set l 0} {$l < $lanes} {incr l} {
      set lx0 [expr {$::TOP_G_x0 + $l * $::TOP_G_pitch}]
      set lx1 [expr {$lx0 + $::TOP_G_lane_w}]
      set xl [expr {($lx0 + $lx1) / 2.0}]
      add lane${l}_last "^u_pipe\\.g_alc\\\[$l\\\]\\." $lx0 $lx1
      # The return registers of lane l (mdaq_top g_ret[l]) and their clock
      # gates: between the lane's ret ports on the north edge and its ret
      # pins. Left free, in the run of 2026-12-24 16:45, a valid flop of
      # lane 7 went 420 um west (pulled by its reset from mdaq_rst) and
      # missed setup at SS by 130 ps.
      add lane${l}_ret "^g_ret\\\[$l\\\]\\." $lx0 $lx1
      # Stage 1 of the lane's rel_ and evt_ stages feeds mdaq_rcrd's
      # summary at the centre in the same cycle. With TOP_FENCE_REL0 0,
      # placement leaves it free between the lane and the centre, and the
      # report measures it against the lane.
      # Stages of lane l: r_en[k] marks stage k from 1 on; r_st and e_st
      # are packed arrays, whose flops carry the flat bit index (stage k of
      # r_st holds bits k*W to k*W+W-1).
      set k 1
      while {[llength [match "^u_pipe\\.g_rel\\\[$l\\\]\\.r_en\\\[$k\\\]"]] > 0} {
        incr k
      }
      set stages $k
      add lane${l}_rel0 [stage_re $l 0 $stages] $lx0 $lx1 $::TOP_FENCE_REL0
      if {$stages > $stages_max} {
        set stages_max $stages
      }
      for {set k 1} {$k < $stages} {incr k} {
        set x [expr {$xl - $k * ($xl - $x_dest) / $stages}]
        add lane${l}_rel$k [stage_re $l $k $stages] \
          [expr {$x - $half}] [expr {$x + $half}]
      }
    }
    # alc_ trunk stages 1 .. stages_max-1, from the west third towards the
    # last lane.
    set x_far [expr {$::TOP_G_x0 + ($lanes - 1) * $::TOP_G_pitch + $::TOP_G_lane_w / 2.0}]
    for {set k 1} {$k < $stages_max} {incr k} {
      set x [expr {$x_dest + $k * ($x_far - $x_dest) / $stages_max}]
      add trunk$k "^u_pipe\\.t_(ctl|fld)\\\[$k\\\]" [expr {$x - $half}] [expr {$x + $half}]
    }
    return $table
  }

  # The logic of a unit: combinational cells and buffers whose fan-in and
  # fan-out cones, up to registers and ports, meet registers of this unit
  # and of no other fenced unit. Nets of more than FANOUT pins (resets,
  # enables, test inputs) and clock, scan-in and test pins are not followed.
  variable FANOUT 64
  proc comb {inst} {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m isSequential]} {
      return 0
    }
    set name [$m getName]
    if {[string match ICG* $name] || [string match TAPCELL* $name] || [string match TIE* $name]} {
      return 0
    }
    return 1
  }
  proc followed {iterm} {
    set pin [[$iterm getMTerm] getName]
    return [expr {$pin ni {CLK SI SE GCLK ENA}}]
  }
  # Marks in the array named by marks every comb cell in the cones of the
  # registers in regs, with the label: marks(cell) is a dict with the keys
  # fwd (cells that these registers drive) and bwd (cells that drive them).
  proc cones {regs label marks_name} {
    variable FANOUT
    upvar $marks_name marks
    set todo {}
    foreach r $regs {
      foreach it [$r getITerms] {
        if {![followed $it] || [$it getNet] eq "NULL"} {
          continue
        }
        lappend todo [list [$it getNet] [expr {[$it isOutputSignal] ? "fwd" : "bwd"}]]
      }
    }
    array set seen {}
    while {[llength $todo] > 0} {
      set todo_next {}
      foreach item $todo {
        lassign $item net dir
        set key "[$net getName] $dir"
        if {[info exists seen($key)]} {
          continue
        }
        set seen($key) 1
        set sig [$net getSigType]
        if {$sig in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $FANOUT} {
          continue
        }
        foreach it [$net getITerms] {
          set inst [$it getInst]
          if {![comb $inst]} {
            continue
          }
          if {$dir eq "fwd" && [$it isInputSignal]} {
            dict set marks([$inst getName]) fwd $label 1
            foreach o [$inst getITerms] {
              if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
                lappend todo_next [list [$o getNet] fwd]
              }
            }
          } elseif {$dir eq "bwd" && [$it isOutputSignal]} {
            dict set marks([$inst getName]) bwd $label 1
            foreach i [$inst getITerms] {
              if {[$i isInputSignal] && [$i getNet] ne "NULL"} {
                lappend todo_next [list [$i getNet] bwd]
              }
            }
          }
        }
      }
      set todo $todo_next
    }
  }

  # The fence of a cell in the cones of several fences: the one whose
  # registers it feeds, if only one; else the one whose registers feed it,
  # if only one; else the first in the order of the fences, among those it
  # feeds if any.
  proc choose {mark order} {
    set bwd [expr {[dict exists $mark bwd] ? [dict keys [dict get $mark bwd]] : {}}]
    set fwd [expr {[dict exists $mark fwd] ? [dict keys [dict get $mark fwd]] : {}}]
    if {[llength $bwd] == 1} {
      return [lindex $bwd 0]
    }
    if {[llength $fwd] == 1 && [llength $bwd] == 0} {
      return [lindex $fwd 0]
    }
    set pool [expr {[llength $bwd] > 0 ? $bwd : $fwd}]
    foreach name $order {
      if {$name in $pool} {
        return $name
      }
    }
    error "regions: no fence for a cell marked $mark"
  }

  # Buffers on a net of a port on the north or west edge: {inst x_um}.
  proc port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {int(round($::TOP_G_strip_y0 * $dbu))}]
    set out {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set box [$bterm getBBox]
      if {[$box yMax] < $strip} {
        continue
      }
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      foreach it [$net getITerms] {
        set inst [$it getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend out [list $inst $x]
        }
      }
    }
    return $out
  }

  # Creates the fences (regions and groups in the database).
  # - Each unit of TOP_FENCED_UNITS gets its box over the middle of the
  #   strip's height: the band at its foot (TOP_FENCE_FOOT) and the one at
  #   its top (TOP_FENCE_HEAD) stay free for the ports' buffers, the logic
  #   that no fence takes and the buffers that repair adds. The box holds
  #   the unit's registers, the clock gates that clock only them, the logic
  #   in their cones (choose), and the pipe stages planned within its x
  #   range.
  # - Every other pipe stage (last stages over each lane, later rel_ stages,
  #   alc_ trunk stages) gets a box at its planned place in the band at the
  #   foot of the strip, next to the partitions' alc_ and rel_ pins, with
  #   its registers, their clock gates and their own logic. Boxes that
  #   overlap are merged into one fence.
  proc apply {lanes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set xmin [$core xMin]
    set xmax [$core xMax]
    set y_foot [expr {int(round(($::TOP_G_strip_y0 + $::TOP_LANE_HALO) * $dbu))}]
    set y_band [expr {int(round(($::TOP_G_strip_y0 + $::TOP_FENCE_FOOT) * $dbu))}]
    # The return registers' band along the top of the strip, under the ret
    # ports; the units' boxes end below it.
    set y_ret [expr {[$core yMax] - int(round($::TOP_FENCE_RET * $dbu))}]
    set y_head [expr {min([$core yMax] - int(round($::TOP_FENCE_HEAD * $dbu)), $y_ret)}]
    # Fences: name {x0 x1 y0 y1 regs} in dbu.
    set fences {}
    set stage_rows {}
    foreach row [build $lanes] {
      lassign $row name re x0 x1 fence
      set regs [match $re]
      if {[llength $regs] == 0} {
        error "regions: $name ($re) matches no register"
      }
      if {!$fence} {
        continue
      }
      if {$name in $::TOP_FENCED_UNITS} {
        dict set fences $name [list [expr {int(round($x0 * $dbu))}] [expr {int(round($x1 * $dbu))}] $y_band $y_head $regs]
      } elseif {[string match lane*_ret $name]} {
        dict set fences $name [list [expr {int(round($x0 * $dbu))}] [expr {int(round($x1 * $dbu))}] $y_ret [$core yMax] $regs]
      } else {
        lappend stage_rows [list $name $x0 $x1 $regs]
      }
    }
    # Pipe stages: into the unit whose box holds their planned centre, else
    # into a box of their own in the foot band.
    set boxes {}
    foreach row $stage_rows {
      lassign $row name x0 x1 regs
      set xc [expr {($x0 + $x1) / 2.0 * $dbu}]
      set home ""
      dict for {unit f} $fences {
        if {$xc >= [lindex $f 0] && $xc <= [lindex $f 1]} {
          set home $unit
        }
      }
      if {$home ne ""} {
        set f [dict get $fences $home]
        dict set fences $home [lreplace $f 4 4 [concat [lindex $f 4] $regs]]
        continue
      }
      set half [expr {$::TOP_REGION_STAGE_HALF * $dbu}]
      lappend boxes [list [expr {int(round($xc - $half))}] [expr {int(round($xc + $half))}] $name $regs]
    }
    # Merge overlapping stage boxes.
    set merged {}
    foreach b [lsort -integer -index 0 $boxes] {
      lassign $b bx0 bx1 name regs
      if {[llength $merged] > 0 && $bx0 <= [lindex $merged end 1]} {
        lassign [lindex $merged end] mx0 mx1 mname mregs
        set merged [lreplace $merged end end [list $mx0 [expr {max($mx1, $bx1)}] "${mname}+$name" [concat $mregs $regs]]]
      } else {
        lappend merged $b
      }
    }
    # A stage box never overlaps a unit's box: it moves out to the nearer
    # side.
    set placed {}
    foreach b $merged {
      lassign $b bx0 bx1 name regs
      set w [expr {$bx1 - $bx0}]
      foreach unit $::TOP_FENCED_UNITS {
        lassign [dict get $fences $unit] ux0 ux1
        if {$bx0 < $ux1 && $bx1 > $ux0} {
          if {($bx0 + $bx1) / 2 < ($ux0 + $ux1) / 2} {
            set bx1 $ux0
            set bx0 [expr {$ux0 - $w}]
          } else {
            set bx0 $ux1
            set bx1 [expr {$ux1 + $w}]
          }
        }
      }
      lappend placed [list $bx0 $bx1 $name $regs]
    }
    # Merge again where moved boxes meet.
    set merged {}
    foreach b [lsort -integer -index 0 $placed] {
      lassign $b bx0 bx1 name regs
      if {[llength $merged] > 0 && $bx0 < [lindex $merged end 1]} {
        lassign [lindex $merged end] mx0 mx1 mname mregs
        set merged [lreplace $merged end end [list $mx0 [expr {max($mx1, $bx1)}] "${mname}+$name" [concat $mregs $regs]]]
      } else {
        lappend merged $b
      }
    }
    foreach b $merged {
      lassign $b bx0 bx1
      foreach unit $::TOP_FENCED_UNITS {
        lassign [dict get $fences $unit] ux0 ux1
        if {$bx0 < $ux1 && $bx1 > $ux0} {
          error "regions: the stage box [lindex $b 2] overlaps the box of $unit"
        }
      }
    }
    set i 0
    foreach b $merged {
      lassign $b bx0 bx1 name regs
      dict set fences stages$i [list $bx0 $bx1 $y_foot $y_band $regs]
      puts "regions: stages$i holds $name"
      incr i
    }
    # Owner of each register; clock gates that clock one fence's registers
    # only; logic that only one fence's registers reach.
    array set owner {}
    dict for {name f} $fences {
      foreach r [lindex $f 4] {
        set owner([$r getName]) $name
      }
    }
    array set marks {}
    dict for {name f} $fences {
      cones [lindex $f 4] $name marks
    }
    array set members {}
    foreach inst [$block getInsts] {
      set iname [$inst getName]
      if {[info exists owner($iname)]} {
        lappend members($owner($iname)) $inst
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
          continue
        }
        set units {}
        foreach it [$net getITerms] {
          set load [$it getInst]
          if {$load eq $inst} {
            continue
          }
          if {[info exists owner([$load getName])]} {
            dict set units $owner([$load getName]) 1
          } else {
            dict set units - 1
          }
        }
        if {[dict size $units] == 1 && ![dict exists $units -]} {
          lappend members([lindex [dict keys $units] 0]) $inst
          set owner($iname) [lindex [dict keys $units] 0]
        }
        continue
      }
      if {[info exists marks($iname)]} {
        set unit [choose $marks($iname) [dict keys $fences]]
        lappend members($unit) $inst
        set owner($iname) $unit
      }
    }
    set total 0
    dict for {name f} $fences {
      lassign $f x0 x1 y0 y1 regs
      set x0 [expr {max($xmin, $x0)}]
      set x1 [expr {min($xmax, $x1)}]
      set region [odb::dbRegion_create $block $name]
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      set group [odb::dbGroup_create $region $name]
      set area 0.0
      foreach inst $members($name) {
        $group addInst $inst
        set m [$inst getMaster]
        set area [expr {$area + double([$m getWidth]) * [$m getHeight]}]
      }
      set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      incr total [llength $members($name)]
      puts [format "regions: fence %-10s x %7.2f to %7.2f um, y %7.2f to %7.2f um: %5d registers, %5d cells, %.0f%% of its box" \
        $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] [llength $regs] \
        [llength $members($name)] [expr {100.0 * $area / $box_area}]]
    }
    puts "regions: $total cells in [dict size $fences] fences"
  }

  # Removes every fence: after global placement, so that the buffers that
  # repair adds, which join no group, may stand next to the cells they serve
  # and legalization moves cells only locally.
  proc release {} {
    set block [ord::get_db_block]
    set n 0
    foreach group [$block getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
      incr n
    }
    foreach region [$block getRegions] {
      odb::dbRegion_destroy $region
    }
    puts "regions: $n fences released after global placement"
  }

  # After placement: for each box, the share of its registers that lie in
  # it, their centre and their span in x.
  proc report {lanes file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set f [open $file w]
    puts $f [format "%-12s %-9s %-9s %-9s %-9s %-9s %-9s %s" region box_x0 box_x1 inside_pct centre_x min_x max_x registers]
    foreach row [build $lanes] {
      lassign $row name re x0 x1 fence
      set insts [match $re]
      if {[llength $insts] == 0} {
        error "regions: $name ($re) matches no register"
      }
      set in 0
      set sum 0.0
      set lo 1e12
      set hi -1e12
      foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set sum [expr {$sum + $x}]
        set lo [expr {min($lo, $x)}]
        set hi [expr {max($hi, $x)}]
        if {$x >= $x0 && $x <= $x1} {
          incr in
        }
      }
      set n [llength $insts]
      puts $f [format "%-12s %-9.1f %-9.1f %-9.1f %-9.1f %-9.1f %-9.1f %d" $name $x0 $x1 \
        [expr {100.0 * $in / $n}] [expr {$sum / $n}] $lo $hi $n]
    }
    close $f
  }
}
