# =============================================================================
# flow/common/vt_relax.tcl: SLVT cells with setup to spare made LVT
# =============================================================================
# Release 2.1, the ECO stage of both levels: SLVT cells take their LVT
# twin, whose footprint is the same, so the wires stay. In order of their
# worst setup slack (at their outputs, over the loaded corners), the largest
# first, in batches of batch cells, each kept only while the worst setup
# slack at ss stays at or over min(what it was, floor_max); a batch that
# breaks that is taken back and tried again in tenths. Cells with less
# than min_ps of slack, clock gates and the clock network are left as they
# are; the recovery ends once the SLVT share of the cells is share_aim
# percent. Returns the number swapped.
# SLVT cells and all cells but fillers, taps and blocks: {slvt cells}.
proc mdaq_vt_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {[$m getType] ne "CORE" || [string match FILLER* [$m getName]] || [string match TAPCELL* [$m getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$m getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc mdaq_vt_relax {min_ps batch floor_max share_aim} {
  set block [ord::get_db_block]
  # The recovery stops once the SLVT share is at share_aim percent.
  lassign [mdaq_vt_counts] slvt cells
  set need [expr {$slvt - int(floor($share_aim / 100.0 * $cells))}]
  set floor [expr {min([worst_slack -max -scene ss], $floor_max)}]
  set cands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name] || [string match ICG* $name] || [$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(clkbuf|clk_core_trunk|clockgate)} [$inst getName]]} {
      continue
    }
    set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} $name]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
      continue
    }
    set worst 1e9
    foreach it [$inst getITerms] {
      if {![$it isOutputSignal] || [$it getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/[[$it getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst > $min_ps && $worst < 1e9} {
      lappend cands [list $worst [$inst getName] $name $twin]
    }
  }
  set cands [lsort -real -decreasing -index 0 $cands]
  set kept 0
  set back 0
  for {set i 0} {$i < [llength $cands] && $kept < $need} {incr i $batch} {
    set group [lrange $cands $i [expr {$i + min($batch, $need - $kept) - 1}]]
    if {[mdaq_vt_try $group $floor]} {
      incr kept [llength $group]
      continue
    }
    # The batch took the worst slack under the floor: its cells again in
    # tenths, each tenth kept or taken back.
    set step [expr {max(1, $batch / 10)}]
    for {set j 0} {$j < [llength $group]} {incr j $step} {
      set part [lrange $group $j [expr {$j + $step - 1}]]
      if {[mdaq_vt_try $part $floor]} {
        incr kept [llength $part]
      } else {
        incr back [llength $part]
      }
    }
  }
  puts [format "vt_relax: %d of %d SLVT cells with over %.0f ps of setup slack made LVT, %d taken back; worst setup at ss %.1f ps (floor %.1f)" \
    $kept [llength $cands] $min_ps $back [worst_slack -max -scene ss] $floor]
  return $kept
}

# Swaps the cells of group ({slack name master twin} each) to their twins;
# takes them back and returns 0 if the worst setup slack at ss falls under
# floor, else returns 1.
proc mdaq_vt_try {group floor} {
  set block [ord::get_db_block]
  foreach c $group {
    [$block findInst [lindex $c 1]] swapMaster [lindex $c 3]
  }
  if {[worst_slack -max -scene ss] >= $floor} {
    return 1
  }
  foreach c $group {
    [$block findInst [lindex $c 1]] swapMaster [[ord::get_db] findMaster [lindex $c 2]]
  }
  return 0
}
