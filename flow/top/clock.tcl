# The clock trunk of mdaq_top (doc/plan.rst, section 6.1), and the
# procedures that measure and balance it. Sourced by flow/top/cts.tcl.
#
# clk_core enters at the centre of the north edge. The port drives one
# buffer next to the pin (the pin stage), and from there two trees start:
#
#   partition trunk   a buffered trunk along the foot of the strip, laid out
#                     as a binary tree over the partitions' clock pins, so
#                     that every partition is reached through the same
#                     number of buffers and the same length of wire: the
#                     root next to the pin drives one node over the middle
#                     of the west four partitions and one over the east
#                     four; each of these drives a node between two
#                     partitions; each of those drives two taps, one over
#                     the clock pin of each partition (the centre of its
#                     north edge). Built here, placed here, kept as built.
#   register tree     the tree builder's tree for the strip's own registers
#                     and clock gates, in leaf clusters, built with the
#                     partitions' clock pins taken off the clock net.
#
# The partitions' registers are clocked through their own trees, which take
# the insertion delay that flow/top/lane_latency.tcl measures on the routed
# partition. The two trees are balanced so that the mean arrival at the
# strip's registers equals the arrival at the partitions' clock pins plus
# that insertion delay: a register of the top and a register of a partition
# then see the clock edge at the same time, and the port budgets of both
# levels count from the same mean arrival. Delay is added, one buffer at a
# time next to the pin, on whichever tree is early.
#
# Every object is found by query: the partitions by their master, the
# clock pins by name, the register tree's root by the clock port's net.

namespace eval mdaq_top_clock {
  # Cells: root and nodes of the trunk, the taps, and the delay buffers
  # that balancing adds.
  variable root_cell BUFx16f_ASAP7_75t_L
  # The pin stage: the only load of the clock port. The port is driven by
  # the SDC's driving cell (a BUFx4) and sees one input and a few um of
  # wire; the pin stage drives the trunk's root and the register tree's
  # chain. Driven from the port straight, those two inputs and the wire to
  # the first wire stage gave 73 ps of slew at the port and 87.5 ps at that
  # stage at SS, over the 60 ps limit of the clock paths
  # (runs/release_1_0.rst).
  variable pin_cell BUFx16f_ASAP7_75t_L
  variable node_cell BUFx16f_ASAP7_75t_L
  variable tap_cell BUFx12f_ASAP7_75t_L
  variable delay_cell BUFx4_ASAP7_75t_L
  # The wire stage of the register tree's chain (see above).
  variable wire_cell BUFx16f_ASAP7_75t_L
  # Sizes that the fine step of the balance may give the last delay buffer.
  variable fine_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  # Name stem of every instance and net that this file makes.
  variable stem clk_core_trunk

  proc block {} {
    return [ord::get_db_block]
  }

  proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
  }

  proc dbu {um} {
    return [expr {int(round($um * [[block] getDbUnitsPerMicron]))}]
  }

  # Centre of an iterm's or bterm's box, in um.
  proc centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # The partitions' clock pins, west to east: {x y iterm} each.
  proc lane_pins {clock} {
    set pins {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] ne $::TOP_LANE_CELL} {
        continue
      }
      set iterm [$inst findITerm $clock]
      if {$iterm eq "NULL"} {
        error "clock: [$inst getName] has no pin $clock"
      }
      lassign [centre [$iterm getBBox]] x y
      lappend pins [list $x $y $iterm]
    }
    if {[llength $pins] != $::TOP_LANES} {
      error "clock: [llength $pins] partitions found, LANES is $::TOP_LANES"
    }
    return [lsort -real -index 0 $pins]
  }

  # Takes the partitions' clock pins off the clock port's net, so that the
  # tree builder builds the register tree alone.
  proc detach_lanes {clock} {
    set net [[[block] findBTerm $clock] getNet]
    set n 0
    foreach p [lane_pins $clock] {
      set iterm [lindex $p 2]
      if {[$iterm getNet] ne "NULL"} {
        if {[[$iterm getNet] getName] ne [$net getName]} {
          error "clock: [$iterm getName] is on [[$iterm getNet] getName], not on $clock"
        }
        $iterm disconnect
        incr n
      }
    }
    puts "clock: $n partition clock pins taken off $clock"
  }

  # A buffer of the trunk at (x, y) um, its input on net in, its output on
  # a new net; returns the output net.
  proc buffer {name cell x y in} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "clock: no cell $cell"
    }
    set inst [odb::dbInst_create [block] $master $name]
    set out [odb::dbNet_create [block] ${name}_out]
    $out setSigType CLOCK
    # Inputs and outputs by the cell's own pin directions.
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $in
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $out
      }
    }
    set w [um [$master getWidth]]
    $inst setLocation [dbu [expr {$x - $w / 2.0}]] [dbu $y]
    $inst setPlacementStatus PLACED
    return $out
  }

  # Repeaters on the way from a driver at (x0, y0) to a load at (x1, y1):
  # the way runs down to the trunk's row at x0, then along the row. Where it
  # is longer than max_len um, it is cut into equal pieces by repeaters
  # (node cells) along the row. Returns the net that reaches the load.
  proc repeat {in x0 y0 x1 y1 row_y max_len name made_name} {
    variable node_cell
    upvar $made_name made
    set len [expr {abs($y0 - $row_y) + abs($x1 - $x0) + abs($row_y - $y1)}]
    set pieces [expr {int(ceil($len / $max_len - 1e-9))}]
    for {set i 1} {$i < $pieces} {incr i} {
      # The point at i/pieces of the way, on the row.
      set d [expr {$len * $i / $pieces - abs($y0 - $row_y)}]
      set x [expr {$x1 > $x0 ? $x0 + max($d, 0.0) : $x0 - max($d, 0.0)}]
      set rname ${name}_r$i
      set in [buffer $rname $node_cell $x $row_y $in]
      lappend made $rname
    }
    return $in
  }

  # The trunk over a list of pins {x y iterm} (west to east), driven from
  # net in by a driver at (dx, dy): a node over the middle of the list
  # drives the two halves; a single pin gets a tap over it; a way longer
  # than max_len um gets repeaters (repeat). level counts from 1 at the
  # root's loads. The names of the instances made are appended to made.
  proc subtree {pins in dx dy level row_y max_len made_name} {
    variable node_cell
    variable tap_cell
    variable stem
    upvar $made_name made
    if {[llength $pins] == 1} {
      lassign [lindex $pins 0] x y iterm
      set inst_name [regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
      set name ${stem}_tap_$inst_name
      set in [repeat $in $dx $dy $x $row_y $row_y $max_len $name made]
      set out [buffer $name $tap_cell $x $row_y $in]
      $iterm connect $out
      lappend made $name
      return
    }
    set half [expr {[llength $pins] / 2}]
    set west [lrange $pins 0 [expr {$half - 1}]]
    set east [lrange $pins $half end]
    foreach part [list $west $east] {
      set x0 [lindex [lindex $part 0] 0]
      set x1 [lindex [lindex $part end] 0]
      if {[llength $part] == 1} {
        subtree $part $in $dx $dy [expr {$level + 1}] $row_y $max_len made
        continue
      }
      set x [expr {($x0 + $x1) / 2.0}]
      set name ${stem}_n${level}_[format %.0f $x]
      set node_in [repeat $in $dx $dy $x $row_y $row_y $max_len $name made]
      set out [buffer $name $node_cell $x $row_y $node_in]
      lappend made $name
      subtree $part $out $x $row_y [expr {$level + 1}] $row_y $max_len made
    }
  }

  # Builds the partition trunk from the clock port's net. The root sits
  # next to the pin; nodes, repeaters and taps in the lowest row of the
  # strip, the taps over the partitions' clock pins; no wire between two
  # of them is longer than max_len um. Returns the trunk's instance names.
  proc build_trunk {clock max_len} {
    variable root_cell
    variable pin_cell
    variable stem
    set bterm [[block] findBTerm $clock]
    set port_net [$bterm getNet]
    lassign [centre [$bterm getBBox]] px py
    set pins [lane_pins $clock]
    # Lowest row of the strip: the first row whose foot lies above every
    # partition's clock pin by the halo.
    set pin_y [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 1}]]
    set row_y ""
    foreach row [[block] getRows] {
      set y [um [lindex [$row getOrigin] 1]]
      if {$y >= $pin_y + $::TOP_LANE_HALO - 1e-6 && ($row_y eq "" || $y < $row_y)} {
        set row_y $y
      }
    }
    if {$row_y eq ""} {
      error "clock: no row above the partitions' clock pins"
    }
    # The root: in the highest row, under the pin.
    set top_y ""
    foreach row [[block] getRows] {
      set y [um [lindex [$row getOrigin] 1]]
      if {$top_y eq "" || $y > $top_y} {
        set top_y $y
      }
    }
    # The pin stage takes over every load of the port: the register tree's
    # root, built by the tree builder before the trunk.
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set pin_out [buffer ${stem}_pin $pin_cell $px $top_y $port_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $pin_out
    }
    set made [list ${stem}_pin ${stem}_root]
    set root_out [buffer ${stem}_root $root_cell $px $top_y $pin_out]
    subtree $pins $root_out $px $top_y 1 $row_y $max_len made
    foreach name $made {
      set inst [[block] findInst $name]
      [[$inst findITerm Y] getNet] setDoNotTouch 1
      $inst setDoNotTouch 1
    }
    puts [format "clock: trunk of %d buffers, root at (%.2f, %.2f), nodes and taps at y %.2f" \
      [llength $made] $px $top_y $row_y]
    return $made
  }

  # Early and late arrival of the clock's rising edge at a pin, in ps, at
  # one scene: read from report_arrival as /opt/signoff/sdc.tcl does.
  proc edges {pin clock scene} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock: no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    return [list $early $late]
  }

  # Clock arrival at a pin, midway between early and late, in ps.
  proc arrival {pin clock scene} {
    lassign [edges $pin $clock $scene] early late
    return [expr {($early + $late) / 2.0}]
  }

  # Arrival at each partition's clock pin (ps), west to east.
  proc lane_arrivals {clock scene} {
    set out {}
    foreach p [lane_pins $clock] {
      set iterm [lindex $p 2]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend out [arrival [get_pins $name] $clock $scene]
    }
    return $out
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Mean arrival at the strip's registers (ps), as the port budgets count
  # it (mean_clock_arrival of /opt/signoff/sdc.tcl).
  proc register_mean {clock scene} {
    return [mean_clock_arrival $clock $scene]
  }

  # The delay buffers of one side, from the pin onwards: side reg (ahead
  # of the register tree) or lane (ahead of the trunk's root). Returns
  # {buffers target}: the chain's instances in order, and the iterm that
  # the chain feeds (the register tree's root buffer, or the trunk root).
  proc chain {clock side} {
    variable stem
    set net [[[block] findBTerm $clock] getNet]
    # Both chains start behind the pin stage, where there is one.
    set pin [[block] findInst ${stem}_pin]
    if {$pin ne "NULL"} {
      set net [[$pin findITerm Y] getNet]
    }
    set buffers {}
    while {1} {
      set next ""
      set target ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name [[$iterm getInst] getName]
        if {[string match ${stem}_${side}_delay* $name] || [string match ${stem}_${side}_wire* $name]} {
          set next [$iterm getInst]
        } elseif {$side eq "lane" && $name eq "${stem}_root"} {
          set target $iterm
        } elseif {$side eq "reg" && ![string match ${stem}_* $name]} {
          lappend target $iterm
        }
      }
      if {$next eq ""} {
        break
      }
      lappend buffers $next
      set net [[$next findITerm Y] getNet]
    }
    if {[llength $target] != 1} {
      error "clock: the $side chain of $clock ends on [llength $target] loads, not on one root"
    }
    return [list $buffers [lindex $target 0]]
  }

  # Nets whose wires an edit invalidates; routed stages destroy their wires
  # before routing again (edited_nets is cleared by the caller).
  variable edited_nets {}

  proc note_net {net} {
    variable edited_nets
    if {$net ne "NULL"} {
      lappend edited_nets [$net getName]
    }
  }

  # The stage's kind from its name: wire or delay (cell).
  proc kind {inst} {
    variable stem
    if {[string match ${stem}_*_wire* [$inst getName]]} {
      return wire
    }
    return delay
  }

  # Adds one delay stage to a side's chain. A cell stage (kind delay) goes
  # at the end of the chain, next to the pin it feeds. A wire stage (kind
  # wire, register side only) goes after the chain's last wire stage and
  # ahead of its cell stages, one trunk piece away from the stage before it:
  # the wire stages stand at stations alternately half a piece west and east
  # of the register tree's root, so that each drives one piece of wire.
  proc add_delay {clock side {kind delay}} {
    variable delay_cell
    variable wire_cell
    variable stem
    lassign [chain $clock $side] buffers target
    set root [$target getInst]
    set load $target
    set cell $delay_cell
    lassign [$root getLocation] x y
    if {$kind eq "wire"} {
      if {$side ne "reg"} {
        error "clock: wire stages are for the register tree's chain only"
      }
      set wires 0
      foreach b $buffers {
        if {[kind $b] eq "wire"} {
          incr wires
        } else {
          set load [$b findITerm A]
          break
        }
      }
      set half [dbu [expr {$::TOP_CLOCK_TRUNK_SEGMENT / 2.0}]]
      set x [expr {$wires % 2 == 0 ? $x - $half : $x + $half}]
      set core [[block] getCoreArea]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [[[ord::get_db] findMaster $wire_cell] getWidth]))}]
      set cell $wire_cell
    }
    note_net [$load getNet]
    # The load may be the trunk's root, which is kept as built (dont-touch):
    # the flag is lifted for the insertion only.
    set load_inst [$load getInst]
    set touch [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    # So is the net that feeds it, behind the pin stage.
    set load_net [$load getNet]
    set net_touch [$load_net isDoNotTouch]
    $load_net setDoNotTouch 0
    set new [insert_buffer -buffer_cell $cell \
      -load_pins [list "[$load_inst getName]/[[$load getMTerm] getName]"] \
      -location [list [um $x] [um $y]] \
      -buffer_name ${stem}_${side}_${kind} -net_name ${stem}_${side}_${kind}_net]
    $load_inst setDoNotTouch $touch
    $load_net setDoNotTouch $net_touch
    set db_inst [[block] findInst [get_full_name $new]]
    $db_inst setDoNotTouch 1
    set out_net [[$db_inst findITerm Y] getNet]
    note_net $out_net
    if {$kind eq "wire"} {
      # The piece that the stage before it drives gets the trunk's rule and
      # layers, as the trunk's pieces do (cts.tcl).
      set in_net [[$db_inst findITerm A] getNet]
      foreach net [list $in_net $out_net] {
        if {[llength [$net getBTerms]] > 0} {
          continue
        }
        assign_ndr -ndr clk_trunk -net [$net getName]
        mdaq_pnr::route_net_on_layers $::TOP_CLOCK_TRUNK_LAYERS [get_nets [$net getName]]
      }
    }
    return [$db_inst getName]
  }

  # Removes the last stage of a kind from a side's chain.
  proc remove_delay {clock side {kind delay}} {
    lassign [chain $clock $side] buffers target
    set last ""
    foreach b $buffers {
      if {[kind $b] eq $kind} {
        set last $b
      }
    }
    if {$last eq ""} {
      error "clock: the $side chain of $clock has no $kind stage"
    }
    $last setDoNotTouch 0
    set touched {}
    foreach pin {A Y} {
      set net [[$last findITerm $pin] getNet]
      note_net $net
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend touched [$net getName]
      }
    }
    set name [$last getName]
    remove_buffers [list $name]
    # The nets that were kept as built stay so, where they remain.
    foreach net_name $touched {
      set net [[block] findNet $net_name]
      if {$net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
    return $name
  }

  # The number of stages of a kind in a side's chain.
  proc count {clock side kind} {
    set n 0
    foreach b [lindex [chain $clock $side] 0] {
      if {[kind $b] eq $kind} {
        incr n
      }
    }
    return $n
  }

  # Difference (ps) at one scene between the strip registers' mean arrival
  # and the partition registers' mean arrival (pins' mean plus insertion),
  # with the figures it comes from.
  proc difference {clock scene insertion} {
    set lanes [lane_arrivals $clock $scene]
    set pin_mean [mean $lanes]
    set regs [register_mean $clock $scene]
    set diff [expr {$regs - ($pin_mean + $insertion)}]
    set text [format "partition pins %.1f to %.1f ps (mean %.1f), registers mean %.1f ps, registers minus (pins + %.1f) %.1f ps" \
      [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] $pin_mean $regs $insertion $diff]
    return [list $diff $text]
  }

  # Balances the two trees at the slow (ss) and the fast (ff) scene
  # together. insertion is the partition's insertion delay per corner (a
  # dict of SS and FF to ps); target_ss and target_ff are the wanted
  # differences (registers less partition registers) at each. Each step
  # takes the edit that brings the larger of the two misses, |difference -
  # target| at ss and at ff, down the most, by the steps that each kind of
  # stage made so far (at first: a wire stage 45 ps at ss and 35 at ff, a
  # cell stage 24 and 13, the figures of the routed runs of 2026-12-24):
  # add or remove a wire stage or a cell stage on the register side, or add
  # or remove a cell stage ahead of the trunk. It stops when no edit would
  # gain 2 ps. Then the last cell stage's size is chosen (fine_cells).
  # before and after are scripts run around each edit to bring the
  # parasitics up to date (estimates, global routes or extraction).
  # Returns {miss log}, miss being the larger miss in ps.
  proc balance2 {clock insertion target_ss target_ff max_steps before after} {
    variable fine_cells
    set step [dict create wire {45.0 35.0} delay {24.0 13.0}]
    set log {}
    set measure {
      lassign [difference $clock ss [dict get $insertion SS]] d_ss text_ss
      lassign [difference $clock ff [dict get $insertion FF]] d_ff text_ff
      set m_ss [expr {$d_ss - $target_ss}]
      set m_ff [expr {$d_ff - $target_ff}]
      set miss [expr {max(abs($m_ss), abs($m_ff))}]
      set text [format "ss: %s; ff: %s; misses %.1f ps at ss, %.1f ps at ff" $text_ss $text_ff $m_ss $m_ff]
    }
    eval $measure
    lappend log "step 0: $text"
    puts "clock: [lindex $log end]"
    for {set n 1} {$n <= $max_steps} {incr n} {
      # Candidate edits: {gain what kind sign}.
      set best ""
      foreach {side kind sign} {reg wire 1 reg wire -1 reg delay 1 reg delay -1 lane delay 1 lane delay -1} {
        if {$side eq "lane" && $kind eq "delay"} {
          set have [count $clock lane delay]
        } else {
          set have [count $clock reg $kind]
        }
        if {$sign < 0 && $have == 0} {
          continue
        }
        # Registers later by the stage's delay for a register stage added
        # or a trunk stage removed.
        set dir [expr {$side eq "reg" ? $sign : -$sign}]
        lassign [dict get $step $kind] s_ss s_ff
        set p_ss [expr {$m_ss + $dir * $s_ss}]
        set p_ff [expr {$m_ff + $dir * $s_ff}]
        set gain [expr {$miss - max(abs($p_ss), abs($p_ff))}]
        if {$best eq "" || $gain > [lindex $best 0]} {
          set best [list $gain $side $kind $sign $dir]
        }
      }
      lassign $best gain side kind sign dir
      if {$gain < 2.0} {
        break
      }
      uplevel #0 $before
      if {$sign > 0} {
        set what "added [add_delay $clock $side $kind] ($kind) to the $side chain"
      } else {
        set what "removed [remove_delay $clock $side $kind] ($kind) from the $side chain"
      }
      uplevel #0 $after
      set last_ss $m_ss
      set last_ff $m_ff
      eval $measure
      # The step that this kind made, as measured.
      set got_ss [expr {abs($m_ss - $last_ss)}]
      set got_ff [expr {abs($m_ff - $last_ff)}]
      if {$got_ss > 1.0 && $got_ff > 1.0} {
        dict set step $kind [list $got_ss $got_ff]
      }
      lappend log "step $n: $what; $text"
      puts "clock: [lindex $log end]"
    }
    # Fine step: the size of the last cell stage of either chain, chosen on
    # the parasitics at hand (the wires of a routed net stay as they are);
    # the after script then brings them up to date once.
    foreach side {reg lane} {
      set cells {}
      foreach b [lindex [chain $clock $side] 0] {
        if {[kind $b] eq "delay"} {
          lappend cells $b
        }
      }
      if {[llength $cells] == 0} {
        continue
      }
      uplevel #0 $before
      set last_buf [lindex $cells end]
      set name [$last_buf getName]
      set was [[$last_buf getMaster] getName]
      set touch [$last_buf isDoNotTouch]
      $last_buf setDoNotTouch 0
      set best $was
      set best_miss $miss
      foreach cell $fine_cells {
        replace_cell $name $cell
        eval $measure
        if {$miss < $best_miss - 0.5} {
          set best $cell
          set best_miss $miss
        }
      }
      replace_cell $name $best
      $last_buf setDoNotTouch $touch
      if {$best ne $was} {
        note_net [[$last_buf findITerm A] getNet]
        note_net [[$last_buf findITerm Y] getNet]
      }
      uplevel #0 $after
      eval $measure
      lappend log "fine step: $name from $was to $best; $text"
      puts "clock: [lindex $log end]"
    }
    lappend log [format "targets: registers minus (pins + insertion) %.1f ps at ss, %.1f ps at ff; left %.1f ps at ss, %.1f ps at ff" \
      $target_ss $target_ff $m_ss $m_ff]
    lappend log [format "chains: %d wire and %d cell stages ahead of the register tree, %d cell stages ahead of the trunk" \
      [count $clock reg wire] [count $clock reg delay] [count $clock lane delay]]
    return [list $miss $log]
  }

  proc write_balance {file parasitics diff log} {
    set f [open $file w]
    puts $f "# Balance of the clk_core trees at ss and ff (flow/top/clock.tcl), on $parasitics."
    puts $f [join $log \n]
    puts $f [format "final: larger miss from the targets %.1f ps" $diff]
    close $f
  }

  # The trunk's and the delay buffers' instances, for reports.
  # detailed_placement with the trunk's cells free for it, then held
  # again (FIRM): a stage that balance2 sized up in place (its fine step)
  # can overlap its neighbour, which a held cell keeps (release 2.1's
  # trial v8 stopped on it at global route). Release 2.0: detailed_placement
  # alone.
  proc place_legal {} {
    if {!$::TOP_R21} {
      detailed_placement
      return
    }
    set held {}
    foreach inst [trunk_insts] {
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus FIRM
    }
  }

  proc trunk_insts {} {
    variable stem
    set out {}
    foreach inst [[block] getInsts] {
      if {[string match ${stem}_* [$inst getName]]} {
        lappend out $inst
      }
    }
    return $out
  }

  # The partition's insertion delay at each corner, from the file that
  # flow/top/lane_latency.tcl writes: a dict of SS, TT and FF to ps.
  proc read_latency {file} {
    set latency {}
    set f [open $file r]
    foreach line [split [read $f] \n] {
      if {[regexp {^(SS|TT|FF) mean_ps ([0-9.]+)} $line -> corner ps]} {
        dict set latency $corner $ps
      }
    }
    close $f
    foreach corner {SS TT FF} {
      if {![dict exists $latency $corner]} {
        error "clock: no insertion delay of the partition at $corner in $file"
      }
    }
    return $latency
  }
}
