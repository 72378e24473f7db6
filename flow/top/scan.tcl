# Scan insertion for mdaq_top by odb: the router has no scan commands.
#
#   mdaq_top_scan::swap     after the floorplan: each DFFHQNxN becomes its
#                           scan twin SDFHxN (same drive, same QN output);
#                           every SE pin joins scan_en; register-bank clock
#                           gates that synthesis left with SE tied low get
#                           scan_mode on SE, so scan_mode opens every gate.
#                           The synchronizer stages (the two flops of each
#                           mdaq_sync2, found by name, TOP_SYNC_STAGES) stay
#                           as they are and join no chain; swap fails unless
#                           it finds two for each mdaq_sync2 of the RTL.
#   mdaq_top_scan::stitch   after a first global placement: the top's own
#                           chains by location (doc/interface.rst, section 11):
#                           four on clk_core, scan_in/scan_out bits
#                           [LANES*8 +: 4], one on clk_fab, bit LANES*8+4.
#   mdaq_top_scan::check    walks every chain from its scan_in to its
#                           scan_out and fails if one breaks, mixes clocks
#                           or leaves a scan flop out.
#
# The clock of a flop is found by tracing its CLK pin back through buffers,
# inverters and clock gates to the port clk_core or clk_fab; a flop that
# reaches neither stops the stitch. The core flops are split by x into four
# stripes of equal count, chain c in stripe c counted from the west. The
# scan ports stand on the west edge (pins.tcl), so each chain runs east
# along the upper half of its stripe and back west along the lower half.
# The clk_fab flops form one chain in the same way. ASAP7's scan flops have
# only QN, so each chain inverts at every stage. No chain crosses a clock
# domain, and none starts or ends on a synchronizer.

namespace eval mdaq_top_scan {
  proc block {} {
    return [ord::get_db_block]
  }

  proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "mdaq_top_scan: port $name is missing"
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

  # Removes what drove a port's constant once the port has left its net: a
  # tie cell, or a buffer fed by a tie cell, whose output drives nothing.
  proc drop_constant {net} {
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
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set in [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        drop_idle_tie $in
        return
      }
    }
    drop_idle_tie $net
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
        error "mdaq_top_scan: [$new getName] has no pin $pin"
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

