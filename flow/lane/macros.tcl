# The six fakeregfile_128x64 macros are found by query: the instances of that
# master whose names hold the queue (ldq0, ldq1, stq) and the half (u_lo,
# u_hi) of mdaq_sram_128x128. They stand in two columns of three, flush with
# the west and east core edges, from the north core edge down:
#   west column: LDQ0 low, LDQ0 high, SDQ low;
#   east column: LDQ1 low, LDQ1 high, SDQ high.
# The return data enter at the north edge, so the load queues stand at the
# top; the store queue stands lowest, next to the store aligner in the south
# band. Each macro's signal pins face the centre: the orientation of each
# column is chosen from where the master's pins lie (the kit's LEF puts them
# on the west edge at R0, so the west column is mirrored, MY).
#
# Rows beside a macro are cut with a halo; the gap between two macros of one
# column is narrower than two halos, so no row piece is left there.

namespace eval mdaq_lane_macros {
  # Vertical gap between macros of a column, and the halo in um.
  variable GAP_Y 1.296
  variable HALO_X 1.0
  variable HALO_Y 0.7

  # Returns a dict key -> dbInst for the six macros; fails unless each key
  # matches exactly one instance.
  proc find {} {
    set block [ord::get_db_block]
    set found {}
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      incr count
      if {[$master getName] ne "fakeregfile_128x64"} {
        error "mdaq_lane_macros: unexpected macro [$inst getName] ([$master getName])"
      }
      set name [string tolower [$inst getName]]
      set queue ""
      foreach q {ldq0 ldq1 stq} {
        if {[string match "*${q}*" $name]} {
          set queue $q
        }
      }
      set half ""
      foreach h {lo hi} {
        if {[string match "*u_${h}" $name]} {
          set half $h
        }
      }
      if {$queue eq "" || $half eq ""} {
        error "mdaq_lane_macros: cannot tell queue and half of [$inst getName]"
      }
      if {[dict exists $found $queue.$half]} {
        error "mdaq_lane_macros: two macros for $queue.$half"
      }
      dict set found $queue.$half $inst
    }
    if {$count != 6 || [dict size $found] != 6} {
      error "mdaq_lane_macros: found $count macros, [dict size $found] named; want 6"
    }
    return $found
  }

  # 1 when the master's signal pins lie on its west half at R0.
  proc pins_west {master} {
    set sum 0.0
    set n 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
          incr n
        }
      }
    }
    return [expr {$sum / $n < [$master getWidth] / 2.0}]
  }

  proc place {} {
    variable GAP_Y
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]
    set macros [find]
    set master [[dict get $macros ldq0.lo] getMaster]
    set mw [expr {[$master getWidth] / double($dbu)}]
    set mh [expr {[$master getHeight] / double($dbu)}]
    if {[pins_west $master]} {
      set orient(west) MY
      set orient(east) R0
    } else {
      set orient(west) R0
      set orient(east) MY
    }
    set column(west) {ldq0.lo ldq0.hi stq.lo}
    set column(east) {ldq1.lo ldq1.hi stq.hi}
    set x(west) $core_x0
    set x(east) [expr {$core_x1 - $mw}]
    # The macro's M4 pins stand 0.060 um above a multiple of 0.048 um from
    # its lower edge, so a lower edge on a multiple of 0.048 um puts them on
    # the M4 tracks (offset 0.012 um, pitch 0.048 um).
    foreach side {west east} {
      set top $core_y1
      foreach key $column($side) {
        set y [expr {floor(($top - $mh) / 0.048 + 1e-9) * 0.048}]
        set inst [dict get $macros $key]
        $inst setOrient $orient($side)
        $inst setLocation [expr {round($x($side) * $dbu)}] [expr {round($y * $dbu)}]
        # setLocation places the origin; move so that the box starts at x.
        set box [$inst getBBox]
        set dx [expr {round($x($side) * $dbu) - [$box xMin]}]
        set dy [expr {round($y * $dbu) - [$box yMin]}]
        if {$dx != 0 || $dy != 0} {
          set loc [$inst getLocation]
          $inst setLocation [expr {[lindex $loc 0] + $dx}] [expr {[lindex $loc 1] + $dy}]
        }
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "mdaq_lane_macros: %-8s %-40s %-2s at (%.3f %.3f)-(%.3f %.3f)" \
          $key [$inst getName] $orient($side) \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        set top [expr {$y - $GAP_Y}]
      }
    }
  }

  # Hard placement blockages over the column gaps and the halos, so that no
  # cell stands in a row piece too short for a tap.
  proc block_halos {} {
    variable HALO_X
    variable HALO_Y
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set hx [expr {round($HALO_X * $dbu)}]
    set hy [expr {round($HALO_Y * $dbu)}]
    set core [$block getCoreArea]
    dict for {key inst} [find] {
      set box [$inst getBBox]
      set x0 [expr {max([$box xMin] - $hx, [$core xMin])}]
      set x1 [expr {min([$box xMax] + $hx, [$core xMax])}]
      set y0 [expr {max([$box yMin] - $hy, [$core yMin])}]
      set y1 [expr {min([$box yMax] + $hy, [$core yMax])}]
      set blk [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
  }
}
