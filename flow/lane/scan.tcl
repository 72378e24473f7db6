# The router has no scan commands, so scan goes in through the database.

namespace eval mdaq_lane_scan {
  proc block {} {
    return [ord::get_db_block]
  }

  proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "mdaq_lane_scan: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create [block] $name]
      $bterm connect $net
    }
    return $net
  }

  # 1 when the net is driven by a TIELO cell or by nothing at all.
  proc tied_low {net} {
    if {$net eq "NULL" || $net eq ""} {
      return 1
    }
    foreach it [$net getITerms] {
      if {[$it isOutputSignal] &&
          [string match TIELO* [[[$it getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  proc drives_macro {net} {
    if {$net eq "NULL" || $net eq ""} {
      return 0
    }
    foreach it [$net getITerms] {
      if {[[[$it getInst] getMaster] isBlock]} {
        return 1
      }
    }
    return 0
  }

  # Removes a tie cell whose output no longer drives anything.
  proc drop_idle_tie {net} {
    if {$net eq "NULL" || $net eq ""} {
      return
    }
    set loads 0
    set ties {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        lappend ties [$it getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach inst $ties {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $net
    }
  }

  # Removes what drove a port's constant once the port has left its net:
  # synthesis drives each scan_out port of the RTL (tied low) through a
  # buffer (HB1xp67) from a TIELO cell. The buffer, left with no load, is
  # removed with its net, then the tie cell if it drives nothing else, so
  # that no buffer is left with its output on no net.
  proc drop_constant {net} {
    if {$net eq "NULL" || $net eq ""} {
      return
    }
    set drivers {}
    set loads 0
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        lappend drivers [$it getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set in [[$inst findITerm A] getNet]
        if {![tied_low $in]} {
          continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        drop_idle_tie $in
        return
      }
    }
    drop_idle_tie $net
  }

  # Replaces inst by an instance of master new with the same name, place
  # and connections of its common pins; returns the new instance.
  proc replace {inst new} {
    set name [$inst getName]
    set nets {}
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [[$it getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set loc [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [block] $new $name]
    dict for {pin net} $nets {
      set it [$inst findITerm $pin]
      if {$it eq "NULL" || $it eq ""} {
        error "mdaq_lane_scan: [$new getName] has no pin $pin"
      }
      $it connect $net
    }
    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setLocation {*}$loc
      $inst setPlacementStatus $status
    }
    return $inst
  }

  # Each DFFHQNxN becomes its scan twin SDFHxN (same drive, same QN
  # output); every SE pin joins scan_en; register-bank clock gates that
  # synthesis left with SE tied low get scan_mode on SE, so scan_mode opens
  # every gate. The lane has one clock (clk_core) and no synchronizer, so no
  # chain crosses a clock domain or ends on a synchronizer's first stage;
  # swap fails if a flop without a scan twin is left.
  proc swap {scan_map} {
    set db [ord::get_db]
    set twin [dict create {*}$scan_map]
    set scan_en [port_net scan_en]
    set scan_mode [port_net scan_mode]
    set swapped 0
    set gates 0
    set left {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[dict exists $twin $name]} {
        set new [$db findMaster [dict get $twin $name]]
        if {$new eq "NULL" || $new eq ""} {
          error "mdaq_lane_scan: no master [dict get $twin $name]"
        }
        # swapMaster needs masters with the same pins, so the flop is
        # replaced by a new instance of the same name and connections.
        set inst [replace $inst $new]
        [$inst findITerm SE] connect $scan_en
        incr swapped
      } elseif {[string match ICG* $name]} {
        set se [$inst findITerm SE]
        set old [$se getNet]
        if {[tied_low $old] && ![drives_macro [[$inst findITerm GCLK] getNet]]} {
          if {$old ne "NULL" && $old ne ""} {
            $se disconnect
            drop_idle_tie $old
          }
          $se connect $scan_mode
          incr gates
        }
      } elseif {[$master isSequential] && ![$master isBlock] &&
                ![string match SDF* $name]} {
        lappend left "[$inst getName] ($name)"
      }
    }
    if {[llength $left] > 0} {
      error "mdaq_lane_scan: flops without a scan twin: [join [lrange $left 0 19] {, }]"
    }
    puts "mdaq_lane_scan: $swapped flops swapped to scan flops;\
      $gates clock gates take scan_mode on SE"
    return $swapped
  }

  proc xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Orders a stripe: down the west half, up the east half.
  proc stripe_order {flops} {
    set pts {}
    foreach inst $flops {
      lassign [xy $inst] x y
      lappend pts [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $pts]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    set order {}
    foreach p [lsort -integer -decreasing -index 1 $west] {
      lappend order [lindex $p 2]
    }
    foreach p [lsort -integer -increasing -index 1 $east] {
      lappend order [lindex $p 2]
    }
    return $order
  }

  # The flops are split by x into stripes of equal count, west to east,
  # chain i in stripe i. In a stripe the chain runs down the west half and
  # back up the east half, so it starts and ends at the north edge, where
  # scan_in[i] and scan_out[i] stand (flow/lane/pin_order.tcl). ASAP7's scan
  # flops have only QN, so each chain inverts at every stage; a pattern
  # takes that into account. Run after a first global placement, so that
  # the chains follow the cells' places.
  proc stitch {chains} {
    set flops {}
    foreach inst [[block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set n [llength $flops]
    if {$n < $chains} {
      error "mdaq_lane_scan: $n scan flops for $chains chains"
    }
    set pts {}
    foreach inst $flops {
      lassign [xy $inst] x y
      lappend pts [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $pts]
    set report {}
    for {set c 0} {$c < $chains} {incr c} {
      set a [expr {($c * $n) / $chains}]
      set b [expr {(($c + 1) * $n) / $chains - 1}]
      set stripe {}
      foreach p [lrange $by_x $a $b] {
        lappend stripe [lindex $p 2]
      }
      set order [stripe_order $stripe]
      # scan_in[c] -> SI of the first flop.
      set prev [port_net "scan_in\[$c\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL" && [$si getNet] ne ""} {
          $si disconnect
        }
        $si connect $prev
        set qn [$inst findITerm QN]
        set prev [$qn getNet]
        if {$prev eq "NULL" || $prev eq ""} {
          set prev [odb::dbNet_create [block] "scan_q_[$inst getName]"]
          $qn connect $prev
        }
      }
      # QN of the last flop -> scan_out[c], in place of the RTL's constant.
      set bterm [[block] findBTerm "scan_out\[$c\]"]
      if {$bterm eq "NULL" || $bterm eq ""} {
        error "mdaq_lane_scan: port scan_out\[$c\] is missing"
      }
      set old [$bterm getNet]
      if {$old ne "NULL" && $old ne ""} {
        $bterm disconnect
        drop_constant $old
      }
      $bterm connect $prev
      lappend report "chain $c: [llength $order] flops"
    }
    puts "mdaq_lane_scan: $n scan flops in $chains chains ([join $report {; }])"
  }

  # Loads reached from net through buffers, inverters and delay cells (which
  # placement and repair put on the chains): a list of {kind object}, kind
  # SI (a scan flop's SI pin) or PORT (an output port).
  proc reach {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo] > 0} {
      set n [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$n getName]]} {
        continue
      }
      dict set seen [$n getName] 1
      foreach bt [$n getBTerms] {
        if {[$bt getIoType] eq "OUTPUT"} {
          lappend found [list PORT [$bt getName]]
        }
      }
      foreach it [$n getITerms] {
        if {[$it isOutputSignal]} {
          continue
        }
        set inst [$it getInst]
        set mname [[$inst getMaster] getName]
        set pin [[$it getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list SI $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $mname]} {
          foreach o [$inst getITerms] {
            if {[$o isOutputSignal] && [$o getNet] ne "NULL" && [$o getNet] ne ""} {
              lappend todo [$o getNet]
            }
          }
        }
      }
    }
    return $found
  }

  # Checks the chains: walks each from scan_in[i] through SI -> QN, across
  # buffers, inverters and delay cells, to scan_out[i]; fails if a chain
  # breaks, forks or loops, or a scan flop is on no chain.
  proc check {chains} {
    set total 0
    array set seen {}
    for {set c 0} {$c < $chains} {incr c} {
      set net [[[block] findBTerm "scan_in\[$c\]"] getNet]
      set len 0
      set where "scan_in\[$c\]"
      while {1} {
        set next {}
        set port {}
        foreach hit [reach $net] {
          lassign $hit kind obj
          if {$kind eq "SI"} {
            lappend next $obj
          } else {
            lappend port $obj
          }
        }
        if {[llength $next] > 1} {
          error "mdaq_lane_scan: chain $c forks after $where"
        }
        if {[llength $next] == 0} {
          if {"scan_out\[$c\]" ni $port} {
            error "mdaq_lane_scan: chain $c breaks after $where"
          }
          break
        }
        set inst [lindex $next 0]
        if {[info exists seen([$inst getName])]} {
          error "mdaq_lane_scan: chain $c loops at [$inst getName]"
        }
        set seen([$inst getName]) 1
        incr len
        set where [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
      incr total $len
    }
    set all 0
    foreach inst [[block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr all
      }
    }
    if {$all != $total} {
      error "mdaq_lane_scan: $total of $all scan flops are on a chain"
    }
    puts "mdaq_lane_scan: check passed, $total flops on $chains chains"
    return $total
  }

  # The driver of net, followed back through buffers, delay cells and
  # inverters: {kind name inversions}, kind PORT (an input port), TIE (a
  # TIEHI or TIELO cell: name is its master), NONE (no driver) or CELL (other
  # logic: name is the instance and its master).
  proc source_of {net} {
    set inversions 0
    for {set step 0} {$step < 100} {incr step} {
      if {$net eq "NULL" || $net eq ""} {
        return [list NONE "" $inversions]
      }
      foreach bt [$net getBTerms] {
        if {[$bt getIoType] eq "INPUT"} {
          return [list PORT [$bt getName] $inversions]
        }
      }
      set driver ""
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set driver $it
        }
      }
      if {$driver eq ""} {
        return [list NONE "" $inversions]
      }
      set inst [$driver getInst]
      set mname [[$inst getMaster] getName]
      if {[string match TIE* $mname]} {
        return [list TIE $mname $inversions]
      }
      if {![regexp {^(BUF|HB|INV)} $mname]} {
        return [list CELL "[$inst getName] ($mname)" $inversions]
      }
      if {[string match INV* $mname]} {
        incr inversions
      }
      set next ""
      foreach it [$inst getITerms] {
        if {[$it isInputSignal]} {
          set next [$it getNet]
        }
      }
      set net $next
    }
    error "mdaq_lane_scan: a chain of over 100 buffers"
  }

  # 1 when the clock of net reaches a macro's pin, through clock buffers and
  # inverters.
  proc clock_reaches_macro {net} {
    set todo [list $net]
    set seen {}
    while {[llength $todo] > 0} {
      set n [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {$n eq "NULL" || $n eq "" || [dict exists $seen [$n getName]]} {
        continue
      }
      dict set seen [$n getName] 1
      foreach it [$n getITerms] {
        if {[$it isOutputSignal]} {
          continue
        }
        set inst [$it getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          return 1
        }
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          foreach o [$inst getITerms] {
            if {[$o isOutputSignal]} {
              lappend todo [$o getNet]
            }
          }
        }
      }
    }
    return 0
  }

  # Checks the test pin of every clock gate. A gate whose clock reaches no
  # macro (a register-bank gate that synthesis inferred, or one of the RTL's
  # root gates) must take scan_mode on SE, through buffers or an even number
  # of inverters, so that scan_mode opens it. The macros' read and write
  # gates keep the RTL's SE (tied low: scan_mode holds the macros' enables
  # low instead); they are counted apart. The RTL's gates are the cells
  # u_icg of its wrapper mdaq_icg; every other gate was inferred. Writes the
  # counts to file and fails when a gate is not on scan_mode.
  proc check_gates {file} {
    set inferred 0
    set rtl 0
    set macro_gates {}
    set bad {}
    foreach inst [[block] getInsts] {
      set mname [[$inst getMaster] getName]
      if {![string match ICG* $mname]} {
        continue
      }
      set name [$inst getName]
      set se [$inst findITerm SE]
      set gclk [$inst findITerm GCLK]
      if {$se eq "NULL" || $se eq "" || $gclk eq "NULL" || $gclk eq ""} {
        error "mdaq_lane_scan: clock gate $name ($mname) has no SE or GCLK pin"
      }
      lassign [source_of [$se getNet]] kind src inversions
      if {[clock_reaches_macro [$gclk getNet]]} {
        lappend macro_gates "$name: SE from $kind $src"
        continue
      }
      if {$kind ne "PORT" || $src ne "scan_mode" || $inversions % 2 != 0} {
        lappend bad "$name: SE from $kind $src ($inversions inverters)"
        continue
      }
      if {[string match *u_icg $name]} {
        incr rtl
      } else {
        incr inferred
      }
    }
    set lines [list \
      "inferred_gates_on_scan_mode $inferred" \
      "rtl_gates_on_scan_mode $rtl" \
      "macro_gates [llength $macro_gates]" \
      "gates_not_on_scan_mode [llength $bad]"]
    foreach m $macro_gates {
      lappend lines "macro_gate $m"
    }
    foreach b $bad {
      lappend lines "not_on_scan_mode $b"
    }
    set f [open $file w]
    puts $f [join $lines \n]
    close $f
    puts "mdaq_lane_scan: SE on scan_mode at $inferred inferred and $rtl RTL clock\
      gates; [llength $macro_gates] macro clock gates apart; [llength $bad] not on scan_mode"
    if {[llength $bad] > 0} {
      error "mdaq_lane_scan: [llength $bad] clock gates do not take scan_mode on SE:\
        [join [lrange $bad 0 9] {; }]"
    }
    return $inferred
  }
}