  proc drives_block {net} {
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

  # Instances of mdaq_sync2 in the RTL files: each has two stages.
  proc sync_count {files} {
    set n 0
    foreach file $files {
      set f [open $file r]
      set text [read $f]
      close $f
      incr n [regexp -all {\mmdaq_sync2\s*(#\s*\([^;]*?\))?\s*u_\w+\s*\(} $text]
    }
    return $n
  }

  proc swap {scan_map sync_re sync_expected} {
    set db [ord::get_db]
    set twin [dict create {*}$scan_map]
    set scan_en [port_net scan_en]
    set scan_mode [port_net scan_mode]
    set swapped 0
    set gates 0
    set syncs {}
    set left {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      set iname [string map {\\ {}} [$inst getName]]
      if {[$master isSequential] && [regexp -- $sync_re $iname]} {
        lappend syncs $iname
      } elseif {[dict exists $twin $name]} {
        set new [$db findMaster [dict get $twin $name]]
        if {$new eq "NULL" || $new eq ""} {
          error "mdaq_top_scan: no master [dict get $twin $name]"
        }
        # swapMaster needs masters with the same pins, so the flop is
        # replaced by a new instance of the same name and connections.
        set inst [replace $inst $new]
        [$inst findITerm SE] connect $scan_en
        incr swapped
      } elseif {[string match ICG* $name]} {
        set se [$inst findITerm SE]
        set old [$se getNet]
        if {[tied_low $old] && ![drives_block [[$inst findITerm GCLK] getNet]]} {
          if {$old ne "NULL" && $old ne ""} {
            $se disconnect
            drop_idle_tie $old
          }
          $se connect $scan_mode
          incr gates
        }
      } elseif {[$master isSequential] && ![$master isBlock] &&
                ![string match SDF* $name]} {
        lappend left "$iname ($name)"
      }
    }
    if {[llength $left] > 0} {
      error "mdaq_top_scan: flops without a scan twin: [join [lrange $left 0 19] {, }]"
    }
    if {[llength $syncs] != 2 * $sync_expected} {
      error "mdaq_top_scan: [llength $syncs] synchronizer stages found\
        ([join $syncs {, }]), the RTL has $sync_expected synchronizers"
    }
    puts "mdaq_top_scan: $swapped flops swapped to scan flops;\
      $gates clock gates take scan_mode on SE; [llength $syncs] synchronizer\
      stages left out ([join [lsort $syncs] {, }])"
    return $swapped
  }

  # The clock port that reaches a clock pin, through buffers, inverters and
  # clock gates; "" when none does.
  variable source_of
  array set source_of {}
  proc clock_source {net} {
    variable source_of
    set seen {}
    set path {}
    while {1} {
      if {$net eq "NULL" || $net eq ""} {
        set found ""
        break
      }
      set key [$net getName]
      if {[info exists source_of($key)]} {
        set found $source_of($key)
        break
      }
      lappend path $key
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        set found [[lindex $bterms 0] getName]
        break
      }
      set driver ""
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set driver $it
          break
        }
      }
      if {$driver eq ""} {
        set found ""
        break
      }
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $cell]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set found ""
        break
      }
    }
    foreach key $path {
      set source_of($key) $found
    }
    return $found
  }

  proc xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Orders a stripe: east along its upper half, back west along the lower.
  proc stripe_order {flops} {
    set pts {}
    foreach inst $flops {
      lassign [xy $inst] x y
      lappend pts [list $x $y $inst]
    }
    set by_y [lsort -integer -decreasing -index 1 $pts]
    set half [expr {[llength $by_y] / 2}]
    set upper [lrange $by_y 0 [expr {$half - 1}]]
    set lower [lrange $by_y $half end]
    set order {}
    foreach p [lsort -integer -increasing -index 0 $upper] {
      lappend order [lindex $p 2]
    }
    foreach p [lsort -integer -decreasing -index 0 $lower] {
      lappend order [lindex $p 2]
    }
    return $order
  }

  # A buffer of the port buffer's cell, A on net a, Y on a new net; returns
  # the new net. The chain's ports get buffers of their own here, since the
  # flow's port buffers went in before the chains existed.
  proc port_buffer {name a} {
    set master [[ord::get_db] findMaster $::TOP_PORT_BUFFER]
    set inst [odb::dbInst_create [block] $master $name]
    set y [odb::dbNet_create [block] ${name}_y]
    [$inst findITerm A] connect $a
    [$inst findITerm Y] connect $y
    return $y
  }

  # Links the flops of order from scan_in[bit] to scan_out[bit], each port
  # through a buffer of its own.
  proc link {order bit} {
    set prev [port_buffer "scan_in_buf_$bit" [port_net "scan_in\[$bit\]"]]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL" && [$si getNet] ne ""} {
        set old [$si getNet]
        $si disconnect
        drop_idle_tie $old
      }
      $si connect $prev
      set qn [$inst findITerm QN]
      set prev [$qn getNet]
      if {$prev eq "NULL" || $prev eq ""} {
        set prev [odb::dbNet_create [block] "scan_q_[$inst getName]"]
        $qn connect $prev
      }
    }
    # QN of the last flop -> buffer -> scan_out[bit], in place of the RTL's
    # constant and its port buffer.
    set bterm [[block] findBTerm "scan_out\[$bit\]"]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "mdaq_top_scan: port scan_out\[$bit\] is missing"
    }
    set old [$bterm getNet]
    if {$old ne "NULL" && $old ne ""} {
      $bterm disconnect
      drop_constant $old
    }
    $bterm connect [port_buffer "scan_out_buf_$bit" $prev]
  }

  # The scan flops of each clock port: dict clk_core {..} clk_fab {..}.
  proc flops_by_clock {} {
    set out [dict create clk_core {} clk_fab {}]
    set stray {}
    foreach inst [[block] getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set src [clock_source [[$inst findITerm CLK] getNet]]
      if {![dict exists $out $src]} {
        lappend stray "[$inst getName] ($src)"
        continue
      }
      dict lappend out $src $inst
    }
    if {[llength $stray] > 0} {
      error "mdaq_top_scan: scan flops on no known clock: [join [lrange $stray 0 9] {, }]"
    }
    return $out
  }

  proc stitch {lanes core_chains} {
    set by_clock [flops_by_clock]
    set core [dict get $by_clock clk_core]
    set fab [dict get $by_clock clk_fab]
    set n [llength $core]
    if {$n < $core_chains || [llength $fab] == 0} {
      error "mdaq_top_scan: $n clk_core and [llength $fab] clk_fab scan flops"
    }
    set pts {}
    foreach inst $core {
      lassign [xy $inst] x y
      lappend pts [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $pts]
    set report {}
    for {set c 0} {$c < $core_chains} {incr c} {
      set a [expr {($c * $n) / $core_chains}]
      set b [expr {(($c + 1) * $n) / $core_chains - 1}]
      set stripe [lmap p [lrange $by_x $a $b] {lindex $p 2}]
      link [stripe_order $stripe] [expr {8 * $lanes + $c}]
      lappend report "clk_core chain $c: [llength $stripe] flops"
    }
    link [stripe_order $fab] [expr {8 * $lanes + $core_chains}]
    lappend report "clk_fab chain: [llength $fab] flops"
    puts "mdaq_top_scan: [join $report {; }]"
  }

  # The net on the other side of the port's buffer: fwd from an input
  # port's net to the buffer's output, bwd from an output port's net to the
  # buffer's input. The buffer may be an HB* delay cell, which hold repair
  # puts at a port (release 2.1). Fails when the port has no buffer.
  proc through_buffer {net dir} {
    foreach it [$net getITerms] {
      set inst [$it getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        continue
      }
      if {$dir eq "fwd" && [$it isInputSignal]} {
        return [[$inst findITerm Y] getNet]
      }
      if {$dir eq "bwd" && [$it isOutputSignal]} {
        return [[$inst findITerm A] getNet]
      }
    }
    error "mdaq_top_scan: port net [$net getName] has no buffer"
  }

  # The net and the nets behind the buffers that it drives (BUF* and the
  # HB* delay cells, which repair puts on scan paths for hold), in turn.
  proc buffered {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach it [[lindex $nets $i] getITerms] {
        set master [[[$it getInst] getMaster] getName]
        if {[$it isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
          set y [[[$it getInst] findITerm Y] getNet]
          if {$y ne "NULL"} {
            lappend nets $y
          }
        }
      }
    }
    return $nets
  }

  # The scan flop whose SI the net reaches, through buffers; "" if none,
  # an error if more than one.
  proc next_flop {net} {
    set found {}
    foreach n [buffered $net] {
      foreach it [$n getITerms] {
        set inst [$it getInst]
        if {[[$it getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found $inst
        }
      }
    }
    if {[llength $found] > 1} {
      error "mdaq_top_scan: [$net getName] reaches the SI of [llength $found] flops"
    }
    return [lindex $found 0]
  }

  # Walks each chain from scan_in to scan_out, through the buffers that
  # repair put on it; fails if one breaks, loops,
  # holds flops of the other clock, or a scan flop is on no chain.
  proc check {lanes core_chains} {
    set by_clock [flops_by_clock]
    array set clock_of {}
    dict for {clk insts} $by_clock {
      foreach inst $insts {
        set clock_of([$inst getName]) $clk
      }
    }
    set total 0
    array set seen {}
    for {set c 0} {$c <= $core_chains} {incr c} {
      set bit [expr {8 * $lanes + $c}]
      set want [expr {$c < $core_chains ? "clk_core" : "clk_fab"}]
      set net [through_buffer [[[block] findBTerm "scan_in\[$bit\]"] getNet] fwd]
      set out [through_buffer [[[block] findBTerm "scan_out\[$bit\]"] getNet] bwd]
      set len 0
      while {1} {
        set next [next_flop $net]
        if {$next eq ""} {
          break
        }
        set name [$next getName]
        if {[info exists seen($name)]} {
          error "mdaq_top_scan: chain $bit loops at $name"
        }
        if {$clock_of($name) ne $want} {
          error "mdaq_top_scan: chain $bit ($want) holds $name on $clock_of($name)"
        }
        set seen($name) 1
        incr len
        set net [[$next findITerm QN] getNet]
      }
      if {$net ne $out && [lsearch -exact [buffered $net] $out] < 0} {
        error "mdaq_top_scan: chain $bit ends at [$net getName], not at scan_out\[$bit\]"
      }
      if {$len == 0} {
        error "mdaq_top_scan: chain $bit is empty"
      }
      incr total $len
    }
    set all [expr {[llength [dict get $by_clock clk_core]] + [llength [dict get $by_clock clk_fab]]}]
    if {$all != $total} {
      error "mdaq_top_scan: $total of $all scan flops are on a chain"
    }
    puts "mdaq_top_scan: check passed, $total flops on [expr {$core_chains + 1}] chains"
  }
}
