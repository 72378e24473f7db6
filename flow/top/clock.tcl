# The clock trunk of mdaq_top (doc/plan.rst, section 6.1), and the
# procedures that measure and balance it. Sourced by flow/top/cts.tcl.
#
# clk_core enters at the centre of the north edge. From there two trees
# start next to the pin:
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
  variable node_cell BUFx16f_ASAP7_75t_L
  variable tap_cell BUFx12f_ASAP7_75t_L
  variable delay_cell BUFx4_ASAP7_75t_L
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
    set made [list ${stem}_root]
    set root_out [buffer ${stem}_root $root_cell $px $top_y $port_net]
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

  # Clock arrival at a pin, midway between early and late, in ps, at one
  # scene: read from report_arrival as /opt/signoff/sdc.tcl does.
  proc arrival {pin clock scene} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock: no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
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
    set buffers {}
    while {1} {
      set next ""
      set target ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name [[$iterm getInst] getName]
        if {[string match ${stem}_${side}_delay* $name]} {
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

  # Adds one delay buffer at the end of a side's chain, next to the pin it
  # feeds.
  proc add_delay {clock side} {
    variable delay_cell
    variable stem
    lassign [chain $clock $side] buffers target
    note_net [$target getNet]
    set inst [$target getInst]
    lassign [$inst getLocation] x y
    set new [insert_buffer -buffer_cell $delay_cell \
      -load_pins [list "[$inst getName]/[[$target getMTerm] getName]"] \
      -location [list [um $x] [um $y]] \
      -buffer_name ${stem}_${side}_delay -net_name ${stem}_${side}_delay_net]
    set db_inst [[block] findInst [get_full_name $new]]
    $db_inst setDoNotTouch 1
    note_net [[$db_inst findITerm Y] getNet]
    return [$db_inst getName]
  }

  # Removes the last delay buffer of a side's chain.
  proc remove_delay {clock side} {
    lassign [chain $clock $side] buffers target
    set last [lindex $buffers end]
    $last setDoNotTouch 0
    note_net [[$last findITerm A] getNet]
    note_net [[$last findITerm Y] getNet]
    set name [$last getName]
    remove_buffers [list $name]
    return $name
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

  # Balances the two trees at one scene. Each step takes one delay buffer
  # off the late side's chain, if it has one, or adds one to the early
  # side's, and only when that brings the difference nearer zero by the
  # step one buffer makes (measured on the first step, 24 ps before that,
  # the figure of a BUFx4 with its wire at the slow corner in the first
  # CTS runs). before and after are scripts run around each edit to bring
  # the parasitics up to date (estimates, global routes or extraction).
  # Returns {difference log}.
  proc balance {clock scene insertion target max_steps before after} {
    set log {}
    set step 24.0
    lassign [difference $clock $scene $insertion] diff text
    set diff [expr {$diff - $target}]
    lappend log "step 0: $text"
    puts "clock: [lindex $log end]"
    for {set n 1} {$n <= $max_steps} {incr n} {
      if {abs($diff) <= $step / 2.0} {
        break
      }
      uplevel #0 $before
      if {$diff < 0} {
        # The strip's registers are early.
        if {[llength [lindex [chain $clock lane] 0]] > 0} {
          set what "removed [remove_delay $clock lane] ahead of the trunk"
        } else {
          set what "added [add_delay $clock reg] ahead of the register tree"
        }
      } else {
        if {[llength [lindex [chain $clock reg] 0]] > 0} {
          set what "removed [remove_delay $clock reg] ahead of the register tree"
        } else {
          set what "added [add_delay $clock lane] ahead of the trunk"
        }
      }
      uplevel #0 $after
      set last $diff
      lassign [difference $clock $scene $insertion] diff text
      set diff [expr {$diff - $target}]
      set step [expr {max(abs($diff - $last), 1.0)}]
      lappend log "step $n: $what; $text"
      puts "clock: [lindex $log end]"
    }
    # Fine step: the size of the last delay buffer of either chain, whose
    # delay moves by a few ps from one size to the next, chosen on the
    # parasitics at hand (the wires of a routed net stay as they are); the
    # after script then brings them up to date once.
    foreach side {reg lane} {
      set buffers [lindex [chain $clock $side] 0]
      if {[llength $buffers] == 0} {
        continue
      }
      variable fine_cells
      uplevel #0 $before
      set last_buf [lindex $buffers end]
      set name [$last_buf getName]
      set was [[$last_buf getMaster] getName]
      set touch [$last_buf isDoNotTouch]
      $last_buf setDoNotTouch 0
      set best $was
      set best_diff $diff
      foreach cell $fine_cells {
        replace_cell $name $cell
        lassign [difference $clock $scene $insertion] d text
        set d [expr {$d - $target}]
        if {abs($d) < abs($best_diff) - 0.5} {
          set best $cell
          set best_diff $d
        }
      }
      replace_cell $name $best
      $last_buf setDoNotTouch $touch
      if {$best ne $was} {
        note_net [[$last_buf findITerm A] getNet]
        note_net [[$last_buf findITerm Y] getNet]
      }
      uplevel #0 $after
      lassign [difference $clock $scene $insertion] diff text
      set diff [expr {$diff - $target}]
      lappend log "fine step: $name from $was to $best; $text"
      puts "clock: [lindex $log end]"
    }
    lappend log [format "target: registers minus (pins + insertion) %.1f ps; left from it %.1f ps" $target $diff]
    lappend log [format "chains: %d buffers ahead of the register tree, %d ahead of the trunk" \
      [llength [lindex [chain $clock reg] 0]] [llength [lindex [chain $clock lane] 0]]]
    return [list $diff $log]
  }

  proc write_balance {file parasitics diff log} {
    set f [open $file w]
    puts $f "# Balance of the clk_core trees at ss (flow/top/clock.tcl), on $parasitics."
    puts $f [join $log \n]
    puts $f [format "final: registers minus (partition pins + insertion), less the target, %.1f ps" $diff]
    close $f
  }

  # The trunk's and the delay buffers' instances, for reports.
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
